#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gen_constants.py    fixed-point DSP constants of turtledove_exc
# ------------------------------------------------------------------------------
"""Computes the quantized DFT, twiddle and filter constants.

The integers printed here are the definition used by the model and the RTL.
Run with --sv to write rtl/dsp_constants_pkg.sv.
"""

import math
import sys

# ------------------------------------------------------------------------------
# Quantization
# ------------------------------------------------------------------------------

ONE_Q14 = 16384


def round_half_away(value):
    if value >= 0:
        return int(math.floor(value + 0.5))
    return -int(math.floor(-value + 0.5))


def unit_root(exponent, order):
    """Q1.14 value of exp(+j 2 pi exponent / order), symmetric by construction."""
    exponent %= order
    mirrored = exponent * 2 > order
    base = order - exponent if mirrored else exponent
    angle = 2.0 * math.pi * base / order
    real = round_half_away(math.cos(angle) * ONE_Q14)
    imag = round_half_away(math.sin(angle) * ONE_Q14)
    if mirrored:
        imag = -imag
    return real, imag


# ------------------------------------------------------------------------------
# IFFT constants
# ------------------------------------------------------------------------------

RADICES = (4, 5, 7, 3)
DFT_TABLES = {radix: [unit_root(j, radix) for j in range(radix)] for radix in RADICES}
TWIDDLES_27 = [unit_root(e, 27) for e in range(27)]

# ------------------------------------------------------------------------------
# Root-raised-cosine interpolator
# ------------------------------------------------------------------------------

SRRC_ROLLOFF = 0.05
SRRC_LENGTHS = tuple(range(49, 82, 4))
SRRC_SCALE_BITS = 10


def srrc_pulse(t, beta=SRRC_ROLLOFF):
    if abs(t) < 1e-12:
        return 1.0 - beta + 4.0 * beta / math.pi
    if abs(abs(t) - 1.0 / (4.0 * beta)) < 1e-12:
        return (beta / math.sqrt(2.0)) * (
            (1.0 + 2.0 / math.pi) * math.sin(math.pi / (4.0 * beta))
            + (1.0 - 2.0 / math.pi) * math.cos(math.pi / (4.0 * beta)))
    numerator = math.sin(math.pi * t * (1.0 - beta)) + 4.0 * beta * t * math.cos(math.pi * t * (1.0 + beta))
    denominator = math.pi * t * (1.0 - (4.0 * beta * t) ** 2)
    return numerator / denominator


def srrc_coefficients(taps):
    centre = (taps - 1) // 2
    half = [srrc_pulse((k - centre) / 2.0) for k in range(centre + 1)]
    total = 2.0 * sum(half[:centre]) + half[centre]
    gain = 2.0 * (1 << SRRC_SCALE_BITS) / total
    quantized_half = [round_half_away(value * gain) for value in half]
    return quantized_half[:centre] + [quantized_half[centre]] + quantized_half[:centre][::-1]


SRRC_TABLES = {taps: srrc_coefficients(taps) for taps in SRRC_LENGTHS}

# ------------------------------------------------------------------------------
# Half-band interpolator
# ------------------------------------------------------------------------------

HALFBAND_TAPS = 19
HALFBAND_SCALE_BITS = 14


def halfband_coefficients():
    centre = (HALFBAND_TAPS - 1) // 2
    coefficients = []
    for k in range(HALFBAND_TAPS):
        n = k - centre
        if n == 0:
            coefficients.append(1 << HALFBAND_SCALE_BITS)
            continue
        if n % 2 == 0:
            coefficients.append(0)
            continue
        ideal = math.sin(math.pi * n / 2.0) / (math.pi * n / 2.0)
        window = 0.42 + 0.5 * math.cos(math.pi * n / (centre + 1)) + 0.08 * math.cos(2.0 * math.pi * n / (centre + 1))
        coefficients.append(round_half_away(ideal * window * (1 << HALFBAND_SCALE_BITS)))
    return coefficients


HALFBAND_TABLE = halfband_coefficients()

# ------------------------------------------------------------------------------
# Package writer
# ------------------------------------------------------------------------------


def sv_int(value, width):
    if value < 0:
        return f"-{width}'sd{-value}"
    return f"{width}'sd{value}"


def write_package(path):
    lines = []
    lines.append("// " + "-" * 78)
    lines.append("// dsp_constants_pkg.sv    generated DSP constants, do not edit")
    lines.append("// " + "-" * 78)
    lines.append("// Written by model/gen_constants.py --sv")
    lines.append("")
    lines.append("package dsp_constants_pkg;")
    lines.append("")
    lines.append("  // DFT constants, Q1.14, exp(+j 2 pi j / radix)")
    for radix in RADICES:
        table = DFT_TABLES[radix]
        lines.append(f"  localparam logic signed [15:0] DFT{radix}_RE [{radix}] = '{{"
                     + ", ".join(sv_int(re, 16) for re, _ in table) + "};")
        lines.append(f"  localparam logic signed [15:0] DFT{radix}_IM [{radix}] = '{{"
                     + ", ".join(sv_int(im, 16) for _, im in table) + "};")
    lines.append("")
    lines.append("  // Twiddles W27^e, Q1.14")
    lines.append("  localparam logic signed [15:0] TWIDDLE27_RE [27] = '{"
                 + ", ".join(sv_int(re, 16) for re, _ in TWIDDLES_27) + "};")
    lines.append("  localparam logic signed [15:0] TWIDDLE27_IM [27] = '{"
                 + ", ".join(sv_int(im, 16) for _, im in TWIDDLES_27) + "};")
    lines.append("")
    lines.append("  // Root-raised-cosine taps by length, zero padded to 81")
    for taps in SRRC_LENGTHS:
        padded = SRRC_TABLES[taps] + [0] * (81 - taps)
        lines.append(f"  localparam logic signed [11:0] SRRC{taps} [81] = '{{"
                     + ", ".join(sv_int(c, 12) for c in padded) + "};")
    lines.append("")
    lines.append("  function automatic logic signed [11:0] srrc_tap(input int taps, input int index);")
    lines.append("    case (taps)")
    for taps in SRRC_LENGTHS:
        lines.append(f"      {taps}: return SRRC{taps}[index];")
    lines.append("      default: return 12'sd0;")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  // Half-band taps, Q1.14")
    lines.append(f"  localparam logic signed [15:0] HALFBAND [{HALFBAND_TAPS}] = '{{"
                 + ", ".join(sv_int(c, 16) for c in HALFBAND_TABLE) + "};")
    lines.append("")
    lines.append("endpackage")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    if "--sv" in sys.argv:
        write_package("rtl/dsp_constants_pkg.sv")
        return
    for radix in RADICES:
        print(f"DFT{radix}", DFT_TABLES[radix])
    print("TWIDDLE27", TWIDDLES_27)
    for taps in SRRC_LENGTHS:
        coefficients = SRRC_TABLES[taps]
        print(f"SRRC{taps}", coefficients, "sum", sum(coefficients),
              "even", sum(coefficients[0::2]), "odd", sum(coefficients[1::2]))
    print("HALFBAND", HALFBAND_TABLE, "odd-phase sum", sum(HALFBAND_TABLE[0::2]))


if __name__ == "__main__":
    main()
