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
# - Both carriers receive the same shape of subframe in every record, new data
#   with N_t equal to X in every stream, and with +even_beats both demappers
#   send P values a cycle. Under +pace=writes a record follows as soon as the
#   previous record's bank writes are done, so both tbr_derm units start it in
#   the same cycle and issue their words in the same cycles.
# - From record 1 on, the fetch of the previous record streams while the
#   record is combined, and takes every second read grant of a bank that both
#   want (specification section 5.1).
# - 64QAM with three systematic rows gives half the values to the systematic
#   stream. A systematic word then closes about every six cycles, with the two
#   parity words between two of them, and with ceil(n_par / 16) even the
#   parity words of one column range share a bank. Three words of a carrier
#   can thus meet one bank within four cycles.
# When both carriers send a word to the same bank in the same cycle, the
# carrier that loses the turn also waits for the fetch's grant. Its bank queue
# of two stays full, its next word waits in the word request register, and a
# word that closes meanwhile goes to the skid register of tbr_derm_assembly.
# The bench checks every bank word, that none is written twice, and every
# fetch word.

import argparse
import os
import sys

import parity_order

GENERATOR = "tests/queue_full.py"
ROOT      = parity_order.ROOT

N_ROW  = 6
N_COL  = 488
NT_SYS = 3 * N_COL
NT_PAR = (N_ROW * N_COL - NT_SYS) // 2


def subframes():
    result = []
    for record in range(4):
        for carrier in (0, 1):
            result.append(dict(
                name=f"R{record}C{carrier}", record=record, carrier=carrier, process=record, rv=0,
                ndi=0, seed=0x51ed2701 + 0x01000193 * (2 * record + carrier),
                tb_size=100, fillers=0, n_sys=NT_SYS, n_par=NT_PAR, nt_sys=NT_SYS, nt_p1=NT_PAR,
                nt_p2=NT_PAR, s=1, r=0, rmax_log2=0, n_row=N_ROW, n_col=N_COL))
    return result


def main():
    parser = argparse.ArgumentParser(description="Word requests that meet full bank queues")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases", "queue_full"))
    arguments = parser.parse_args()
    if parity_order.ceil_div(NT_PAR, parity_order.VALUES_PER_WORD) % 2 != 0:
        raise SystemExit("the parity streams need an even number of words")
    results = parity_order.write(os.path.normpath(arguments.out), subframes(), GENERATOR)
    parity_order.describe(results)
    return 0


if __name__ == "__main__":
    sys.exit(main())
