#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# parity_order.py  HARQ bit collection vectors from TS 25.212
# ----------------------------------------------------------------------------
#
# Nothing here is imported from the reference model, so the two can disagree.

import argparse
import os
import sys

GENERATOR = "tests/parity_order.py"
ROOT      = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

SYSTEMATIC   = 0
PARITY_1     = 1
PARITY_2     = 2
STREAM_NAMES = ("systematic", "parity 1", "parity 2")

VALUES_PER_WORD = 16
VALUE_BITS      = 6

# ----------------------------------------------------------------------------
# Subframes
# ----------------------------------------------------------------------------

# Every subframe is new data on a process that the run has not used, so each
# bank word is the received word.
SUBFRAMES = [
    # A: 16QAM, systematic and both parity streams punctured to half
    dict(name="A", record=0, carrier=0, process=0, rv=0, ndi=0, seed=0x1f2e3d4c,
         tb_size=100, fillers=0, n_sys=64, n_par=64, nt_sys=32, nt_p1=32, nt_p2=32,
         s=1, r=0, rmax_log2=0, n_row=4, n_col=24),
    # B: 16QAM, odd parity count, parity 2 one value ahead of parity 1
    dict(name="B", record=1, carrier=1, process=3, rv=0, ndi=1, seed=0x00c0ffee,
         tb_size=100, fillers=0, n_sys=33, n_par=32, nt_sys=33, nt_p1=31, nt_p2=32,
         s=1, r=0, rmax_log2=0, n_row=4, n_col=24),
    # C: 64QAM, no puncturing, two systematic rows and two long columns
    dict(name="C", record=2, carrier=0, process=1, rv=0, ndi=0, seed=0x2468ace1,
         tb_size=100, fillers=0, n_sys=50, n_par=47, nt_sys=50, nt_p1=47, nt_p2=47,
         s=1, r=0, rmax_log2=0, n_row=6, n_col=24),
    # D: QPSK, repetition with s = 0, r = 1 of r_max = 2, odd parity count
    dict(name="D", record=2, carrier=1, process=2, rv=2, ndi=0, seed=0x13579bdf,
         tb_size=100, fillers=0, n_sys=20, n_par=18, nt_sys=29, nt_p1=25, nt_p2=26,
         s=0, r=1, rmax_log2=1, n_row=2, n_col=40),
    # E: 16QAM, N_c = 0, parity punctured with r = 1 of r_max = 4
    dict(name="E", record=3, carrier=0, process=4, rv=1, ndi=1, seed=0x0badcafe,
         tb_size=100, fillers=0, n_sys=48, n_par=30, nt_sys=48, nt_p1=24, nt_p2=24,
         s=1, r=1, rmax_log2=2, n_row=4, n_col=24),
]

CONTROL_ADDRESS = 0x004
CONTROL_VALUE   = 0x1
PARAM_BASE      = (0x400, 0x800)


# ----------------------------------------------------------------------------
# Equations
# ----------------------------------------------------------------------------

