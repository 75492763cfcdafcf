#!/usr/bin/env python3
"""eqcheck job for the flow's netlist against the RTL"""

import argparse
import re
import shutil
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="netlist of the flow")
parser.add_argument("--work", required=True, help="real folder of the job; inputs go to its in/")
parser.add_argument("--top", default="cowrie_aed")
parser.add_argument("--lib", action="append", required=True, help="Liberty files")
parser.add_argument("--stages", required=True, help="stage folder of synthesis")
parser.add_argument("--clock", action="append", required=True)
parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held during the check")
parser.add_argument("--remove-port", action="append", default=[], help="output taken off the netlist copy")
parser.add_argument("--findings", required=True, help="findings of the reference")
parser.add_argument("--wall", type=int, default=1800, help="budget in seconds")
parser.add_argument("--threads", type=int, default=8)
args = parser.parse_args()

work = Path(args.work)
inputs = work / "in"
inputs.mkdir(parents=True, exist_ok=True)

# Copy the netlist without the removed outputs
# eqcheck compares every port, and the scan outputs are tied low in the RTL but driven by the chains here.
text = Path(args.netlist).read_text()
head_end = text.index(");")
head, body = text[:head_end], text[head_end:]
for port in args.remove_port:
    head, count = re.subn(r"\s*\b%s\b,?" % re.escape(port), "", head, count=1)
    body, declared = re.subn(r"^(\s*)output(\s+(\[[0-9:]+\]\s+)?%s\s*;)" % re.escape(port), r"\1wire\2", body, count=1, flags=re.M)
    if count != 1 or declared != 1:
        sys.exit(f"eqcheck_job: port {port} not found in {args.netlist}")
head = re.sub(r",\s*$", "", head)
(inputs / "net.v").write_text(head + body)
print(f"eqcheck_job: {inputs / 'net.v'} without {', '.join(args.remove_port) or 'no port'}")

# Copy the synthesis stages
stages = inputs / "stages"
if stages.exists():
    shutil.rmtree(stages)
shutil.copytree(args.stages, stages)

# List the open values of the reference
# The job keeps golden_x free, so an x of the reference that reaches a register or port fails
# the check. gatesyn ref writes an x default arm for some if/else-if chains, which the chain's
# own conditions never select; those pass.
open_kinds = ("x", "undriven", "full_case", "parallel_case")
for line in Path(args.findings).read_text().splitlines():
    if line.split(" ")[0] in open_kinds:
        print(f"eqcheck_job: open value in the reference: {line}")

# Write the job
holds = {}
for item in args.hold:
    name, value = item.split("=")
    holds[name] = int(value)
libs = ", ".join(f"'{lib}'" for lib in args.lib)
clocks = ", ".join(args.clock)
constants = ", ".join(f"{name}: {value}" for name, value in holds.items())
job = f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '{args.top}'
verilog_design2_top: '{args.top}'
liberty_files: [{libs}]
mode: replace
golden_x: free
coarse_cells: true
clock: [{clocks}]
control_rule: off
constants: {{{constants}}}
hints: ['in/stages']
threads: {args.threads}
budget_wall_s: {args.wall}
report_json: 'report.json'
log_file: 'eqcheck.log'
"""
(work / "job.yaml").write_text(job)
print(f"eqcheck_job: {work / 'job.yaml'}")
