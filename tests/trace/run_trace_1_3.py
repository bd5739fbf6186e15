#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_trace_1_3.py : transfers of release 1.3 against 1.2
# ----------------------------------------------------------------------------
"""Run every bench run on the reference and the candidate RTL, each with the
port trace bound into itria_ce, and compare the two traces transfer by
transfer.

usage: run_trace_1_3.py WORK EXPECT JOBS BENCH [BENCH ...]
  EXPECT  same: pass when every pair of runs agrees
          llr, beat: pass when some pair of complete traces differs on the
          LLR bus, or in the value of an estimate beat
  BENCH   TOP:REFERENCE_LIST:CANDIDATE_LIST:RUN,RUN,...

The simulator command comes from TRACE_SIM_COMMAND; the script appends
-f LIST --top TOP +test=RUN +trace_file=FILE.
"""

import concurrent.futures
import os
import shlex
import sys

from run_trace import SIDES, bench_verdict, first_error, simulate, trace_problem

# A symbol's last estimate may leave the candidate this many clk cycles
# after it leaves the reference, and never before.
LATE_LIMIT = 16

# STATUS (offset 0x004), whose bit 0 is BUSY
STATUS_OFFSET = 0x004
BUSY_BIT = 0

STREAMS = (("served", "est_srv"), ("interferer", "est_int"))
BEAT_FIELDS = ("data", "group", "port", "last", "empty")
LLR_PORTS = ("llr_in_data", "llr_in_tag", "llr_in_valid", "llr_out_data", "llr_out_tag", "llr_out_valid")
OUTPUTS = ("apb_prdata", "apb_pready", "apb_pslverr", "pil_ready", "llr_out_data", "llr_out_tag", "llr_out_valid",
           "scan_out") + tuple("%s_%s" % (prefix, field) for _, prefix in STREAMS for field in BEAT_FIELDS + ("valid",))


# ============================================================================
# Transfers of one trace
# ============================================================================

class Transfers:
    def __init__(self):
        self.llr = []
        self.pilot = []
        self.beats = {name: [] for name, _ in STREAMS}
        self.apb = []
        self.inputs = []
        self.outputs = []

    def closings(self, stream):
        return [beat for beat in self.beats[stream] if beat["last"] == "1"]


def read_transfers(path):
    """Every transfer of a trace, with the clk or pclk edge on which it took place."""
    found = Transfers()
    with open(path) as trace:
        names = trace.readline().split()[1:]
        column = {name: 3 + index for index, name in enumerate(names)}
        llr_columns = [column[name] for name in LLR_PORTS]
        output_columns = [column[name] for name in OUTPUTS]
        input_columns = [column[name] for name in names if name not in OUTPUTS and name not in ("clk", "pclk")]
        stream_columns = [(name, {field: column["%s_%s" % (prefix, field)] for field in BEAT_FIELDS},
                           column[prefix + "_valid"], column[prefix + "_ready"]) for name, prefix in STREAMS]
        for number, line in enumerate(trace, 2):
            fields = line.split()
            if fields and fields[0] == "end":
                continue
            if len(fields) != 3 + len(names) or fields[0] not in ("clk", "pclk"):
                raise ValueError("cannot read line %d of %s" % (number, path))
            if fields[0] == "clk":
                edge = int(fields[1])
                found.llr.append(tuple(fields[index] for index in llr_columns))
                found.inputs.append(hash(tuple(fields[index] for index in input_columns)))
                found.outputs.append(hash(tuple(fields[index] for index in output_columns)))
                if fields[column["pil_valid"]] == "1" and fields[column["pil_ready"]] == "1":
                    found.pilot.append({"edge": edge, "data": fields[column["pil_data"]],
                                        "first": fields[column["pil_first"]],
                                        "noise": fields[column["pil_noise"]]})
                for name, beat_columns, valid, ready in stream_columns:
                    if fields[valid] == "1" and fields[ready] == "1":
                        beat = {field: fields[index] for field, index in beat_columns.items()}
                        beat["edge"] = edge
                        found.beats[name].append(beat)
            elif fields[0] == "pclk":
                if (fields[column["apb_psel"]] == "1" and fields[column["apb_penable"]] == "1"
                        and fields[column["apb_pready"]] == "1"):
                    found.apb.append({"edge": int(fields[1]), "addr": fields[column["apb_paddr"]],
                                      "write": fields[column["apb_pwrite"]],
                                      "wdata": fields[column["apb_pwdata"]],
                                      "rdata": fields[column["apb_prdata"]],
                                      "slverr": fields[column["apb_pslverr"]]})
    return found


def hex_value(text):
    try:
        return int(text, 16)
    except ValueError:
        return None


