#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py  Writes the testbench cases from the reference model
# ----------------------------------------------------------------------------

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import crc_vectors
import tbr_model as tm

GENERATOR = "model/gen_cases.py"
ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

FILES = (
    "scch.hex", "ce.hex", "bench.hex", "config.hex", "dmp0_seed.hex",
    "dmp1_seed.hex", "bank_seed.hex", "dec0.hex", "dec1.hex", "expect_fetch.hex",
    "expect_fetch_sum.hex", "expect_mac.hex", "expect_fb.hex",
    "expect_fb_b0.hex", "expect_regs.hex", "expect_bank.hex",
)


# ----------------------------------------------------------------------------
# Case description
# ----------------------------------------------------------------------------

class Block:
    def __init__(self, process, rv, ndi, seed=0, count=None, payload=0,
                 seed_bits=None, flip=None):
        self.process = process
        self.rv = rv
        self.ndi = ndi
        self.seed = seed
        self.count = count
        self.payload = payload
        self.seed_bits = seed_bits
        self.flip = flip


class Step:
    def __init__(self, blocks=(None, None), orders=(None, None), drain=0,
                 mac_hold=0, axi_reset=0, core_reset=0, reset_writes=0,
                 ce=(0, 0, 0, 0), writes=(), reads=()):
        self.blocks = blocks
        self.orders = orders
        self.drain = drain
        self.mac_hold = mac_hold
        self.axi_reset = axi_reset
        self.core_reset = core_reset
        self.reset_writes = reset_writes
        self.ce = ce
        self.writes = list(writes)
        self.reads = list(reads)


class Case:
    def __init__(self, name, fetch_sum=False):
        self.name = name
        self.fetch_sum = fetch_sum
        self.entries = []
        self.preloads = []
        self.steps = []
        self.final_reads = []
        self.initial_writes = []
        self.dec_override = None

    def entry(self, carrier, process, rv, entry):
        self.entries.append((carrier, process, rv, entry))

    def preload(self, carrier, process, offset, words, seed):
        self.preloads.append((tm.external_address(carrier, process, offset), words, seed))


# ----------------------------------------------------------------------------
# Entries
# ----------------------------------------------------------------------------

def make_entry(tb_size, n_sys, n_par, nt_sys, nt_p1, nt_p2, n_row, s=0, r=0, log2_rmax=0):
    _, _, fillers = tm.segmentation(tb_size + tm.CRC_BITS)
    return tm.ParamEntry(tb_size, n_sys, n_par, nt_sys, nt_p1, nt_p2, s, r,
                         log2_rmax, n_row, fillers)


def tiny_entry(tb_size):
    return make_entry(tb_size, 16, 16, 16, 16, 16, 6)


ALL_REGISTERS = (tm.REG_ID, tm.REG_CONTROL, tm.REG_SCRAMBLE_SEED, tm.REG_STATUS,
                 tm.REG_DISCARD[0], tm.REG_DISCARD[1], tm.REG_CRCFAIL[0],
                 tm.REG_CRCFAIL[1])


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def case_workload():
    case = Case("workload", fetch_sum=True)
    full = make_entry(42192, 43200, 43200, 43200, 43200, 43200, 6)
    for carrier in (0, 1):
        case.entry(carrier, 1, 0, tiny_entry(100))
        case.entry(carrier, 0, 0, full)
        case.entry(carrier, 1, 1, make_entry(42192, 43200, 43200, 43200, 43200, 43200, 6,
                                             r=1, log2_rmax=1))
        case.preload(carrier, 1, 0, tm.word_total(full), 0x5EED0100 + carrier)
    case.initial_writes = [(tm.REG_CONTROL, 1), (tm.REG_SCRAMBLE_SEED, 0x3A5C)]
    ce = (0x11, 1, 0x0E, 2)
    case.steps = [
        Step(blocks=(Block(1, 0, 0, seed=0x1001, payload=0x2001),
                     Block(1, 0, 0, seed=0x1002, payload=0x2002)), ce=ce),
        Step(blocks=(Block(0, 0, 0, seed=0x1101, payload=0x2101),
                     Block(0, 0, 0, seed=0x1102, payload=0x2102)), drain=1, ce=ce),
        Step(blocks=(Block(1, 1, 0, seed=0x1201, payload=0x2201),
                     Block(1, 1, 0, seed=0x1202, payload=0x2202)), ce=ce),
    ]
    case.final_reads = list(ALL_REGISTERS)
    return case


