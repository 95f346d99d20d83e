#!/usr/bin/env python3
# =============================================================================
# gen_fft_tables.py    Rotator and twiddle tables of the FFT lane
# =============================================================================
"""Print the constant tables of opd_fft_lane as SystemVerilog parameters.

With --check FILE, exit 1 unless FILE holds the printed text unchanged.
"""

import argparse
import math
import sys

INDENT = "  "


# -----------------------------------------------------------------------------
# Values
# -----------------------------------------------------------------------------

def rotator_full(p):
    """Cosine and sine of rotator entry p, as the specification defines them."""
    angle = 2 * math.pi * p / 256
    return round(2047 * math.cos(angle)), round(2047 * math.sin(angle))


def quarter_sine(r):
    return round(2047 * math.sin(2 * math.pi * r / 256))


def rotator_quarter(p):
    """The same entry rebuilt from the quarter wave, as the lane does."""
    quadrant = p >> 6
    r = p & 63
    sine = quarter_sine(r)
    cosine = quarter_sine(64 - r)
    if quadrant == 0:
        return cosine, sine
    if quadrant == 1:
        return -sine, cosine
    if quadrant == 2:
        return -cosine, -sine
    return sine, -cosine


def twiddle(e):
    angle = 2 * math.pi * e / 64
    return round(1024 * math.cos(angle)), round(-1024 * math.sin(angle))


def exponent_first(p):
    return (p & 15) * [0, 2, 1, 3][p >> 4]


def exponent_second(p):
    return (p & 3) * [0, 2, 1, 3][p >> 2] * 4


# Second twiddle as shift-and-add terms. With A = Wc and B = -Ws the products
# are y.I = A*x.I + B*x.Q and y.Q = A*x.Q - B*x.I. The major term carries the
# larger magnitude, x.Q when swapped, and the magnitudes select the mode.
MODES = {(1024, 0): 0, (946, 392): 1, (724, 724): 2}


def second_control(p):
    """Mode, swap and the signs of the major and minor terms of entry p."""
    cosine, sine = twiddle(exponent_second(p))
    a, b = cosine, -sine
    swap = abs(b) > abs(a)
    major, minor = (b, a) if swap else (a, b)
    mode = MODES[(abs(major), abs(minor))]
    return mode, int(swap), int(major < 0), int(minor < 0)


def second_weights(mode, swap, negate_major, negate_minor):
    """A and B rebuilt from a control entry, as the lane uses it."""
    major, minor = [key for key, value in MODES.items() if value == mode][0]
    major = -major if negate_major else major
    minor = -minor if negate_minor else minor
    return (minor, major) if swap else (major, minor)


# -----------------------------------------------------------------------------
# Text
# -----------------------------------------------------------------------------

def literal(value, width, signed):
    kind = "sd" if signed else "d"
    text = f"{width}'{kind}{abs(value)}"
    return f"-{text}" if value < 0 else text


def table(name, pairs, width, signed, per_line=4):
    """Entries {a, b} in index order, entry 0 leftmost at bit 0."""
    entry_bits = 2 * width
    left = [literal(a, width, signed) for a, _ in pairs]
    right = [literal(b, width, signed) for _, b in pairs]
    left_size = max(len(item) for item in left)
    right_size = max(len(item) for item in right)
    items = [f"{{{a:>{left_size}}, {b:>{right_size}}}}" for a, b in zip(left, right)]
    lines = [f"localparam logic [{len(pairs) * entry_bits - 1}:0] {name} = {{"]
    for first in range(0, len(items), per_line):
        row = items[first:first + per_line]
        last = first + per_line >= len(items)
        lines.append(f"{INDENT}{', '.join(row)}{'' if last else ','}")
    lines.append("};")
    return lines


def fields(name, entries, widths, per_line=4):
    """Entries of unsigned fields in index order, entry 0 leftmost at bit 0."""
    items = ["{" + ", ".join(f"{width}'d{value}" for value, width in zip(entry, widths)) + "}"
             for entry in entries]
    lines = [f"localparam logic [{len(entries) * sum(widths) - 1}:0] {name} = {{"]
    for first in range(0, len(items), per_line):
        row = items[first:first + per_line]
        last = first + per_line >= len(items)
        lines.append(f"{INDENT}{', '.join(row)}{'' if last else ','}")
    lines.append("};")
    return lines


def tables():
    for p in range(256):
        if rotator_quarter(p) != rotator_full(p):
            sys.exit(f"quarter-wave entry {p} differs from the full table")
    for p in range(16):
        cosine, sine = twiddle(exponent_second(p))
        if second_weights(*second_control(p)) != (cosine, -sine):
            sys.exit(f"second twiddle entry {p} differs from its weight")

    blocks = [
        table("ROTATOR_QUARTER",
              [(quarter_sine(64 - r), quarter_sine(r)) for r in range(64)], 11, False),
        table("TWIDDLE_FIRST",
              [twiddle(exponent_first(p)) for p in range(64)], 12, True),
        fields("TWIDDLE_SECOND",
               [second_control(p) for p in range(16)], [2, 1, 1, 1]),
    ]
    text = []
    for block in blocks:
        text.extend(INDENT + line for line in block)
        text.append("")
    return "\n".join(text[:-1]) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", metavar="FILE")
    args = parser.parse_args()

    text = tables()
    if args.check is None:
        sys.stdout.write(text)
        return 0

    with open(args.check, encoding="utf-8") as handle:
        if text in handle.read():
            return 0
    print(f"{args.check}: tables differ from scripts/gen_fft_tables.py", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
