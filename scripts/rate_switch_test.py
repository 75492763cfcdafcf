#!/usr/bin/env python3
"""Rate switch test on the RTL or a netlist"""

import argparse
import json
import re
import shlex
import subprocess
import sys
from collections import Counter
from pathlib import Path

# Limits of the specification
MIN_PHASE_NS = 6.7
SETTLE_CYCLES = 8
LATENCY = 400
# The write event crosses to ref_clk through a two-flop synchronizer, and the running rate
# loads at the edge after, so a switch starts two ref_clk cycles after the CTRL write at the
# earliest.
CROSSING_CYCLES = 2
WALL = 10800


def clock_pins(libraries):
    """Clock pins of each sequential cell and macro, by cell name"""
    pins = {}
    for path in libraries:
        text = Path(path).read_text()
        starts = list(re.finditer(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text, re.M))
        for match, following in zip(starts, starts[1:] + [None]):
            body = text[match.end():following.start() if following else len(text)]
            if not re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell|clocked_on", body):
                continue
            clocks = re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*clock\s*:\s*"?true"?\s*;', body)
            clocks += re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?\bclock\s*:\s*"?true"?\s*;', body)
            if clocks:
                pins[match.group(1)] = sorted(set(clocks))
    return pins


def instantiated(files):
    """Instance count of each module name that the files instantiate"""
    counts = Counter()
    for path in files:
        counts.update(re.findall(r"^\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?\\?[\w.$\[\]]+\s*\(", Path(path).read_text(), re.M))
    return counts


def packages(files):
    """Design files that hold packages and no module"""
    found = []
    for path in files:
        text = Path(path).read_text()
        if re.search(r"^\s*package\s+\w+", text, re.M) and not re.search(r"^\s*module\b", text, re.M):
            found.append(path)
    return found


