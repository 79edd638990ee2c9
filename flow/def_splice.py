#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# def_splice.py    routed nets copied into the patched DEF
# ------------------------------------------------------------------------------

import argparse
import re
import sys


def net_entries(text):
    """Each net's entry in the NETS section, by name"""
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS")
    entries = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?;)\s*$", text[start:end], re.M | re.S):
        entries[match.group(1)] = (start + match.start(), start + match.end(), match.group(0))
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, action="append", help="a file of nets, once or more")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    patched = open(args.patched).read()
    routed = net_entries(open(args.routed).read())
    entries = net_entries(patched)

    replacements = []
    lines = [line for path in args.nets for line in open(path)]
    for line in lines:
        if line.startswith("#") or not line.strip():
            continue
        name = line.split()[0]
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        key = name if name in entries else escaped
        if key not in entries or key not in routed:
            sys.exit(f"ECO-FAIL {name} is missing from a DEF")
        start, end, _ = entries[key]
        replacements.append((start, end, routed[key][2]))

    for start, end, text in sorted(replacements, reverse=True):
        patched = patched[:start] + text + patched[end:]
    open(args.out, "w").write(patched)
    print(f"nets spliced {len(replacements)}")


if __name__ == "__main__":
    main()