def case_crc():
    case = Case("crc")
    for record, carrier, size, _, _ in crc_vectors.LAYOUT:
        case.entry(carrier, record, 0, tiny_entry(size))
    case.initial_writes = [(tm.REG_CONTROL, 1)]
    records = sorted({layout[0] for layout in crc_vectors.LAYOUT})
    for record in records:
        blocks = [None, None]
        for r, carrier, _, _, _ in crc_vectors.LAYOUT:
            if r == record:
                blocks[carrier] = Block(record, 0, 0, seed=0x3000 + 2 * record + carrier)
        case.steps.append(Step(blocks=tuple(blocks), drain=1, ce=(7 + record, 0, 9, 1)))
    case.final_reads = list(ALL_REGISTERS)
    case.dec_override = os.path.join(ROOT, "tests", "cases", "crc")
    return case


def case_puncture():
    case = Case("puncture")
    size = 1600
    # Carrier 0 keeps 5 % of each parity stream, carrier 1 keeps 1 %.
    for carrier, kept in ((0, 80), (1, 16)):
        case.entry(carrier, 2, 0, make_entry(3000, size, size, size, kept, kept, 4,
                                             s=1, r=0, log2_rmax=1))
        case.entry(carrier, 2, 1, make_entry(3000, size, size, 400, 800, 800, 4,
                                             s=0, r=1, log2_rmax=1))
        case.entry(carrier, 2, 2, make_entry(3000, size, size, 96, 4 * kept, 4 * kept, 4,
                                             s=0, r=0, log2_rmax=1))
        case.preload(carrier, 2, 0, tm.word_total(case.entries[-1][3]), 0x5EED0200 + carrier)
    case.initial_writes = [(tm.REG_CONTROL, 1), (tm.REG_SCRAMBLE_SEED, 0x0101)]
    for record, rv in enumerate((0, 1, 2)):
        case.steps.append(Step(
            blocks=(Block(2, rv, 1, seed=0x4000 + 2 * record, payload=0x4100 + record),
                    Block(2, rv, 1, seed=0x4001 + 2 * record, payload=0x4200 + record)),
            drain=1, ce=(3, 1, 4, 2)))
    case.final_reads = list(ALL_REGISTERS)
    return case


def case_repeat():
    case = Case("repeat")
    # A 1,000-bit block on five QPSK codes (4,800 values), and a carrier with
    # nearly the largest repetition of eight copies per position.
    case.entry(0, 4, 0, make_entry(1000, 1028, 1028, 1600, 1600, 1600, 2, s=1, r=0, log2_rmax=1))
    case.entry(0, 4, 1, make_entry(1000, 1028, 1028, 1760, 1520, 1520, 2, s=0, r=1, log2_rmax=1))
    case.entry(1, 5, 0, make_entry(1000, 240, 240, 1600, 1600, 1600, 2, s=1, r=0, log2_rmax=1))
    case.entry(1, 5, 1, make_entry(1000, 240, 240, 1400, 1700, 1700, 2, s=0, r=1, log2_rmax=1))
    case.initial_writes = [(tm.REG_CONTROL, 1), (tm.REG_SCRAMBLE_SEED, 0x7E57)]
    case.steps = [
        Step(blocks=(Block(4, 0, 0, seed=0x5001, payload=0x5101),
                     Block(5, 0, 0, seed=0x5002, payload=0x5102)), drain=1, ce=(20, 3, 21, 0)),
        # Carrier 1 ends its delivery 37 values short, which leaves them absent.
        # Carrier 0 sends 200 values beyond its pattern, which are dropped;
        # its last beat then comes after every word of the subframe is written.
        Step(blocks=(Block(4, 1, 0, seed=0x5003, count=4800 + 200, payload=0x5103),
                     Block(5, 1, 0, seed=0x5004, count=4800 - 37, payload=0x5104)),
             drain=1, ce=(22, 2, 23, 1)),
    ]
    case.final_reads = list(ALL_REGISTERS)
    return case


