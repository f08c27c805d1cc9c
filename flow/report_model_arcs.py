#!/usr/bin/env python3
# ============================================================================
# report_model_arcs.py : port arcs of the hand-off timing models, by group
# ============================================================================
"""Prints the range of each group of port arcs in the block's Liberty models
(setup and hold of inputs, clock to output at a given load, clock tree paths)
as the table of the integration notes, section 5.

    report_model_arcs.py [--load FF] txarb_ss.lib txarb_ff.lib ...

A model that cannot be read, or a group without arcs, stops the report with
an error: no row is left empty or filled with a guess.
"""
import argparse
import bisect
import re
import sys

GROUPS = [
    # (row, port pattern, direction, arc)
    ("``dma_*`` inputs, setup", r"dma_(?!ready|class_room)", "input", "setup"),
    ("``dma_*`` inputs, hold", r"dma_(?!ready|class_room)", "input", "hold"),
    ("``dma_ready``, clock to output", r"dma_ready$", "output", "clock_to_output"),
    ("``dma_class_room``, clock to out", r"dma_class_room", "output", "clock_to_output"),
    ("``tx_*`` outputs, clock to out", r"tx_(?!ready)", "output", "clock_to_output"),
    ("``tx_ready``, setup", r"tx_ready$", "input", "setup"),
    ("``tx_ready``, hold", r"tx_ready$", "input", "hold"),
    ("``fc_*`` inputs, setup", r"fc_", "input", "setup"),
    ("``fc_*`` inputs, hold", r"fc_", "input", "hold"),
    ("``cfg_pkt_*`` inputs, setup", r"cfg_pkt_(?!ready)", "input", "setup"),
    ("``cfg_pkt_ready``, clock to out", r"cfg_pkt_ready$", "output", "clock_to_output"),
    ("``core_clk``, model clock tree path", r"core_clk$", "input", "clock_tree"),
    ("``cfg_clk``, model clock tree path", r"cfg_clk$", "input", "clock_tree"),
]


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", text)]


def at_load(index, values, load):
    """Linear interpolation in a one-dimensional table, extrapolated at the ends."""
    if len(index) == 1:
        return values[0]
    position = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    x0, x1 = index[position - 1], index[position]
    y0, y1 = values[position - 1], values[position]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def read_model(path, load):
    """Arcs of each pin: {pin: {arc: [values]}}"""
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"report_model_arcs: cannot read {path}: {error}")
    arcs = {}
    pins = list(re.finditer(r'\n\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text))
    if not pins:
        sys.exit(f"report_model_arcs: no pins in {path}")
    for number, match in enumerate(pins):
        end = pins[number + 1].start() if number + 1 < len(pins) else len(text)
        body = text[match.end():end]
        pin = match.group(1)
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{(.*?)\n\s{6}\}", body, re.S):
            block = timing.group(1)
            kind = re.search(r"timing_type\s*:\s*(\w+)", block)
            if not kind:
                continue
            kind = kind.group(1)
            if kind in ("setup_rising", "hold_rising"):
                arc = kind.split("_")[0]
                tables = re.findall(r"(?:rise|fall)_constraint\s*\([^)]*\)\s*\{(.*?)\}", block, re.S)
            elif kind == "rising_edge":
                arc = "clock_to_output"
                tables = re.findall(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{(.*?)\}", block, re.S)
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                arc = "clock_tree"
                tables = re.findall(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{(.*?)\}", block, re.S)
            else:
                continue
            for table in tables:
                index = re.search(r'index_1\s*\(\s*"([^"]*)"', table)
                values = numbers(re.search(r'values\s*\((.*?)\)\s*;', table, re.S).group(1))
                if index and arc == "clock_to_output":
                    value = at_load(numbers(index.group(1)), values, load)
                elif index:
                    value = values[0]
                else:
                    value = values[0]
                arcs.setdefault(pin, {}).setdefault(arc, []).append(value)
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--load", type=float, default=10.0, help="output load in fF")
    parser.add_argument("models", nargs="+")
    args = parser.parse_args()
    models = [(path, read_model(path, args.load)) for path in args.models]
    for row, pattern, direction, arc in GROUPS:
        cells = []
        for path, arcs in models:
            values = [value for pin, pin_arcs in arcs.items()
                      if re.match(pattern, pin) for value in pin_arcs.get(arc, [])]
            if not values:
                sys.exit(f"report_model_arcs: no {arc} arcs for '{row}' in {path}")
            cells.append(f"{min(values):,.0f} to {max(values):,.0f} ps")
        print(f"{row:34s}  " + "  ".join(f"{cell:18s}" for cell in cells))


if __name__ == "__main__":
    main()
