#!/usr/bin/env python3
"""Times the block's Liberty views in the stand-in chip and compares their port slacks with sign-off's."""

import argparse
import os
import re
import subprocess
import sys

GROUPS = ("phy_", "fab_", "cfg_")
STATIC = ("scan_en", "scan_mode")
SCAN_PORTS = tuple("scan_%s[%d]" % (side, chain) for side in ("in", "out") for chain in range(8))
MODES = ("func", "shift")

# Sign-off drives the clock ports through the limits' BUFx4, which the chip's tree does not, and
# the 10% between early and late on that delay parts an input's reference register from its
# capture register by up to 4.5 ps on clk_fab at SS. Everything else agrees to 2 ps.
TOLERANCE_PS = 6.0

# The tree that each clock's registers hang on; clk_cfg comes out of the divider on clk_link
ROOTS = {"clk_link": "clk_link", "clk_fab": "clk_fab", "clk_cfg": "clk_link"}


def view_stem(cell, mode, corner):
    return "%s%s_%s" % (cell, "" if mode == "func" else "_" + mode, corner.lower())


def fail(message):
    print("views_check: FAIL %s" % message)
    sys.exit(1)


def lines_of(path):
    if not os.path.isfile(path):
        fail("%s is missing" % path)
    with open(path) as lines:
        for line in lines:
            yield line.rstrip("\n").split("\t")


def read_facts(path):
    """Slacks, reference registers, register clock arrivals and port clocks of sign-off's facts, in ps."""
    facts = {"slacks": [], "references": {}, "arrivals": {}, "port_clocks": {}, "origin": None}
    for fields in lines_of(path):
        if fields[0] == "slack":
            if len(fields) < 6:
                fail("%s: unreadable slack line %r" % (path, "\t".join(fields)))
            start = fields[6] if len(fields) > 6 else ""
            facts["slacks"].append((fields[1], fields[2], float(fields[4]) * 1000, fields[5], start))
        elif fields[0] == "reference":
            facts["references"][fields[1]] = fields[2]
        elif fields[0] == "sink":
            facts["arrivals"][fields[2]] = (fields[1], float(fields[3]) * 1000)
        elif fields[0] == "origin" and fields[1] == "clk_cfg_out":
            facts["origin"] = float(fields[3]) * 1000
        elif fields[0] == "sdc" and fields[1] in ("set_input_delay", "set_output_delay") and "-clock" in fields:
            clock = fields[fields.index("-clock") + 1].split(":", 1)[1]
            for field in fields:
                for word in field.split():
                    if word.startswith("ports:"):
                        facts["port_clocks"][word[len("ports:"):]] = clock
    if not facts["slacks"]:
        fail("%s has no slacks" % path)
    return facts


def port_slacks(facts, names):
    """Worst slack of each named port and check, with the number of its path ends and its register.

    An input's check is the one at the end of its paths; an output's is its own setup or hold.
    """
    found = {}
    for side, role, value, end, start in facts["slacks"]:
        if role.startswith("output ") and end.startswith(names):
            key, register = (end, role.split()[1]), start
        elif start.startswith(names) and "/" not in start:
            key, register = (start, role), end
        else:
            continue
        worst, count, worst_register = found.get(key, (value, 0, register))
        if value <= worst:
            worst, worst_register = value, register
        found[key] = (worst, count + 1, worst_register)
    return found


def hidden_input_check(facts, key):
    """Why sign-off gives no slack for an input's check, when its facts hold only the worst path to
    each end: the port's other check names its register, and that register's worst path of this
    check starts elsewhere. Returns (reason, that path's slack in ps), or None.
    """
    port, side = key
    other = "hold" if side == "setup" else "setup"
    registers = {end for _, role, _, end, start in facts["slacks"] if start == port and role == other}
    for _, role, value, end, start in facts["slacks"]:
        if role == side and end in registers and start != port:
            return ("sign-off's worst %s path to %s starts at %s, so its facts give no %s slack for "
                    "the port" % (side, end, start, side), value)
    return None


