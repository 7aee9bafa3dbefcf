#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_model.py  Self-test of the reference model
# ----------------------------------------------------------------------------

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import crc_vectors
import tbr_model as tm

failures = []


def check(condition, text):
    if not condition:
        failures.append(text)
        print(f"FAIL {text}")
    else:
        print(f"ok   {text}")


# ----------------------------------------------------------------------------
# Generators
# ----------------------------------------------------------------------------

check(tm.xorshift32(1) == 270369, "xorshift32 step from seed 1")
check(tm.soft_values(1, 1) == [0], "first soft value of seed 1 is bits [31:26] of 270369")
values = tm.soft_values(0x12345678, 20000)
check(min(values) == -32 and max(values) == 31, "soft values cover -32..31")
check(tm.fnv1a_words([]) == 0x811C9DC5, "FNV-1a offset basis")
word = [(-32 + 5 * j) % 64 - 32 for j in range(16)]
check(tm.unpack_word(tm.pack_word(word)) == word, "bank word packs and unpacks")
check(tm.pack_word([-1] + [0] * 15) == 0x3F, "value 0 sits in bits [5:0]")

# ----------------------------------------------------------------------------
# CRC, scrambling, segmentation
# ----------------------------------------------------------------------------

check(tm.crc24_parity([1]) == [(0x800063 >> (23 - i)) & 1 for i in range(24)],
      "CRC of the one-bit block 1 is gCRC24 less D^24")
check(tm.crc24_parity([0] * 100) == [0] * 24, "CRC of zeros is zero")
generator = random.Random(5)
for size in (1, 24, 63, 64, 65, 1000, 42192):
    payload = [generator.getrandbits(1) for _ in range(size)]
    check(tm.crc24_parity(payload) == crc_vectors.parity_bits(payload),
          f"LFSR CRC agrees with polynomial division, A = {size}")

sequence = tm.scrambling_sequence(0x0001, 70000)
check(sequence[:16] == [0] * 15 + [1], "scrambler starts with its seed, MSB first")
period = next(p for p in range(1, 70000) if sequence[16 + p:32 + p] == sequence[16:32])
check(period == 65535, "scrambler recursion has the maximal period 65,535")
check(tm.scrambling_sequence(tm.SCRAMBLE_SEED_RESET, 5000) == crc_vectors.scrambling(5000),
      "reset seed gives the sequence of the section's fixed start")

check(tm.segmentation(42216) == (9, 4691, 3), "A = 42,192 gives C = 9, K = 4,691, Y = 3")
check(tm.segmentation(25) == (1, 40, 15), "A = 1 gives C = 1, K = 40, Y = 15")
check(tm.segmentation(5114) == (1, 5114, 0), "X = Z is one code block")
check(tm.segmentation(5115) == (2, 2558, 1), "X = Z + 1 is two code blocks")

