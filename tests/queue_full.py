#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# queue_full.py  Word requests that meet full bank queues
# ----------------------------------------------------------------------------
#
# Writes tests/cases/queue_full for tests/parity_order_tb.sv, which runs it
# with +case=tests/cases/queue_full +even_beats +pace=writes. The bank words
# come from the equations of tests/parity_order.py (TS 25.212), not from the
# reference model.
#
# The case puts the two carriers in step while a fetch is streaming:
# - Both carriers receive new data with N_t equal to X in every stream, on
#   64QAM subframes with three systematic rows: half the values go to the
#   systematic stream, so a systematic word closes about every six cycles
#   with the two parity words between two of them. ceil(n_par / 16) is even,
#   so the parity words of one column range share a bank, and a carrier's
#   three words can meet one bank within four cycles.
# - With +even_beats both demappers send P values a cycle. Under
#   +pace=writes a record follows as soon as the previous record's bank
#   writes are done, so both tbr_derm units start it in the same cycle and,
#   for as many columns as both subframes have, issue their words in the same
#   cycles.
# - From record 1 on, the fetch of the previous record streams while the
#   record is combined, and takes every second read grant of a bank that both
#   want (specification section 5.1).
# When both carriers send a word to the same bank in the same cycle, the
# carrier that loses the turn also waits for the fetch's grant. Its bank queue
# of two stays full, its next word waits in the word request register, and a
# word that closes meanwhile goes to the skid register of tbr_derm_assembly.
# The loser is the carrier that was granted last at that bank before, and in
# step both carriers keep that order. A record in which one carrier's
# subframe has 64 more columns ends with grants of that carrier alone, so in
# the next records that carrier loses the turn and its skid register is
# loaded: record 0 longer on carrier 0 gives carrier 0's loads, record 2
# longer on carrier 1 gives carrier 1's. The bench checks every bank word,
# that none is written twice, and every fetch word.

import argparse
import os
import sys

import parity_order

GENERATOR = "tests/queue_full.py"
ROOT      = parity_order.ROOT

N_ROW   = 6
COLUMNS = 488
LONGER  = COLUMNS + 64

# columns of carrier 0 and carrier 1 in each record
RECORD_COLUMNS = [(LONGER, COLUMNS), (COLUMNS, COLUMNS), (COLUMNS, LONGER), (COLUMNS, COLUMNS)]


def subframe(record, carrier, columns):
    nt_sys = 3 * columns
    nt_par = (N_ROW * columns - nt_sys) // 2
    if parity_order.ceil_div(nt_par, parity_order.VALUES_PER_WORD) % 2 != 0:
        raise SystemExit(f"{columns} columns give an odd number of words per parity stream")
    return dict(name=f"R{record}C{carrier}", record=record, carrier=carrier, process=record, rv=0,
                ndi=0, seed=0x51ed2701 + 0x01000193 * (2 * record + carrier), tb_size=100,
                fillers=0, n_sys=nt_sys, n_par=nt_par, nt_sys=nt_sys, nt_p1=nt_par, nt_p2=nt_par,
                s=1, r=0, rmax_log2=0, n_row=N_ROW, n_col=columns)


def subframes():
    return [subframe(record, carrier, columns[carrier])
            for record, columns in enumerate(RECORD_COLUMNS) for carrier in (0, 1)]


def main():
    parser = argparse.ArgumentParser(description="Word requests that meet full bank queues")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases", "queue_full"))
    arguments = parser.parse_args()
    results = parity_order.write(os.path.normpath(arguments.out), subframes(), GENERATOR)
    parity_order.describe(results)
    return 0


if __name__ == "__main__":
    sys.exit(main())