def register_clock(facts, pin):
    """The clock that sign-off found at the register of a data pin, or None for a pin without one."""
    clock_pin = pin.rsplit("/", 1)[0] + "/CLK"
    return facts["arrivals"][clock_pin][0] if clock_pin in facts["arrivals"] else None


def read_measured(path):
    """What the views session measured: its reference registers as {clock: (pin, early, late)} in ps,
    each port's style and register clocks, the ends of the ports that set_max_delay and set_min_delay
    bound, by side, with their slack and the clock arrival that the model's arc holds, and the
    reconvergence credit that sign-off's reference register adds for outputs on clk_cfg.
    """
    measured = {"references": {}, "ends": {"max": {}, "min": {}}, "ports": {}, "reconvergence": {}}
    for fields in lines_of(path):
        if fields[0] == "reference":
            measured["references"][fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
        elif fields[0] == "port":
            measured["ports"][fields[1]] = (fields[2], fields[3], fields[4:])
        elif fields[0] == "reconvergence":
            measured["reconvergence"][fields[1]] = {"setup": float(fields[2]), "hold": float(fields[3])}
        elif fields[0] in ("bound_end", "bound_end_min"):
            side = "max" if fields[0] == "bound_end" else "min"
            measured["ends"][side].setdefault(fields[1], {})[fields[3]] = (fields[2], float(fields[4]),
                                                                          float(fields[5]))
    for clock in ("clk_link", "clk_fab"):
        if clock not in measured["references"]:
            fail("%s has no reference register of %s" % (path, clock))
    if not measured["ports"]:
        fail("%s has no port lines" % path)
    return measured


def arrival(pin, clock, facts, measured):
    """Early and late clock arrival at a register as the views session would see it.

    That session measured one register of each tree, without the clock port's driver that sign-off
    adds. Another register of the tree differs from it by what sign-off gives between the two,
    scaled by the measured register's own ratio of early and late to their middle.
    """
    references = measured["references"]
    pin_name, early, late = references[clock] if clock in references else references[ROOTS[clock]]
    for name in (pin, pin_name):
        if name not in facts["arrivals"]:
            fail("sign-off has no clock arrival at %s" % name)
    middle = (early + late) / 2
    apart = facts["arrivals"][pin][1] - facts["arrivals"][pin_name][1]
    return early + apart * early / middle, late + apart * late / middle


def stand_in_chip(arguments):
    """The stand-in chip's netlist with the block's instance of the views' cell."""
    source = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "views_top.v")
    with open(source) as handle:
        text = handle.read()
    text, count = re.subn(r"^  trevally_vcs u_block \(", "  %s u_block (" % arguments.cell, text, flags=re.M)
    if count != 1:
        fail("%s has no instance u_block of trevally_vcs" % source)
    path = os.path.join(arguments.out, "views_top.v")
    with open(path, "w") as out:
        out.write(text)
    return path


def time_chip(arguments, mode, corner, facts):
    """Runs the stand-in chip with a register at each of sign-off's reference registers."""
    tag = corner.lower()
    library = os.path.join(arguments.views, view_stem(arguments.cell, mode, corner) + ".lib")
    if not os.path.isfile(library):
        fail("%s is missing" % library)
    measured = read_measured(os.path.join(arguments.measured, view_stem(arguments.cell, mode, corner) + ".tsv"))
    stem = os.path.join(arguments.out, "chip_%s_%s" % (mode, tag))
    with open(stem + "_references.tsv", "w") as out:
        for clock, pin in sorted(facts["references"].items()):
            if clock not in ROOTS:
                fail("sign-off's port budgets count from %s, for which the stand-in chip has no register"
                     % clock)
            out.write("reference\t%s\t%.4f\t%.4f\n" % ((clock,) + arrival(pin, clock, facts, measured)))
    if os.path.exists(stem + ".tsv"):
        os.remove(stem + ".tsv")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "views_top.tcl")
    environment = dict(os.environ, VIEWS_CORNER=corner, VIEWS_MODE=mode, VIEWS_LIB=library,
                       VIEWS_NETLIST=arguments.netlist, VIEWS_SLACKS=stem + ".tsv",
                       VIEWS_REFERENCES=stem + "_references.tsv")
    with open(stem + ".log", "w") as log:
        try:
            status = subprocess.run(["sta", "-no_splash", "-exit", script], env=environment, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=600).returncode
        except subprocess.TimeoutExpired:
            fail("the timer ran past 600 s in %s mode at %s, see %s" % (mode, corner, log.name))
    if status != 0 or not os.path.isfile(stem + ".tsv"):
        fail("the timer stopped in %s mode at %s, see %s" % (mode, corner, log.name))

    chip = {"ports": {}, "clocks": {}, "resets": {}, "forwarded": None, "library": library}
    for fields in lines_of(stem + ".tsv"):
        if fields[0] == "forwarded":
            chip["forwarded"] = (float(fields[1]), float(fields[2]))
        elif fields[0] == "port" and len(fields) == 6:
            for side, value in zip(("setup", "hold"), fields[3:5]):
                if value:
                    chip["ports"][(fields[1], side)] = float(value)
            chip["clocks"][fields[1]] = fields[5]
        elif fields[0] == "clocked":
            chip["resets"][(fields[1], fields[2], fields[3])] = float(fields[4])
        else:
            fail("%s: unreadable line %r" % (stem + ".tsv", "\t".join(fields)))
    return chip, measured


