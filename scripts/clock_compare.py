#!/usr/bin/env python3
"""Compare two clock_probe.tcl files of the same tree (an estimate and a
route): growth of each stage's arrival, of the tree drivers by 30 um square
and by level, and of the registers. Fails on a file with no common driver."""
import argparse
import collections
import statistics
import sys


def load(path):
    stages, drivers, registers, pins = {}, {}, {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            try:
                if kind == "S":
                    stages[fields[1]] = (float(fields[3]), float(fields[4]), float(fields[5]), float(fields[6]))
                elif kind == "P":
                    pins[fields[1]] = float(fields[2])
                elif kind == "D":
                    drivers[fields[1]] = (fields[2], float(fields[3]), float(fields[4]), float(fields[5]))
                elif kind == "R":
                    registers[fields[1]] = float(fields[2])
                else:
                    raise ValueError(kind)
            except (ValueError, IndexError):
                sys.exit(f"clock_compare: {path}:{number}: unparsed line: {line.rstrip()}")
    return stages, drivers, registers, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--square", type=float, default=30.0)
    args = parser.parse_args()
    s0, d0, r0, p0 = load(args.before)
    s1, d1, r1, p1 = load(args.after)
    common = [name for name in d0 if name in d1]
    if not common:
        sys.exit("clock_compare: no tree driver in both files")

    print("stage                                    x      y   before   after  growth")
    for name in sorted(s0, key=lambda n: s0[n][3]):
        if name in s1:
            x, y, _, out0 = s0[name]
            print(f"{name:38s} {x:6.1f} {y:6.1f} {out0:8.1f} {s1[name][3]:7.1f} {s1[name][3] - out0:+7.1f}")
    for pin in sorted(p0):
        if pin in p1:
            print(f"{pin:38s} {'':13s} {p0[pin]:8.1f} {p1[pin]:7.1f} {p1[pin] - p0[pin]:+7.1f}")

    growth = [r1[pin] - r0[pin] for pin in r0 if pin in r1 and not pin.startswith("u_port")]
    if growth:
        print(f"\ntop registers: {len(growth)}, growth min {min(growth):+.1f} median "
              f"{statistics.median(growth):+.1f} max {max(growth):+.1f} ps")
        before = [r0[p] for p in r0 if p in r1 and not p.startswith("u_port")]
        after = [r1[p] for p in r0 if p in r1 and not p.startswith("u_port")]
        print(f"top registers before {min(before):.1f} to {max(before):.1f} ps, after {min(after):.1f} to {max(after):.1f} ps")

    squares = collections.defaultdict(list)
    for name in common:
        cell, _, x, y = d0[name]
        squares[(int(x // args.square), int(y // args.square))].append(d1[name][1] - d0[name][1])
    columns = max(key[0] for key in squares) + 1
    rows = max(key[1] for key in squares) + 1
    print(f"\nmean growth of tree drivers by {args.square:.0f} um square (ps), north at the top")
    for row in range(rows - 1, -1, -1):
        cells = []
        for column in range(columns):
            values = squares.get((column, row))
            cells.append(f"{statistics.mean(values):5.0f}" if values else "    .")
        print(f"y {row * args.square:5.0f} " + "".join(cells))
    print("x       " + "".join(f"{column * args.square:5.0f}" for column in range(columns)))


if __name__ == "__main__":
    main()
