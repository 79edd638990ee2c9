#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# remove_ports.py    copy a flat netlist without some output ports
# ------------------------------------------------------------------------------

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: remove_ports.py NETLIST COPY PORT...")
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()
    names = "|".join(re.escape(port) for port in ports)
    bit = r"(?:\s*\[\s*\d+\s*\])?"

    # Port list of the module header
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"remove_ports.py: no module header in {source}")
    kept = [name.strip() for name in header.group(1).split(",")
            if name.strip() not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # Declarations
    def declaration(match):
        listed = [name.strip() for name in match.group(3).split(",")]
        left = [name for name in listed if name not in ports]
        if not left:
            return ""
        return f"{match.group(1)}{match.group(2)}{', '.join(left)};"

    text = re.sub(r"(\b(?:input|output|inout)\b\s*)((?:wire\s+)?(?:\[[^\]]*\]\s*)?)([^;]*);",
                  declaration, text)

    # Drivers, left open or taken away
    text, pins = re.subn(rf"\.(\w+)\s*\(\s*(?:{names}){bit}\s*\)", r".\1()", text)
    text, assigns = re.subn(rf"\bassign\s+(?:{names}){bit}\s*=[^;]*;\n?", "", text)

    left = re.search(rf"(?<![\w\\$.])(?:{names})\b", text)
    if left:
        line = text.count("\n", 0, left.start()) + 1
        sys.exit(f"remove_ports.py: {left.group(0)} still used at line {line} of the copy")

    open(target, "w").write(text)
    print(f"removed {' '.join(ports)}: {pins} pins left open, {assigns} assignments dropped")


if __name__ == "__main__":
    main()