def bench_modules(design, netlist):
    """Design files of modules that the bench instantiates and the netlist does not define"""
    bench = design["bench"]
    bench_files = [Path(path) for path in bench["files"]]
    for folder in bench.get("inc", []):
        bench_files += sorted(Path(folder).glob("*.sv*"))
    used = set(instantiated(bench_files))
    defined = set(re.findall(r"^\s*module\s+(\w+)", Path(netlist).read_text(), re.M))
    found = []
    for path in design["files"]:
        names = set(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
        if names & used and not names & defined:
            found.append(path)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design.json")
    parser.add_argument("--netlist", help="netlist to test instead of the RTL")
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models for the netlist or RTL")
    parser.add_argument("--lib", action="append", required=True, help="Liberty that names the clock pins")
    parser.add_argument("--monitor", required=True)
    parser.add_argument("--simulator", required=True, help="command that builds and runs a bench top")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    if args.netlist:
        if not Path(args.netlist).is_file():
            print(f"rate_switch: no netlist {args.netlist}")
            print("rate_switch: FAIL")
            sys.exit(1)
        # The bench reads the design's packages for its constants, so they go ahead of the netlist,
        # and the modules that it instantiates itself, such as the coefficient table, follow it.
        sources = [*packages(design["files"]), args.netlist, *bench_modules(design, args.netlist)]
    else:
        sources = design["files"]
    bench = design["bench"]
    print(f"rate_switch: {'netlist ' + args.netlist if args.netlist else 'RTL of design.json'}, seed {args.seed}")

    # Probe the clock pin of every register and macro that the design instantiates
    # One bind line for each cell type and clock pin name puts a probe on that pin of every
    # instance. A flat netlist names each instance once, so its pins are counted here and must
    # match the probes that the monitor finds. The RTL repeats modules, so there the monitor's
    # count alone is the figure.
    pins = clock_pins(args.lib)
    instances = instantiated(sources)
    used = sorted(set(instances) & set(pins))
    binds = [f"bind {cell} rate_switch_pulse_probe probe_{pin} (.clock({pin}));" for cell in used for pin in pins[cell]]
    if not binds:
        print("rate_switch: no register or macro clock pin found to probe")
        print("rate_switch: FAIL")
        sys.exit(1)
    bind_file = work / "probes.sv"
    bind_file.write_text("\n".join(binds) + "\n")
    netlist_pins = sum(instances[cell] * len(pins[cell]) for cell in used) if args.netlist else None
    print(f"rate_switch: {len(binds)} probe binds on {len(used)} cell and macro types", end="")
    if args.netlist:
        print(f", {netlist_pins} clock pins on {sum(instances[cell] for cell in used)} instances in the netlist")
    else:
        print(", clock pins counted by the monitor")

    # Build and run the bench's rate_switch run
    command = shlex.split(args.simulator) + [f"+incdir+{folder}" for folder in bench["inc"]]
    command += [*args.models, *sources, *bench["files"], args.monitor, str(bind_file),
                "+test=rate_switch", f"+seed={args.seed}"]
    log = work / "run.log"
    print(f"rate_switch: running, log in {log}", flush=True)
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=WALL)
        output = result.stdout + result.stderr
        status = result.returncode
    except subprocess.TimeoutExpired as timeout:
        output = (timeout.stdout or b"").decode() if isinstance(timeout.stdout, bytes) else (timeout.stdout or "")
        output += f"\nrate_switch: the simulator did not finish in {WALL} s"
        status = -1
    log.write_text(" ".join(command) + "\n" + output)

    # Judge the figures
    failures = []

    def verdict(condition, message):
        print(f"rate_switch: {'pass' if condition else 'FAIL'} {message}")
        if not condition:
            failures.append(message)

    verdict(status == 0 and re.search(r"^BENCH PASS$", output, re.M) and not re.search(r"BENCH FAIL", output),
            f"the bench's rate_switch run ends in BENCH PASS and exit 0 (exit {status})")
    errors = [line for line in output.splitlines() if line.startswith("ERROR")]
    for line in errors[:10]:
        print(f"  {line}")

    port = re.search(r"^rate_switch: figure port_min_phase_ns (\S+) \(rx_vclk (\S+), tx_vclk (\S+)\)", output, re.M)
    register = re.search(r"^rate_switch: figure register_min_phase_ns (\S+) over (\d+) clock pins and (\d+) edges, (.*)$",
                         output, re.M)
    latency = re.search(r"^rate_switch: figure latency (-?\d+) to (-?\d+) cycles over (\d+) active words, (\d+) wrong",
                        output, re.M)
    switches = re.findall(r"^rate_switch: switch (\d+) to (\w+) settled_ns (\S+) interruption_ns (\S+) "
                          r"first_word_after_ns (\S+) line_ns (\S+) wrong_before_word (\d+)", output, re.M)
    from_write = re.findall(r"rate switch to (\w+): first full period ends (\S+) ns \((\S+) ref_clk cycles\) after the CTRL write",
                            output)
    period = re.search(r"ref_clk period (\S+) ns", output)
    # The bench's directed rate-write phases switch without video in flight before the switches
    # under traffic, which it reports one by one; the earlier ones are judged by the phase figures.
    if not (port and register and latency and period and from_write) or len(switches) < len(from_write):
        verdict(False, "the monitor's and the bench's figures were not all found in the log")
    else:
        directed = len(switches) - len(from_write)
        switches = switches[directed:]
        print(f"rate_switch: {directed} earlier switches without video in flight, judged by the phase figures only")
        ref_period = float(period.group(1))
        print(f"rate_switch: criterion every high and low phase of vclk at least {MIN_PHASE_NS} ns, at the ports and "
              f"at every register and macro clock pin")
        verdict(float(port.group(1)) >= MIN_PHASE_NS,
                f"shortest phase at the ports {port.group(1)} ns (rx_vclk {port.group(2)}, tx_vclk {port.group(3)})")
        print(f"rate_switch: probed {register.group(2)} clock pins")
        if args.netlist:
            verdict(int(register.group(2)) == netlist_pins,
                    f"the monitor probed {register.group(2)} clock pins, the netlist has {netlist_pins}")
        verdict(float(register.group(1)) >= MIN_PHASE_NS and int(register.group(2)) > 0,
                f"shortest phase at {register.group(2)} register and macro clock pins {register.group(1)} ns, "
                f"over {register.group(3)} edges ({register.group(4)})")
        print(f"rate_switch: criterion each switch settles within {SETTLE_CYCLES} ref_clk cycles of its start, "
              f"which is at least {CROSSING_CYCLES} cycles after the CTRL write")
        print(f"rate_switch: criterion the latency is {LATENCY} cycles again within one line of the switch's end")
        for (index, rate, settled, interruption, first_word, line, wrong), (rate_w, ns, cycles) in zip(switches, from_write):
            bound = float(cycles) - CROSSING_CYCLES
            verdict(rate == rate_w and 0 <= bound <= SETTLE_CYCLES,
                    f"switch {index} to {rate}: first full period at the new rate ends {float(cycles):.1f} ref_clk cycles "
                    f"after the CTRL write, so at most {bound:.1f} cycles after the start; the ports saw "
                    f"{float(interruption) / ref_period:.1f} cycles between the last old and the first new full period")
            verdict(float(first_word) >= 0 and float(line) > 0 and float(first_word) <= float(line) and int(wrong) == 0,
                    f"switch {index} to {rate}: first active word out {float(first_word):.1f} ns after the switch's end, "
                    f"one line is {float(line):.1f} ns, {wrong} words with a wrong latency before it")
        verdict(int(latency.group(1)) == LATENCY == int(latency.group(2)) and latency.group(4) == "0"
                and int(latency.group(3)) > 0,
                f"latency {latency.group(1)} to {latency.group(2)} cycles over {latency.group(3)} active words, "
                f"{latency.group(4)} wrong")
    if failures:
        print(f"rate_switch: FAIL, {len(failures)} misses")
        sys.exit(1)
    print("rate_switch: PASS")


if __name__ == "__main__":
    main()