class Results:
    def __init__(self):
        self.rows = []
        self.failures = []
        self.uncarried = []
        self.unchecked = []
        self.slower = []

    def compare(self, mode, corner, port, check, count, block, chip, expected=None, note="", reason=""):
        """A row that passes when the chip is within the tolerance of sign-off, or of what it implies."""
        target = block if expected is None else expected
        gap = chip - target
        self.rows.append((mode, corner, port, check, count, block, chip, "%.1f" % gap, note))
        if abs(gap) > TOLERANCE_PS:
            self.failures.append("%s %s %s %s: %.1f ps at the chip against %.1f ps %s%s" % (
                mode, corner, port, check, chip, target,
                "at sign-off" if expected is None else "expected from sign-off's %.1f ps" % block,
                ", " + reason if reason else ""))

    def one_side(self, mode, corner, port, check, block, chip):
        side = "by sign-off only" if block else "in the chip only" if chip else "by neither side"
        self.failures.append("%s %s %s %s is timed %s" % (mode, corner, port, check, side))

    def not_carried(self, mode, corner, port, check, count, block, chip, reason):
        self.rows.append((mode, corner, port, check, count, block, chip, "-", "not carried"))
        self.uncarried.append("%s %s %s %s: %s" % (mode, corner, port, check, reason))

    def not_checked(self, mode, corner, port, check, count, block, reason):
        self.rows.append((mode, corner, port, check, count, block, None, "-", "not checked"))
        self.unchecked.append("%s %s %s %s: %s" % (mode, corner, port, check, reason))


def compare_groups(results, mode, corner, facts, chip):
    """The functional interfaces, group by group."""
    block = {key: value for key, (value, count, register) in port_slacks(facts, GROUPS).items()}
    chip = {key: value for key, value in chip["ports"].items() if key[0].startswith(GROUPS)}
    for key in sorted(set(chip) ^ set(block)):
        hidden = hidden_input_check(facts, key)
        if key in chip and hidden:
            results.not_checked(mode, corner, key[0], key[1], 1, hidden[1], hidden[0])
            continue
        results.one_side(mode, corner, key[0], key[1], key in block, key in chip)
    for group in GROUPS:
        for side in ("setup", "hold"):
            keys = [key for key in block if key[0].startswith(group) and key[1] == side and key in chip]
            if not keys:
                results.failures.append("%s %s %s* %s has no port in both" % (mode, corner, group, side))
                continue
            worst = min(keys, key=lambda key: block[key])
            apart = max(keys, key=lambda key: abs(chip[key] - block[key]))
            gap = chip[apart] - block[apart]
            results.rows.append((mode, corner, group + "*", side, len(keys), block[worst],
                                 min(chip[key] for key in keys), "%.1f" % gap, "furthest apart " + apart[0]))
            if abs(gap) > TOLERANCE_PS:
                results.failures.append("%s %s %s %s: %.1f ps at the chip against %.1f ps at sign-off" % (
                    mode, corner, apart[0], side, chip[apart], block[apart]))


