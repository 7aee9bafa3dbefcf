#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# plant_faults.py  Arbiter unit testbench on clean and faulty RTL
# ----------------------------------------------------------------------------

import argparse
import glob
import os
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

BENCH = ["tb/tbr_tb_bank.sv", "tb/tbr_arbiter_tb.sv", "tests/scan/sg13g2_slgcp_1.v"]
RTL = sorted(os.path.basename(path) for path in glob.glob(os.path.join(ROOT, "rtl", "tbr_arbiter*.v")))
RTL.append("tbr_clock_gate.v")

CASES = [
    "pipeline-same-cycle",
    "pipeline-drop-write",
    "pipeline-early-job",
    "pipeline-comb-first",
    "pipeline-credit",
    "messages-hold",
    "messages-early-job",
    "messages-flush",
    "messages-credit",
    "messages-stuck",
    "messages-add",
]

# ============================================================================
# Planted faults, one per case: file, text, replacement, description
# ============================================================================

EARLY_JOB = ("tbr_arbiter_drain.v",
             "assign job_request = pending_q && outstanding_q == 5'd0;",
             "assign job_request = pending_q;",
             "fetch job queued at done, before the drain")

FAULTS = {
    "pipeline-same-cycle": (
        "tbr_arbiter_bank.v",
        "assign flight_valid = {grant_valid, sb_wr_en_q, stage_valid_q};",
        "assign flight_valid = {1'b0, sb_wr_en_q, stage_valid_q};",
        "hold-back without the word granted in the same cycle"),
    "pipeline-drop-write": (
        "tbr_arbiter_bank.v",
        "sb_wr_en_q <= stage_valid_q[3] & !stage_fetch_q[3];",
        "sb_wr_en_q <= stage_valid_q[3] & !stage_fetch_q[3] & stage_rmw_q[3];",
        "stage 4 drops the write of a write-only word"),
    "pipeline-early-job": EARLY_JOB,
    "pipeline-comb-first": (
        "tbr_arbiter_bank.v",
        "assign grant_fetch = fetch_req_q & (!comb_req_q | rr_state_q);",
        "assign grant_fetch = fetch_req_q & !comb_req_q;",
        "combining always wins the read grant"),
    "pipeline-credit": (
        "tbr_arbiter_fetch.v",
        "in_flight_q <= in_flight_q + granted - arrive;",
        "in_flight_q <= in_flight_q + granted - (arrive & !arrive_bank);",
        "a fetch read of bank 1 never returns its credit"),
    "messages-hold": (
        "tbr_arbiter_bank.v",
        "held = held | (valid[k] & addresses[16*k +: 16] == address);",
        "held = 1'b0;",
        "no hold-back for words in flight"),
    "messages-early-job": EARLY_JOB,
    "messages-flush": (
        "tbr_arbiter_fetch.v",
        "assign job_pop = !active_q & job_count_q != 3'd0 & !flushing;",
        "assign job_pop = !active_q & job_count_q != 3'd0;",
        "fetch job started during the decoder flush"),
    "messages-credit": (
        "tbr_arbiter.v",
        "assign word1_ready = word1_address[0] ? !queue_full1[1] : !queue_full0[1];",
        "assign word1_ready = 1'b1;",
        "carrier 1 word_ready high with its queue full"),
    "messages-stuck": (
        "tbr_arbiter_bank.v",
        "assign write_done = sb_wr_en_q;",
        "reg write_rmw_q;\n  always @(posedge clk) write_rmw_q <= stage_rmw_q[3];\n"
        "  assign write_done = sb_wr_en_q & write_rmw_q;",
        "the write of a write-only word does not return its drain count"),
    "messages-add": (
        "tbr_arbiter_bank.v",
        "sb_wr_data_q <= stage_rmw_q[3] ? combined : stage_data_q[3];",
        "sb_wr_data_q <= stage_rmw_q[3] ? rd_data_q : stage_data_q[3];",
        "combine writes the read value back"),
}


class Failure(Exception):
    pass


# ============================================================================
# Build and run
# ============================================================================

def build(name, rtl_dir, work, jobs):
    obj = os.path.join(work, name, "obj")
    shutil.rmtree(obj, ignore_errors=True)
    log = os.path.join(work, name, "build.log")
    sources = [os.path.join(ROOT, path) for path in BENCH] + [os.path.join(rtl_dir, path) for path in RTL]

    # -O0 halves the C++ build, and the runs take milliseconds either way
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", str(jobs), "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--top-module", "tbr_arbiter_tb", "-Mdir", obj, "-o", "tbr_arbiter_tb"] + sources
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=600)
        except FileNotFoundError:
            raise Failure("verilator is not installed")
        except subprocess.TimeoutExpired:
            raise Failure(f"the build of {name} ran past 600 s (log {log})")
    binary = os.path.join(obj, "tbr_arbiter_tb")
    if result.returncode != 0 or not os.path.isfile(binary):
        raise Failure(f"the build of {name} failed (log {log})")
    return binary