def case_saturation():
    case = Case("saturation")
    size = 320
    for carrier in (0, 1):
        for rv in (0, 1, 2):
            case.entry(carrier, 3, rv, make_entry(800, size, size, size, size, size, 6))
    case.initial_writes = [(tm.REG_CONTROL, 1), (tm.REG_SCRAMBLE_SEED, 0x5A5A)]
    # Record 0 sends 200 values beyond the pattern on carrier 0 and 300 on
    # carrier 1. They are dropped, and the last beat comes after every word
    # of the subframe is written back.
    for record in range(3):
        surplus = (200, 300) if record == 0 else (0, 0)
        case.steps.append(Step(
            blocks=(Block(3, record, 0, seed=0x6001 + 2 * record, count=3 * size + surplus[0],
                          payload=0x6101 + record),
                    Block(3, record, 0, seed=0x6002 + 2 * record, count=3 * size + surplus[1],
                          payload=0x6201 + record)),
            drain=1, ce=(record, 0, record + 1, 3)))
    case.final_reads = list(ALL_REGISTERS)
    return case


def case_no_free_half():
    case = Case("no_free_half")
    for carrier in (0, 1):
        for process in range(5):
            case.entry(carrier, process, 0, tiny_entry(500))
    case.initial_writes = [(tm.REG_CONTROL, 1), (tm.REG_SCRAMBLE_SEED, 0x0BAD)]
    flip = ("data", 100)

    def block(process, carrier, bad=False):
        return Block(process, 0, 0, seed=0x7000 + 8 * process + carrier,
                     payload=0x7100 + 8 * process + carrier, flip=flip if bad else None)

    case.steps = [
        Step(blocks=(block(0, 0), block(0, 1)), drain=1, mac_hold=1, ce=(1, 0, 2, 0)),
        Step(blocks=(block(1, 0, bad=True), block(1, 1)), drain=1, mac_hold=1, ce=(3, 0, 4, 0)),
        Step(blocks=(block(2, 0), block(2, 1)), drain=1, mac_hold=1, ce=(5, 0, 6, 0)),
        Step(blocks=(block(3, 0), None), drain=1, mac_hold=1, ce=(7, 0, 8, 0),
             reads=[tm.REG_DISCARD[0], tm.REG_DISCARD[1], tm.REG_CRCFAIL[0]]),
        Step(drain=1, ce=(9, 0, 10, 0)),
        Step(blocks=(block(4, 0), block(4, 1)), drain=1, ce=(11, 0, 12, 0)),
    ]
    case.final_reads = list(ALL_REGISTERS)
    return case


def case_feedback():
    case = Case("feedback")
    for carrier in (0, 1):
        for process in range(8):
            case.entry(carrier, process, 0, tiny_entry(64))
    case.initial_writes = [(tm.REG_CONTROL, 1), (tm.REG_SCRAMBLE_SEED, 0x2468)]
    bad = ("parity", 0)
    serial = [0]

    def block(carrier, process, fail=False):
        serial[0] += 1
        return Block(process, 0, serial[0] & 1, seed=0x8000 + serial[0],
                     payload=0x8100 + serial[0], flip=bad if fail else None)

    deactivate = (1, 0)
    activate = (1, 1)
    other = (0, 1)
    steps = []
    # One record for each row of the dual-carrier table
    rows = [("A", "A"), ("A", "N"), ("N", "A"), ("N", "N"), ("A", "D"),
            ("N", "D"), ("D", "A"), ("D", "N"), ("D", "D")]
    for index, (v0, v1) in enumerate(rows):
        blocks = (None if v0 == "D" else block(0, index % 8, v0 == "N"),
                  None if v1 == "D" else block(1, index % 8, v1 == "N"))
        steps.append(Step(blocks=blocks, drain=1, ce=(index + 1, index & 3, 30 - index, 3 - (index & 3))))
    # Deactivation ordered in the record after a dual-carrier block
    ce = (12, 1, 13, 2)
    steps.append(Step(blocks=(block(0, 1), block(1, 1)), drain=1, ce=ce))
    steps.append(Step(blocks=(block(0, 2), None), orders=(deactivate, None), ce=ce))
    steps.append(Step(blocks=(block(0, 3), None), ce=ce))
    steps.append(Step(blocks=(block(0, 4, True), None), drain=1, ce=(14, 2, 15, 3),
                      reads=[tm.REG_STATUS]))
    steps.append(Step(drain=1, ce=(16, 3, 17, 0)))
    steps.append(Step(blocks=(block(0, 5), None), orders=(other, None), drain=1, ce=(18, 0, 19, 1)))
    steps.append(Step(blocks=(block(0, 6), None), orders=(None, activate), drain=1, ce=(20, 1, 21, 2),
                      reads=[tm.REG_STATUS]))
    steps.append(Step(blocks=(block(0, 7), block(1, 7, True)), drain=1, ce=(22, 2, 23, 3),
                      reads=[tm.REG_STATUS]))
    # Single-carrier configuration
    steps.append(Step(blocks=(block(0, 0), None), drain=1, ce=(24, 3, 25, 0),
                      writes=[(tm.REG_CONTROL, 0)]))
    steps.append(Step(blocks=(block(0, 1, True), None), drain=1, ce=(26, 0, 27, 1)))
    steps.append(Step(drain=1, ce=(28, 1, 29, 2)))
    # Deactivated, then a core reset brings the secondary carrier back
    steps.append(Step(blocks=(block(0, 2), None), orders=(deactivate, None), drain=1,
                      ce=(30, 2, 31, 3), writes=[(tm.REG_CONTROL, 1)]))
    steps.append(Step(blocks=(block(0, 3), None), drain=1, ce=(5, 3, 6, 0),
                      reads=[tm.REG_STATUS]))
    steps.append(Step(blocks=(block(0, 4), block(1, 4)), drain=1, core_reset=1, ce=(7, 0, 8, 1),
                      reads=[tm.REG_STATUS, tm.REG_CRCFAIL[0]]))
    case.steps = steps
    case.final_reads = list(ALL_REGISTERS)
    return case


