#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# paired_mutants.py    targeted faults of the paired-word buffers
# ------------------------------------------------------------------------------

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SOURCES = "rtl/paired"
LOG = "frame_buffer_paired.log"

# ------------------------------------------------------------------------------
# Mutants
# ------------------------------------------------------------------------------

# Rows of (name, file, search, replace, what it breaks). A name given on two
# rows takes both changes in one copy.
MUTANTS = [
    # Word pairing
    ("word_bit_inverted", "frame_position_counter.sv",
     "assign word = restart ? 11'd0 : {position[0], position[11:2]};",
     "assign word = restart ? 11'd0 : {~position[0], position[11:2]};",
     "fill and drain word bit of d1[0] inverted"),
    ("word_bit_from_d2", "ifft_engine.sv",
     "read_address  <= {read_position[0], read_position[11:2]};",
     "read_address  <= {read_position[2], read_position[11:2]};",
     "transform read word bit taken from d2[0]"),
    ("fill_half_inverted", "frame_buffer.sv",
     "mask_high <= fill_half;\n        mask_low  <= ~fill_half;",
     "mask_high <= ~fill_half;\n        mask_low  <= fill_half;",
     "fill writes the other half of its word"),
    ("drain_half_inverted", "frame_buffer.sv",
     "drain_half_stage[3] ? read_data[drain_index][63:32] : read_data[drain_index][31:0];",
     "drain_half_stage[3] ? read_data[drain_index][31:0] : read_data[drain_index][63:32];",
     "drain takes the other half of its word"),
    ("write_halves_swapped", "ifft_engine.sv",
     "assign write_word = {high_older ? output_point[1] : output_point[0], output_point[2]};",
     "assign write_word = {output_point[2], high_older ? output_point[1] : output_point[0]};",
     "transform writes d1 and d1 + 2 in swapped halves"),
    ("banks_swapped", "ifft_datapath.sv",
     "real_a <= point_a[31:16];\n      real_b <= read_word[63:48];\n    end\n\n"
     "    always_ff @(posedge imag_clk) begin\n      imag_a <= point_a[15:0];\n      imag_b <= read_word[47:32];",
     "real_a <= read_word[63:48];\n      real_b <= point_a[31:16];\n    end\n\n"
     "    always_ff @(posedge imag_clk) begin\n      imag_a <= read_word[47:32];\n      imag_b <= point_a[15:0];",
     "bank A loads the high half, bank B the low"),

    # Read capture
    ("early_capture", "frame_buffer.sv",
     "read_capture[b] <= read_pending[b];",
     "read_capture[b] <= pin_enable[b] & ~pin_write[b];",
     "read register loads at the first edge after a read"),

    # Read spacing, transform timing and order
    ("drain_back_to_back", "frame_buffer.sv",
     "assign drain_gap    = ~drain_valid[0];",
     "assign drain_gap    = 1'b1;",
     "drain may read at consecutive edges"),
    ("latency_radix4_early", "ifft_engine.sv",
     "'{5'd17, 5'd23, 5'd27, 5'd21, 5'd21, 5'd19}",
     "'{5'd15, 5'd23, 5'd27, 5'd21, 5'd21, 5'd19}",
     "radix-4 pass writes two cycles early"),
    ("latency_radix7_late", "ifft_engine.sv",
     "'{5'd17, 5'd23, 5'd27, 5'd21, 5'd21, 5'd19}",
     "'{5'd17, 5'd23, 5'd29, 5'd21, 5'd21, 5'd19}",
     "radix-7 pass writes two cycles late"),
    ("radix4_order", "ifft_datapath.sv",
     "assign radix4_output = {item_b | slot[1], (slot[0] | slot[1]) ^ reverse};",
     "assign radix4_output = {(slot[0] | slot[1]) ^ reverse, item_b | slot[1]};",
     "radix-4 outputs leave as 0, 1, 2, 3"),

    # Early capture past the design's own check
    ("early_capture_unchecked", "frame_buffer.sv",
     "read_capture[b] <= read_pending[b];",
     "read_capture[b] <= pin_enable[b] & ~pin_write[b];",
     "read register loads at the first edge after a read"),
    ("early_capture_unchecked", "frame_buffer.sv",
     "if (byte_enable != {8{read_edge_2}}) begin",
     "if (1'b0 && byte_enable != {8{read_edge_2}}) begin",
     "and the design's capture check is removed"),
]

