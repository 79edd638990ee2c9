#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# buffer_organization.py    design description of a copied source tree
# ------------------------------------------------------------------------------

import argparse
import json
import sys


def fail(message):
    sys.exit(f"buffer_organization: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--folder", nargs=2, metavar=("OLD", "NEW"), required=True,
                        help="source folder named in the description and the copy's folder")
    parser.add_argument("--swap", action="append", default=[], metavar="OLD=NEW",
                        help="source file replaced by another, both under the copy's folder")
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--sdc", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        text = handle.read()
    old, new = args.folder
    if old not in text:
        fail(f"{args.design} names no file under {old}")
    design = json.loads(text.replace(old, new))

    files = design["files"]
    for entry in args.swap:
        before, after = (f"{new}/{name}" for name in entry.split("=", 1))
        if files.count(before) != 1:
            fail(f"{files.count(before)} entries name {before}")
        files[files.index(before)] = after

    design["macros"] = args.macros
    design["flow"]["sdc"] = [args.sdc]

    with open(args.design, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