def case_reset():
    case = Case("reset", fetch_sum=True)
    full = make_entry(5000, 43200, 43200, 43200, 43200, 43200, 6)
    case.entry(0, 2, 0, full)
    case.entry(0, 2, 1, make_entry(5000, 43200, 43200, 43200, 43200, 43200, 6, r=1, log2_rmax=1))
    case.entry(0, 3, 0, tiny_entry(300))
    case.entry(0, 4, 0, tiny_entry(300))
    case.entry(1, 0, 0, tiny_entry(300))
    case.entry(1, 1, 0, tiny_entry(300))
    case.preload(0, 2, 0, tm.word_total(full), 0x5EED0300)
    case.initial_writes = [(tm.REG_CONTROL, 1), (tm.REG_SCRAMBLE_SEED, 0x1234)]
    case.steps = [
        # First transmission cut by a core reset at word 4,000
        Step(blocks=(Block(2, 0, 0, seed=0x9001, payload=0x9101), None),
             drain=1, core_reset=2, reset_writes=4000, ce=(1, 1, 2, 2)),
        # Retransmission with the indicator of the reset value, written as new data
        Step(blocks=(Block(2, 1, 0, seed=0x9002, payload=0x9102),
                     Block(0, 0, 0, seed=0x9003, payload=0x9103)),
             drain=1, ce=(3, 1, 4, 2),
             reads=[tm.REG_STATUS, tm.REG_CONTROL, tm.REG_SCRAMBLE_SEED, tm.REG_DISCARD[0]]),
        # AXI reset alone: CONTROL and SCRAMBLE_SEED return to their reset values
        Step(blocks=(Block(3, 0, 0, seed=0x9004, payload=0x9104), None),
             drain=1, axi_reset=1, ce=(5, 0, 6, 1),
             reads=[tm.REG_CONTROL, tm.REG_SCRAMBLE_SEED,
                    tm.PARAM_BASE[0] + 4 * tm.param_address(2, 1, 0)]),
        # Sent with the old identity, so the block's descrambling with 0 fails
        Step(blocks=(Block(4, 0, 0, seed=0x9005, payload=0x9105, seed_bits=0x1234), None),
             drain=1, ce=(7, 0, 8, 1)),
        # Quiet core reset: counters clear and process 3 is new data again
        Step(blocks=(Block(3, 0, 0, seed=0x9006, payload=0x9106),
                     Block(1, 0, 1, seed=0x9007, payload=0x9107)),
             drain=1, core_reset=1, ce=(9, 2, 10, 3),
             reads=[tm.REG_CRCFAIL[0], tm.REG_STATUS, tm.REG_CONTROL,
                    tm.PARAM_BASE[1] + 4 * tm.param_address(1, 0, 3)],
             writes=[(tm.REG_CONTROL, 1), (tm.REG_SCRAMBLE_SEED, 0x1234)]),
    ]
    case.final_reads = list(ALL_REGISTERS)
    return case


