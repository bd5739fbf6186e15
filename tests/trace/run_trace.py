#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_trace.py : port traces of two releases, compared per edge
# ----------------------------------------------------------------------------
"""Run every bench run on the reference and the candidate RTL, each with the
port trace bound into itria_ce, and compare the two traces edge by edge.

usage: run_trace.py WORK EXPECT JOBS BENCH [BENCH ...]
  EXPECT  same: pass when every pair of traces is equal
          different: pass when some pair of complete traces differs
  BENCH   TOP:REFERENCE_LIST:CANDIDATE_LIST:RUN,RUN,...

The simulator command comes from TRACE_SIM_COMMAND; the script appends
-f LIST --top TOP +test=RUN +trace_file=FILE.
"""

import concurrent.futures
import os
import shlex
import subprocess
import sys
import time

RUN_SECONDS = 900
SIDES = ("reference", "candidate")


# ============================================================================
# Simulation
# ============================================================================

def simulate(command, work, top, side, file_list, run):
    folder = os.path.join(work, top, run)
    os.makedirs(folder, exist_ok=True)
    trace = os.path.join(folder, side + ".trace")
    log = os.path.join(folder, side + ".log")
    for path in (trace, log):
        if os.path.exists(path):
            os.remove(path)
    arguments = command + ["-f", file_list, "--top", top, "+test=" + run, "+trace_file=" + trace]
    start = time.time()
    with open(log, "w") as output:
        try:
            status = subprocess.run(arguments, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=RUN_SECONDS).returncode
        except subprocess.TimeoutExpired:
            status = "time-out after %d s" % RUN_SECONDS
    return {"top": top, "run": run, "side": side, "trace": trace, "log": log,
            "status": status, "seconds": time.time() - start}


def bench_verdict(log):
    """PASS, FAIL or None when the bench never reached its verdict."""
    verdict = None
    with open(log, errors="replace") as text:
        for line in text:
            if line.startswith("BENCH PASS"):
                verdict = "PASS"
            elif line.startswith("BENCH FAIL"):
                verdict = "FAIL"
    return verdict


def first_error(log):
    with open(log, errors="replace") as text:
        for line in text:
            if line.startswith("ERROR") or line.startswith("BENCH FAIL"):
                return line.strip()
    return ""


# ============================================================================
# Traces
# ============================================================================

def trace_problem(path):
    """Why a trace cannot be compared, or None."""
    if not os.path.exists(path):
        return "no trace"
    with open(path, "rb") as trace:
        header = trace.readline()
        if not header.startswith(b"ports "):
            return "trace without its header"
        if not trace.readline().startswith((b"clk ", b"pclk ")):
            return "trace with no clock edge"
        trace.seek(0, os.SEEK_END)
        size = trace.tell()
        trace.seek(max(0, size - 200))
        tail = trace.read().splitlines()
    if not tail or not tail[-1].startswith(b"end "):
        return "trace without its closing line (the run did not reach $finish)"
    return None


def same_files(first, second):
    if os.path.getsize(first) != os.path.getsize(second):
        return False
    with open(first, "rb") as one, open(second, "rb") as other:
        while True:
            block = one.read(1 << 20)
            if block != other.read(1 << 20):
                return False
            if not block:
                return True


def first_difference(reference, candidate):
    """Text naming the first port, edge and time at which the traces differ."""
    with open(reference) as one, open(candidate) as other:
        names = one.readline().split()[1:]
        other.readline()
        line_number = 1
        for left, right in zip(one, other):
            line_number += 1
            if left == right:
                continue
            left_fields = left.split()
            right_fields = right.split()
            if left_fields[0] == "end" or right_fields[0] == "end":
                return "lengths differ: line %d is '%s' in the reference and '%s' in the candidate" % (
                    line_number, " ".join(left_fields[:3]), " ".join(right_fields[:3]))
            if left_fields[:3] != right_fields[:3]:
                return "edges differ at line %d: %s against %s" % (
                    line_number, " ".join(left_fields[:3]), " ".join(right_fields[:3]))
            for index, name in enumerate(names):
                if left_fields[3 + index] != right_fields[3 + index]:
                    return "%s differs before %s edge %s at %s ps: reference %s, candidate %s" % (
                        name, left_fields[0], left_fields[1], left_fields[2],
                        left_fields[3 + index], right_fields[3 + index])
            return "line %d differs in its layout" % line_number
        return "lengths differ: one trace ends at line %d" % line_number