def ceil_div(a, b):
    return -(-a // b)


def collection_streams(sub, first_parity):
    # HARQ bit collection, TS 25.212 section 4.5.4.4. The matrix is filled
    # column by column and delivered the same way, row 0 first. Systematic
    # values take rows 0 .. N_r - 1 of every column and row N_r of columns
    # 0 .. N_c - 1. The other cells take parity values in alternating order,
    # the first of them parity 2.
    n_row = sub["n_row"]
    n_col = sub["n_col"]
    rows = sub["nt_sys"] // n_col
    long_columns = sub["nt_sys"] - rows * n_col
    other = PARITY_1 if first_parity == PARITY_2 else PARITY_2
    order = []
    parity_cells = 0
    for column in range(n_col):
        for row in range(n_row):
            if row < rows or (row == rows and column < long_columns):
                order.append(SYSTEMATIC)
            else:
                order.append(first_parity if parity_cells % 2 == 0 else other)
                parity_cells += 1
    return order


def received_counts(sub):
    # N_t,p1 = floor((N_data - N_t,sys) / 2), N_t,p2 = ceil(...),
    # TS 25.212 section 4.5.4.3
    n_data = sub["n_row"] * sub["n_col"]
    parity = n_data - sub["nt_sys"]
    return sub["nt_sys"], parity // 2, ceil_div(parity, 2)


def repetition(sub):
    # Repetition when N_data > N_sys + N_p1 + N_p2, TS 25.212 section 4.5.4.3
    return sub["n_row"] * sub["n_col"] > sub["n_sys"] + 2 * sub["n_par"]


def pattern(sub, stream):
    # Copies per position of one stream. Parameters of TS 25.212 section
    # 4.5.4.3, table 10, and the pattern loop of section 4.2.7.5.
    size = sub["n_sys"] if stream == SYSTEMATIC else sub["n_par"]
    received = received_counts(sub)[stream]
    repeating = repetition(sub)
    if (repeating and received < size) or (not repeating and received > size):
        raise SystemExit(f"subframe {sub['name']}: {STREAM_NAMES[stream]} count {received} "
                         f"against size {size} breaks the rate-matching direction")

    factor = 2 if stream == PARITY_1 else 1
    e_plus = factor * size
    e_minus = factor * abs(size - received)
    r_max = 1 << sub["rmax_log2"]
    if repeating:
        offset = (sub["s"] + 2 * sub["r"]) * e_plus // (2 * r_max)
    else:
        offset = sub["r"] * e_plus // r_max
    e = ((size - offset - 1) % e_plus) + 1

    copies = []
    for _ in range(size):
        e -= e_minus
        count = 1
        if repeating:
            while e <= 0:
                count += 1
                e += e_plus
        elif e <= 0:
            count = 0
            e += e_plus
        copies.append(count)
    if sum(copies) != received:
        raise SystemExit(f"subframe {sub['name']}: {STREAM_NAMES[stream]} pattern holds "
                         f"{sum(copies)} values, {received} received")
    if max(copies) > 8:
        raise SystemExit(f"subframe {sub['name']}: more than 8 copies of one position")
    return copies


def saturate(value):
    return max(-32, min(31, value))


def stream_positions(sub, values, order):
    # Copies of one position are summed at full precision and saturated once
    per_stream = {stream: [] for stream in (SYSTEMATIC, PARITY_1, PARITY_2)}
    for value, stream in zip(values, order):
        per_stream[stream].append(value)
    positions = {}
    for stream in (SYSTEMATIC, PARITY_1, PARITY_2):
        queue = per_stream[stream]
        taken = 0
        result = []
        for count in pattern(sub, stream):
            copies = queue[taken:taken + count]
            taken += count
            result.append(saturate(sum(copies)) if copies else 0)
        positions[stream] = result
    return positions


def soft_values(sub):
    # xorshift32, bits [31:26] as a 6-bit value, 0 skipped so that a value
    # never looks like an empty position
    state = sub["seed"]
    values = []
    while len(values) < sub["n_row"] * sub["n_col"]:
        state ^= (state << 13) & 0xffffffff
        state ^= state >> 17
        state ^= (state << 5) & 0xffffffff
        value = state >> 26
        value = value - 64 if value >= 32 else value
        if value != 0:
            values.append(value)
    return values


def pack_word(values):
    word = 0
    for j, value in enumerate(values):
        word |= (value & 0x3f) << (VALUE_BITS * j)
    return word


def bank_words(sub, positions):
    # Word w of a stream holds positions 16w .. 16w + 15. Offsets follow the
    # systematic words, then parity 1, then parity 2.
    sys_words = ceil_div(sub["n_sys"], VALUES_PER_WORD)
    par_words = ceil_div(sub["n_par"], VALUES_PER_WORD)
    bases = {SYSTEMATIC: 0, PARITY_1: sys_words, PARITY_2: sys_words + par_words}
    words = []
    for stream in (SYSTEMATIC, PARITY_1, PARITY_2):
        values = positions[stream]
        for w in range(ceil_div(len(values), VALUES_PER_WORD)):
            chunk = values[VALUES_PER_WORD * w:VALUES_PER_WORD * (w + 1)]
            chunk = chunk + [0] * (VALUES_PER_WORD - len(chunk))
            offset = bases[stream] + w
            address = (sub["carrier"] << 16) | (sub["process"] << 13) | offset
            words.append(dict(address=address, stream=stream, word=w, data=pack_word(chunk)))
    return words


def parameter_words(sub):
    word3 = (sub["s"] | (sub["r"] << 1) | (sub["rmax_log2"] << 3) | (sub["n_row"] << 5)
             | (sub["fillers"] << 8) | (sub["n_col"] << 12))
    return [
        (sub["n_sys"] << 16) | sub["tb_size"],
        (sub["nt_sys"] << 16) | sub["n_par"],
        (sub["nt_p2"] << 16) | sub["nt_p1"],
        word3,
    ]


# ----------------------------------------------------------------------------
# Checks of the subframe list
# ----------------------------------------------------------------------------

def check_subframe(sub):
    name = sub["name"]
    if sub["n_row"] not in (2, 4, 6):
        raise SystemExit(f"subframe {name}: n_row {sub['n_row']}")
    if (sub["nt_sys"], sub["nt_p1"], sub["nt_p2"]) != received_counts(sub):
        raise SystemExit(f"subframe {name}: counts {sub['nt_sys']} {sub['nt_p1']} {sub['nt_p2']} "
                         f"differ from section 4.5.4.3, {received_counts(sub)}")
    order = collection_streams(sub, PARITY_2)
    for stream, count in zip((SYSTEMATIC, PARITY_1, PARITY_2), received_counts(sub)):
        if order.count(stream) != count:
            raise SystemExit(f"subframe {name}: collection gives {order.count(stream)} "
                             f"{STREAM_NAMES[stream]} cells, {count} expected")


def sensitivity(sub, values):
    # Bank words that differ when the first parity cell goes to parity 1
    right = bank_words(sub, stream_positions(sub, values, collection_streams(sub, PARITY_2)))
    wrong = bank_words(sub, stream_positions(sub, values, collection_streams(sub, PARITY_1)))
    return sum(1 for a, b in zip(right, wrong) if a["data"] != b["data"])


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def header(name, generator):
    return f"# {name} generated by {generator}, do not edit\n"


def write(directory, subframes=SUBFRAMES, generator=GENERATOR):
    # Writes one case folder from a list of new-data subframes
    os.makedirs(directory, exist_ok=True)
    records = max(sub["record"] for sub in subframes) + 1
    results = []
    for sub in subframes:
        check_subframe(sub)
        values = soft_values(sub)
        order = collection_streams(sub, PARITY_2)
        words = bank_words(sub, stream_positions(sub, values, order))
        changed = sensitivity(sub, values)
        if changed == 0:
            raise SystemExit(f"subframe {sub['name']}: the parity order changes no word")
        results.append((sub, values, order, words, changed))

    with open(os.path.join(directory, "config.hex"), "w") as handle:
        handle.write(header("config.hex", generator))
        handle.write(f"{CONTROL_ADDRESS:03x} {CONTROL_VALUE:08x}\n")
        for sub in subframes:
            for word, data in enumerate(parameter_words(sub)):
                index = (sub["process"] << 5) | (sub["rv"] << 2) | word
                handle.write(f"{PARAM_BASE[sub['carrier']] + 4 * index:03x} {data:08x}\n")

    with open(os.path.join(directory, "scch.hex"), "w") as handle:
        handle.write(header("scch.hex", generator))
        for record in range(records):
            fields = []
            for carrier in (0, 1):
                found = [s for s in subframes if s["record"] == record and s["carrier"] == carrier]
                if found:
                    sub = found[0]
                    fields += [1, sub["process"], sub["rv"], sub["ndi"], 0, 0, 0]
                else:
                    fields += [0] * 7
            handle.write(" ".join(f"{f:x}" for f in fields) + "\n")

    for carrier in (0, 1):
        name = f"dmp{carrier}.hex"
        with open(os.path.join(directory, name), "w") as handle:
            handle.write(header(name, generator))
            for sub, values, _, _, _ in results:
                if sub["carrier"] != carrier:
                    continue
                for value in values:
                    handle.write(f"{value & 0x3f:02x} {sub['record']:02x}\n")

    with open(os.path.join(directory, "expect_write.hex"), "w") as handle:
        handle.write(header("expect_write.hex", generator))
        for sub, _, _, words, _ in results:
            for word in words:
                handle.write(f"{word['address'] & 1:x} {word['address'] >> 1:04x} "
                             f"{word['stream']:x} {word['word']:03x} {word['data']:024x} "
                             f"{sub['record']:02x}\n")

    with open(os.path.join(directory, "expect_fetch.hex"), "w") as handle:
        handle.write(header("expect_fetch.hex", generator))
        for sub, _, _, words, _ in results:
            for k, word in enumerate(words):
                first = 1 if k == 0 else 0
                last = 1 if k == len(words) - 1 else 0
                handle.write(f"{sub['carrier']:x} {sub['process']:x} {first} {last} "
                             f"{word['data']:024x} {sub['record']:02x}\n")
    return results


def describe(results):
    for sub, values, order, words, changed in results:
        rows = sub["nt_sys"] // sub["n_col"]
        long_columns = sub["nt_sys"] - rows * sub["n_col"]
        print(f"subframe {sub['name']} record {sub['record']} carrier {sub['carrier']} "
              f"process {sub['process']} N_r {rows} N_c {long_columns} "
              f"cells {order.count(SYSTEMATIC)}/{order.count(PARITY_1)}/{order.count(PARITY_2)} "
              f"words {len(words)} changed by parity order {changed}")


def main():
    parser = argparse.ArgumentParser(description="TS 25.212 HARQ bit collection vectors")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases", "parity_order"))
    arguments = parser.parse_args()
    results = write(os.path.normpath(arguments.out))
    describe(results)
    return 0


if __name__ == "__main__":
    sys.exit(main())
