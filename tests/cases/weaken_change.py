#!/usr/bin/env python3
"""Writes a copy of a gate-level change file in which one cell pin takes another signal."""

import argparse


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("change")
    parser.add_argument("out")
    parser.add_argument("cell")
    parser.add_argument("pin")
    parser.add_argument("signal")
    args = parser.parse_args()

    lines = []
    found = False
    with open(args.change) as handle:
        for line in handle:
            words = line.split()
            if len(words) > 3 and words[0] == "cell" and words[1] == args.cell:
                words = [f"{args.pin}={args.signal}" if word.startswith(args.pin + "=") else word for word in words]
                line = "  ".join(words) + "\n"
                found = True
            lines.append(line)
    if not found:
        raise SystemExit(f"weaken_change: no cell {args.cell} in {args.change}")
    with open(args.out, "w") as handle:
        handle.writelines(lines)


if __name__ == "__main__":
    main()