def case_activation():
    case = Case("activation")
    for carrier in (0, 1):
        for process in range(8):
            case.entry(carrier, process, 0, tiny_entry(64))
    case.initial_writes = [(tm.REG_CONTROL, 1), (tm.REG_SCRAMBLE_SEED, 0x1357)]
    bad = ("parity", 3)
    serial = [0]

    # Every block is new data, so that no combining read of this case
    # follows a demapper's last beat.
    def block(carrier, process, fail=False, ndi=0):
        serial[0] += 1
        return Block(process, 0, ndi, seed=0xA000 + serial[0],
                     payload=0xA100 + serial[0], flip=bad if fail else None)

    deactivate = (1, 0)
    activate = (1, 1)
    other = (0, 0)
    ce = (9, 2, 17, 1)
    # Every order below follows a record whose feedback is still waiting.
    # Records 2, 3, 6, 7 and 8 are composed while the secondary carrier is
    # deactivated.
    case.steps = [
        Step(blocks=(block(0, 0), block(1, 0)), drain=1, ce=ce),
        Step(blocks=(block(0, 1), block(1, 1, True)), orders=(deactivate, None), ce=ce),
        Step(blocks=(block(0, 2), block(1, 2)), ce=ce),
        Step(blocks=(block(0, 3, True), None), orders=(None, activate), ce=ce),
        Step(blocks=(block(0, 4, True), block(1, 4)), drain=1, ce=(21, 3, 5, 0),
             reads=[tm.REG_STATUS]),
        # Both carriers order in one record, and carrier 1's order wins.
        Step(orders=(activate, deactivate), ce=(21, 3, 5, 0)),
        Step(blocks=(block(0, 6), None), ce=(21, 3, 5, 0)),
        Step(blocks=(None, block(1, 7)), orders=(other, None), ce=(21, 3, 5, 0)),
        Step(blocks=(block(0, 0, ndi=1), block(1, 0, True, ndi=1)), orders=(activate, None),
             ce=(21, 3, 5, 0)),
        Step(blocks=(block(0, 1, ndi=1), block(1, 1, ndi=1)), drain=1, ce=(30, 1, 2, 2),
             reads=[tm.REG_STATUS]),
    ]
    case.final_reads = list(ALL_REGISTERS)
    return case


CASES = (case_workload, case_crc, case_puncture, case_repeat, case_saturation,
         case_no_free_half, case_feedback, case_reset, case_activation)


# ----------------------------------------------------------------------------
# Rules that keep the expected results independent of timing
# ----------------------------------------------------------------------------

def check_rules(case):
    hold = any(step.mac_hold for step in case.steps)
    last_use = {}
    drained_since = {}
    for index, step in enumerate(case.steps):
        if step.drain:
            for key in drained_since:
                drained_since[key] = True
        if index > 0 and not step.drain:
            assert step.ce == case.steps[index - 1].ce, f"{case.name} {index}: ce changes without drain"
            assert not step.writes and not step.reads, f"{case.name} {index}: AXI access without drain"
            assert not step.axi_reset and not step.core_reset, f"{case.name} {index}: reset without drain"
        if hold:
            assert step.drain, f"{case.name} {index}: a case that holds mac_ready drains every record"
        if index > 0 and case.steps[index - 1].mac_hold and not step.mac_hold:
            assert step.blocks == (None, None), f"{case.name} {index}: releasing record is scheduled"
            assert case.steps[index + 1].drain, f"{case.name} {index + 1}: no drain after release"
        for carrier, block in enumerate(step.blocks):
            if block is None:
                continue
            key = (carrier, block.process)
            if key in last_use:
                assert drained_since[key], f"{case.name} {index}: process reused before its fetch"
            last_use[key] = index
            drained_since[key] = False


# ----------------------------------------------------------------------------
# Running a case through the model
# ----------------------------------------------------------------------------

def read_dec(path):
    blocks = []
    with open(path) as handle:
        handle.readline()
        for line in handle:
            first, last, data = line.split()
            if first == "1":
                blocks.append([])
            blocks[-1].append((int(first), int(last), int(data, 16)))
    return blocks


