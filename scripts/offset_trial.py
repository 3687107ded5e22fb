#!/usr/bin/env python3
"""Record a clock offset trial in the trials table from its sign-off run and its layout's reports."""

import csv
import json
import re
import statistics
import sys
from pathlib import Path

HEADER = "# Written by scripts/offset_trial.py from the sign-off runs of the offset trials"
FIELDS = [
    "trial", "link_period_ps", "cluster", "count", "cell", "flow_offset_ps", "signoff_offset_ps",
    "setup_in_ps", "setup_in_path", "setup_out_ps", "setup_out_path", "setup_in_shift_ps",
    "setup_out_shift_ps", "hold_in_func_ps", "hold_in_shift_ps", "hold_out_func_ps", "hold_out_shift_ps",
    "setup_func_ss_ps", "setup_shift_ss_ps", "hold_func_ff_ps", "hold_shift_ff_ps",
    "hold_buffer_pct", "router_violations", "slack_check", "clocks_check", "clocks_note",
]

# Pins of each cluster's registers or macro, as sign-off names them. A FIFO macro belongs to two
# clusters, by the clock of its read and write pins.
MEMBERS = [
    (r"queue_(\d+)", r"u_queue\.g_slice\[{0}\]\.u_macro/"),
    (r"fifo_read_(\d+)", r"u_ingress_fifo\.u_ram\.g_slice\[{0}\]\.u_macro/r"),
    (r"fifo_write_(\d+)", r"u_ingress_fifo\.u_ram\.g_slice\[{0}\]\.u_macro/w"),
    (r"credit_input", r"u_credit_mgr\.credit_in\["),
    (r"tx_register", r"u_tx_format\.phy_tx_flit\["),
]


def fail(message):
    sys.exit(f"offset_trial: {message}")


def member_pattern(cluster):
    for name, pins in MEMBERS:
        found = re.fullmatch(name, cluster)
        if found:
            return re.compile("^" + pins.format(*found.groups()))
    fail(f"no pins are known for cluster {cluster}")


def read_text(path):
    if not path.is_file():
        fail(f"no file {path}")
    return path.read_text()


def flow_offsets(flow_dir):
    """Offsets that the clock tree stage applied, and each cluster's latency against its tree."""
    applied = {}
    for line in read_text(flow_dir / "logs" / "cts.log").splitlines():
        found = re.match(r"cts: cluster (\S+) offset by (-?\d+) (\S+)$", line)
        if found:
            applied[found.group(1)] = (int(found.group(2)), found.group(3))
    clusters = {}
    table = False
    for line in read_text(flow_dir / "reports" / "cts_clocks.txt").splitlines():
        words = line.split()
        if words[:2] == ["cluster", "clock"]:
            table = True
        elif table and len(words) == 6:
            clusters[words[0]] = float(words[5])
    if not clusters:
        fail("the clock report lists no cluster")
    return applied, clusters


def router_violations(flow_dir):
    """Violations that detailed routing left, after the ECO stage and its hold sessions of each mode
    where it routed again."""
    logs = flow_dir / "logs"
    found = re.findall(r"^route: detailed route left (\d+) violations", read_text(logs / "route.log"), re.M)
    if not found:
        fail(f"{logs / 'route.log'} gives no count of routing violations")
    for name in ("eco.log", "eco_hold_func.log", "eco_hold_shift.log"):
        eco = logs / name
        if eco.is_file() and eco.stat().st_mtime >= (logs / "route.log").stat().st_mtime:
            found += re.findall(r"^eco: detailed route left (\d+) violations", eco.read_text(), re.M)
    return found[-1]


def timing_rows(signoff_out, mode, corner):
    path = signoff_out / "timing" / mode / corner / "sta.tsv"
    slacks = []
    sinks = []
    for line in read_text(path).splitlines():
        words = line.split("\t")
        if words[0] == "slack" and len(words) == 7:
            slacks.append((words[2], float(words[4]) * 1000.0, words[5], words[6]))
        elif words[0] == "sink" and len(words) == 4:
            sinks.append((words[1], words[2], float(words[3]) * 1000.0))
    if not slacks:
        fail(f"{path} holds no slack")
    return slacks, sinks


def worst(rows, kinds, pattern, side):
    """Worst slack of the paths that end (side 2) or start (side 3) on the cluster's pins. A path
    with both ends in the cluster is left out, since an offset moves both of its clocks."""
    best = None
    other = 5 - side
    for row in rows:
        if row[0] in kinds and pattern.match(row[side]) and not pattern.match(row[other]):
            if best is None or row[1] < best[1]:
                best = row
    return best


def slack(path):
    return f"{path[1]:.1f}" if path else ""


def signoff_offset(sinks, pattern):
    """Median latency of the cluster's register clock pins against the other registers of its clock."""
    own = [latency for clock, pin, latency in sinks if pattern.match(pin)]
    if not own:
        return ""
    clock = next(clock for clock, pin, latency in sinks if pattern.match(pin))
    others = [latency for name, pin, latency in sinks if name == clock and not pattern.match(pin)]
    return f"{statistics.median(own) - statistics.median(others):.1f}"


def targets_hold_share(path):
    for line in read_text(path).splitlines():
        found = re.match(r"targets: hold buffer area\s+([\d.]+) %", line)
        if found:
            return found.group(1)
    fail(f"{path} gives no hold buffer area")


