"""Links a grade's sign-off power inputs into a copy, all but the one that a bad input rewrites."""

import os
from pathlib import Path

PARTS = ("report.json", "power/clocks.log", "power/instances.tsv", "activity/activity.tcl")


def link_power_inputs(source, target, rewritten):
    """Links every power input of source into target except rewritten, and returns its lines."""
    source, target = Path(source), Path(target)
    (target / "power").mkdir(parents=True, exist_ok=True)
    (target / "activity").mkdir(parents=True, exist_ok=True)
    for part in PARTS:
        if part == rewritten:
            continue
        link = target / part
        if link.is_symlink() or link.exists():
            link.unlink()
        os.symlink((source / part).resolve(), link)
    copy = target / rewritten
    if copy.is_symlink():
        copy.unlink()
    return (source / rewritten).read_text().splitlines(keepends=True)
