#!/usr/bin/env python3
# ============================================================================
# collect_sdc.py : copies mode constraints with every file they source
# ============================================================================

import argparse
import os
import re
import shutil
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, help="folder that stands for the working folder")
parser.add_argument("sdc", nargs="+")
arguments = parser.parse_args()

SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")

# Sourced files keep their path below the folder, which makes an absolute
# path a relative one there.
copied = []
pending = list(arguments.sdc)
while pending:
    path = pending.pop(0)
    if path in copied:
        continue
    if not os.path.isfile(path):
        sys.exit(f"SDC FAIL: {path} is sourced but missing")
    target = os.path.join(arguments.out, path.lstrip("/"))
    os.makedirs(os.path.dirname(target), exist_ok=True)
    shutil.copyfile(path, target)
    copied.append(path)
    for line in open(path):
        match = SOURCE.match(line)
        if match:
            pending.append(match[1])
        elif re.match(r"^\s*source\b", line):
            sys.exit(f"SDC FAIL: {path}: source line that names no plain path: {line.rstrip()}")

for path in copied:
    print(f"SDC {path}")
print(f"SDC PASS: {len(arguments.sdc)} mode files and {len(copied) - len(arguments.sdc)} sourced files in {arguments.out}")