def busy_poll(transfer):
    """A STATUS read that returned BUSY at 1, which either release may repeat."""
    address = hex_value(transfer["addr"])
    data = hex_value(transfer["rdata"])
    return (transfer["write"] == "0" and transfer["slverr"] == "0" and address is not None
            and data is not None and address & 0xFFC == STATUS_OFFSET and (data >> BUSY_BIT) & 1 == 1)


# ============================================================================
# Comparison
# ============================================================================

# Every difference is returned as (kind, text), the kind one of llr, pilot,
# beat, apb, count, late and empty.

def compare_llr(reference, candidate):
    count = min(len(reference.llr), len(candidate.llr))
    differing = [edge for edge in range(count) if reference.llr[edge] != candidate.llr[edge]]
    if not differing:
        return []
    edge = differing[0]
    ports = [name for index, name in enumerate(LLR_PORTS) if reference.llr[edge][index] != candidate.llr[edge][index]]
    return [("llr", "LLR bus: %s differ before clk edge %d, and the bus differs in %d of %d cycles"
             % (", ".join(ports), edge + 1, len(differing), count))]


def compare_list(what, kind, clock, reference, candidate, fields):
    """First transfer whose fields differ, and a difference of the counts."""
    problems = []
    for number, (left, right) in enumerate(zip(reference, candidate), 1):
        ports = [field for field in fields if left[field] != right[field]]
        if ports:
            problems.append((kind, "%s transfer %d (%s edge %d against %d): %s" % (
                what, number, clock, left["edge"], right["edge"],
                ", ".join("%s %s against %s" % (field, left[field], right[field]) for field in ports))))
            break
    if len(reference) != len(candidate):
        problems.append(("count", "%s: %d transfers in the reference, %d in the candidate"
                         % (what, len(reference), len(candidate))))
    return problems


def compare_pilot(reference, candidate):
    # pil_noise counts only with pil_first, so the bench's filler is not compared
    def view(beats):
        return [dict(beat, noise=beat["noise"] if beat["first"] == "1" else "-") for beat in beats]

    return compare_list("pilot", "pilot", "clk", view(reference.pilot), view(candidate.pilot), ("data", "first", "noise"))


def compare_apb(reference, candidate):
    def view(transfers):
        kept = []
        for transfer in transfers:
            if busy_poll(transfer):
                continue
            kept.append(dict(transfer, wdata=transfer["wdata"] if transfer["write"] == "1" else "-"))
        return kept

    return compare_list("APB (BUSY polls left out)", "apb", "pclk", view(reference.apb), view(candidate.apb),
                        ("addr", "write", "wdata", "rdata", "slverr"))


def lateness(reference, candidate, stream):
    """Lateness of each closing beat in clk cycles, and the problems found."""
    late = []
    outside = []
    pairs = zip(reference.closings(stream), candidate.closings(stream))
    for number, (left, right) in enumerate(pairs, 1):
        cycles = right["edge"] - left["edge"]
        late.append(cycles)
        if cycles < 0 or cycles > LATE_LIMIT:
            outside.append("closing beat %d on clk edge %d against %d, %d cycles %s" % (
                number, left["edge"], right["edge"], abs(cycles), "early" if cycles < 0 else "late"))
    if not outside:
        return late, []
    return late, [("late", "%s stream: %d of %d closing beats outside 0 to %d cycles late, the first %s" % (
        stream, len(outside), len(late), LATE_LIMIT, outside[0]))]


def departures(reference, candidate):
    """First clk edge at which the outputs differ, and the first at which the inputs do."""
    found = []
    for what, left, right in (("outputs", reference.outputs, candidate.outputs),
                              ("inputs", reference.inputs, candidate.inputs)):
        edge = next((index + 1 for index, (one, other) in enumerate(zip(left, right)) if one != other), None)
        found.append("%s from clk edge %d" % (what, edge) if edge else "%s never" % what)
    return "timing departs: " + ", ".join(found)


def compare(reference, candidate):
    problems = []
    for name, transfers in (("reference", reference), ("candidate", candidate)):
        empty = [what for what, count in (("LLR cycle", len(transfers.llr)), ("pilot", len(transfers.pilot)),
                                          ("served", len(transfers.beats["served"])),
                                          ("interferer", len(transfers.beats["interferer"])),
                                          ("APB", len(transfers.apb))) if count == 0]
        if empty:
            problems.append(("empty", "the %s trace holds no %s transfer" % (name, ", ".join(empty))))
    problems += compare_llr(reference, candidate)
    problems += compare_pilot(reference, candidate)
    late = {}
    for stream, _ in STREAMS:
        problems += compare_list(stream, "beat", "clk", reference.beats[stream], candidate.beats[stream], BEAT_FIELDS)
        late[stream], stream_problems = lateness(reference, candidate, stream)
        problems += stream_problems
    problems += compare_apb(reference, candidate)
    if problems:
        problems.append(("timing", departures(reference, candidate)))
    return problems, late