# ------------------------------------------------------------------------------
# Copy and change
# ------------------------------------------------------------------------------


def group_mutants(rows, only):
    mutants = {}
    for name, file, search, replace, breaks in rows:
        if only and name not in only:
            continue
        mutants.setdefault(name, []).append((file, search, replace, breaks))
    missing = set(only) - set(mutants)
    if missing:
        sys.exit(f"paired_mutants: no mutant named {', '.join(sorted(missing))}")
    return mutants


def prepare(changes, folder):
    """Copy the paired sources and apply the changes, or return the reason it failed"""
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    for source in sorted(glob.glob(os.path.join(ROOT, SOURCES, "*.sv"))):
        shutil.copy(source, folder)

    for file, search, replace, _ in changes:
        path = os.path.join(folder, file)
        if not os.path.isfile(path):
            return f"{file} is not among the paired sources"
        with open(path) as handle:
            text = handle.read()
        count = text.count(search)
        if count != 1:
            return f"search text matches {count} times in {file}, exactly 1 needed: {search.splitlines()[0]!r}"
        if search == replace:
            return f"search and replace texts are equal in {file}"
        with open(path, "w") as handle:
            handle.write(text.replace(search, replace))
    return None


# ------------------------------------------------------------------------------
# Unit bench run
# ------------------------------------------------------------------------------

# Messages of the bench and of the design's checks, ahead of the generic words
# that the make target greps for
BENCH_LINE = re.compile(r"frame_buffer_paired_tb: cycle \d+: .*|frame_buffer: .*")
FAIL_LINE = re.compile(r"fail|fatal|error", re.I)


def run_bench(folder):
    """Verdict and first failing line of the unit bench on a mutated copy"""
    relative = os.path.relpath(folder, ROOT)
    command = ["make", "-s", "--no-print-directory", "mem-unit",
               f"MEM_UNIT_PAIRED_DIR={relative}", f"MEM_UNIT_DIR={relative}"]
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(folder, "make.log"), "w") as handle:
        handle.write(result.stdout)

    log = os.path.join(folder, LOG)
    lines = []
    if os.path.isfile(log):
        with open(log, errors="replace") as handle:
            lines = handle.read().splitlines()
    bench_lines = [match.group(0) for match in map(BENCH_LINE.search, lines) if match]
    failed = result.returncode != 0 or any(line.startswith("FAIL") for line in result.stdout.splitlines())
    passed = any(line.startswith("PASS") for line in result.stdout.splitlines())

    if failed and bench_lines:
        return "CAUGHT", bench_lines[0]
    if failed:
        # No line of the bench or the design, so the copy did not build or run
        reason = next((line for line in lines if FAIL_LINE.search(line)), f"make exit {result.returncode}")
        return "NO RUN", reason.strip()
    if passed:
        return "SURVIVED", ""
    return "NO RUN", "no verdict from the unit bench"


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/mem/mutants", help="scratch folder, one subfolder per mutant")
    parser.add_argument("--only", nargs="+", default=[], metavar="NAME")
    args = parser.parse_args()

    out = os.path.join(ROOT, args.out)
    mutants = group_mutants(MUTANTS, args.only)
    counts = {"CAUGHT": 0, "SURVIVED": 0, "NOT APPLIED": 0, "NO RUN": 0}
    start = time.monotonic()

    for name, changes in mutants.items():
        folder = os.path.join(out, name)
        problem = prepare(changes, folder)
        if problem:
            verdict, reason = "NOT APPLIED", problem
        else:
            verdict, reason = run_bench(folder)
            if verdict == "SURVIVED":
                reason = "; ".join(breaks for _, _, _, breaks in changes)
        counts[verdict] += 1
        print(f"{verdict:<12} {name:<24} {reason}", flush=True)

    elapsed = time.monotonic() - start
    print(f"paired_mutants: {len(mutants)} mutants, {counts['CAUGHT']} caught, {counts['SURVIVED']} survived, "
          f"{counts['NOT APPLIED']} not applied, {counts['NO RUN']} not run, {elapsed:.0f} s")
    if counts["CAUGHT"] != len(mutants):
        sys.exit(1)


if __name__ == "__main__":
    main()