def main(argv):
    # A trial without offsets is the baseline and gets a row for every cluster, any other trial
    # a row for each cluster that it offsets. Rows of an earlier run of the trial are replaced.
    if len(argv) != 6:
        fail("usage: offset_trial.py TRIAL SIGNOFF_OUT FLOW_DIR TARGETS_LOG TRIALS_CSV")
    trial = argv[1]
    signoff_out, flow_dir, targets_log, table = (Path(arg) for arg in argv[2:])

    report = json.loads(read_text(signoff_out / "report.json"))
    checks = report.get("checks", {})
    if "slack" not in checks:
        fail(f"the sign-off run in {signoff_out} has no slack check")
    figures = report.get("figures", {})
    if "period_clk_link_ns" not in figures:
        fail(f"the sign-off run in {signoff_out} gives no clk_link period")
    period = f"{figures['period_clk_link_ns'] * 1000.0:.0f}"
    block = {}
    for field, figure in (("setup_func_ss_ps", "setup_slack_func_SS_ns"),
                          ("setup_shift_ss_ps", "setup_slack_shift_SS_ns"),
                          ("hold_func_ff_ps", "hold_slack_func_FF_ns"),
                          ("hold_shift_ff_ps", "hold_slack_shift_FF_ns")):
        if figure not in figures:
            fail(f"the sign-off run gives no {figure}")
        block[field] = f"{figures[figure] * 1000.0:.1f}"
    # A trial timed by the slack check alone records its clocks check as not run, which keeps it
    # out of the settings.
    clocks = checks.get("clocks", {"status": "not run", "items": []})
    clocks_note = "; ".join(item["text"] for item in clocks.get("items", [])
                            if isinstance(item, dict) and item.get("status") != "pass")

    applied, cluster_offsets = flow_offsets(flow_dir)
    names = sorted(applied) if applied else sorted(cluster_offsets)
    setup_rows, sinks = timing_rows(signoff_out, "func", "SS")
    shift_setup_rows = timing_rows(signoff_out, "shift", "SS")[0]
    hold_rows = {mode: timing_rows(signoff_out, mode, "FF")[0] for mode in ("func", "shift")}
    hold_share = targets_hold_share(targets_log)
    violations = router_violations(flow_dir)

    rows = []
    for cluster in names:
        if cluster not in cluster_offsets:
            fail(f"cluster {cluster} is not in the clock report")
        pattern = member_pattern(cluster)
        count, cell = applied.get(cluster, (0, ""))
        setup_in = worst(setup_rows, {"setup"}, pattern, 2)
        setup_out = worst(setup_rows, {"setup", "output setup"}, pattern, 3)
        row = {
            "trial": trial, "link_period_ps": period, "cluster": cluster, "count": count, "cell": cell,
            "flow_offset_ps": f"{cluster_offsets[cluster]:.1f}",
            "signoff_offset_ps": signoff_offset(sinks, pattern),
            "setup_in_ps": f"{setup_in[1]:.1f}" if setup_in else "",
            "setup_in_path": f"{setup_in[3]} to {setup_in[2]}" if setup_in else "",
            "setup_out_ps": f"{setup_out[1]:.1f}" if setup_out else "",
            "setup_out_path": f"{setup_out[3]} to {setup_out[2]}" if setup_out else "",
            "setup_in_shift_ps": slack(worst(shift_setup_rows, {"setup"}, pattern, 2)),
            "setup_out_shift_ps": slack(worst(shift_setup_rows, {"setup", "output setup"}, pattern, 3)),
            "hold_buffer_pct": hold_share,
            "router_violations": violations,
            "slack_check": checks["slack"]["status"],
            "clocks_check": clocks["status"],
            "clocks_note": clocks_note,
        }
        for mode in ("func", "shift"):
            row[f"hold_in_{mode}_ps"] = slack(worst(hold_rows[mode], {"hold"}, pattern, 2))
            row[f"hold_out_{mode}_ps"] = slack(worst(hold_rows[mode], {"hold", "output hold"}, pattern, 3))
        row.update(block)
        rows.append(row)

    kept = []
    if table.is_file():
        with table.open(newline="") as handle:
            reader = csv.DictReader(line for line in handle if not line.startswith("#"))
            if reader.fieldnames != FIELDS:
                fail(f"{table} has other columns than {', '.join(FIELDS)}")
            kept = [row for row in reader if row["trial"] != trial]
    with table.open("w", newline="") as handle:
        handle.write(f"{HEADER}\n")
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(kept + rows)
    for row in rows:
        print(f"offset_trial: {trial} at {period} ps, {row['cluster']} {row['count']} {row['cell']} "
              f"{row['flow_offset_ps']} ps, setup in {row['setup_in_ps']} out {row['setup_out_ps']}, "
              f"hold in {row['hold_in_func_ps']}/{row['hold_in_shift_ps']} "
              f"out {row['hold_out_func_ps']}/{row['hold_out_shift_ps']}, block setup "
              f"{row['setup_func_ss_ps']}/{row['setup_shift_ss_ps']}, hold "
              f"{row['hold_func_ff_ps']}/{row['hold_shift_ff_ps']}, hold buffers {hold_share}%")


if __name__ == "__main__":
    main(sys.argv)