# ============================================================================
# Main
# ============================================================================

def parse_bench(text):
    parts = text.split(":")
    if len(parts) != 4 or not parts[3]:
        sys.exit("run_trace: cannot read bench '%s'" % text)
    top, reference, candidate, runs = parts
    for path in (reference, candidate):
        if not os.path.isfile(path):
            sys.exit("run_trace: no file list %s" % path)
    return top, {"reference": reference, "candidate": candidate}, runs.split(",")


def main():
    if len(sys.argv) < 5 or sys.argv[2] not in ("same", "different"):
        sys.exit(__doc__)
    work, expect, jobs = sys.argv[1], sys.argv[2], int(sys.argv[3])
    benches = [parse_bench(text) for text in sys.argv[4:]]
    command = shlex.split(os.environ.get("TRACE_SIM_COMMAND", ""))
    if not command:
        sys.exit("run_trace: TRACE_SIM_COMMAND is not set")

    tasks = [(top, side, lists[side], run) for top, lists, runs in benches for run in runs for side in SIDES]
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(lambda task: simulate(command, work, *task), tasks))
    by_key = {(r["top"], r["run"], r["side"]): r for r in results}

    problems = []
    differing = []
    print("%-16s %-18s %-10s %-10s %7s  %s" % ("bench", "run", "reference", "candidate", "seconds", "ports"))
    for top, _, runs in benches:
        for run in runs:
            pair = [by_key[(top, run, side)] for side in SIDES]
            verdicts = []
            complete = True
            for result in pair:
                verdict = bench_verdict(result["log"])
                verdicts.append(verdict or "none")
                problem = trace_problem(result["trace"])
                if verdict is None:
                    problem = problem or "the bench gave no verdict"
                if result["status"] not in (0, 1) and problem is None:
                    problem = "simulator exit %s" % result["status"]
                if problem:
                    complete = False
                    problems.append("%s %s %s: %s (exit %s, log %s)" % (
                        top, run, result["side"], problem, result["status"], result["log"]))
                elif verdict == "FAIL":
                    problems.append("%s %s %s: BENCH FAIL, %s" % (top, run, result["side"], first_error(result["log"])))
            if complete:
                if same_files(pair[0]["trace"], pair[1]["trace"]):
                    ports = "equal"
                else:
                    ports = first_difference(pair[0]["trace"], pair[1]["trace"])
                    differing.append("%s %s: %s" % (top, run, ports))
                    ports = "DIFFER"
            else:
                ports = "not compared"
            seconds = max(result["seconds"] for result in pair)
            print("%-16s %-18s %-10s %-10s %7.1f  %s" % (top, run, verdicts[0], verdicts[1], seconds, ports))

    for line in problems:
        print("problem: " + line)
    for line in differing:
        print("difference: " + line)

    total = sum(len(runs) for _, _, runs in benches)
    if expect == "same":
        if problems or differing:
            print("port trace: FAIL, %d of %d runs differ, %d problems" % (len(differing), total, len(problems)))
            return 1
        # equal traces are removed, because they take about 100 MB a release
        for result in results:
            os.remove(result["trace"])
        print("port trace: pass, %d runs equal at every port on every clk and pclk edge" % total)
        return 0
    if differing:
        print("port trace: pass, the fault shows at the ports in %d of %d runs" % (len(differing), total))
        return 0
    print("port trace: FAIL, the fault does not show at the ports in any complete run")
    return 1


if __name__ == "__main__":
    sys.exit(main())