def run_case(binary, name, case, work):
    log = os.path.join(work, name, f"{case}.log")
    with open(log, "w") as handle:
        try:
            result = subprocess.run([binary, f"+test={case}"], stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=60, cwd=ROOT)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
    lines = open(log).read().splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    errors = [line for line in lines if line.startswith("ERROR ")]
    notes = [line for line in lines if line.startswith(f"NOTE case {case}:")]

    # a run that ends without the testbench's own verdict catches nothing
    if code is None:
        return "broken", f"ran past 60 s (log {log})", notes
    if code != 0 or len(verdicts) != 1:
        return "broken", f"exit code {code}, {len(verdicts)} verdict lines (log {log})", notes
    if verdicts[0] == "BENCH PASS" and not errors:
        return "pass", "", notes
    if verdicts[0].startswith("BENCH FAIL"):
        return "fail", errors[0] if errors else verdicts[0], notes
    return "broken", f"unexpected verdict '{verdicts[0]}' (log {log})", notes


def patch_rtl(name, fault, work):
    file_name, text, replacement, _ = fault
    rtl_dir = os.path.join(work, name, "rtl")
    shutil.rmtree(rtl_dir, ignore_errors=True)
    os.makedirs(rtl_dir)
    for path in RTL:
        shutil.copy(os.path.join(ROOT, "rtl", path), rtl_dir)
    target = os.path.join(rtl_dir, file_name)
    source = open(target).read()
    if source.count(text) != 1:
        raise Failure(f"fault {name}: '{text}' occurs {source.count(text)} times in rtl/{file_name}, not once")
    open(target, "w").write(source.replace(text, replacement))
    return rtl_dir


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "arbiter"))
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    started = time.time()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    if shutil.which("verilator") is None:
        raise Failure("verilator is not on PATH")
    if sorted(FAULTS) != sorted(CASES):
        raise Failure("the fault table and the case list differ")
    misses = []

    # clean RTL, every case passes
    os.makedirs(os.path.join(work, "clean"), exist_ok=True)
    binary = build("clean", os.path.join(ROOT, "rtl"), work, args.jobs)
    print("Clean RTL")
    for case in CASES:
        verdict, detail, notes = run_case(binary, "clean", case, work)
        print(f"  {case:22s} {verdict:6s} {notes[0][len('NOTE case ' + case + ': '):] if notes else detail}")
        if verdict != "pass":
            misses.append(f"clean RTL, case {case}: {verdict} {detail}")

    # one build per distinct patch; each fault's own case must fail
    print("Planted faults")
    builds = {}
    for case in CASES:
        fault = FAULTS[case]
        if fault not in builds:
            name = f"fault-{case}"
            os.makedirs(os.path.join(work, name), exist_ok=True)
            rtl_dir = patch_rtl(name, fault, work)
            builds[fault] = (name, build(name, rtl_dir, work, args.jobs))
        name, binary = builds[fault]
        verdict, detail, _ = run_case(binary, name, case, work)
        caught_by = []
        for other in CASES:
            if other == case:
                continue
            other_verdict, _, _ = run_case(binary, name, other, work)
            if other_verdict == "fail":
                caught_by.append(other)
        print(f"  {case:22s} {'caught' if verdict == 'fail' else 'MISSED':6s} "
              f"rtl/{fault[0]}: {fault[3]}")
        print(f"  {'':22s}        {detail}")
        print(f"  {'':22s}        also failed by {len(caught_by)} other cases: {' '.join(caught_by) or 'none'}")
        if verdict != "fail":
            misses.append(f"fault {case} ({fault[3]}): case {verdict} {detail}")

    elapsed = time.time() - started
    if misses:
        for miss in misses:
            print(f"MISS {miss}")
        print(f"ARBITER BENCH FAIL: {len(misses)} misses in {elapsed:.0f} s")
        return 1
    print(f"ARBITER BENCH PASS: {len(CASES)} cases on clean RTL, {len(FAULTS)} planted faults caught, {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"ARBITER BENCH FAIL: {error}")
        sys.exit(1)
