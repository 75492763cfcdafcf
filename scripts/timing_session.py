"""Clean timer sessions on hand-off views"""

import os
import re
import subprocess
from pathlib import Path

SCRIPT = Path(__file__).with_name("handoff_timing.tcl")
TIMER = os.environ.get("HANDOFF_TIMER", "sta")
THREADS = os.environ.get("HANDOFF_THREADS", "4")
WALL = 1200


class SessionError(Exception):
    pass


def run(work, name, libs, netlist, top, sdc="", spef="", reports=(), reference_pins=()):
    """Run one session; its results by kind, and the timer's warnings and errors"""
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    out = work / f"{name}.txt"
    log = work / f"{name}.log"
    out.unlink(missing_ok=True)
    env = dict(os.environ,
               TIMING_LIBS=" ".join(str(lib) for lib in libs), TIMING_NETLIST=str(netlist), TIMING_TOP=top,
               TIMING_SDC=str(sdc), TIMING_SPEF=str(spef), TIMING_REPORTS=" ".join(reports),
               TIMING_REFERENCE_PINS=" ".join("{" + pin + "}" for pin in reference_pins), TIMING_OUT=str(out))
    command = [TIMER, "-no_init", "-no_splash", "-threads", THREADS, "-exit", str(SCRIPT)]
    try:
        result = subprocess.run(command, env=env, capture_output=True, text=True, timeout=WALL)
    except subprocess.TimeoutExpired:
        raise SessionError(f"{name}: the timer did not finish in {WALL} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not out.exists():
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-5:])
        raise SessionError(f"{name}: the timer stopped (exit {result.returncode}), log {log}:\n{tail}")
    messages = [line for line in (result.stdout + result.stderr).splitlines()
                if re.match(r"\s*(\[?(WARNING|ERROR)\b|Warning|Error)", line)]
    return parse(out.read_text()), messages


def number(text):
    return None if text == "none" else float(text)


def parse(text):
    results = {"worst": {}, "ports": {}, "references": {}, "annotation": {}, "unannotated": []}
    for line in text.splitlines():
        fields = line.split()
        if fields[0] == "worst":
            results["worst"][fields[1]] = number(fields[2])
        elif fields[0] == "port":
            port = results["ports"].setdefault(fields[1], {"direction": fields[2]})
            port[fields[3]] = {"slack": number(fields[4]), "without_crpr": number(fields[5]), "bound": fields[6] == "1"}
        elif fields[0] == "reference":
            results["references"][(fields[1], fields[2])] = (float(fields[3]), float(fields[4]))
        elif fields[0] == "annotation":
            results["annotation"][fields[1]] = int(fields[2])
        elif fields[0] == "unannotated":
            results["unannotated"].append((fields[1], fields[2], int(fields[3])))
    return results
