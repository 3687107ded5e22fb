#!/usr/bin/env python3
"""Copies a grade's sign-off power inputs with the instance table cut off inside a row half way down."""

import os
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
(target / "power").mkdir(parents=True, exist_ok=True)
(target / "activity").mkdir(parents=True, exist_ok=True)
for part in ("report.json", "power/clocks.log", "activity/activity.tcl"):
    link = target / part
    if link.is_symlink() or link.exists():
        link.unlink()
    os.symlink((source / part).resolve(), link)

lines = (source / "power" / "instances.tsv").read_text().splitlines(keepends=True)
half = len(lines) // 2
fields = lines[half].split("\t")
(target / "power" / "instances.tsv").write_text("".join(lines[:half]) + "\t".join(fields[:3]))
print(f"truncate_power_table: {half} rows kept, row {half + 1} cut after its third column")
