#!/usr/bin/env python3
"""Compares the Liberty views that the two speed grades' sessions wrote for one mode and corner. They
must be equal line for line, but for the values of minimum_period checks, which count the grade's
setup uncertainty, and for a table whose values differ by at most one unit of the last printed
digit (0.01 ps), which the two sessions round apart when a value lies half way. Each minimum period
must stay below its grade's link period."""

import argparse
import re
import sys


def fail(message):
    print("liberty_grades: FAIL %s" % message)
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().split("\n")
    except OSError as error:
        fail(str(error))


def context(lines, number):
    """The pin and the timing type of the groups that enclose a line."""
    enclosing = []
    depth = 0
    for index in range(number - 1, -1, -1):
        line = lines[index]
        depth += line.count("}") - line.count("{")
        if depth < 0:
            enclosing.append(index)
            depth = 0
    pin = timing_type = None
    for index in enclosing:
        found = re.match(r"\s*pin\(\"?([^\")]+)\"?\)", lines[index])
        if found and pin is None:
            pin = found.group(1)
        if re.match(r"\s*timing\(\)", lines[index]) and timing_type is None:
            for line in lines[index + 1:]:
                found = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
                if found:
                    timing_type = found.group(1)
                    break
                if "}" in line and "{" not in line and not line.strip().startswith("values"):
                    break
    return pin, timing_type


def rounded_apart(line, other):
    """Two values() lines of equal length whose numbers differ by at most 0.01 ps each."""
    tables = []
    for text in (line, other):
        found = re.match(r"\s*values\(\"([-\d.,]+)\"\)[;,]?\s*\\?$", text)
        if not found:
            return False
        tables.append([float(value) for value in found.group(1).split(",")])
    return len(tables[0]) == len(tables[1]) and all(
        abs(a - b) <= 0.0100001 for a, b in zip(*tables))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grade", nargs=3, action="append", metavar=("NAME", "PERIOD_PS", "LIBERTY"),
                        required=True, help="a grade's name, link period and Liberty view; give two")
    arguments = parser.parse_args()
    if len(arguments.grade) != 2:
        parser.error("give --grade twice")
    (first_name, first_period, first_path), (second_name, second_period, second_path) = arguments.grade
    first, second = read_lines(first_path), read_lines(second_path)
    if len(first) != len(second):
        fail("%s has %d lines, %s %d" % (first_path, len(first), second_path, len(second)))

    periods = []
    rounded = 0
    for number, (line, other) in enumerate(zip(first, second)):
        if line == other:
            continue
        pin, timing_type = context(first, number)
        if timing_type != "minimum_period" and rounded_apart(line, other):
            rounded += 1
            continue
        if timing_type != "minimum_period" or not re.match(r"\s*values\(\"[-\d.]+\"\);$", line):
            fail("%s:%d differs from %s (pin %s, %s): %s against %s" % (
                first_path, number + 1, second_path, pin, timing_type or "no timing group", line.strip(),
                other.strip()))
        values = [float(re.search(r"\"([-\d.]+)\"", text).group(1)) for text in (line, other)]
        for name, period, value in ((first_name, first_period, values[0]), (second_name, second_period, values[1])):
            if value >= float(period):
                fail("%s minimum period %.2f ps at the %s grade, whose link period is %s ps" % (
                    pin, value, name, period))
        periods.append("%s %.2f and %.2f ps" % (pin, values[0], values[1]))
    if not any(re.match(r"\s*library\s*\(", line) for line in first):
        fail("%s holds no library" % first_path)
    print("liberty_grades: PASS %s and %s are equal line for line%s%s" % (
        first_path, second_path, "" if not periods else ", but for the minimum periods at the %s and %s grades: %s"
        % (first_name, second_name, "; ".join(sorted(set(periods)))),
        "" if not rounded else "; %d table lines differ by 0.01 ps at most, rounding" % rounded))


if __name__ == "__main__":
    main()
