#!/usr/bin/env python3
"""Flow stage runner"""

import argparse
import hashlib
import os
import subprocess
import sys
import time
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("name", help="stage name, also the name of its log and stamp")
parser.add_argument("folder", help="output folder of the stage")
parser.add_argument("--input", action="append", default=[], help="file or folder the stage reads")
parser.add_argument("--output", action="append", default=[], help="file the stage must leave")
parser.add_argument("--salt", default="", help="further text that the stage depends on")
if "--" not in sys.argv:
    sys.exit("run_stage: the command must follow --")
split = sys.argv.index("--")
args = parser.parse_args(sys.argv[1:split])
command = sys.argv[split + 1 :]
if not command:
    sys.exit(f"stage {args.name}: no command")
folder = Path(args.folder)
folder.mkdir(parents=True, exist_ok=True)
stamp = folder / f".{args.name}.sha256"
log = folder / f"{args.name}.log"

# Hash the command and inputs
# The stamp of the last good run holds this hash, so a stage runs again when the content
# of an input or the command changes, never for a file's date alone.
digest = hashlib.sha256()
digest.update("\0".join(command).encode())
digest.update(args.salt.encode())
for name in args.input:
    path = Path(name)
    if not path.exists():
        sys.exit(f"stage {args.name}: input {name} is missing")
    if path.is_dir():
        files = sorted(p for p in path.rglob("*") if p.is_file() and not p.name.startswith(".") and p.suffix != ".log")
    else:
        files = [path]
    for item in files:
        digest.update(str(item).encode())
        digest.update(item.read_bytes())
key = digest.hexdigest()

# Skip an unchanged stage
outputs_present = all(Path(name).exists() for name in args.output)
if stamp.exists() and stamp.read_text().strip() == key and outputs_present:
    print(f"stage {args.name}: up to date ({key[:12]})")
    sys.exit(0)

# Run the stage
stamp.unlink(missing_ok=True)
print(f"stage {args.name}: running, log in {log}", flush=True)
start = time.monotonic()
with open(log, "w") as log_file:
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, env=os.environ)
    for line in process.stdout:
        log_file.write(line)
        if os.environ.get("STAGE_VERBOSE"):
            sys.stdout.write(line)
    status = process.wait()
elapsed = time.monotonic() - start
if status != 0:
    tail = log.read_text().splitlines()[-15:]
    print("\n".join(tail))
    sys.exit(f"stage {args.name}: failed with exit {status} after {elapsed:.1f} s")
missing = [name for name in args.output if not Path(name).exists()]
if missing:
    sys.exit(f"stage {args.name}: left no {', '.join(missing)}")
stamp.write_text(key + "\n")
print(f"stage {args.name}: done in {elapsed:.1f} s")