def run_case(case, positions_per_cycle):
    check_rules(case)
    model = tm.TbrModel(positions_per_cycle)
    out = {name: [] for name in FILES}
    stats = {"clamp_high": 0, "clamp_low": 0, "fetch_words": 0, "mac_beats": 0}

    for carrier, process, rv, entry in case.entries:
        entry.check()
        for word, data in enumerate(entry.words()):
            address = tm.PARAM_BASE[carrier] + 4 * tm.param_address(process, rv, word)
            out["config.hex"].append(f"{address:03x} {data:08x} 00")
            model.axi_write(address, data)
    for address, data in case.initial_writes:
        out["config.hex"].append(f"{address:03x} {data:08x} 00")
        model.axi_write(address, data)
    for address, words, seed in case.preloads:
        out["bank_seed.hex"].append(f"{address:05x} {words:04x} {seed:08x}")
        model.preload(address, words, seed)

    dec_given = None
    if case.dec_override:
        dec_given = [read_dec(os.path.join(case.dec_override, f"dec{c}.hex")) for c in (0, 1)]
    mac_lines = {}
    interrupted_any = False

    for index, step in enumerate(case.steps):
        if step.axi_reset:
            model.axi_reset()
        if step.core_reset == 1:
            model.core_reset()
        for address in step.reads:
            out["expect_regs.hex"].append(f"{address:03x} {model.axi_read(address):08x} {index:02x}")
        for address, data in step.writes:
            if index > 0:
                out["config.hex"].append(f"{address:03x} {data:08x} {index:02x}")
            model.axi_write(address, data)
        model.start_record(step.mac_hold, step.ce)
        out["ce.hex"].append("{:02x} {:x} {:02x} {:x}".format(*step.ce))
        out["bench.hex"].append(f"{step.drain:x} {step.mac_hold:x} {step.axi_reset:x} "
                                f"{step.core_reset:x} {step.reset_writes:05x}")

        record = tm.Record()
        fields = []
        values = [None, None]
        for carrier in (0, 1):
            block = step.blocks[carrier]
            order = step.orders[carrier]
            sched = block is not None
            process = block.process if sched else 0
            rv = block.rv if sched else 0
            ndi = block.ndi if sched else 0
            order_valid = 1 if order is not None else 0
            order_type, order_value = order if order is not None else (0, 0)
            fields += [int(sched), process, rv, ndi, order_valid, order_type, order_value]
            if sched:
                entry = model.entry(carrier, process, rv)
                count = entry.received if block.count is None else block.count
                values[carrier] = tm.soft_values(block.seed, count)
                out[f"dmp{carrier}_seed.hex"].append(f"{count:05x} {block.seed:08x} {index:02x}")
        record.sched = tuple(fields[0::7])
        record.process = tuple(fields[1::7])
        record.rv = tuple(fields[2::7])
        record.ndi = tuple(fields[3::7])
        record.order_valid = tuple(fields[4::7])
        record.order_type = tuple(fields[5::7])
        record.order = tuple(fields[6::7])
        out["scch.hex"].append(" ".join(f"{f:x}" for f in fields))

        before = dict(model.bank)
        interrupted = step.core_reset == 2
        interrupted_any |= interrupted
        results = model.present(index, record, values, interrupted=interrupted)

        for carrier in (0, 1):
            if results[carrier] is None:
                continue
            process, entry, words, new_data = results[carrier]
            if not new_data:
                count_clamps(stats, before, model, carrier, process, entry, values[carrier])
            stats["fetch_words"] += len(words)
            if case.fetch_sum:
                out["expect_fetch_sum.hex"].append(
                    f"{carrier:x} {process:x} {len(words):04x} {tm.fnv1a_words(words):08x} {index:02x}")
            else:
                for k, word in enumerate(words):
                    out["expect_fetch.hex"].append(
                        f"{carrier:x} {process:x} {int(k == 0)} "
                        f"{int(k == len(words) - 1)} {word:024x} {index:02x}")

            block = step.blocks[carrier]
            if dec_given is not None:
                beats = dec_given[carrier].pop(0)
            else:
                payload = tm.payload_bits(block.payload, entry.tb_size)
                seed_bits = model.scramble_seed if block.seed_bits is None else block.seed_bits
                stream = tm.encode_block(payload, seed_bits)
                if block.flip is not None:
                    where, position = block.flip
                    position += {"filler": 0, "data": entry.fillers,
                                 "parity": entry.fillers + entry.tb_size}[where]
                    stream[position] ^= 1
                beats = tm.decoder_beats(stream)
            for first, last, data in beats:
                out[f"dec{carrier}.hex"].append(f"{first} {last} {data:08x}")
            result = model.decode(carrier, beats)
            _, _, size, verdict, mac = result
            stats["mac_beats"] += len(mac)
            for k, word in enumerate(mac):
                mac_lines.setdefault(index, []).append(
                    (carrier, f"{carrier:x} {process:x} {size:04x} {int(k == 0)} "
                              f"{int(k == len(mac) - 1)} {word:016x} {index:02x}"))

        for fb_index, a0, b0 in model.compose():
            for name, word in (("expect_fb.hex", a0), ("expect_fb_b0.hex", b0)):
                dtx, dual, ack, cqi0, pci0, cqi1, pci1 = word
                out[name].append(f"{dtx:x} {dual:x} {ack:03x} {cqi0:02x} {pci0:x} "
                                 f"{cqi1:02x} {pci1:x} {fb_index:02x}")

    assert not model.pending, f"{case.name}: records without feedback"
    for address in case.final_reads:
        out["expect_regs.hex"].append(
            f"{address:03x} {model.axi_read(address):08x} {len(case.steps):02x}")
    for index in sorted(mac_lines):
        for _, line in sorted(mac_lines[index], key=lambda item: item[0]):
            out["expect_mac.hex"].append(line)
    if not interrupted_any:
        for carrier in (0, 1):
            out["expect_bank.hex"].append(
                f"{carrier:x} {model.bank_writes[carrier]:06x} {model.bank_reads[carrier]:06x}")
    stats["bank_writes"] = list(model.bank_writes)
    stats["bank_reads"] = list(model.bank_reads)
    if case.dec_override:
        for carrier in (0, 1):
            assert not dec_given[carrier], f"{case.name}: unused decoder blocks"
    return out, stats


