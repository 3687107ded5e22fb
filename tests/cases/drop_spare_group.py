#!/usr/bin/env python3
"""Writes a copy of a DEF without the control group that is the nearest spare flop group of the most
control-unit registers: its cells, its tie nets and its GROUPS entry.

Usage: drop_spare_group.py DEF OUT.def SETTINGS LEF...
"""
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from spare_layout import Nearest, center, control_register_test, read_def, read_lefs, read_settings, spare_parts, \
    tcl_words

source, target, settings_file = sys.argv[1:4]
settings = read_settings(settings_file)
masters = read_lefs(sys.argv[4:])
layout = read_def(source)
components = layout["components"]
prefix = settings["prefix"]
is_control_register = control_register_test(settings)
flop_functions = set(tcl_words(settings["flop_functions"]))

flops = []
for name, component in components.items():
    parts = spare_parts(name, prefix)
    if parts and parts[1] == "control" and parts[2] in flop_functions:
        flops.append((*center(component, masters, layout["units"]), parts[0]))
nearest = Nearest(flops)
served = {}
for name, component in components.items():
    if spare_parts(name, prefix) is None and is_control_register(name, component[0]):
        group = nearest.find(*center(component, masters, layout["units"]))[1][2]
        served[group] = served.get(group, 0) + 1
if not served:
    sys.exit("drop_spare_group: no control group serves a register in " + source)
group = max(sorted(served), key=lambda name: served[name])

removed = {"COMPONENTS": 0, "NETS": 0, "GROUPS": 0}
section = None
dropping = False
lines = []
with open(source) as handle:
    for line in handle:
        match = re.match(r"^(COMPONENTS|NETS|GROUPS) (\d+) ;", line)
        if match:
            section = match.group(1)
        elif line.startswith("END "):
            section = None
        if section in removed and re.match(r"^\s*- %s(_|\s)" % re.escape(group), line):
            dropping = True
            removed[section] += 1
        if dropping:
            dropping = not line.rstrip().endswith(";")
            continue
        lines.append(line)
text = "".join(lines)
for section, count in removed.items():
    if count:
        text = re.sub(r"^%s (\d+) ;" % section,
                      lambda match: f"{section} {int(match.group(1)) - count} ;", text, count=1, flags=re.MULTILINE)
with open(target, "w") as handle:
    handle.write(text)
print(f"drop_spare_group: {group} dropped, the nearest spare flop group of {served[group]} control registers "
      f"({removed['COMPONENTS']} cells, {removed['NETS']} nets)")
