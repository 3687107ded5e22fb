#!/usr/bin/env python3
"""Skew schedule document from the recorded offset trials and the clock tree settings."""

import argparse
import csv
import os
import subprocess
import sys
from pathlib import Path

GENERATOR = "scripts/skew_schedule.py"
SETTINGS = "flow/settings.tcl"
OFFSET_WINDOW_PS = 120.0
HOLD_SHARE_LIMIT = 10.0


def fail(message):
    print(f"schedule: can't write: {message}")
    print("SCHEDULE FAIL")
    sys.exit(1)


def settings_offsets():
    """cts(offsets) as the flow reads it, {cluster: (count, cell)}."""
    script = f"source {SETTINGS}\n"
    if os.environ.get("CHECK_OFFSETS"):
        script += f"source {os.environ['CHECK_OFFSETS']}\n"
    script += "foreach offset $cts(offsets) {puts [join $offset \\t]}\n"
    environment = dict(os.environ)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=environment)
    if result.returncode != 0:
        fail(f"the settings can't be read: {result.stderr.strip()}")
    offsets = {}
    for line in result.stdout.splitlines():
        words = line.split("\t")
        if len(words) != 3:
            fail(f"offset '{line}' is not {{cluster cell count}}")
        offsets[words[0]] = (int(words[2]), words[1])
    return offsets


def number(row, field):
    if row.get(field, "") == "":
        return None
    try:
        return float(row[field])
    except ValueError:
        fail(f"trial {row['trial']} {row['cluster']}: {field} is '{row[field]}'")


def is_baseline(row):
    return int(row["count"]) == 0 and row["cell"] == ""


def served(row, base):
    """The path an offset serves: into the cluster for a later clock, out of it for an earlier one.
    A driver of another cell (count 0) is later or earlier than the baseline's by its clock tree
    stage figure."""
    count = int(row["count"])
    if count == 0:
        later = number(row, "flow_offset_ps") > number(base, "flow_offset_ps")
        return "setup_in" if later else "setup_out"
    return "setup_in" if count > 0 else "setup_out"


def block_setup(row):
    return min(number(row, "setup_func_ss_ps"), number(row, "setup_shift_ss_ps"))


def judge(row, base):
    """The first rule that the trial breaks, as a sentence, or "" when it keeps every rule."""
    if number(row, "router_violations"):
        return f"detailed routing left {row['router_violations']} violations"
    path = served(row, base)
    with_offset = number(row, path + "_ps")
    without = number(base, path + "_ps")
    if with_offset is None or without is None:
        if block_setup(row) <= block_setup(base):
            return (f"no sign-off path to judge it by, and the worst setup slack at SS went from "
                    f"{block_setup(base):+.1f} to {block_setup(row):+.1f} ps")
        return "no sign-off path to judge it by"
    if with_offset <= without:
        return f"its path's slack went from {without:+.1f} to {with_offset:+.1f} ps"
    if block_setup(row) <= block_setup(base):
        return f"the worst setup slack at SS went from {block_setup(base):+.1f} to {block_setup(row):+.1f} ps"
    for field, mode in (("hold_func_ff_ps", "func"), ("hold_shift_ff_ps", "shift")):
        if number(row, field) < 0:
            return f"hold at FF in {mode} mode is {number(row, field):+.1f} ps"
    if number(row, "hold_buffer_pct") >= HOLD_SHARE_LIMIT:
        return f"hold buffers take {number(row, 'hold_buffer_pct'):.2f}% of standard-cell area"
    for field in ("flow_offset_ps", "signoff_offset_ps"):
        value = number(row, field)
        if value is not None and abs(value) > OFFSET_WINDOW_PS:
            return f"the offset is {value:+.1f} ps from the median"
    for check in ("slack", "clocks"):
        if row[check + "_check"] == "not run":
            return f"sign-off's {check} check was not run"
        if row[check + "_check"] != "pass":
            note = f" ({row['clocks_note']})" if check == "clocks" and row["clocks_note"] else ""
            return f"sign-off's {check} check failed{note}"
    return ""


def setting(count, cell):
    if count > 0:
        return f"{count} x {cell}"
    if count == 0:
        return f"driver {cell}"
    return f"{-count} level{'s' if count < -1 else ''} up"


def offset_figure(row, base):
    """Offset against the tree's median, and in parentheses its shift from the baseline."""
    field = "signoff_offset_ps" if row["signoff_offset_ps"] and base["signoff_offset_ps"] else "flow_offset_ps"
    value = float(row[field])
    return f"{value:+.1f} ({value - float(base[field]):+.1f})"


def figure(row, field):
    return f"{float(row[field]):+.1f}" if row.get(field) else "none"


