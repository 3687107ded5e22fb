#!/usr/bin/env python3
"""Write the design file of a speed grade: the head's design.json with clk_link at another period."""
import argparse
import json


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the head's design.json")
    parser.add_argument("--link-period-ns", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    links = [clock for clock in design["clocks"] if clock["port"] == "clk_link"]
    if len(links) != 1:
        raise SystemExit(f"grade_design: FAIL {args.design} has {len(links)} clk_link clocks")
    links[0]["period_ns"] = args.link_period_ns
    links[0]["target_ns"] = args.link_period_ns

    # Sign-off runs the bench at the first clock's period, which must be clk_link.
    if design["clocks"][0]["port"] != "clk_link":
        raise SystemExit(f"grade_design: FAIL the first clock of {args.design} is not clk_link")

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"grade_design: {args.out} with clk_link at {args.link_period_ns} ns")


if __name__ == "__main__":
    main()