def count_clamps(stats, before, model, carrier, process, entry, values):
    # Counts lanes of a retransmission where the combine clamps.
    for offset, lanes, any_received in tm.derm_words(values, entry):
        if not any_received:
            continue
        address = tm.external_address(carrier, process, offset)
        old = before.get(address, [0] * 16)
        for o, n in zip(old, lanes):
            if o + n > tm.SOFT_MAX:
                stats["clamp_high"] += 1
            elif o + n < tm.SOFT_MIN:
                stats["clamp_low"] += 1


# ----------------------------------------------------------------------------
# Writing
# ----------------------------------------------------------------------------

def write_case(case, out, positions_per_cycle):
    directory = os.path.join(ROOT, "tests", "cases", case.name)
    os.makedirs(directory, exist_ok=True)
    sizes = {}
    for name in FILES:
        path = os.path.join(directory, name)
        if case.dec_override and name in ("dec0.hex", "dec1.hex", "expect_mac.hex"):
            check_against(path, out[name], case.name)
        else:
            with open(path, "w") as handle:
                handle.write(f"# {name} generated by {GENERATOR} (P = {positions_per_cycle}), do not edit\n")
                for line in out[name]:
                    handle.write(line + "\n")
        sizes[name] = os.path.getsize(path)
    return sizes


def check_against(path, lines, name):
    with open(path) as handle:
        handle.readline()
        given = [line.rstrip("\n") for line in handle]
    if given != lines:
        for k, (a, b) in enumerate(zip(given, lines)):
            if a != b:
                raise SystemExit(f"{name}: {os.path.basename(path)} line {k + 2}: "
                                 f"vectors '{a}' model '{b}'")
        raise SystemExit(f"{name}: {os.path.basename(path)}: {len(given)} lines against "
                         f"{len(lines)} from the model")


def main():
    parser = argparse.ArgumentParser(description="Erbach-TBR testbench cases")
    parser.add_argument("--positions-per-cycle", type=int, default=8)
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    arguments = parser.parse_args()
    positions = arguments.positions_per_cycle
    if not 4 <= positions <= 8:
        raise SystemExit("positions per cycle must lie in 4..8")

    crc_vectors.write(os.path.join(ROOT, "tests", "cases", "crc"), positions)

    for make in CASES:
        case = make()
        if arguments.cases and case.name not in arguments.cases:
            continue
        out, stats = run_case(case, positions)
        sizes = write_case(case, out, positions)
        print(f"{case.name:13s} {sum(sizes.values()):8d} bytes  records {len(case.steps):2d}  "
              f"fetch {stats['fetch_words']:6d}  mac {stats['mac_beats']:5d}  "
              f"writes {stats['bank_writes'][0]:5d} {stats['bank_writes'][1]:5d}  "
              f"reads {stats['bank_reads'][0]:5d} {stats['bank_reads'][1]:5d}  "
              f"clamp +{stats['clamp_high']} -{stats['clamp_low']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
