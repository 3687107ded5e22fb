#!/usr/bin/env python3
"""Copies a grade's sign-off power inputs with the instance table cut off inside a row half way down."""

import sys
from pathlib import Path

from power_inputs import link_power_inputs

source, target = Path(sys.argv[1]), Path(sys.argv[2])
lines = link_power_inputs(source, target, "power/instances.tsv")
half = len(lines) // 2
fields = lines[half].split("\t")
(target / "power" / "instances.tsv").write_text("".join(lines[:half]) + "\t".join(fields[:3]))
print(f"truncate_power_table: {half} rows kept, row {half + 1} cut after its third column")