def pair(base, row, field):
    """Slack without and with the offset."""
    return f"{figure(base, field)} / {figure(row, field)}"


def path_name(row, field):
    """The path as start and end pin, in literals, since the pins' names hold underscores."""
    if not row[field + "_path"]:
        return "not the worst path at any endpoint"
    start, end = row[field + "_path"].split(" to ")
    return f"``{start}`` to\n``{end}``"


def table(header, widths, rows):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for cells in [header] + rows:
        for index, cell in enumerate(cells):
            parts = str(cell).split("\n")
            lines.append(("   * - " if index == 0 else "     - ") + parts[0])
            lines.extend("       " + part.strip() for part in parts[1:])
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("trials", help="the offset trials of one die")
    parser.add_argument("document")
    parser.add_argument("--die", help="the die's name in the title, such as 'H die', whose settings FLOW_DIE names")
    args = parser.parse_args()
    trials_path, document = Path(args.trials), Path(args.document)
    if not trials_path.is_file():
        fail(f"no file {trials_path}")
    with trials_path.open(newline="") as handle:
        reader = csv.DictReader(line for line in handle if not line.startswith("#"))
        rows = list(reader)
    if "link_period_ps" not in (reader.fieldnames or []):
        fail(f"{trials_path} gives no clk_link period for its trials")
    # One schedule is one speed grade. Trials at another period are kept in a table of their own.
    periods = sorted({row["link_period_ps"] for row in rows})
    if len(periods) != 1 or not periods[0]:
        fail(f"{trials_path} mixes clk_link periods: {', '.join(p or 'none' for p in periods)} ps")
    period = periods[0]
    baselines = sorted({row["trial"] for row in rows if is_baseline(row)})
    if len(baselines) != 1:
        fail(f"{trials_path} must hold one trial without offsets, and holds {len(baselines)}")
    base = {row["cluster"]: row for row in rows if is_baseline(row)}
    trials = [row for row in rows if not is_baseline(row)]
    for row in trials:
        if row["cluster"] not in base:
            fail(f"trial {row['trial']}: cluster {row['cluster']} has no baseline")
    # Every offset that the settings hold needs a trial that keeps the rules. CHECK_OFFSETS names a
    # Tcl file that replaces the settings' offsets, as it does for the layout checks.
    kept_settings = settings_offsets()

    kept = []
    for cluster, (count, cell) in sorted(kept_settings.items()):
        matches = [row for row in trials if row["cluster"] == cluster and int(row["count"]) == count
                   and (count < 0 or row["cell"] == cell)]
        if not matches:
            fail(f"offset {cluster} {setting(count, cell)} has no trial in {trials_path}")
        passing = [row for row in matches if not judge(row, base[cluster])]
        if not passing:
            fail(f"offset {cluster} {setting(count, cell)} is set, but its trial fails: "
                 f"{judge(matches[-1], base[cluster])}")
        kept.append(passing[-1])

    # Another die's schedule names the die in its title and its settings among the sources.
    sources = f"{trials_path.as_posix()} and {SETTINGS}"
    title = "Trevally-VCS skew schedule"
    periods_text = [
        f"The trials below are timed with clk_link at {period} ps. Trials at another clk_link period,",
        "such as those of release 1.x at the 1.0 GHz grade, are kept in a table of their own and do",
        "not enter this schedule.",
    ]
    if args.die:
        if not os.environ.get("FLOW_DIE"):
            fail("FLOW_DIE does not name the die's settings")
        sources = f"{trials_path.as_posix()}, {SETTINGS} and flow/die_{os.environ['FLOW_DIE']}.tcl"
        title = f"Trevally-VCS skew schedule of the {args.die}"
        periods_text = [
            f"The trials below are timed with clk_link at {period} ps. Trials at another clk_link period are",
            "kept in a table of their own and do not enter this schedule.",
        ]
    lines = [
        f".. Generated by {GENERATOR} from {sources}; edit those, not this file.",
        "",
        title,
        "=" * len(title),
        "",
        "Every clock tree is built to one balanced latency. The queue macros, the FIFO macros, the",
        "credit input register and the TX register each hang on a leaf cluster of their own, so that",
        "one of them can be clocked later, through delay cells in front of its cluster buffer, or",
        "earlier, with its driver moved up the tree. A few picoseconds either way come from giving the",
        "cluster's driver another size or Vt. A later clock gives time to the paths into the cluster",
        "and an earlier one to the paths out of it.",
        "",
    ] + periods_text + [
        "",
        "An offset is kept only when it raises the slack of the path it serves and the block's worst",
        "setup slack at SS, while hold at FF stays met in functional and shift mode, hold buffers stay",
        f"under {HOLD_SHARE_LIMIT:.0f}% of standard-cell area and the offset stays within {OFFSET_WINDOW_PS:.0f} ps of",
        "its tree's median latency. The trial must also route clean and pass both sign-off checks.",
        "",
        "Each trial is the layout rebuilt from the clock tree stage on the same placement and timed",
        "by sign-off's slack check. An offset also needs sign-off's clocks check before it is kept,",
        "and the block figures say where that check ran. The slack of a path is the worst slack at SS",
        "of the endpoints where that path is the worst one in functional mode, and the shift mode",
        "figure is the worst setup slack at SS of the same side of the cluster in shift mode. An offset",
        "is given against its tree's median at SS, from sign-off's register latencies, or from the",
        "clock tree stage's report for a macro, whose clock pin sign-off does not list. The figure in",
        "parentheses is its shift from the baseline.",
        "",
        "Kept offsets",
        "------------",
        "",
    ]
    if kept:
        body = []
        for row in kept:
            reference = base[row["cluster"]]
            path = served(row, reference)
            body.append([row["cluster"], setting(int(row["count"]), row["cell"]), offset_figure(row, reference),
                         path_name(row, path), pair(reference, row, path + "_ps"),
                         pair(reference, row, path + "_shift_ps")])
        lines += table(["Cluster", "Setting", "Offset (ps)", "Path", "Setup func, without / with (ps)",
                        "Setup shift, without / with (ps)"], [12, 12, 12, 36, 14, 14], body)
    elif trials or not args.die:
        # The E/W die's earlier trials stand in tables of their own, such as release 2.0's.
        lines.append("No offset is kept, because every trial breaks one of the rules above, as the table")
        lines.append("below gives. Every cluster clocks at its tree's balanced latency.")
    else:
        lines.append("No offset has been tried yet, so every cluster clocks at its tree's balanced latency.")
    lines += ["", "Offsets tried", "-------------", ""]
    if trials:
        body = []
        for row in trials:
            reference = base[row["cluster"]]
            path = served(row, reference)
            reason = judge(row, reference)
            if not reason and row not in kept:
                others = [other for other in kept if other["cluster"] == row["cluster"]]
                if not others:
                    fail(f"trial {row['trial']} keeps every rule on {row['cluster']}, but the settings do not set it")
                reason = f"{setting(int(others[0]['count']), others[0]['cell'])} is kept instead"
            body.append([row["trial"], row["cluster"], setting(int(row["count"]), row["cell"]),
                         offset_figure(row, reference), path_name(row, path),
                         pair(reference, row, path + "_ps"), pair(reference, row, path + "_shift_ps"),
                         "kept" if row in kept else f"dropped, {reason}"])
        lines += table(["Trial", "Cluster", "Setting", "Offset (ps)", "Path", "Setup func, without / with (ps)",
                        "Setup shift, without / with (ps)", "Result"], [9, 10, 10, 10, 27, 10, 10, 14], body)
        lines += ["", "Hold at FF of the paths into and out of each offset cluster, without and with the",
                  "offset:", ""]
        body = []
        for row in trials:
            reference = base[row["cluster"]]
            body.append([row["trial"], row["cluster"]] + [pair(reference, row, f"hold_{side}_{mode}_ps")
                        for side in ("in", "out") for mode in ("func", "shift")])
        lines += table(["Trial", "Cluster", "Into, func (ps)", "Into, shift (ps)", "Out of, func (ps)",
                        "Out of, shift (ps)"], [14, 14, 18, 18, 18, 18], body)
    else:
        lines.append("No offset has been tried.")
    lines += ["", "Block figures of each trial", "---------------------------", ""]
    body = []
    for trial in dict.fromkeys(row["trial"] for row in rows):
        members = [row for row in rows if row["trial"] == trial]
        offsets = ", ".join(f"{row['cluster']} {setting(int(row['count']), row['cell'])}"
                            for row in members if not is_baseline(row)) or "none"
        row = members[0]
        body.append([trial, offsets, row["setup_func_ss_ps"], row["setup_shift_ss_ps"],
                     row["hold_func_ff_ps"], row["hold_shift_ff_ps"], row["hold_buffer_pct"],
                     row["router_violations"], row["clocks_check"]])
    lines += table(["Trial", "Offsets", "Setup SS func (ps)", "Setup SS shift (ps)", "Hold FF func (ps)",
                    "Hold FF shift (ps)", "Hold buffers (%)", "Routing violations", "Clocks check"],
                   [12, 24, 9, 9, 9, 9, 9, 9, 10], body)
    lines.append("")
    document.write_text("\n".join(lines))
    print(f"schedule: {len(kept)} offsets kept, {len(trials) - len(kept)} dropped, at {period} ps, "
          f"written to {document}")
    print("SCHEDULE PASS")


if __name__ == "__main__":
    main()
