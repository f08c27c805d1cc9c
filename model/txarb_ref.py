#!/usr/bin/env python3
# ============================================================================
# txarb_ref.py : transaction-level reference model and trace checker
# ============================================================================

import argparse
import collections
import re
import sys

# ============================================================================
# Constants
# ============================================================================

FUNCTIONS = 256
PFS = 4
POSTED, NON_POSTED, COMPLETION = 0, 1, 2
CLASS_NAMES = ("P", "NP", "CPL")

POOL_SLOTS = 512
POOL_CELLS = 512
MAX_BYTES = {POSTED: 4096, NON_POSTED: 64, COMPLETION: 4096}
RESERVE = {POSTED: (0, 0), COMPLETION: (1, 64), NON_POSTED: (2, 128)}

HEADER_BITS = 12
DATA_BITS = 16
DEFAULT_QUANTUM = 8
DEFAULT_WEIGHT = 1
DEFICIT_LIMIT = 2047
ROUND_BEATS_PER_WEIGHT = 16

OPCODE_QUANTUM = 0x01
OPCODE_WEIGHTS = 0x02
OPCODE_MODES = 0x03

# "About 50 cycles" for a credit mode change is judged with this margin.
MODE_SETTLE_CYCLES = 100


# ============================================================================
# TLP sizes and credits
# ============================================================================

def cells(size):
    return (size + 63) // 64


def ingress_beats(size):
    return max(1, cells(size))


def egress_beats(size):
    return (16 + size + 63) // 64


