#!/usr/bin/env python3
"""Copies a grade's sign-off power inputs with the activity of the first clock gate's GCLK left out."""

import sys
from pathlib import Path

from power_inputs import link_power_inputs

source, target = Path(sys.argv[1]), Path(sys.argv[2])
lines = link_power_inputs(source, target, "activity/activity.tcl")
dropped = next((line for line in lines if line.startswith('set "::so::activity(') and ".GCLK)" in line), None)
if dropped is None:
    sys.exit("drop_gate_activity: the activity names no GCLK pin, so the layout has no gate to test")
(target / "activity" / "activity.tcl").write_text("".join(line for line in lines if line is not dropped))
print(f"drop_gate_activity: left out {dropped.split()[1]}")
