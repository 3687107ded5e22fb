#!/usr/bin/env python3
"""Flow's timing against sign-off's on the worst ends of one mode and corner.

Reads sign-off's slack file (timing/MODE/CORNER/sta.tsv), the flow session's end list from
scripts/timing_agreement.tcl and, for the worst differences, both path reports and both SPEF
files. Writes a tab-separated table of the worst ends and a summary line; exits 1 when an end
is missing or a file has no line it can read.
"""
import argparse
import re
import statistics
import sys


def signoff_slacks(path):
    slacks = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack":
            continue
        side, end, slack, start = fields[1], fields[5], float(fields[4]) * 1000.0, fields[6]
        if (side, end) not in slacks or slack < slacks[(side, end)][0]:
            slacks[(side, end)] = (slack, start)
    if not slacks:
        sys.exit(f"timing_agreement: no slack lines in {path}")
    return slacks


def flow_slacks(path):
    slacks = {}
    for line in open(path):
        side, end, slack, start = line.rstrip("\n").split("\t")
        slack = float(slack)
        if (side, end) not in slacks or slack < slacks[(side, end)][0]:
            slacks[(side, end)] = (slack, start)
    if not slacks:
        sys.exit(f"timing_agreement: no ends in {path}")
    return slacks


def spef_nets(path, wanted):
    """Total capacitance (fF) and summed resistance (ohm) of the wanted nets."""
    names = {}
    nets = {}
    section = None
    current = None
    for line in open(path):
        if line.startswith("*NAME_MAP"):
            section = "map"
            continue
        if section == "map":
            fields = line.split()
            if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                names[fields[0]] = fields[1].replace("\\", "")
                continue
            if not fields:
                continue
            section = None
        if line.startswith("*D_NET"):
            fields = line.split()
            name = names.get(fields[1], fields[1]).replace("\\", "")
            current = [float(fields[2]) * 1000.0, 0.0] if name in wanted else None
            if current is not None:
                nets[name] = current
            section = "net"
            continue
        if current is None:
            continue
        if line.startswith("*RES"):
            section = "res"
        elif line.startswith("*END"):
            section = None
            current = None
        elif section == "res":
            fields = line.split()
            if len(fields) == 4:
                current[1] += float(fields[3])
    return nets


POINT = re.compile(r"^\s*(?:(\d+\.\d+)\s+)?(\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([v^])\s+(\S+)\s+\((\S+)\)")
NET = re.compile(r"^\s*(\S+)\s+\(net\)\s*$")


def path_points(path, side, end):
    """Data path of an end's report as (pin, cell, delay in ps, net driven or None)."""
    text = open(path).read()
    parts = text.split(f"### {side} {end}\n", 1)
    if len(parts) < 2:
        return []
    reports = parts[1].split("\n### ", 1)[0].split("Startpoint:")[1:]
    if not reports:
        return []
    # A report per path group; the worst of them is the end's slack.
    def slack(report):
        match = re.search(r"(-?\d+\.\d+)\s+slack", report)
        return float(match.group(1)) if match else float("inf")
    body = min(reports, key=slack).split("data arrival time", 1)[0]
    points = []
    for line in body.splitlines():
        match = POINT.match(line)
        if match:
            points.append([match.group(6), match.group(7), float(match.group(3)), None])
            continue
        match = NET.match(line)
        if match and points:
            points[-1][3] = match.group(1).replace("\\", "")
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--flow", required=True)
    parser.add_argument("--side", choices=["max", "min"], required=True)
    parser.add_argument("--count", type=int, default=100)
    parser.add_argument("--label", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--ends-out", help="worst differences, one 'side pin' a line, for path reports")
    parser.add_argument("--worst", type=int, default=3)
    parser.add_argument("--flow-paths")
    parser.add_argument("--signoff-paths")
    parser.add_argument("--flow-spef")
    parser.add_argument("--signoff-spef")
    args = parser.parse_args()

    signoff = signoff_slacks(args.signoff)
    flow = flow_slacks(args.flow)
    ends = sorted((key for key in signoff if key[0] == args.side), key=lambda key: signoff[key][0])[: args.count]
    missing = [key[1] for key in ends if key not in flow]
    if missing:
        sys.exit(f"timing_agreement: {len(missing)} of sign-off's ends missing from {args.flow}, first {missing[0]}")

    rows = [(key[1], signoff[key][0], flow[key][0], flow[key][0] - signoff[key][0]) for key in ends]
    differences = [row[3] for row in rows]
    with open(args.out, "w") as out:
        out.write("# generated by scripts/timing_agreement.py\n")
        out.write("end\tsignoff_ps\tflow_ps\tflow_less_signoff_ps\n")
        for end, theirs, ours, difference in rows:
            out.write(f"{end}\t{theirs:.2f}\t{ours:.2f}\t{difference:+.2f}\n")
    optimistic = sum(1 for difference in differences if difference > 0.05)
    print(f"agreement: {args.label} {args.side} worst {len(rows)} ends of sign-off: flow less sign-off "
          f"mean {statistics.mean(differences):+.2f} ps, from {min(differences):+.2f} to {max(differences):+.2f} ps, "
          f"flow more optimistic on {optimistic}")

    worst = sorted(rows, key=lambda row: -abs(row[3]))[: args.worst]
    if args.ends_out:
        with open(args.ends_out, "w") as out:
            for row in worst:
                out.write(f"{args.side} {row[0]}\n")
    if not (args.flow_paths and args.signoff_paths):
        return
    details = {row[0]: (path_points(args.flow_paths, args.side, row[0]),
                        {point[0]: point for point in path_points(args.signoff_paths, args.side, row[0])})
               for row in worst}
    wanted = {point[3] for ours, _ in details.values() for point in ours if point[3]}
    flow_nets = spef_nets(args.flow_spef, wanted) if args.flow_spef else {}
    signoff_nets = spef_nets(args.signoff_spef, wanted) if args.signoff_spef else {}
    with open(args.out + ".detail", "w") as out:
        out.write("# generated by scripts/timing_agreement.py\n")
        out.write("end\tpin\tcell\tflow_delay_ps\tsignoff_delay_ps\tnet\tflow_c_ff\tsignoff_c_ff\tflow_r_ohm\tsignoff_r_ohm\n")
        for end, (ours, theirs) in details.items():
            if not ours:
                sys.exit(f"timing_agreement: no path of {end} in {args.flow_paths}")
            for pin, cell, delay, net in ours:
                their = theirs.get(pin)
                fields = [end, pin, cell, f"{delay:.3f}", f"{their[2]:.3f}" if their else "-"]
                if net:
                    ours_rc = flow_nets.get(net)
                    their_rc = signoff_nets.get(net)
                    fields += [net] + [f"{rc[0]:.3f}" if rc else "-" for rc in (ours_rc, their_rc)] \
                        + [f"{rc[1]:.1f}" if rc else "-" for rc in (ours_rc, their_rc)]
                out.write("\t".join(fields) + "\n")
    print(f"agreement: paths of the {len(worst)} worst differences in {args.out}.detail")


if __name__ == "__main__":
    main()
