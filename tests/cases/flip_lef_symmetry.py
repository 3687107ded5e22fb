#!/usr/bin/env python3
"""Copies the block's LEF with its symmetry changed: a LEF that declares one loses it, and one that
declares none gets SYMMETRY X."""

import re
import sys

source, target = sys.argv[1:3]
with open(source) as lef:
    text = lef.read()
declared = re.search(r"\n  SYMMETRY [^;]*;", text)
if declared:
    text = text[:declared.start()] + text[declared.end():]
    change = "%s removed" % declared.group(0).strip()
else:
    size = re.search(r"\n  SIZE [^;]*;", text)
    if size is None:
        sys.exit("flip_lef_symmetry: no SIZE in %s" % source)
    text = text[:size.end()] + "\n  SYMMETRY X ;" + text[size.end():]
    change = "SYMMETRY X added"
with open(target, "w") as lef:
    lef.write(text)
print("flip_lef_symmetry: %s" % change)
