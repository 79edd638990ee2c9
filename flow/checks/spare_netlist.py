#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# spare_netlist.py    netlist copy for equivalence, spares resolved
# ------------------------------------------------------------------------------

# Unused spare cells drive nothing that the function reads, so the copy leaves
# them out, keeps the tie cells that used spares may still read, and ties the
# chain nets of unused spare registers low (scan_en is held at 0 in the
# comparison). A used spare register takes the name of the RTL register that
# it carries.

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--used", help="used spare cells, with the RTL register of each used register")
    args = parser.parse_args()

    used = {}
    if args.used:
        for line in open(args.used):
            if line.strip() and not line.startswith("#"):
                name, role = line.split()[:2]
                used[name] = role

    text = open(args.netlist).read()
    removed = 0
    renamed = 0
    tied = []

    def instance(match):
        nonlocal removed, renamed
        master, name, body = match.group(1), match.group(2), match.group(3)
        if not name.startswith("spare_") or re.search(r"_tie_(low|high)$", name):
            return match.group(0)
        if name in used:
            if used[name] != "logic":
                renamed += 1
                return f"{master} \\{used[name]} ({body});"
            return match.group(0)
        output = re.search(r"\.Q\(([^()]*)\)", body)
        if output and output.group(1).strip():
            tied.append(output.group(1).strip())
        removed += 1
        return ""

    text = re.sub(r"^\s*(sg13g2_\w+)\s+(spare_\w+)\s*\((.*?)\);", instance, text, flags=re.M | re.S)
    if removed == 0:
        sys.exit(f"spare_netlist.py: no spare cell in {args.netlist}")
    assigns = "".join(f" assign {net} = 1'b0;\n" for net in tied)
    end = text.rfind("endmodule")
    if end < 0:
        sys.exit(f"spare_netlist.py: no endmodule in {args.netlist}")
    text = text[:end] + assigns + text[end:]
    open(args.copy, "w").write(text)
    print(f"spare cells left out {removed}, chain nets tied low {len(tied)}, used registers renamed {renamed}")


if __name__ == "__main__":
    main()
