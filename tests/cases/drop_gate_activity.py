#!/usr/bin/env python3
"""Copies a grade's sign-off power inputs with the activity of the first clock gate's GCLK left out."""

import os
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
(target / "power").mkdir(parents=True, exist_ok=True)
(target / "activity").mkdir(parents=True, exist_ok=True)
for part in ("report.json", "power/clocks.log", "power/instances.tsv"):
    link = target / part
    if link.is_symlink() or link.exists():
        link.unlink()
    os.symlink((source / part).resolve(), link)

lines = (source / "activity" / "activity.tcl").read_text().splitlines(keepends=True)
dropped = next((line for line in lines if line.startswith('set "::so::activity(') and ".GCLK)" in line), None)
if dropped is None:
    sys.exit("drop_gate_activity: the activity names no GCLK pin, so the layout has no gate to test")
(target / "activity" / "activity.tcl").write_text("".join(line for line in lines if line is not dropped))
print(f"drop_gate_activity: left out {dropped.split()[1]}")
