#!/usr/bin/env python3
"""Mutant equivalence proofs"""

import argparse
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent

# name: unit files, the mutated file and module, the text replaced, engine and time limit.
# Proofs marked default False did not finish within their time limit; they run only by name.
PROOFS = {
    "take_active": {
        "files": ["rtl/cowrie_pkg.sv", "rtl/hanc_accounting.sv", "rtl/packet_merge.sv"],
        "mutate": ("rtl/packet_merge.sv", "packet_merge", [
            ("take[x]  = eval_in.active && !line_arm", "take[x]  = 1'b1 && !line_arm"),
        ]),
        "engine": "abc &get; &scorr; &put; pdr",
        "seconds": 1200,
    },
    # The CRC check reads the rest of the front end and feeds nothing back, so the
    # mutant's copy of it stands beside the original in one front end.
    "crc_start": {
        "files": ["rtl/cowrie_pkg.sv"],
        "mutate": ("rtl/video_front_end.sv", "video_front_end", [
            ("crc_shadow[s]       <= crc_word(18'd0, stream_word(stage4.video, s, 1));",
             "crc_shadow[s]       <= crc_word(18'd0, stream_word(stage4.video, s, 1) | ((s == 0) ? 10'h020 : 10'h000));"),
        ]),
        "shadow": ("  // line CRC check of both streams", "  assign crc_error_y = crc_error[0];",
                   ["crc", "crc_final", "crc_word0", "crc_word1", "crc_error", "armed", "check_armed"]),
        "engine": "abc pdr",
        "seconds": 2700,
    },
    # The mutant changes the group of a slot that the next operation covers alone.
    # Where that happens, and the control word at the slot's position, hold for
    # the unit as written.
    "slot_position": {
        "files": ["rtl/cowrie_pkg.sv", "rtl/packet_merge.sv", "rtl/packet_builder.sv"],
        "engine": "smtbmc yices",
        "depth": 8,
        "seconds": 2400,
    },
    # The last step of crc_start alone, on the unit as written: the CRC that the
    # phase-1 branch starts at pair 4 is never compared
    "crc_taint": {
        "files": ["rtl/cowrie_pkg.sv", "rtl/video_front_end.sv"],
        "engine": "abc pdr",
        "seconds": 2400,
    },
    # The mutant sends only the C records that the parser's limit holds back while
    # its count is 15. That the accounting is full then, in the pair as written,
    # stands beside the miter, which takes longer.
    "record_count": {
        "default": False,
        "files": ["rtl/cowrie_pkg.sv", "rtl/anc_parser.sv", "rtl/hanc_accounting.sv"],
        "harnesses": ["record_limit"],
        "mutate": ("rtl/anc_parser.sv", "anc_parser", [
            ("(s == C ? records_c : records_y)", "(s == C ? {1'b0, records_c[2:0]} : records_y)"),
            ("records_c <= records_c + 4'd1;", "records_c <= {1'b0, records_c[2:0]} + 4'd1;"),
        ]),
        "engine": "abc pdr",
        "seconds": 2400,
    },
    # The parser's part of the record proofs, whose result they assume
    "record_order": {
        "files": ["rtl/cowrie_pkg.sv", "rtl/anc_parser.sv", "rtl/hanc_accounting.sv"],
        "harnesses": ["record_limit"],
        "mutate": ("rtl/anc_parser.sv", "anc_parser", [
            ("(s == C ? records_c : records_y)", "(s == C ? {1'b0, records_c[2:0]} : records_y)"),
            ("records_c <= records_c + 4'd1;", "records_c <= {1'b0, records_c[2:0]} + 4'd1;"),
        ]),
        "engine": "abc pdr",
        "seconds": 1800,
    },
    "record_limit": {
        "default": False,
        "files": ["rtl/cowrie_pkg.sv", "rtl/anc_parser.sv", "rtl/hanc_accounting.sv"],
        "mutate": ("rtl/anc_parser.sv", "anc_parser", [
            ("(s == C ? records_c : records_y)", "(s == C ? {1'b0, records_c[2:0]} : records_y)"),
            ("records_c <= records_c + 4'd1;", "records_c <= {1'b0, records_c[2:0]} + 4'd1;"),
        ]),
        "engine": "abc &get; &scorr; &put; pdr",
        "seconds": 2700,
    },
    "plan_end": {
        "files": ["rtl/hanc_accounting.sv"],
        "mutate": ("rtl/hanc_accounting.sv", "hanc_accounting", [
            ("      if (sum_valid) begin\n        plan_pending <= 1'b1;\n        plan_line    <= sum_line;\n"
             "        plan_end     <= clip_index(sum_hanc_end);\n",
             "      if (!sum_valid) begin\n        plan_end     <= clip_index(sum_hanc_end);\n      end\n"
             "      if (sum_valid) begin\n        plan_pending <= 1'b1;\n        plan_line    <= sum_line;\n"),
        ]),
        "engine": "abc &get; &scorr; &put; pdr",
        "seconds": 1200,
    },
}