# ============================================================================
# Main
# ============================================================================

def parse_bench(text):
    parts = text.split(":")
    if len(parts) != 4 or not parts[3]:
        sys.exit("run_trace_1_3: cannot read bench '%s'" % text)
    top, reference, candidate, runs = parts
    for path in (reference, candidate):
        if not os.path.isfile(path):
            sys.exit("run_trace_1_3: no file list %s" % path)
    return top, {"reference": reference, "candidate": candidate}, runs.split(",")


def span(values):
    if not values:
        return "-"
    return "%d..%d" % (min(values), max(values))


def main():
    if len(sys.argv) < 5 or sys.argv[2] not in ("same", "llr", "beat"):
        sys.exit(__doc__)
    work, expect, jobs = sys.argv[1], sys.argv[2], int(sys.argv[3])
    benches = [parse_bench(text) for text in sys.argv[4:]]
    command = shlex.split(os.environ.get("TRACE_SIM_COMMAND", ""))
    if not command:
        sys.exit("run_trace_1_3: TRACE_SIM_COMMAND is not set")

    tasks = [(top, side, lists[side], run) for top, lists, runs in benches for run in runs for side in SIDES]
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(lambda task: simulate(command, work, *task), tasks))
    by_key = {(r["top"], r["run"], r["side"]): r for r in results}

    problems = []
    differing = []
    catching = []
    largest = {stream: None for stream, _ in STREAMS}
    earliest = {stream: None for stream, _ in STREAMS}
    print("%-16s %-20s %-9s %-9s %7s %6s %6s %6s %5s %10s %10s  %s" % (
        "bench", "run", "reference", "candidate", "seconds", "pilot", "served", "inter", "apb", "late srv",
        "late int", "transfers"))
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

            counts = ["-"] * 4
            late_text = ["-", "-"]
            if complete:
                try:
                    reference, candidate = (read_transfers(result["trace"]) for result in pair)
                except ValueError as error:
                    problems.append("%s %s: %s" % (top, run, error))
                    complete = False
            if complete:
                found, late = compare(reference, candidate)
                counts = ([str(len(candidate.pilot))] + [str(len(candidate.beats[stream])) for stream, _ in STREAMS]
                          + [str(len(candidate.apb))])
                for index, (stream, _) in enumerate(STREAMS):
                    late_text[index] = span(late[stream])
                    if late[stream]:
                        where = "%s %s" % (top, run)
                        if largest[stream] is None or max(late[stream]) > largest[stream][0]:
                            largest[stream] = (max(late[stream]), where)
                        if earliest[stream] is None or min(late[stream]) < earliest[stream][0]:
                            earliest[stream] = (min(late[stream]), where)
                if found:
                    differing += ["%s %s: %s" % (top, run, text) for _, text in found]
                    if expect == "same" or expect in (kind for kind, _ in found):
                        catching.append("%s %s" % (top, run))
                    outcome = "DIFFER"
                else:
                    outcome = "agree"
            else:
                outcome = "not compared"
            seconds = max(result["seconds"] for result in pair)
            print("%-16s %-20s %-9s %-9s %7.1f %6s %6s %6s %5s %10s %10s  %s" % (
                top, run, verdicts[0], verdicts[1], seconds, counts[0], counts[1], counts[2], counts[3],
                late_text[0], late_text[1], outcome))

    for line in problems:
        print("problem: " + line)
    for line in differing:
        print("difference: " + line)
    for stream, _ in STREAMS:
        if largest[stream] is None:
            print("largest lateness, %s stream: none measured" % stream)
        else:
            print("largest lateness, %s stream: %d cycles (%s), smallest %d cycles (%s)" % (
                stream, largest[stream][0], largest[stream][1], earliest[stream][0], earliest[stream][1]))

    total = sum(len(runs) for _, _, runs in benches)
    if expect == "same":
        if problems or differing:
            print("transfer trace: FAIL, %d of %d runs differ, %d problems" % (len(catching), total, len(problems)))
            return 1
        for result in results:
            os.remove(result["trace"])
        print("transfer trace: pass, %d runs agree in every transfer and every LLR cycle" % total)
        return 0
    if catching:
        print("transfer trace: pass, the fault shows as a %s difference in %d of %d runs: %s" % (
            expect, len(catching), total, ", ".join(catching)))
        return 0
    print("transfer trace: FAIL, no complete run shows a %s difference" % expect)
    return 1


if __name__ == "__main__":
    sys.exit(main())