def compare_scan(results, mode, corner, facts, measured, chip):
    """Each scan port against its chain's register, setup and hold, in the mode's own Liberty.

    The chip has clk_cfg only as clk_cfg_out, so the register of the chain on clk_cfg hangs on that
    pin. An input's check keeps reconvergence credit down to clk_cfg, as sign-off's does. An output's
    delay keeps it down to where clk_cfg_out's branch leaves the tree, while sign-off counts from a
    register of the block that shares more of the tree with the launching register; the views
    session wrote that difference, and the chip must read sign-off's slack less it.
    """
    block = port_slacks(facts, SCAN_PORTS)
    for port in SCAN_PORTS:
        for side in ("setup", "hold"):
            key = (port, side)
            if key not in block or key not in chip["ports"]:
                results.one_side(mode, corner, port, side, key in block, key in chip["ports"])
                continue
            value, count, register = block[key]
            block_clock = register_clock(facts, register)
            chip_clock = chip["clocks"].get(port) or "no clock"
            note = reason = ""
            if block_clock is not None and chip_clock != block_clock:
                note = "Liberty on %s, register on %s" % (chip_clock, block_clock)
                reason = "the Liberty times it against %s and sign-off's register is on %s" % (chip_clock,
                                                                                              block_clock)
            expected = None
            if not note and port in measured["reconvergence"]:
                credit = measured["reconvergence"][port][side]
                expected = value - credit
                note = ("on clk_cfg, sign-off less the %.1f ps of reconvergence credit below clk_cfg_out's"
                        " branch" % credit)
            elif not note and block_clock == "clk_cfg":
                note = "on clk_cfg, credit down to clk_cfg as at sign-off"
            results.compare(mode, corner, port, side, count, value, chip["ports"][key], expected, note=note,
                            reason=reason)


def compare_static(results, mode, corner, facts, chip):
    """scan_en and scan_mode are held by case analysis in both modes, so neither side times them."""
    for port, check in sorted(port_slacks(facts, STATIC)):
        results.one_side(mode, corner, port, check, True, False)
    for port, check in sorted(key for key in chip["ports"] if key[0] in STATIC):
        results.one_side(mode, corner, port, check, False, True)


def pin_checks(library, port):
    """The timing types of one pin's arcs in a Liberty view."""
    with open(library) as text:
        body = text.read()
    start = body.find('pin("%s")' % port)
    if start < 0:
        fail("%s has no pin %s" % (library, port))
    end = body.find("\n    pin(", start + 1)
    return re.findall(r"timing_type\s*:\s*(\w+)\s*;", body[start:] if end < 0 else body[start:end])


def compare_resets(results, mode, corner, facts, measured, chip):
    """Ports that the constraints bound with set_max_delay and set_min_delay -ignore_clock_latency: the
    reset pins.

    The timing model keeps each register's recovery (or, in shift mode, setup) check as a setup check
    against the clock pin, with that register's early clock arrival taken off, and the arc holds the
    worst end so counted. Sign-off bounds the pin without clock latency, and so does the chip here,
    so at each end the chip reads sign-off's slack plus that end's clock arrival, and its figure is
    the least of these. The minimum bound works the same way on the other side: the model's removal
    arc (hold, if a data pin binds) has the register's late clock arrival added, so at each end the
    chip reads sign-off's slack less that arrival. The views session wrote each end's slack and
    clock arrival.

    Sign-off's facts keep one path an end, the worst from any start, so an end where another start
    is worse has no row for the pin. The chip's figure is then compared with the views session's
    own least sum, moved by the offset between its slacks and sign-off's at the ends that both list
    (sign-off drives the pin through the limits' BUFx4), and must also be no better than sign-off's
    listed ends allow.
    """
    bound = sorted(name for name, (direction, style, clocks) in measured["ports"].items() if style == "bound")
    if not bound:
        fail("the views session found no port that set_max_delay bounds in %s mode at %s" % (mode, corner))
    for port in bound:
        for side, check, sign in (("max", "bound", 1), ("min", "removal", -1)):
            compare_reset_side(results, mode, corner, facts, measured, chip, port, side, check, sign)


