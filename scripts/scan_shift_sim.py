#!/usr/bin/env python3
"""Scan shift simulation of a netlist through every chain."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

WINDOW = 256


def fail(message):
    print(f"scan_shift_sim: {message}")
    print("scan_shift_sim: FAIL")
    sys.exit(1)


def read_chains(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 4:
            continue
        scan_in = re.fullmatch(r"scan_in\[(\d+)\]", fields[0])
        scan_out = re.fullmatch(r"scan_out\[(\d+)\]", fields[1])
        if not scan_in or not scan_out or scan_in.group(1) != scan_out.group(1):
            fail(f"chain line '{line}' does not pair scan_in[i] with scan_out[i]")
        chains[int(scan_in.group(1))] = (fields[2], int(fields[3]))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report: scan_in scan_out domain length")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    for path in (args.netlist, args.chains):
        if not Path(path).is_file():
            fail(f"no file {path}")
    chains = read_chains(args.chains)
    if sorted(chains) != list(range(8)):
        fail(f"expected chains 0 to 7 in {args.chains}, found {sorted(chains)}")
    for index, (domain, length) in sorted(chains.items()):
        print(f"scan_shift_sim: chain {index} ({domain}) expects {length} flops")

    # Build the netlist with the kit's cell and SRAM models
    pdk = Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref"
    models = [pdk / "sky130_fd_sc_hd/verilog/primitives.v",
              pdk / "sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v",
              pdk / "sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
    bench = Path(__file__).with_suffix(".sv")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    build = ["verilator", "--binary", "--timing", "--top-module", "scan_shift_tb",
             "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
             "-Wno-UNOPTFLAT", "-Wno-ZERODLY", "--timescale", "1ns/1ps",
             "-j", str(args.jobs), "--build-jobs", str(args.jobs),
             "--Mdir", str(work / "obj"), "-o", "scan_shift",
             "-CFLAGS", "-O1", *map(str, models), args.netlist, str(bench)]
    print(f"scan_shift_sim: building {args.netlist}, log in {work / 'build.log'}")
    with open(work / "build.log", "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"the build failed, see {work / 'build.log'}")

    # Shift long enough for the longest chain plus the compare window
    cycles = max(length for _, length in chains.values()) + WINDOW + 64
    run = [str(work / "obj/scan_shift"), f"+cycles={cycles}", f"+seed={args.seed}",
           "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    print(f"scan_shift_sim: running {cycles} shift cycles, log in {work / 'run.log'}")
    result = subprocess.run(run, capture_output=True, text=True)
    (work / "run.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"the simulation stopped with exit code {result.returncode}, see {work / 'run.log'}")

    # Compare each chain's measured delay with its length
    delays = {int(chain): int(delay) for chain, delay in re.findall(r"^CHAIN (\d+) DELAY (-?\d+)", result.stdout, re.M)}
    failed = 0
    for index, (domain, length) in sorted(chains.items()):
        delay = delays.get(index)
        if delay == length:
            print(f"scan_shift_sim: scan_in[{index}] -> scan_out[{index}] after {delay} cycles, as expected")
            continue
        failed += 1
        if delay is None:
            print(f"scan_shift_sim: chain {index} gave no result")
        elif delay < 0:
            print(f"scan_shift_sim: scan_out[{index}] never repeats the pattern of scan_in[{index}] (expected after {length} cycles)")
        else:
            print(f"scan_shift_sim: scan_in[{index}] -> scan_out[{index}] after {delay} cycles, expected {length}")
    if failed:
        fail(f"{failed} of {len(chains)} chains are wrong")
    print(f"scan_shift_sim: PASS, {len(chains)} chains")


if __name__ == "__main__":
    main()
