#!/usr/bin/env python3
"""Patched copy of the frozen RTL and bench for an ECO, with its design description.

Copies rtl/ and tb/ into the output folder, applies each patch there with patch -p1, and writes
a design description that names the copies in place of the originals, so that sign-off's
bench, coverage and mutants and the project's own checks run on the RTL that ships.
"""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path


def fail(message):
    print(f"eco_source: {message}")
    print("eco_source: FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description of the frozen RTL")
    parser.add_argument("--patch", action="append", default=[], help="patch for patch -p1, in order")
    parser.add_argument("--bench-data", action="append", default=[],
                        help="case folder that the patched bench reads, in place of the frozen bench's")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for folder in ("rtl", "tb"):
        shutil.copytree(folder, out / folder)
    for patch in args.patch:
        if not Path(patch).is_file():
            fail(f"no patch {patch}")
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", str(out), "-i",
                                 str(Path(patch).resolve())], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or "FAILED" in result.stdout or "offset" in result.stdout or "fuzz" in result.stdout:
            print(result.stderr, end="")
            fail(f"{patch} does not apply exactly")
    rejects = list(out.rglob("*.rej")) + list(out.rglob("*.orig"))
    if rejects:
        fail(f"patch left {rejects[0]}")

    def moved(path):
        if path.startswith("rtl/") or path.startswith("tb/") or path in ("rtl", "tb"):
            return str(out / path)
        return path

    design["files"] = [moved(f) for f in design["files"]]
    design["inc"] = [moved(f) for f in design.get("inc", [])]
    bench = design["bench"]
    bench["files"] = [moved(f) for f in bench["files"]]
    bench["inc"] = [moved(f) for f in bench.get("inc", [])]
    if args.bench_data:
        bench["data"] = args.bench_data
    for path in bench.get("data", []):
        if not Path(path).is_dir():
            fail(f"no case folder {path}")
    for path in design["files"] + bench["files"]:
        if not Path(path).is_file():
            fail(f"the design description names {path}, which the copy lacks")
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_source: {len(args.patch)} patches applied in {out}")


if __name__ == "__main__":
    main()
