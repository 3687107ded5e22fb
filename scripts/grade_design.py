#!/usr/bin/env python3
"""Write the design file of a speed grade or a die: the head's design.json with clk_link at another
period, or with the top module renamed in copies of its RTL file and of the bench files that
instantiate it."""
import argparse
import json
import os
import re

from rename_top import rename


def renamed_copy(path, old, new, folder, declarations, instances):
    with open(path) as handle:
        text = handle.read()
    name = "%s.sv" % new if declarations else os.path.basename(path)
    copy = os.path.join(folder, name)
    os.makedirs(folder, exist_ok=True)
    with open(copy, "w") as handle:
        handle.write(rename(text, old, new, declarations, instances, path))
    return os.path.relpath(copy)


def declares(path, module):
    with open(path) as handle:
        return re.search(r"^\s*module\s+%s(?=[\s#(;])" % re.escape(module), handle.read(), re.M) is not None


def instantiates(path, module):
    with open(path) as handle:
        return re.search(r"^\s*%s\s+(?:#\s*\(|\\?[A-Za-z_]\w*\s*\()" % re.escape(module), handle.read(), re.M) is not None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the head's design.json")
    parser.add_argument("--link-period-ns", type=float)
    parser.add_argument("--top", help="the new name of the top module; the copies go beside --out")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.link_period_ns is None and args.top is None:
        parser.error("give --link-period-ns, --top or both")

    with open(args.design) as handle:
        design = json.load(handle)
    links = [clock for clock in design["clocks"] if clock["port"] == "clk_link"]
    if len(links) != 1:
        raise SystemExit(f"grade_design: FAIL {args.design} has {len(links)} clk_link clocks")
    if args.link_period_ns is not None:
        links[0]["period_ns"] = args.link_period_ns
        links[0]["target_ns"] = args.link_period_ns

    # Sign-off runs the bench at the first clock's period, which must be clk_link.
    if design["clocks"][0]["port"] != "clk_link":
        raise SystemExit(f"grade_design: FAIL the first clock of {args.design} is not clk_link")

    # The top's own file and each bench file that instantiates it are replaced by renamed copies.
    if args.top:
        old = design["top"]
        folder = os.path.dirname(args.out) or "."
        tops = [path for path in design["files"] if declares(path, old)]
        if len(tops) != 1:
            raise SystemExit(f"grade_design: FAIL {len(tops)} files of {args.design} declare {old}")
        design["files"] = [renamed_copy(path, old, args.top, os.path.join(folder, "rtl"), 1, 0) if path in tops
                           else path for path in design["files"]]
        benches = [path for path in design["bench"]["files"] if instantiates(path, old)]
        if not benches:
            raise SystemExit(f"grade_design: FAIL no bench file of {args.design} instantiates {old}")
        design["bench"]["files"] = [renamed_copy(path, old, args.top, os.path.join(folder, "tb"), 0, 1)
                                    if path in benches else path for path in design["bench"]["files"]]
        design["top"] = args.top

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    period = links[0]["period_ns"]
    print(f"grade_design: {args.out} with top {design['top']} and clk_link at {period} ns")


if __name__ == "__main__":
    main()
