#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_survivors.py : survivor runs on the release and its mutants
# ----------------------------------------------------------------------------
"""Run every directed run of the survivor bench on the release RTL, where it
must pass, and each mutant's run on its mutated copy, where it must fail with
the message of its checker.

usage: run_survivors.py WORK JOBS TABLE RUN [RUN ...]
  WORK   folder with release.f and one NAME.f per mutant patch NAME.patch
  TABLE  lines of patch, run and checker message, split by two or more spaces

The simulator command comes from SURVIVORS_SIM_COMMAND; the script appends
-f LIST --top itria_tb_survivors +test=RUN.
"""

import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
import time

TOP = "itria_tb_survivors"
RUN_SECONDS = 600


# ============================================================================
# Simulation
# ============================================================================

def simulate(command, work, job):
    folder = os.path.join(work, job["side"])
    os.makedirs(folder, exist_ok=True)
    log = os.path.join(folder, job["run"] + ".log")
    arguments = command + ["-f", job["list"], "--top", TOP, "+test=" + job["run"]]
    start = time.time()
    with open(log, "w") as output:
        try:
            status = subprocess.run(arguments, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=RUN_SECONDS).returncode
        except subprocess.TimeoutExpired:
            status = "time-out after %d s" % RUN_SECONDS
    return dict(job, log=log, status=status, seconds=time.time() - start)


def read_log(log):
    """The bench verdict (PASS, FAIL or None) and the bench's error lines."""
    verdict = None
    errors = []
    with open(log, errors="replace") as text:
        for line in text:
            if line.startswith("BENCH PASS"):
                verdict = "PASS"
            elif line.startswith("BENCH FAIL"):
                verdict = "FAIL"
            elif line.startswith("ERROR: ["):
                errors.append(line.strip())
    return verdict, errors


# ============================================================================
# Verdicts
# ============================================================================

def judge(result):
    """None when the run ended as expected, else the reason."""
    verdict, errors = read_log(result["log"])
    if verdict is None:
        return "the bench gave no verdict (exit %s)" % result["status"]
    if result["expect"] is None:
        if verdict != "PASS" or errors or result["status"] != 0:
            return "BENCH %s, exit %s, %s" % (verdict, result["status"], errors[0] if errors else "no error line")
        return None
    if verdict != "FAIL":
        return "the mutant passed"
    if not any(result["expect"] in line for line in errors):
        return "failed, but no error names '%s' (first: %s)" % (result["expect"], errors[0] if errors else "none")
    return None


def read_table(path, runs):
    rows = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = re.split(r"\s{2,}", line)
            if len(fields) != 3 or not fields[0].endswith(".patch") or fields[1] not in runs:
                sys.exit("run_survivors: cannot read line %d of %s: %s" % (number, path, line))
            rows.append((fields[0][:-len(".patch")], fields[1], fields[2]))
    if not rows:
        sys.exit("run_survivors: no mutant in %s" % path)
    return rows


# ============================================================================
# Main
# ============================================================================

def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    work, jobs, table, runs = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4:]
    command = shlex.split(os.environ.get("SURVIVORS_SIM_COMMAND", ""))
    if not command:
        sys.exit("run_survivors: SURVIVORS_SIM_COMMAND is not set")

    mutants = read_table(table, runs)
    listed = set(name for name, _, _ in mutants)
    for path in sorted(os.listdir(work)):
        if path.endswith(".f") and path != "release.f" and path[:-2] not in listed:
            sys.exit("run_survivors: %s has no line in %s" % (path[:-2], table))

    tasks = [{"side": "release", "run": run, "expect": None} for run in runs]
    tasks += [{"side": name, "run": run, "expect": message} for name, run, message in mutants]
    for task in tasks:
        task["list"] = os.path.join(work, task["side"] + ".f")
        if not os.path.isfile(task["list"]):
            sys.exit("run_survivors: no file list %s" % task["list"])

    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(lambda task: simulate(command, work, task), tasks))

    failed = 0
    print("%-32s %-24s %-6s %7s  %s" % ("RTL", "run", "wanted", "seconds", "result"))
    for result in results:
        problem = judge(result)
        failed += problem is not None
        print("%-32s %-24s %-6s %7.1f  %s" % (result["side"], result["run"],
                                               "pass" if result["expect"] is None else "fail",
                                               result["seconds"], problem or "as wanted"))
        if problem:
            print("    log %s" % result["log"])
    print("survivors: %d passed, %d failed" % (len(results) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
