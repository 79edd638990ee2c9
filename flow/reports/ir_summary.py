# ------------------------------------------------------------------------------
# ir_summary.py    static IR drop per rail from sign-off
# ------------------------------------------------------------------------------

import csv
import re
import sys
from pathlib import Path

NOMINAL_V = 1.08
LOG_FIELDS = {
    "supply_v": r"Supply voltage\s*:\s*(\S+) V",
    "worst_v": r"Worstcase voltage\s*:\s*(\S+) V",
    "average_drop_v": r"Average IR drop\s*:\s*(\S+) V",
    "worst_drop_v": r"Worstcase IR drop\s*:\s*(\S+) V",
    "percent": r"Percentage drop\s*:\s*(\S+) %",
    "power_w": r"Total power\s*:\s*(\S+) W",
}


def fail(message):
    sys.exit(f"ir_summary: {message}")


def read_log(path):
    if not path.is_file():
        fail(f"missing input: {path}")
    text = path.read_text()
    figures = {}
    for key, pattern in LOG_FIELDS.items():
        found = re.search(pattern, text)
        if not found:
            fail(f"{path}: no '{pattern.split(chr(92))[0]}' line")
        figures[key] = float(found.group(1))
    return figures


# Worst node of the rail: lowest voltage on VDD, highest on VSS
def worst_node(path, supply_v):
    if not path.is_file():
        fail(f"missing input: {path}")
    worst = None
    nodes = 0
    with path.open() as table:
        for row in csv.DictReader(table):
            try:
                drop = abs(supply_v - float(row["Voltage"]))
                x = float(row["X location"])
                y = float(row["Y location"])
            except (KeyError, TypeError, ValueError):
                fail(f"{path}: cannot read row {nodes + 2}")
            nodes += 1
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], row["Layer"], x, y)
    if worst is None:
        fail(f"{path}: no nodes")
    return nodes, worst


def main():
    if len(sys.argv) != 3:
        fail("usage: ir_summary.py RUN_DIR REPORT")
    run = Path(sys.argv[1])
    lines = [f"static IR drop, run {run.resolve()}", ""]
    lines.append(f"{'rail':<5} {'rail_V':>8} {'worst_mV':>9} {'mean_mV':>8} {'%supply':>8} "
                 f"{'%1.08V':>7} {'power_mW':>9} {'nodes':>7}  worst node (instance layer x y um)")
    # The ground rail's share is taken of the supply that the VDD run used
    rail_v = None
    for rail in ("VDD", "VSS"):
        log = read_log(run / "ir" / f"{rail}.log")
        if rail_v is None:
            rail_v = log["supply_v"]
        nodes, (drop, instance, layer, x, y) = worst_node(run / "ir" / f"{rail}.voltage.csv", log["supply_v"])
        if abs(drop - log["worst_drop_v"]) > 0.01e-3 + 0.01 * log["worst_drop_v"]:
            fail(f"{rail}: worst node drop {drop * 1e3:.3f} mV disagrees with the log's "
                 f"{log['worst_drop_v'] * 1e3:.3f} mV")
        lines.append(f"{rail:<5} {log['supply_v']:>8.3f} {drop * 1e3:>9.3f} {log['average_drop_v'] * 1e3:>8.3f} "
                     f"{100 * drop / rail_v:>8.3f} {100 * drop / NOMINAL_V:>7.3f} {log['power_w'] * 1e3:>9.2f} "
                     f"{nodes:>7}  {instance} {layer} {x:.2f} {y:.2f}")
    Path(sys.argv[2]).parent.mkdir(parents=True, exist_ok=True)
    Path(sys.argv[2]).write_text("\n".join(lines) + "\n")
    print(f"ir_summary: wrote {sys.argv[2]}")


if __name__ == "__main__":
    main()
