#!/usr/bin/env python3
"""Prints one of several equal shares of a CPU list such as 8-11 or 0-3,8-11, for taskset -c."""
import argparse
import sys


def cpus(text):
    found = []
    for part in text.split(","):
        low, _, high = part.partition("-")
        found.extend(range(int(low), int(high or low) + 1))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cpus", help="the CPU list")
    parser.add_argument("shares", type=int)
    parser.add_argument("index", type=int, help="the share to print, from 0")
    args = parser.parse_args()
    listed = cpus(args.cpus)
    size = len(listed) // args.shares
    if size == 0 or not 0 <= args.index < args.shares:
        sys.exit(f"cpu_share: can't give share {args.index} of {args.shares} of {len(listed)} CPUs ({args.cpus})")
    print(",".join(str(cpu) for cpu in listed[args.index * size:(args.index + 1) * size]))


if __name__ == "__main__":
    main()
