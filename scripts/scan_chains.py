#!/usr/bin/env python3
"""Traces each scan chain of a flat netlist from scan_out back to scan_in."""

import argparse
import re
import sys


def tokens(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
    for match in pattern.finditer(text):
        word = match.group(0)
        yield word[1:] if word.startswith("\\") else word


def pin_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1].upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def read_netlist(path, top):
    """Returns ports {name: direction}, instances {name: (cell, {pin: [nets]})}, assigns."""
    with open(path) as netlist:
        stream = list(tokens(netlist.read()))

    ports = {}
    instances = {}
    assigns = {}
    position = 0
    in_top = False
    count = len(stream)

    def net_list(start):
        # Reads a connection expression up to its closing parenthesis.
        nets = []
        depth = 0
        index = start
        while True:
            word = stream[index]
            if word == "(":
                depth += 1
            elif word == ")":
                if depth == 0:
                    return nets, index + 1
                depth -= 1
            elif word in "{},":
                pass
            elif word == "[":
                nets[-1] += "[" + stream[index + 1] + "]"
                index += 2
            elif re.match(r"\d+'", word) or word.isdigit():
                nets.append("'" + word)
            else:
                nets.append(word)
            index += 1

    while position < count:
        word = stream[position]
        if word == "module":
            in_top = stream[position + 1] == top
            position += 2
            while stream[position] != ";":
                position += 1
            position += 1
            continue
        if not in_top:
            position += 1
            continue
        if word == "endmodule":
            in_top = False
            position += 1
        elif word in ("input", "output", "inout", "wire"):
            position += 1
            low = high = None
            if stream[position] == "[":
                high = int(stream[position + 1])
                low = int(stream[position + 3])
                position += 5
            while stream[position] != ";":
                name = stream[position]
                if name != "," and word != "wire":
                    if high is None:
                        ports[name] = word
                    else:
                        for bit in range(min(low, high), max(low, high) + 1):
                            ports[f"{name}[{bit}]"] = word
                position += 1
            position += 1
        elif word == "assign":
            left, position = net_list_until(stream, position + 1, "=")
            right, position = net_list_until(stream, position, ";")
            if len(left) != len(right):
                raise SystemExit(f"scan: unequal assign widths near {left[:1]}")
            for target, source in zip(left, right):
                assigns[target] = source
        else:
            cell = word
            name = stream[position + 1]
            if stream[position + 2] == "#":
                raise SystemExit(f"scan: parameterized instance {name}")
            position += 3
            pins = {}
            while stream[position] != ")":
                if stream[position] == ",":
                    position += 1
                    continue
                if stream[position] != ".":
                    raise SystemExit(f"scan: can't read the connections of {name}")
                pin = stream[position + 1]
                nets, position = net_list(position + 3)
                pins[pin] = nets
            position += 2
            instances[name] = (cell, pins)
    if not ports:
        raise SystemExit(f"scan: no module {top} in {path}")
    return ports, instances, assigns


def net_list_until(stream, start, stop):
    nets = []
    index = start
    while stream[index] != stop:
        word = stream[index]
        if word == "[":
            nets[-1] += "[" + stream[index + 1] + "]"
            index += 3
            continue
        if word not in "{},":
            nets.append("'" + word if re.match(r"\d", word) else word)
        index += 1
    return nets, index + 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--top", default="trevally_vcs")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--flop", default="SDFH")
    parser.add_argument("--spare-prefix", default="spare_", help="spare flops, which no chain holds")
    parser.add_argument("--plusargs", help="file for the chain lengths as simulator arguments")
    options = parser.parse_args()

    directions = pin_directions(options.lef)
    ports, instances, assigns = read_netlist(options.netlist, options.top)

    # Driver of every net
    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            direction = directions.get((cell, pin))
            if direction is None:
                raise SystemExit(f"scan: no LEF pin {cell}/{pin}")
            if direction == "OUTPUT":
                for net in nets:
                    if net in driver:
                        raise SystemExit(f"scan: net {net} has two drivers")
                    driver[net] = (name, pin)

    failures = 0
    on_chains = set()
    plusargs = []
    for index in range(options.chains):
        net = f"scan_out[{index}]"
        if ports.get(net) != "output":
            print(f"scan: chain {index} has no output port {net}")
            failures += 1
            continue
        flops = []
        inversions = 0
        buffers = 0
        seen = set()
        ending = None
        while ending is None:
            if net in seen:
                ending = f"a loop at net {net}"
                break
            seen.add(net)
            if net in assigns:
                net = assigns[net]
                continue
            if ports.get(net) == "input":
                ending = net
                break
            if net not in driver:
                ending = f"undriven net {net}"
                break
            name, pin = driver[net]
            cell, pins = instances[name]
            if cell.startswith(options.flop) and pin == "QN":
                flops.append(name)
                inversions += 1
                net = pins["SI"][0]
            elif re.match(r"(INV|BUF|HB)", cell) and len(pins.get("A", [])) == 1:
                buffers += 1
                if cell.startswith("INV"):
                    inversions += 1
                net = pins["A"][0]
            else:
                ending = f"{cell} {name}/{pin}"
        expected_start = f"scan_in[{index}]"
        if ending != expected_start:
            print(f"scan: chain {index} reaches {ending}, not {expected_start}")
            failures += 1
            continue
        on_chains.update(flops)
        polarity = "inverted" if inversions % 2 else "true"
        print(f"scan: chain {index} {expected_start} -> scan_out[{index}] {len(flops)} flops, "
              f"{buffers} buffers and inverters, {polarity}")
        plusargs.append(f"+chain_length{index}={len(flops)}")
        plusargs.append(f"+chain_invert{index}={inversions % 2}")

    scan_flops = {name for name, (cell, _) in instances.items()
                  if cell.startswith(options.flop) and not name.lstrip("\\").startswith(options.spare_prefix)}
    left_out = sorted(scan_flops - on_chains)
    print(f"scan: {len(on_chains)} of {len(scan_flops)} scan flops on the chains")
    if left_out:
        print(f"scan: {len(left_out)} scan flops on no chain, first {left_out[0]}")
        failures += 1
    if failures:
        print("scan: chain trace FAIL")
        return 1
    if options.plusargs:
        with open(options.plusargs, "w") as out:
            out.write("\n".join(plusargs) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