def last_dwords(size):
    dwords = ((16 + size) // 4) % 16
    return dwords if dwords else 16


def data_credits(size):
    return (size + 15) // 16


def credit_allows(limit, consumed, needed, bits):
    modulus = 1 << bits
    return (limit - (consumed + needed)) % modulus <= modulus // 2


def pf_of(function):
    return function % PFS


class Tlp:
    def __init__(self, ident, function, klass, size, relaxed=0):
        self.ident = ident
        self.function = function
        self.klass = klass
        self.size = size
        self.relaxed = relaxed
        self.arrival = None

    @property
    def beats(self):
        return egress_beats(self.size)

    def __repr__(self):
        return (f"Tlp({self.ident}, f{self.function}, {CLASS_NAMES[self.klass]}, "
                f"{self.size} B, ro={self.relaxed})")


# ============================================================================
# Pool and class room
# ============================================================================

class Pool:
    def __init__(self):
        self.reset()

    def reset(self):
        self.used_slots = 0
        self.used_cells = 0
        self.progress_class = None

    def room(self, klass):
        slots = self.used_slots + 1
        cell_count = self.used_cells + cells(MAX_BYTES[klass])
        if self.progress_class is not None:
            slots += 1
            cell_count += cells(MAX_BYTES[self.progress_class])
        slots_left, cells_left = RESERVE[klass]
        return (POOL_SLOTS - slots >= slots_left) and (POOL_CELLS - cell_count >= cells_left)

    def room_bits(self):
        return sum(1 << klass for klass in (POSTED, NON_POSTED, COMPLETION) if self.room(klass))

    def start(self, klass):
        self.progress_class = klass

    def admit(self, tlp):
        self.progress_class = None
        self.used_slots += 1
        self.used_cells += cells(tlp.size)

    def release(self, tlp):
        self.used_slots -= 1
        self.used_cells -= cells(tlp.size)


# ============================================================================
# Credit gate
# ============================================================================

class CreditGate:
    def __init__(self):
        self.infinite = 0
        self.reset()

    def reset(self):
        self.limit = [[0, 0] for _ in range(3)]
        self.consumed = [[0, 0] for _ in range(3)]
        self.updated = [False] * 3

    def update(self, klass, header, data):
        self.limit[klass] = [header % (1 << HEADER_BITS), data % (1 << DATA_BITS)]
        self.updated[klass] = True

    def infinite_type(self, klass, kind):
        return (self.infinite >> (2 * klass + kind)) & 1

    def allows(self, tlp):
        if not self.updated[tlp.klass]:
            return False
        for kind, (needed, bits) in enumerate(((1, HEADER_BITS), (data_credits(tlp.size), DATA_BITS))):
            if self.infinite_type(tlp.klass, kind):
                continue
            if not credit_allows(self.limit[tlp.klass][kind], self.consumed[tlp.klass][kind], needed, bits):
                return False
        return True

    def consume(self, tlp):
        for kind, (needed, bits) in enumerate(((1, HEADER_BITS), (data_credits(tlp.size), DATA_BITS))):
            if not self.infinite_type(tlp.klass, kind):
                self.consumed[tlp.klass][kind] = (self.consumed[tlp.klass][kind] + needed) % (1 << bits)


# ============================================================================
# Configuration packets
# ============================================================================

class ConfigState:
    def __init__(self):
        self.reset()

    def reset(self):
        self.quantum = [DEFAULT_QUANTUM] * FUNCTIONS
        self.weight = [DEFAULT_WEIGHT] * PFS
        self.infinite = 0


class ConfigDecoder:
    def __init__(self, state):
        self.state = state
        self.applied = []
        self.cfg_reset()

    def cfg_reset(self):
        self.in_packet = False
        self.discard = False
        self.opcode = None
        self.remaining = 0
        self.target = 0

    def core_reset(self):
        self.discard = self.in_packet
        self.opcode = None
        self.remaining = 0

    def word(self, data, last):
        if not self.in_packet and not self.discard:
            self.header(data)
        elif self.discard:
            pass
        elif self.remaining > 0:
            self.data(data)
        self.in_packet = not last
        if last:
            self.discard = False
            self.opcode = None
            self.remaining = 0

    def header(self, data):
        self.opcode = (data >> 24) & 0xFF
        if self.opcode == OPCODE_QUANTUM:
            self.target = (data >> 16) & 0xFF
            self.remaining = data & 0x1FF
        elif self.opcode == OPCODE_WEIGHTS:
            self.remaining = 1
        elif self.opcode == OPCODE_MODES:
            self.state.infinite = data & 0x3F
            self.applied.append(("modes", data & 0x3F))
            self.remaining = 0
        else:
            self.remaining = 0

    def data(self, data):
        if self.opcode == OPCODE_QUANTUM:
            value = max(1, data & 0x3FF)
            self.state.quantum[self.target] = value
            self.applied.append(("quantum", self.target, value))
            self.target = (self.target + 1) % FUNCTIONS
        elif self.opcode == OPCODE_WEIGHTS:
            weights = [max(1, (data >> (8 * pf)) & 0xFF) for pf in range(PFS)]
            self.state.weight = weights
            self.applied.append(("weights", tuple(weights)))
        self.remaining -= 1


def quantum_packet(first, values):
    words = [(OPCODE_QUANTUM << 24) | (first << 16) | len(values)]
    words += [value & 0x3FF for value in values]
    return [(word, index == len(words) - 1) for index, word in enumerate(words)]


def weights_packet(weights):
    data = sum((weight & 0xFF) << (8 * pf) for pf, weight in enumerate(weights))
    return [((OPCODE_WEIGHTS << 24), False), (data, True)]


def modes_packet(infinite):
    return [((OPCODE_MODES << 24) | (infinite & 0x3F), True)]


# ============================================================================
# Scheduler: DRR over functions, weighted rounds over PFs
# ============================================================================

class Engine:
    def __init__(self, arbiter, pf):
        self.arbiter = arbiter
        self.pf = pf
        self.active = collections.deque()
        self.current = None
        self.next_class = 0

    def queues(self, function):
        return [self.arbiter.queues[(function, klass)] for klass in range(3)]

    def blocked_by_order(self, tlp):
        if tlp.klass == POSTED or (tlp.klass == COMPLETION and tlp.relaxed):
            return False
        posted = self.arbiter.queues[(tlp.function, POSTED)]
        return bool(posted) and posted[0].arrival < tlp.arrival

    def takeable(self, function):
        deficit = self.arbiter.deficit[function]
        found = []
        for step in range(3):
            klass = (self.next_class + step) % 3
            queue = self.arbiter.queues[(function, klass)]
            if not queue:
                continue
            head = queue[0]
            if head.beats > deficit or self.blocked_by_order(head):
                continue
            if not self.arbiter.gate.allows(head):
                continue
            found.append(klass)
        return found

    def next_tlp(self):
        for _ in range(4 * len(self.active) + 8 + DEFICIT_LIMIT):
            if self.current is None:
                if not self.active:
                    return None
                self.current = self.active.popleft()
                function = self.current
                self.arbiter.deficit[function] = min(
                    DEFICIT_LIMIT, self.arbiter.deficit[function] + self.arbiter.config.quantum[function])
            function = self.current
            choice = self.takeable(function)
            if choice:
                klass = choice[0]
                self.next_class = (klass + 1) % 3
                tlp = self.arbiter.queues[(function, klass)].popleft()
                self.arbiter.deficit[function] -= tlp.beats
                if not any(self.queues(function)):
                    self.arbiter.deficit[function] = 0
                    self.current = None
                return tlp
            if any(self.queues(function)):
                self.active.append(function)
            else:
                self.arbiter.deficit[function] = 0
            self.current = None
        return None


class Arbiter:
    def __init__(self):
        self.config = ConfigState()
        self.decoder = ConfigDecoder(self.config)
        self.gate = CreditGate()
        self.pool = Pool()
        self.core_reset()

    def core_reset(self):
        self.config.reset()
        self.decoder.core_reset()
        self.gate.reset()
        self.gate.infinite = 0
        self.pool.reset()
        self.queues = collections.defaultdict(collections.deque)
        self.deficit = [0] * FUNCTIONS
        self.engines = [Engine(self, pf) for pf in range(PFS)]
        self.round_used = [0] * PFS
        self.round_weight = list(self.config.weight)
        self.last_pf = PFS - 1
        self.arrivals = 0
        self.sent = []

    def cfg_reset(self):
        self.decoder.cfg_reset()

    def config_word(self, data, last):
        self.decoder.word(data, last)
        self.gate.infinite = self.config.infinite

    def credit_update(self, klass, header, data):
        self.gate.update(klass, header, data)

    def enqueue(self, tlp):
        if not self.pool.room(tlp.klass):
            return False
        self.pool.admit(tlp)
        tlp.arrival = self.arrivals
        self.arrivals += 1
        queue = self.queues[(tlp.function, tlp.klass)]
        engine = self.engines[pf_of(tlp.function)]
        if not any(self.queues[(tlp.function, klass)] for klass in range(3)) and tlp.function != engine.current:
            engine.active.append(tlp.function)
        queue.append(tlp)
        return True

    def pick(self):
        for _ in range(2):
            for step in range(1, PFS + 1):
                pf = (self.last_pf + step) % PFS
                if self.round_used[pf] >= ROUND_BEATS_PER_WEIGHT * self.round_weight[pf]:
                    continue
                tlp = self.engines[pf].next_tlp()
                if tlp is None:
                    continue
                self.last_pf = pf
                self.round_used[pf] += tlp.beats
                self.gate.consume(tlp)
                self.pool.release(tlp)
                self.sent.append(tlp)
                return tlp
            self.round_used = [0] * PFS
            self.round_weight = list(self.config.weight)
        return None


# ============================================================================
# Trace checker
# ============================================================================

class TraceError(Exception):
    pass


class TraceChecker:
    def __init__(self):
        self.errors = []
        self.counts = collections.Counter()
        self.decoder_state = ConfigState()
        self.decoder = ConfigDecoder(self.decoder_state)
        self.core_reset(0)

    def error(self, cycle, text):
        self.errors.append(f"cycle {cycle}: {text}")

    def core_reset(self, cycle):
        self.tlps = {}
        self.queues = collections.defaultdict(collections.deque)
        self.gate = CreditGate()
        self.first_update = [None] * 3
        self.infinite = 0
        self.mode_changed = [-10 ** 9] * 6
        self.unsure = [False] * 6
        self.reset_cycle = cycle
        self.decoder_state.reset()
        self.decoder.core_reset()

    def line(self, text):
        fields = text.split()
        if len(fields) < 3 or fields[0] != "TRACE":
            return
        cycle = int(fields[1])
        kind = fields[2]
        values = fields[3:]
        handler = getattr(self, "on_" + kind.lower(), None)
        if handler is None:
            self.error(cycle, f"unknown trace record {kind}")
            return
        self.counts[kind] += 1
        handler(cycle, *values)

    def on_rst(self, cycle, which, edge):
        if which in ("core", "both") and edge == "assert":
            self.core_reset(cycle)
        if which in ("cfg", "both") and edge == "assert":
            self.decoder.cfg_reset()

    def on_in(self, cycle, ident, function, klass, size, relaxed):
        tlp = Tlp(int(ident), int(function), int(klass), int(size), int(relaxed))
        tlp.arrival = cycle
        if tlp.ident in self.tlps:
            self.error(cycle, f"TLP {tlp.ident} enters twice")
        self.tlps[tlp.ident] = tlp
        self.queues[(tlp.function, tlp.klass)].append(tlp)

    def on_fc(self, cycle, klass, header, data):
        klass = int(klass)
        self.gate.update(klass, int(header), int(data))
        if self.first_update[klass] is None:
            self.first_update[klass] = cycle

    def on_cfgw(self, cycle, data, last):
        before = self.decoder_state.infinite
        self.decoder.word(int(data, 16), int(last))
        after = self.decoder_state.infinite
        for bit in range(6):
            if (before ^ after) >> bit & 1:
                self.mode_changed[bit] = cycle
        self.infinite = after

    def mode(self, cycle, klass, kind):
        bit = 2 * klass + kind
        if cycle - self.mode_changed[bit] < MODE_SETTLE_CYCLES:
            return None
        return (self.infinite >> bit) & 1

    def on_sop(self, cycle, ident):
        ident = int(ident)
        tlp = self.tlps.get(ident)
        if tlp is None:
            self.error(cycle, f"TLP {ident} leaves but was not queued since the last core reset")
            return
        queue = self.queues[(tlp.function, tlp.klass)]
        if not queue or queue[0] is not tlp:
            self.error(cycle, f"{tlp} leaves ahead of an older TLP of its queue")
        posted = self.queues[(tlp.function, POSTED)]
        if tlp.klass != POSTED and not (tlp.klass == COMPLETION and tlp.relaxed):
            if posted and posted[0].arrival < tlp.arrival:
                self.error(cycle, f"{tlp} passes earlier posted {posted[0]}")
        if self.first_update[tlp.klass] is None or self.first_update[tlp.klass] >= cycle:
            self.error(cycle, f"{tlp} leaves before the first credit update of its class")
        for kind, (needed, bits) in enumerate(((1, HEADER_BITS), (data_credits(tlp.size), DATA_BITS))):
            bit = 2 * tlp.klass + kind
            mode = self.mode(cycle, tlp.klass, kind)
            if mode is None:
                self.unsure[bit] = True
            if mode != 0 or self.unsure[bit]:
                continue
            limit = self.gate.limit[tlp.klass][kind]
            consumed = self.gate.consumed[tlp.klass][kind]
            if not credit_allows(limit, consumed, needed, bits):
                self.error(cycle, f"{tlp} leaves without {('header', 'data')[kind]} credits "
                                  f"(limit {limit}, consumed {consumed}, needed {needed})")
            self.gate.consumed[tlp.klass][kind] = (consumed + needed) % (1 << bits)
        if queue and queue[0] is tlp:
            queue.popleft()
        else:
            try:
                queue.remove(tlp)
            except ValueError:
                pass
        tlp.sent = cycle

    def on_eop(self, cycle, ident, beats, dwords):
        tlp = self.tlps.pop(int(ident), None)
        if tlp is None:
            self.error(cycle, f"TLP {ident} ends but did not start")
            return
        if int(beats) != tlp.beats or int(dwords) != last_dwords(tlp.size):
            self.error(cycle, f"{tlp} took {beats} beats ending with {dwords} dwords, "
                              f"expected {tlp.beats} and {last_dwords(tlp.size)}")

    def on_end(self, cycle, drained):
        if int(drained):
            waiting = [tlp for tlp in self.tlps.values()]
            if waiting:
                self.error(cycle, f"{len(waiting)} TLPs never left, first {waiting[0]}")


def check_trace(lines):
    checker = TraceChecker()
    for text in lines:
        checker.line(text)
    if checker.counts["END"] == 0:
        checker.error(-1, "the trace has no END record")
    return checker


# ============================================================================
# Self-test
# ============================================================================

def expect(condition, text):
    if not condition:
        raise TraceError(text)


def self_test():
    expect([egress_beats(size) for size in (0, 4, 48, 52, 64, 4096)] == [1, 1, 1, 2, 2, 65], "egress beats")
    expect([last_dwords(size) for size in (0, 4, 48, 64, 4096)] == [4, 5, 16, 4, 4], "last dwords")
    expect([data_credits(size) for size in (0, 4, 16, 20, 4096)] == [0, 1, 1, 2, 256], "data credits")

    expect(credit_allows(10, 9, 1, 12), "exact limit allowed")
    expect(not credit_allows(10, 10, 1, 12), "one past the limit refused")
    expect(credit_allows(3, 4090, 5, 12), "header counter wrap allowed")
    expect(not credit_allows(3, 4090, 10, 12), "header counter wrap refused")
    expect(credit_allows(2048, 0, 0, 12), "half range allowed")
    expect(not credit_allows(2049, 0, 0, 12), "beyond half range reads as behind")

    pool = Pool()
    for _ in range(510):
        expect(pool.room(NON_POSTED), "NP room while slots remain")
        pool.admit(Tlp(0, 0, NON_POSTED, 0))
    expect(not pool.room(NON_POSTED) and pool.room(COMPLETION) and pool.room(POSTED), "NP cap leaves room for P")
    pool.reset()
    for _ in range(5):
        pool.admit(Tlp(0, 0, POSTED, 4096))
    expect(pool.room(POSTED) and pool.room(COMPLETION) and pool.room(NON_POSTED), "room after 320 cells")
    pool.admit(Tlp(0, 0, POSTED, 4096))
    expect(pool.room_bits() == 0b101, "NP cap at 384 cells")
    pool.start(POSTED)
    expect(pool.room_bits() == 0b001, "TLP in progress counts at 64 cells")

    state = ConfigState()
    decoder = ConfigDecoder(state)
    for word in quantum_packet(254, [0, 5, 7]):
        decoder.word(*word)
    expect(state.quantum[254] == 1 and state.quantum[255] == 5 and state.quantum[0] == 7, "quantum wrap and 0 as 1")
    decoder.word((OPCODE_QUANTUM << 24) | (10 << 16) | 1, False)
    decoder.word(20, False)
    decoder.word(30, True)
    expect(state.quantum[10] == 20 and state.quantum[11] == DEFAULT_QUANTUM, "extra data words discarded")
    decoder.word((OPCODE_QUANTUM << 24) | (40 << 16) | 3, False)
    decoder.word(9, True)
    expect(state.quantum[40] == 9 and state.quantum[41] == DEFAULT_QUANTUM, "early end applies what came")
    decoder.word(0x07000000, False)
    decoder.word(0x0300003F, True)
    expect(state.infinite == 0, "unknown opcode discarded through its last word")
    for word in weights_packet([0, 2, 3, 4]):
        decoder.word(*word)
    expect(state.weight == [1, 2, 3, 4], "weight 0 as 1")
    decoder.word(0x01000004, False)
    decoder.core_reset()
    decoder.word(0x0300003F, False)
    decoder.word(0x0300003F, True)
    expect(state.infinite == 0, "rest of a packet discarded after a core reset")
    decoder.word(0x03000001, True)
    expect(state.infinite == 1, "next packet applied after the discard")

    arbiter = Arbiter()
    for klass in range(3):
        arbiter.credit_update(klass, 2000, 30000)
    for index in range(80):
        function = (index % 2) * 4
        arbiter.enqueue(Tlp(index, function, POSTED, 48))
    for word in quantum_packet(4, [24]):
        arbiter.config_word(*word)
    order = [arbiter.pick() for _ in range(80)]
    expect(all(order), "every TLP is picked")
    first = [tlp.function for tlp in order[:32]]
    expect(first.count(4) == 3 * first.count(0), "DRR share follows the quanta")

    # A new weight applies from the next round
    arbiter = Arbiter()
    for klass in range(3):
        arbiter.credit_update(klass, 2000, 30000)
    for index in range(4 * 120):
        arbiter.enqueue(Tlp(index, index % 4, POSTED, 0))
    for word in weights_packet([5, 1, 1, 1]):
        arbiter.config_word(*word)
    first_round = [arbiter.pick().function for _ in range(64 + 40)][64:]
    for word in weights_packet([1, 5, 5, 5]):
        arbiter.config_word(*word)
    later = [arbiter.pick().function for _ in range(88 + 256)]
    expect(later[:88].count(0) == 80 - first_round.count(0), "the round in progress keeps its weights")
    expect(later[88:].count(0) == 16, "the next round takes the new weights")

    arbiter = Arbiter()
    arbiter.enqueue(Tlp(1, 5, POSTED, 64))
    arbiter.enqueue(Tlp(2, 5, NON_POSTED, 0))
    arbiter.enqueue(Tlp(3, 5, COMPLETION, 16, relaxed=1))
    arbiter.credit_update(NON_POSTED, 100, 100)
    arbiter.credit_update(COMPLETION, 100, 100)
    expect(arbiter.pick().ident == 3, "relaxed completion passes a credit-blocked posted TLP")
    expect(arbiter.pick() is None, "read waits behind the posted TLP")
    arbiter.credit_update(POSTED, 1, 4)
    expect([arbiter.pick().ident, arbiter.pick().ident] == [1, 2], "posted TLP then read")

    good = [
        "TRACE 1 RST core assert", "TRACE 5 RST core release",
        "TRACE 40 FC 0 10 100", "TRACE 40 FC 1 10 100",
        "TRACE 50 IN 1 4 0 64 0", "TRACE 51 IN 2 4 1 0 0", "TRACE 52 IN 3 4 0 4 0",
        "TRACE 60 SOP 1", "TRACE 61 EOP 1 2 4",
        "TRACE 62 SOP 2", "TRACE 62 EOP 2 1 4",
        "TRACE 63 SOP 3", "TRACE 63 EOP 3 1 5",
        "TRACE 70 END 1",
    ]
    expect(not check_trace(good).errors, "a good trace passes: " + "; ".join(check_trace(good).errors))
    faults = {
        "read passes posted": good[:7] + ["TRACE 59 SOP 2", "TRACE 59 EOP 2 1 4", "TRACE 60 SOP 1",
                                          "TRACE 61 EOP 1 2 4", "TRACE 63 SOP 3", "TRACE 63 EOP 3 1 5",
                                          "TRACE 70 END 1"],
        "queue order": good[:7] + ["TRACE 60 SOP 3", "TRACE 60 EOP 3 1 5", "TRACE 61 SOP 1", "TRACE 62 EOP 1 2 4",
                                   "TRACE 63 SOP 2", "TRACE 63 EOP 2 1 4", "TRACE 70 END 1"],
        "no credits": [line.replace("FC 0 10 100", "FC 0 10 4") for line in good],
        "before update": [line.replace("TRACE 40 FC 0", "TRACE 61 FC 0") for line in good],
        "length": [line.replace("EOP 1 2 4", "EOP 1 2 5") for line in good],
        "lost TLP": good[:-4] + ["TRACE 70 END 1"],
        "stale TLP": good[:2] + ["TRACE 6 SOP 77"] + good[2:],
    }
    for name, trace in faults.items():
        expect(check_trace(trace).errors, f"the checker misses a bad trace: {name}")
    return True


# ============================================================================
# Command line
# ============================================================================

def main(argv):
    parser = argparse.ArgumentParser(description="txarb reference model")
    parser.add_argument("--self-test", action="store_true", help="run the model's own tests")
    parser.add_argument("--check", metavar="LOG", help="check the TRACE lines of a bench log ('-' for stdin)")
    args = parser.parse_args(argv)
    if args.self_test:
        try:
            self_test()
        except TraceError as failure:
            print(f"SELF-TEST FAIL: {failure}")
            return 1
        print("SELF-TEST PASS")
    if args.check:
        stream = sys.stdin if args.check == "-" else open(args.check)
        lines = [text for text in stream if text.startswith("TRACE ")]
        checker = check_trace(lines)
        for text in checker.errors[:20]:
            print(f"TRACE ERROR {text}")
        summary = " ".join(f"{kind}={count}" for kind, count in sorted(checker.counts.items()))
        verdict = "FAIL" if checker.errors else "PASS"
        print(f"TRACE CHECK {verdict}: {len(lines)} records, {summary}, {len(checker.errors)} errors")
        return 1 if checker.errors else 0
    if not (args.self_test or args.check):
        parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