for size, seed in ((1, 0xC5A3), (42192, 0xC5A3), (500, 0)):
    payload = tm.payload_bits(size, size)
    stream = tm.encode_block(payload, seed)
    _, _, fillers = tm.segmentation(size + 24)
    beats = tm.decoder_beats(stream)
    passed, data = tm.check_block(beats, size, fillers, seed)
    check(passed and data == payload, f"encoded block passes, A = {size}")
    for where in sorted({fillers, fillers + size // 2, fillers + size + 23}):
        bad = list(stream)
        bad[where] ^= 1
        passed, _ = tm.check_block(tm.decoder_beats(bad), size, fillers, seed)
        check(not passed, f"one flipped bit at {where} fails, A = {size}")
    if fillers:
        bad = list(stream)
        bad[0] ^= 1
        passed, _ = tm.check_block(tm.decoder_beats(bad), size, fillers, seed)
        check(passed, f"a flipped filler bit is dropped, A = {size}")
    passed, _ = tm.check_block(beats, size, fillers, seed ^ 0x8000)
    check(not passed, f"a wrong scrambling seed fails, A = {size}")

# Without the parity reversal the check of TS 25.212 section 4.2.1.2 fails.
payload = tm.payload_bits(77, 3000)
parity = tm.crc24_parity(payload)
passed, _ = tm.check_block(tm.decoder_beats([0] * 9 + payload + parity), 3000, 9, 0)
check(not passed, "parity in natural order is rejected")

check(tm.ceil_div(42192 + 3, 32) == 1319 and tm.ceil_div(42192 + 3 + 24, 32) == 1320,
      "maximum block: data in 1,319 beats, last parity bit in beat 1,320")
check(len(tm.mac_beats([1] * 42192)) == 660, "maximum block drains in 660 MAC beats")

# ----------------------------------------------------------------------------
# De-collection, de-rate-matching, words
# ----------------------------------------------------------------------------

entry = tm.ParamEntry(42192, 43200, 43200, 43200, 43200, 43200, 0, 0, 0, 6, 3)
check(tm.ParamEntry.from_words(entry.words()) == entry, "parameter entry round trip")
check(entry.n_col == 21600 and tm.word_total(entry) == 8100, "full TTI: 21,600 columns, 8,100 words")
check(len(tm.derm_words(list(range(-32, 32)) * 2025, entry)) == 8100, "full TTI issues 8,100 words")

for nt_sys, nt_p1, nt_p2, n_row in ((700, 610, 610, 4), (16, 16, 16, 6), (1001, 399, 400, 2)):
    test = tm.ParamEntry(100, 2000, 2000, nt_sys, nt_p1, nt_p2, 0, 0, 0, n_row, 0)
    marks = list(range(test.received))
    systematic, parity1, parity2 = tm.decollect(marks, test)
    check((len(systematic), len(parity1), len(parity2)) == (nt_sys, nt_p1, nt_p2),
          f"de-collection splits {nt_sys}/{nt_p1}/{nt_p2} over {n_row} rows")
    check(systematic[:1] == [0], "value 0 of column 0 is systematic")
    first_parity = min(set(marks) - set(systematic))
    check(parity2[:1] == [first_parity], "the first parity cell goes to parity 2")

for size, received, a, s, r, rmax in ((1600, 80, 2, 1, 0, 2), (43200, 472, 1, 1, 0, 1),
                                      (1028, 1600, 2, 0, 1, 2), (200, 1600, 1, 1, 0, 1),
                                      (2400, 2399, 2, 0, 3, 4)):
    copies = tm.copies_per_position(size, received, a, s, r, rmax)
    check(len(copies) == size and sum(copies) == received,
          f"pattern of {received} values over {size} positions")
    check(max(copies) <= 8, "at most eight copies per position")

# Heavy puncturing of a maximum block (design review R4)
maximum = tm.ParamEntry(42192, 42255, 42255, 42255, 472, 473, 1, 0, 0, 2, 3)
words = tm.derm_words(tm.soft_values(99, maximum.received), maximum)
parity_words = tm.ceil_div(42255, 16)
touched = [sum(1 for w in words[parity_words * k:parity_words * (k + 1)] if w[2]) for k in (1, 2)]
check(parity_words == 2641 and touched == [472, 473],
      f"s = 1 puncturing touches {touched} of {parity_words} parity words")

sums, received = tm.combine_stream([31] * 8 + [-32] * 8 + [20, 20, -50], [8, 8, 3])
check(sums == [31, -32, -10], "copies summed at full precision, saturated once")
check(tm.saturate(62) == 31 and tm.saturate(-64) == -32 and tm.saturate(-32) == -32,
      "6-bit saturation")

# ----------------------------------------------------------------------------
# HARQ, feedback
# ----------------------------------------------------------------------------

model = tm.TbrModel(8)
check(model.is_new_data(0, 3, 0), "first reception is new data")
check(not model.is_new_data(0, 3, 0), "same indicator is a retransmission")
check(model.is_new_data(0, 3, 1), "toggled indicator is new data")
model.core_reset()
check(model.is_new_data(0, 3, 1), "core reset clears the valid bit")
check(model.axi_read(tm.REG_ID) == 0x54425280, "ID register at P = 8")
model.axi_write(tm.REG_SCRAMBLE_SEED, 0x1234)
model.axi_reset()
check(model.axi_read(tm.REG_SCRAMBLE_SEED) == tm.SCRAMBLE_SEED_RESET, "AXI reset restores SCRAMBLE_SEED")
check(len(set(tm.DUAL_CODEWORD.values())) == 8, "eight distinct dual-carrier codewords")

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

import gen_cases

out, _ = gen_cases.run_case(gen_cases.case_no_free_half(), 8)
acks = [(line.split()[0], line.split()[2]) for line in out["expect_fb.hex"]]
check(acks == [("0", "2aa"), ("0", "0cc"), ("0", "333"), ("0", "000"), ("1", "000"), ("0", "2aa")],
      "mac_ready held low: a block finding both halves full is discarded and NACKed")
registers = {line.split()[0]: line.split()[1] for line in out["expect_regs.hex"] if line.endswith(" 06")}
check(registers["010"] == "00000001" and registers["014"] == "00000001"
      and registers["018"] == "00000001", "one discard per carrier and one CRC failure")

out, _ = gen_cases.run_case(gen_cases.case_feedback(), 8)
pairs = list(zip(out["expect_fb.hex"], out["expect_fb_b0.hex"]))
check(pairs[10][0] == pairs[10][1] and pairs[10][1].split()[1] == "1",
      "order record itself still answered in the dual format")
check(pairs[11][0].split()[1] == "1" and pairs[11][1].split()[1] == "0",
      "after deactivation A0 stays dual, B0 turns single")
check(pairs[22][1].split()[1] == "1", "core reset activates the secondary carrier again")

case = gen_cases.case_reset()
out, _ = gen_cases.run_case(case, 8)
fresh = tm.TbrModel(8)
entry = tm.ParamEntry.from_words(case.entries[1][3].words())
fresh.write_entry(0, 2, 1, entry)
values = tm.soft_values(0x9002, entry.received)
fresh.combine(0, 2, entry, values, True)
signature = tm.fnv1a_words(fresh.fetch(0, 2, entry))
check(out["expect_fetch_sum.hex"][0].split()[3] == f"{signature:08x}",
      "after a core reset the matching indicator is written as new data")

try:
    broken = gen_cases.case_feedback()
    broken.steps[10].ce = (1, 1, 1, 1)
    gen_cases.check_rules(broken)
    check(False, "a ce change without drain is refused")
except AssertionError:
    check(True, "a ce change without drain is refused")

print()
if failures:
    print(f"{len(failures)} of the checks failed")
    sys.exit(1)
print("all checks passed")