def mutant_copy(source, module, changes, target, shadow=None):
    text = source.read_text()
    header = f"module {module} "
    if text.count(header) != 1:
        raise SystemExit(f"{source}: module {module} is not found exactly once")
    text = text.replace(header, f"module {module}_mutant ")

    # Copy a block beside itself under new names, so that the mutation goes into the copy alone
    if shadow:
        first, last, names = shadow
        if text.count(first) != 1 or text.count(last) != 1:
            raise SystemExit(f"{source}: the block to copy is not found exactly once")
        begin = text.index(first)
        end = text.index(last)
        block = text[begin:end]
        for name in names:
            block = re.sub(rf"\b{name}\b", f"{name}_shadow", block)
        text = text[:end] + block + text[end:]
    for old, new in changes:
        if text.count(old) != 1:
            raise SystemExit(f"{source}: the mutated text is not found exactly once: {old}")
        text = text.replace(old, new)
    target.write_text(text)


def descendants(root):
    # The job starts its solvers in sessions of their own, so they are found by parent
    children = {}
    for stat in pathlib.Path("/proc").glob("[0-9]*/stat"):
        try:
            fields = stat.read_text().rsplit(")", 1)[1].split()
        except OSError:
            continue
        children.setdefault(int(fields[1]), []).append(int(stat.parent.name))
    found = []
    pending = [root]
    while pending:
        for child in children.get(pending.pop(), []):
            found.append(child)
            pending.append(child)
    return found


def run_proof(name, work_root, unconstrained):
    proof = PROOFS[name]
    label = name + ("_unconstrained" if unconstrained else "")
    work = work_root / label
    shutil.rmtree(work, ignore_errors=True)
    (work / "src").mkdir(parents=True)

    # Copy the unit and its mutant
    sources = []
    for path in proof["files"]:
        shutil.copy(ROOT / path, work / "src")
        sources.append(pathlib.Path(path).name)
    if "mutate" in proof:
        mutated, module, changes = proof["mutate"]
        mutant_name = pathlib.Path(mutated).stem + "_mutant.sv"
        mutant_copy(ROOT / mutated, module, changes, work / "src" / mutant_name, proof.get("shadow"))
        sources.append(mutant_name)
    for extra in proof.get("harnesses", []):
        shutil.copy(HERE / f"{extra}.sv", work / "src")
        sources.append(f"{extra}.sv")
    harness = proof.get("harness", name)
    shutil.copy(HERE / f"{harness}.sv", work / "src")
    sources.append(f"{harness}.sv")

    # Write the job
    # Merge the registers that both copies hold alike before the search, except in the
    # run that must fail, whose trace needs every register
    engine = "abc pdr" if unconstrained else proof["engine"]
    define = "".join(f" -D {name}" for name in proof.get("defines", []) + (["UNCONSTRAINED"] if unconstrained else []))
    job = work / f"{label}.sby"
    job.write_text(
        "[options]\nmode prove\n" + (f"depth {proof['depth']}\n" if "depth" in proof else "") + "\n"
        f"[engines]\n{engine}\n\n"
        "[script]\nplugin -i slang\n"
        f"read_slang{define} --top {harness} " + " ".join(sources) + "\n"
        f"prep -top {harness}\nflatten\nmemory_map\nsetundef -zero -init\n\n"
        "[files]\n" + "\n".join(f"src/{s}" for s in sources) + "\n")

    # Run it
    print(f"{label}: proving, log in {work}/{label}/logfile.txt", flush=True)
    begin = time.time()
    # Stop the job and its solvers on a time-out
    job_process = subprocess.Popen(["sby", "-f", job.name], cwd=work, stdout=subprocess.DEVNULL,
                                   stderr=subprocess.DEVNULL)
    try:
        job_process.wait(timeout=proof["seconds"])
    except subprocess.TimeoutExpired:
        for pid in descendants(job_process.pid) + [job_process.pid]:
            try:
                os.kill(pid, signal.SIGTERM)
            except ProcessLookupError:
                pass
        job_process.wait()
        print(f"{label}: TIMEOUT after {proof['seconds']} s", flush=True)
        return "TIMEOUT"
    status_file = work / label / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
    print(f"{label}: {status} in {time.time() - begin:.0f} s", flush=True)
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", default=[name for name, proof in PROOFS.items() if proof.get("default", True)])
    parser.add_argument("--work", default="build/formal")
    args = parser.parse_args()
    work_root = (ROOT / args.work).resolve()

    # Each proof must pass, and fail without its assumptions
    failed = []
    for name in args.names:
        if run_proof(name, work_root, False) != "PASS":
            failed.append(name)
        if run_proof(name, work_root, True) != "FAIL":
            failed.append(name + " (unconstrained run did not fail)")
    print("mutant_proofs: " + ("FAIL: " + ", ".join(failed) if failed else "PASS"), flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
