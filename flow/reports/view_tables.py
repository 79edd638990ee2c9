#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# view_tables.py    port budgets and model check figures as tables
# ------------------------------------------------------------------------------

import argparse
import re
import sys

BUDGETS = [("sym\\_ inputs", 4.4, "input"), ("sym_ready", 4.4, "output"),
           ("sts_ready", 3.9, "input"), ("sts\\_ outputs", 3.9, "output")]


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("NAME", "VIEWS_DIR"))
    args = parser.parse_args()

    budget_rows = []
    check_rows = []
    for name, views in args.level:
        means = {}
        for line in open(f"{views}/work/func_arrivals.txt"):
            fields = line.split()
            if fields[0] == "mean" and fields[2] == "core_clk":
                means[fields[1]] = float(fields[3])
        if set(means) != {"slow", "typ", "fast"}:
            sys.exit(f"{views}: no mean arrival at each corner")
        for corner in ("slow", "typ", "fast"):
            mean = means[corner]
            row = [name if corner == "slow" else "", corner, f"{mean:.3f}"]
            for _, budget, direction in BUDGETS:
                if direction == "input":
                    row.append(f"{budget + mean:.3f} / {mean:.3f}")
                else:
                    row.append(f"{budget - mean:.3f} / {-mean:.3f}")
            budget_rows.append(row)

        summary = open(f"{views}/work/model_check/summary.txt").read()
        if "model check passed" not in summary and "model check FAIL" not in summary:
            sys.exit(f"{views}: the model check summary has no verdict")
        for line in summary.splitlines():
            fields = line.split()
            if fields and fields[0] in ("func", "shift") and len(fields) >= 10:
                check_rows.append(["", fields[0], fields[1], fields[2], fields[3], fields[4], fields[-6], fields[-5]])
        if len(check_rows) % 6:
            sys.exit(f"{views}: the model check summary has not six runs")
        periods = re.findall(r"minimum period of (\w+): model above the block's report by ([0-9.]+) ps", summary)
        check_rows[-1].append("")
        check_rows[-6].append(", ".join(f"{clock} +{value}" for clock, value in periods))
        for row in check_rows[-5:-1]:
            row.append("")
        check_rows[-6][0] = name

    print("Port budgets against the clock pin, max / min in ns; the mean is core_clk's")
    print()
    print(table(["Level", "Corner", "Mean", "sym\\_ inputs", "sym_ready", "sts_ready", "sts\\_ outputs"], budget_rows))
    print()
    print("Model against the routed block, in ps")
    print()
    print(table(["Level", "Mode", "Corner", "Checks", "Optimism", "Pessimism", "Port fix", "Reset fix", "Period"],
                check_rows))


if __name__ == "__main__":
    main()
