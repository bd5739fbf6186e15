#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_shift.py : scan shift simulation of a netlist
# ----------------------------------------------------------------------------
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 12
CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
BENCH = Path(__file__).resolve().parent / "scan_shift_tb.sv"
REPOSITORY = Path(__file__).resolve().parents[2]


def fail(message):
    print(f"scan shift: FAIL: {message}")
    sys.exit(1)


def read_chains(path):
    chains = {}
    current = None
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain":
            index, clock, length = int(fields[1]), fields[2], int(fields[3])
            current = chains.setdefault(index, {"clock": clock, "length": length, "flops": []})
        elif current is None:
            fail(f"{path}: flip-flop listed before any chain")
        else:
            current["flops"].append(fields[0].replace("\\", ""))
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            fail(f"{path}: chain {index} lists {len(chain['flops'])} flip-flops for length {chain['length']}")
    return chains


def delayed_inputs(match):
    names = [name.strip() for name in match.group(2).split(",") if "__" not in name]
    return match.group(1) + "".join(f" assign {name} = {name[len('delayed_'):]};" for name in names)


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

if len(sys.argv) != 4:
    print("usage: run_shift.py NETLIST CHAIN_FILE WORK_DIR")
    print("environment: FLOW_HOME, SRAM_MODELS (default model/), SCAN_SIM_COMMAND (default Icarus Verilog)")
    sys.exit(2)

netlist = Path(sys.argv[1]).resolve()
chain_file = Path(sys.argv[2])
work = Path(sys.argv[3]).resolve()
flow_home = os.environ.get("FLOW_HOME", "")
sram_models = Path(os.environ.get("SRAM_MODELS", REPOSITORY / "model"))
cell_models = Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"

for path in [netlist, chain_file, BENCH] + [cell_models / name for name in CELL_FILES]:
    if not path.is_file():
        fail(f"missing input {path}")
model_files = sorted(p for p in sram_models.glob("*") if p.suffix in (".v", ".sv"))
if not model_files:
    fail(f"no memory models in {sram_models}")

work.mkdir(parents=True, exist_ok=True)
chains = read_chains(chain_file)
netlist_text = netlist.read_text()

# ----------------------------------------------------------------------------
# Netlist against the chain order
# ----------------------------------------------------------------------------

instance_pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)
instances = {}
for master, name in instance_pattern.findall(netlist_text):
    instances[name.lstrip("\\")] = master

for index, chain in chains.items():
    for flop in chain["flops"]:
        master = instances.get(flop)
        if master is None or not master.startswith("SDFH"):
            fail(f"chain {index}: {flop} is not a scan flip-flop of {netlist}")

# ----------------------------------------------------------------------------
# Cell models for each Vt flavour
# ----------------------------------------------------------------------------

# The kit's models are for RVT only, so they are renamed for each flavour the
# netlist uses. Their specify blocks, all zero, are dropped, and the delayed
# inputs that the timing checks drove follow the pins. Flip-flop outputs get
# 20 ps of delay, because in a zero-delay netlist a flop behind more clock
# buffers would otherwise capture its neighbour's new value.
flavours = sorted(set(re.findall(r"_ASAP7_75t_([A-Z]+)\b", netlist_text)))
if not flavours:
    fail(f"{netlist} has no ASAP7 cells")
sources = []
for flavour in flavours:
    text = "".join((cell_models / name).read_text() for name in CELL_FILES)
    text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.DOTALL)
    text = re.sub(r"^(\s*wire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;)", delayed_inputs, text, flags=re.MULTILINE)
    text = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #0.02 (\1, \2);", text)
    path = work / f"cells_{flavour}.v"
    path.write_text(text)
    sources.append(path)

# ----------------------------------------------------------------------------
# Chain lengths and memory taps
# ----------------------------------------------------------------------------

masters = set(instances.values())
sram_files = []
memory_modules = set()
for path in model_files:
    modules = set(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.MULTILINE))
    if masters & modules:
        sram_files.append(path)
        memory_modules |= modules
macros = sorted(name for name, master in instances.items() if master in memory_modules)
if not macros:
    fail(f"no instance of a model in {sram_models} found in {netlist}")

header = [
    "function automatic int chain_length(input int chain);",
    "    case (chain)",
]
header += [f"        {index}: return {chains[index]['length']};" for index in range(CHAINS)]
header += [
    "        default: return 0;",
    "    endcase",
    "endfunction",
    f"localparam int LONGEST = {max(chain['length'] for chain in chains.values())};",
    f"localparam int MACROS = {len(macros)};",
    "wire [MACROS-1:0] macro_ce;",
    "wire [MACROS-1:0] macro_we;",
]
for index, name in enumerate(macros):
    header.append(f"assign macro_ce[{index}] = dut.{verilog_name(name)}.ce_in;")
    header.append(f"assign macro_we[{index}] = dut.{verilog_name(name)}.we_in;")
(work / "scan_chains.svh").write_text("\n".join(header) + "\n")

file_list = [f"+incdir+{work.resolve()}"] + [str(p.resolve()) for p in sources + sram_files + [netlist, BENCH]]
(work / "files.f").write_text("\n".join(file_list) + "\n")

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

command = os.environ.get("SCAN_SIM_COMMAND", "")
log_path = work / "scan_shift.log"
start = time.time()
with log_path.open("w") as log:
    if command:
        steps = [shlex.split(command) + ["-f", str(work / "files.f")]]
    else:
        image = str(work / "scan_shift.vvp")
        steps = [
            ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", image, "-f", str(work / "files.f")],
            ["vvp", "-n", image],
        ]
    result = 0
    for step in steps:
        result = subprocess.run(step, stdout=log, stderr=subprocess.STDOUT, cwd=work).returncode
        if result != 0:
            break
elapsed = time.time() - start

output = log_path.read_text()
for line in output.splitlines():
    if line.startswith("scan shift:") or re.fullmatch(r"\d+ passed, \d+ failed", line):
        print(line)
print(f"scan shift: {netlist.name}, {len(instances)} instances, {len(macros)} macros, {elapsed:.1f} s, log {log_path}")

chain_lines = re.findall(r"^scan shift: chain +\d+ length .* pass$", output, re.MULTILINE)
summary = re.search(rf"^{CHAINS + 1} passed, 0 failed$", output, re.MULTILINE)
if result != 0 or len(chain_lines) != CHAINS or summary is None:
    fail(f"simulation result {result}, {len(chain_lines)} of {CHAINS} chains passed")
