# ============================================================================
# check_layers.py : layers above M7 in the GDS, abstract and DEF
# ============================================================================

# Usage: $PYTHON_EXE scripts/check_layers.py [RESULTS] [--lef FILE]
#        [--gds FILE] [--def FILE] [--work DIR]
# RESULTS is the flow's results folder. Without a DEF in it, one is written
# from 6_final.odb into the work folder. A miss, or a view that can't be
# read, exits 1.
import argparse
import gzip
import os
import re
import subprocess
import sys
from collections import Counter

import klayout.db as kdb

TOP_LAYER = "M7"


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("results", nargs="?", default="build/flow/results/asap7/txarb/base")
    parser.add_argument("--lef", default="build/handoff/txarb.lef")
    parser.add_argument("--gds")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--work", default="build/checks")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    return parser.parse_args()


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# ----------------------------------------------------------------------------
# Installed kit
# ----------------------------------------------------------------------------
# The layers above M7 are read from the full kit, not from the cut platform,
# which no longer names them.
def read_kit(kit):
    tech_lef = os.path.join(kit, "lef/asap7_tech_1x_201209.lef")
    layers = []
    via_layers = {}
    via = None
    with open(tech_lef) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and line.startswith("LAYER"):
                layers.append(words[1])
            elif words[0] == "VIA" and line.startswith("VIA "):
                via = words[1]
                via_layers[via] = set()
            elif words[0] == "LAYER" and via is not None:
                via_layers[via].add(words[1])
            elif words[0] == "END" and via is not None and words[1:2] == [via]:
                via = None
    above = set(layers[layers.index(TOP_LAYER) + 1:])

    # The kit's GDS layer map is the layer_map() line of its KLayout technology.
    with open(os.path.join(kit, "KLayout/asap7.lyt")) as lyt:
        text = lyt.read()
    numbers = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        numbers[(int(layer), int(datatype))] = name

    # Front-end layers that the map leaves out are those of the kit's own cells.
    cell_layers = set()
    for gds in sorted(os.listdir(os.path.join(kit, "gds"))):
        library = kdb.Layout()
        library.read(os.path.join(kit, "gds", gds))
        cell_layers |= {(info.layer, info.datatype) for info in library.layer_infos()}
    return layers, above, via_layers, numbers, cell_layers


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
# Layers are named after these keywords. A via is named by itself, and a via
# of the technology LEF is judged by the layers of its definition.
LAYER_WORDS = {"ROUTED", "NEW", "FIXED", "COVER", "LAYER", "RECT", "POLYGON"}
DEF_SECTIONS = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS",
                "FILLS", "REGIONS", "GROUPS", "PINPROPERTIES", "PROPERTYDEFINITIONS"}
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def scan_def(path, known, above, cut_vias):
    found = Counter()
    unknown = Counter()
    markers = []
    seen = 0
    section = "header"
    units = 1000.0
    with open_text(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            first = words[0]
            if first in DEF_SECTIONS and (len(words) == 1 or words[1] == ";" or words[1].isdigit()):
                section = first
            elif first == "TRACKS":
                section = "TRACKS"
            elif first == "END" and len(words) > 1 and words[1] in DEF_SECTIONS:
                section = "header"
            elif first == "UNITS":
                units = float(words[3])
            count = len(words)
            for index, word in enumerate(words):
                if word in LAYER_WORDS and index + 1 < count:
                    names = [words[index + 1]]
                elif word == "LAYERS":
                    names = words[index + 1:index + 4]
                elif section in {"NETS", "SPECIALNETS", "PINS", "FILLS"} and word in cut_vias:
                    seen += 1
                    found[f"{section} via {word}"] += 1
                    continue
                else:
                    continue
                for name in names:
                    if name in ("(", "+", ";") or name.lstrip("-").isdigit():
                        continue
                    seen += 1
                    if name in above:
                        found[f"{section} {name}"] += 1
                    elif name not in known:
                        unknown[f"{section} {name}"] += 1
            if section == "REGIONS" or (section == "BLOCKAGES" and "PLACEMENT" in words):
                corners = [float(value) / units for point in POINT.findall(line) for value in point]
                for offset in range(0, len(corners) - 3, 4):
                    markers.append(tuple(round(value, 3) for value in corners[offset:offset + 4]))
    return found, unknown, markers, seen


def write_def(results, work):
    odb = os.path.join(results, "6_final.odb")
    os.makedirs(work, exist_ok=True)
    target = os.path.join(work, "6_final.def")
    script = os.path.join(work, "write_def.tcl")
    with open(script, "w") as tcl:
        tcl.write(f"read_db {odb}\nwrite_def {target}\n")
    subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], check=True)
    return target


# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------
def scan_lef(path, known, above, via_layers):
    found = Counter()
    unknown = Counter()
    mentioned = set()
    macros = 0
    seen = 0
    context = "header"
    layer = None
    local_vias = {}
    via = None
    with open_text(path) as lef:
        words = lef.read().replace(";", " ; ").split()
    for index, word in enumerate(words):
        following = words[index + 1] if index + 1 < len(words) else ""
        if word == "MACRO":
            macros += 1
            context = "macro"
        elif word == "PIN":
            context = f"pin {following}"
        elif word == "OBS":
            context = "obstruction"
        elif word == "VIA" and context == "header" and via is None:
            via = following
            local_vias[via] = set()
        elif word == "END" and via is not None and following == via:
            via = None
        elif word == "LAYER":
            layer = following
            if via is not None:
                local_vias[via].add(layer)
            elif layer in above:
                mentioned.add(f"{context} {layer}")
            elif layer not in known:
                unknown[f"{context} {layer}"] += 1
        elif word in {"RECT", "POLYGON", "PATH"} and via is None and context != "header":
            seen += 1
            if layer in above:
                found[f"{context} {layer}"] += 1
        elif word == "VIA" and context != "header":
            seen += 1
            name = next((item for item in words[index + 1:index + 6]
                         if item != "MASK" and not re.fullmatch(r"[-\d.]+", item)), "")
            for via_layer in local_vias.get(name, via_layers.get(name, {None})):
                if via_layer is None:
                    unknown[f"{context} via {name}"] += 1
                elif via_layer in above:
                    found[f"{context} via {name} on {via_layer}"] += 1
    for key in mentioned - set(found):
        found[key] = 1
    return found, unknown, macros, seen


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# A shape on a layer that the stream's map lacks is written on a free number,
# so M8 wires streamed with the cut map do not land on 80/0. Every number must
# therefore be named by the kit's map or used by the kit's cells. The DEF
# reader's placement blockage and region markers are the only exception, and
# they are known by their rectangles.
def scan_gds(path, numbers, above, cell_layers, markers):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    found = Counter()
    unknown = Counter()
    notes = []
    total = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        label = f"{info.layer}/{info.datatype}"
        shapes = sum(cell.shapes(index).size() for cell in layout.each_cell())
        total += shapes
        name = numbers.get(key)
        if shapes == 0:
            continue
        if name is not None and name.split(".")[0] in above:
            found[f"{label} ({name})"] += shapes
            continue
        if name is not None or key in cell_layers:
            continue
        boxes = set()
        for shape in top.shapes(index).each():
            if shape.is_box():
                box = shape.dbox
                boxes.add((round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3)))
        if top.shapes(index).size() == shapes == len(boxes) and boxes <= set(markers):
            notes.append(f"{label} holds {shapes} DEF placement blockage or region markers, not drawn layers")
        else:
            unknown[f"{label}"] += shapes
    return top.name, found, unknown, notes, total


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
def report(view, path, found, unknown, scope, problems=()):
    for key, count in sorted(found.items()):
        print(f"check_layers:   {view} above {TOP_LAYER}: {key}: {count}")
    for key, count in sorted(unknown.items()):
        print(f"check_layers:   {view} on a layer that the kit does not name: {key}: {count}")
    for problem in problems:
        print(f"check_layers:   {view} {problem}")
    total = sum(found.values()) + sum(unknown.values())
    passed = total == 0 and not problems
    print(f"check_layers: {view} {path}: {total} of {scope} above {TOP_LAYER} or on unnamed layers, "
          f"limit 0: {'PASS' if passed else 'FAIL'}")
    return passed


def main():
    args = parse_args()
    layers, above, via_layers, numbers, cell_layers = read_kit(args.kit)
    known = set(layers)
    cut_vias = {name for name, used in via_layers.items() if used & above}
    cut_numbers = sorted(f"{key[0]}/{key[1]}" for key, name in numbers.items() if name.split(".")[0] in above)
    unmapped = sorted(above - {name.split(".")[0] for name in numbers.values()})
    print(f"check_layers: above {TOP_LAYER} in the kit: {' '.join(layers[layers.index(TOP_LAYER) + 1:])}, "
          f"on GDS {' '.join(cut_numbers)}; without a GDS number in the kit's map: {' '.join(unmapped) or 'none'}")
    passed = True

    # DEF
    def_path = args.def_file or os.path.join(args.results, "6_final.def")
    markers = []
    try:
        if not args.def_file and not os.path.exists(def_path):
            print(f"check_layers: no DEF in {args.results}, so one is written from 6_final.odb")
            def_path = write_def(args.results, args.work)
        found, unknown, markers, seen = scan_def(def_path, known, above, cut_vias)
        problems = [] if seen else ["names no layer"]
        passed &= report("DEF", def_path, found, unknown,
                         f"{seen} layer references in wires, vias, pins, blockages, fills and tracks", problems)
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"check_layers: DEF {def_path} can't be read ({error}): FAIL")
        passed = False

    # LEF abstract
    try:
        found, unknown, macros, seen = scan_lef(args.lef, known, above, via_layers)
        problems = [] if macros else ["holds no MACRO"]
        passed &= report("LEF", args.lef, found, unknown, f"{seen} pin, obstruction and via shapes", problems)
    except OSError as error:
        print(f"check_layers: LEF {args.lef} can't be read ({error}): FAIL")
        passed = False

    # GDS
    gds_path = args.gds or os.path.join(args.results, "6_final.gds")
    try:
        if not os.path.isfile(gds_path):
            raise OSError("no such file")
        top, found, unknown, notes, total = scan_gds(gds_path, numbers, above, cell_layers, markers)
        for note in notes:
            print(f"check_layers:   GDS {note}")
        problems = [] if total else ["holds no shape"]
        passed &= report("GDS", gds_path, found, unknown, f"{total} shapes under {top}", problems)
    except (OSError, RuntimeError) as error:
        print(f"check_layers: GDS {gds_path} can't be read ({error}): FAIL")
        passed = False

    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
