#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# shift_arc.py    one check arc of a model moved, for fault runs
# ------------------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("liberty")
parser.add_argument("--pin", required=True)
parser.add_argument("--related", required=True)
parser.add_argument("--kind", required=True, help="timing type, for example setup_rising")
parser.add_argument("--shift", type=float, required=True, help="ns added to every value")
parser.add_argument("--out", required=True)
args = parser.parse_args()

output = []
pin = related = kind = None
moved = 0
for line in open(args.liberty):
    found = re.match(r'\s*pin\("([^"]+)"\)', line)
    if found:
        pin, related, kind = found.group(1), None, None
    found = re.search(r'related_pin : "([^"]+)"', line)
    if found:
        related = found.group(1)
    found = re.search(r"timing_type : (\w+)", line)
    if found:
        kind = found.group(1)
    if re.match(r"\s*timing\(\)", line):
        related = kind = None
    numbers = re.search(r'"([-0-9.,e]+)"', line)
    if numbers and "values" in line or (numbers and moved and line.strip().startswith('"')):
        if (pin, related, kind) == (args.pin, args.related, args.kind):
            values = ",".join(f"{float(value) + args.shift:.5f}" for value in numbers.group(1).split(","))
            line = line[:numbers.start(1)] + values + line[numbers.end(1):]
            moved += 1
    output.append(line)

if moved == 0:
    sys.exit(f"shift-arc: no {args.kind} arc of {args.pin} on {args.related} in {args.liberty}")
open(args.out, "w").write("".join(output))
print(f"shift-arc: {moved} rows of {args.pin} {args.related} {args.kind} moved by {args.shift * 1000:+.1f} ps")
