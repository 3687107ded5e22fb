#!/usr/bin/env python3
"""Ties every load of one revision bit's output net to the bit's present value, as synthesis would
if it took the constant through the wrapper.

usage: unload_revision_bit.py NETLIST OUT BIT

The net is left with its tie cell alone, so moving it changes no logic.
"""

import re
import sys

from move_revision_bit import wrapper_net


def main():
    if len(sys.argv) != 4 or not sys.argv[3].isdigit() or int(sys.argv[3]) > 7:
        print("usage: unload_revision_bit.py NETLIST OUT BIT (BIT 0 to 7)")
        return 1
    source, target, bit = sys.argv[1], sys.argv[2], int(sys.argv[3])
    with open(source) as netlist:
        text = netlist.read()
    try:
        cells, driver = wrapper_net(text, bit)
    except ValueError as error:
        print(f"unload: {error}")
        return 1
    net = cells[driver].group("net")
    constant = "1'b1" if driver == "high" else "1'b0"

    # Every pin on the net but the tie cell's own
    tie = cells[driver]
    pin = re.compile(r"(\.\w+\(\s*)" + re.escape(net) + r"(\s*\))")
    before, after = text[:tie.start()], text[tie.end():]
    before, count_before = pin.subn(r"\g<1>" + constant + r"\g<2>", before)
    after, count_after = pin.subn(r"\g<1>" + constant + r"\g<2>", after)
    count = count_before + count_after
    if count == 0:
        print(f"unload: no pin on net {net} of revision bit {bit}")
        return 1
    with open(target, "w") as out:
        out.write(before + tie.group(0) + after)
    print(f"unload: revision bit {bit}, {count} pins of net {net} tied to {constant}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