def compare_reset_side(results, mode, corner, facts, measured, chip, port, side, check, sign):
    """One side of a reset pin: each clock's chip figure against sign-off's slack with the clock
    arrival of the binding end added (sign 1, the maximum bound) or taken off (sign -1, the minimum)."""
    ends = measured["ends"][side].get(port, {})
    listed = {}
    dead = []
    for fact_side, role, value, end, start in facts["slacks"]:
        if start != port or fact_side != side:
            continue
        if end in ends:
            listed.setdefault(ends[end][0], []).append((value, end))
        elif register_clock(facts, end) is None:
            dead.append((value, end))
        else:
            results.failures.append("%s %s %s: sign-off bounds the %s path to %s, which the views session did"
                                    " not time" % (mode, corner, port, side, end))
    clocks = {clock for clock, slack, arrival in ends.values()}
    chip_clocks = {key[2] for key in chip["resets"] if key[:2] == (port, side)}
    if side == "min" and ends and "removal_rising" not in pin_checks(chip["library"], port):
        results.failures.append("%s %s %s has no removal arc in %s" % (mode, corner, port, chip["library"]))
    if not clocks | set(listed) | chip_clocks:
        results.one_side(mode, corner, port, check, False, False)
    for clock in sorted(clocks | set(listed) | chip_clocks):
        present = (clock in listed, (port, side, clock) in chip["resets"], clock in clocks)
        if not all(present):
            results.one_side(mode, corner, port, "%s against %s" % (check, clock), present[0], present[1])
            continue
        own = {end: (slack, sign * arrival) for end, (end_clock, slack, arrival) in ends.items()
               if end_clock == clock}
        binding = min(own, key=lambda end: sum(own[end]))
        block = min(value for value, end in listed[clock])
        limit = min(value + own[end][1] for value, end in listed[clock] if end in own)
        chip_value = chip["resets"][(port, side, clock)]
        at_binding = [value for value, end in listed[clock] if end == binding]
        if at_binding:
            expected = at_binding[0] + own[binding][1]
            how = "sign-off's slack there"
        else:
            offsets = sorted((value - own[end][0], end) for value, end in listed[clock])
            offset = offsets[len(offsets) // 2][0]
            expected = sum(own[binding]) + offset
            how = ("the session's slack there %+.1f ps, its median offset from sign-off's over %d ends"
                   " (%.1f to %.1f), since sign-off keeps another start at that end" % (
                       offset, len(offsets), offsets[0][0], offsets[-1][0]))
            # An end where the session reads less slack than the median offset gives is timed slower in
            # the session than at sign-off, so the Liberty's arc can only be pessimistic there. One
            # where it reads more would make the expected figure optimistic, and fails.
            ahead = [(gap, end) for gap, end in offsets if gap < offset - TOLERANCE_PS]
            behind = [(gap, end) for gap, end in offsets if gap > offset + TOLERANCE_PS]
            if ahead:
                results.failures.append("%s %s %s %s against %s: the views session reads more slack than"
                                        " sign-off, past the median offset of %.1f ps, at %d of %d ends (%.1f"
                                        " to %.1f ps, first %s)" % (
                                            mode, corner, port, check, clock, offset, len(ahead), len(offsets),
                                            ahead[0][0], ahead[-1][0], ahead[0][1]))
            if behind:
                results.slower.append("%s %s %s %s against %s: %d of %d ends read %.1f to %.1f ps less slack in"
                                      " the views session than the median offset of %.1f ps gives (most at %s);"
                                      " there the Liberty can only be pessimistic" % (
                                          mode, corner, port, check, clock, len(behind), len(offsets),
                                          behind[0][0] - offset, behind[-1][0] - offset, offset, behind[-1][1]))
        results.compare(mode, corner, port, check, len(listed[clock]), block, chip_value, expected,
                        "against %s: %s %s %.1f ps of clock arrival held in the arc, at the binding end %s"
                        % (clock, how, "+" if sign > 0 else "-", abs(own[binding][1]), binding))
        if chip_value > limit + TOLERANCE_PS:
            results.failures.append("%s %s %s %s against %s: %.1f ps at the chip, more than sign-off's listed"
                                    " ends allow (%.1f ps)" % (mode, corner, port, check, clock, chip_value, limit))

    # A path that ends on a pin without a clock is the bypass input of a reset select, which
    # scan_mode = 0 disconnects from its output.
    for value, end in sorted(dead):
        if mode != "func":
            results.failures.append("%s %s %s ends at %s, which has no clock" % (mode, corner, port, end))
            continue
        results.not_checked(mode, corner, port, "bypass" if side == "max" else "bypass min", 1, value,
                            "sign-off's set_%s_delay -from the pin ends at %s, the bypass input of a reset"
                            " select, because scan_mode = 0 disables its arc to the output. No register"
                            " takes that input in functional mode, so there is no check to carry; the chip"
                            " can change the path only by the pin's transition, which the Liberty's"
                            " max_transition bounds. In shift mode the same wire runs on to the registers"
                            " and is compared there" % (side, end))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cell", required=True, help="cell name of the views")
    parser.add_argument("--views", required=True, help="folder of the hand-off Liberty")
    parser.add_argument("--measured", required=True, help="folder of the views sessions' measurements")
    parser.add_argument("--signoff", required=True, help="sign-off folder of the same layout")
    parser.add_argument("--out", required=True)
    parser.add_argument("--corners", default="SS,FF")
    parser.add_argument("--modes", default=",".join(MODES))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    arguments.netlist = stand_in_chip(arguments)
    modes = arguments.modes.split(",")
    if set(modes) - set(MODES):
        fail("modes are %s" % " and ".join(MODES))

    results = Results()
    notes = []
    for mode in modes:
        for corner in arguments.corners.split(","):
            facts = read_facts(os.path.join(arguments.signoff, "timing", mode, corner, "sta.tsv"))
            chip, measured = time_chip(arguments, mode, corner, facts)
            compare_groups(results, mode, corner, facts, chip)
            if mode == "func":
                if chip["forwarded"] is None:
                    results.failures.append("func %s clk_cfg_out has no clock at the chip" % corner)
                elif facts["origin"] is None:
                    fail("sign-off's func %s facts have no arrival of clk_cfg_out" % corner)
                else:
                    notes.append("func %s clk_cfg_out at its pin %.1f to %.1f ps in the chip, %.1f ps midway"
                                 " at sign-off" % (corner, chip["forwarded"][0], chip["forwarded"][1],
                                                   facts["origin"]))
            compare_scan(results, mode, corner, facts, measured, chip)
            compare_resets(results, mode, corner, facts, measured, chip)
            compare_static(results, mode, corner, facts, chip)
    notes.append("scan_en and scan_mode are held by case analysis in both modes, and neither side times them")

    for note in notes:
        print("views_check: %s" % note)
    print("%-5s %-6s %-12s %-9s %5s %12s %12s %9s  %s" % ("mode", "corner", "ports", "check", "count",
                                                         "sign-off ps", "chip ps", "apart ps", "note"))
    for mode, corner, port, check, count, block, chip, gap, note in results.rows:
        print("%-5s %-6s %-12s %-9s %5d %12s %12s %9s  %s" % (
            mode, corner, port, check, count, "-" if block is None else "%.1f" % block,
            "-" if chip is None else "%.1f" % chip, gap, note))
    for item in results.unchecked:
        print("views_check: NOT CHECKED %s" % item)
    for item in results.slower:
        print("views_check: SLOWER IN THE VIEWS %s" % item)
    for failure in results.failures:
        print("views_check: FAIL %s" % failure)
    for item in results.uncarried:
        print("views_check: NOT CARRIED %s" % item)
    if results.failures or results.uncarried:
        print("views_check: FAIL, %d comparisons apart or one-sided, and %d checks that the views cannot carry"
              % (len(results.failures), len(results.uncarried)))
        sys.exit(1)
    print("views_check: PASS, every port within %.0f ps of sign-off, %d items checked by neither side"
          % (TOLERANCE_PS, len(results.unchecked)))


if __name__ == "__main__":
    main()
