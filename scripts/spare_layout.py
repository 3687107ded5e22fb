"""Reading the spare-cell settings, the kit's LEF and a placed or routed DEF, for the spare scripts."""

import fnmatch
import hashlib
import re


class LayoutError(Exception):
    pass


def tcl_words(text):
    """Splits a Tcl list into its words, keeping braced words whole."""
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 1
            start = index + 1
            index += 1
            while index < len(text) and depth:
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            if depth:
                raise LayoutError("unbalanced braces in a Tcl list")
            words.append(text[start:index - 1])
            continue
        start = index
        while index < len(text) and not text[index].isspace():
            index += 1
        words.append(text[start:index])
    return words


def read_settings(paths, array="spares"):
    """The array's entries of one settings file or of several, each a plain string as Tcl would hold
    it. An entry of a later file takes the place of an earlier one's, as when Tcl sources them in turn."""
    settings = {}
    pattern = re.compile(r"^set %s\((\w+)\)\s+" % array, re.MULTILINE)
    for path in [paths] if isinstance(paths, str) else paths:
        with open(path) as handle:
            text = handle.read()
        for match in pattern.finditer(text):
            index = match.end()
            if text[index] == "{":
                depth = 0
                start = index
                while True:
                    if text[index] == "{":
                        depth += 1
                    elif text[index] == "}":
                        depth -= 1
                        if depth == 0:
                            break
                    index += 1
                settings[match.group(1)] = text[start + 1:index]
            else:
                settings[match.group(1)] = text[index:text.index("\n", index)].strip()
    if not settings:
        raise LayoutError(f"no {array}() settings in {paths if isinstance(paths, str) else ', '.join(paths)}")
    return settings


def cell_table(text):
    """{function: (master, count)} from a list of {function master count}"""
    table = {}
    for entry in tcl_words(text):
        function, master, count = tcl_words(entry)
        table[function] = (master, int(count))
    return table


def read_lefs(paths):
    """{master: {"class", "size", "pins": {pin: (direction, use)}}} from the kit's LEF files"""
    masters = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"class": "", "size": None, "pins": {}}
                    masters[words[1]] = macro
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None and not macro["class"]:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = ["", "SIGNAL"]
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin][0] = words[1]
                elif words[0] == "USE" and pin is not None:
                    macro["pins"][pin][1] = words[1]
                elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] == pin:
                    pin = None
    return masters


def control_register_test(settings):
    """A test of (instance name, master) for the registers of the control units that the settings name"""
    names = tcl_words(settings["control_registers"])
    masters = tcl_words(settings["register_masters"])

    def test(name, master):
        return any(fnmatch.fnmatchcase(master, pattern) for pattern in masters) and \
            any(fnmatch.fnmatchcase(plain(name), pattern) for pattern in names)
    return test


COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
PLACED = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def plain(name):
    """A DEF name without its escapes"""
    return name.replace("\\", "")


def read_def(path):
    """Components, signal nets, groups, die and units of a DEF.

    components: {name: [master, x, y, orient, status]} in DEF units
    nets: {name: [(instance, pin)]}, "PIN" as the instance for a port
    pins: {(instance, pin): net}
    groups: {name: [members]}
    """
    components = {}
    nets = {}
    groups = {}
    die = None
    units = None
    section = None
    statement = ""
    collecting = False
    with open(path) as handle:
        for line in handle:
            if section is None:
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                match = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    die = tuple(int(value) for value in match.groups())
                for name in ("COMPONENTS", "NETS", "GROUPS"):
                    if line.startswith(name + " "):
                        section = name
                        statement = ""
                continue
            if line.startswith("END "):
                section = None
                continue
            stripped = line.strip()
            if section == "NETS":
                # Only the connections before the first option matter; routing follows them.
                if stripped.startswith("- "):
                    statement = stripped
                    collecting = True
                elif collecting:
                    statement += " " + stripped
                if collecting and (" + " in statement or statement.endswith(";")):
                    head = statement.split(" + ")[0].rstrip(" ;")
                    words = head.split()
                    nets[words[1]] = [(inst, pin) for inst, pin in CONNECTION.findall(head)]
                    collecting = False
                continue
            statement = stripped if stripped.startswith("- ") else statement + " " + stripped
            if not statement.endswith(";"):
                continue
            if section == "COMPONENTS":
                match = COMPONENT.match(statement)
                placed = PLACED.search(statement)
                if match is None:
                    raise LayoutError(f"unread component line in {path}: {statement[:80]}")
                if placed is None:
                    raise LayoutError(f"component {match.group(1)} in {path} is not placed")
                components[match.group(1)] = [match.group(2), int(placed.group(2)), int(placed.group(3)),
                                               placed.group(4), placed.group(1)]
            elif section == "GROUPS":
                words = statement.rstrip(" ;").split()
                if len(words) >= 2 and words[0] == "-":
                    groups[words[1]] = [word for word in words[2:] if not word.startswith("+")]
            statement = ""
    if die is None or units is None or not components or not nets:
        raise LayoutError(f"no die, units, components or nets in {path}")
    pins = {}
    for net, members in nets.items():
        for member in members:
            pins[member] = net
    return {"components": components, "nets": nets, "pins": pins, "groups": groups, "die": die,
            "units": units}


def center(component, masters, units):
    """Centre of a placed component in microns"""
    master, x, y, orient, _ = component
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


SPARE = re.compile(r"^(%s)([cd])(\d+)_([a-z0-9]+)_(\d+)$")


def spare_parts(name, prefix):
    """(group, kind, function, index) of a spare cell's name, or None"""
    match = re.match(SPARE.pattern % re.escape(prefix), plain(name))
    if match is None:
        return None
    group = match.group(1) + match.group(2) + match.group(3)
    kind = "control" if match.group(2) == "c" else "datapath"
    return group, kind, match.group(4), int(match.group(5))


class Nearest:
    """Nearest of a set of points by Manhattan distance, through square bins"""

    def __init__(self, points, bin_size=10.0):
        self.bin = bin_size
        self.bins = {}
        for point in points:
            key = (int(point[0] // bin_size), int(point[1] // bin_size))
            self.bins.setdefault(key, []).append(point)
        self.reach = max((abs(key[0]) + abs(key[1]) for key in self.bins), default=0) + 2

    def find(self, x, y):
        """(distance, point) of the nearest point"""
        bx, by = int(x // self.bin), int(y // self.bin)
        best = None
        ring = 0
        while ring <= 2 * self.reach:
            for i in range(bx - ring, bx + ring + 1):
                for j in (by - ring, by + ring) if abs(i - bx) != ring else range(by - ring, by + ring + 1):
                    for point in self.bins.get((i, j), ()):
                        distance = abs(point[0] - x) + abs(point[1] - y)
                        if best is None or distance < best[0]:
                            best = (distance, point)
            # Every point of a later ring is at least (ring) bins away on one axis.
            if best is not None and best[0] <= ring * self.bin:
                break
            ring += 1
        if best is None:
            raise LayoutError("no points to measure against")
        return best


def base_layers_digest(components):
    """SHA-256 of one line per component, name, master, place and orientation, in name order"""
    digest = hashlib.sha256()
    for name in sorted(components):
        master, x, y, orient, _ = components[name]
        digest.update(f"{name} {master} {x} {y} {orient}\n".encode())
    return digest.hexdigest()


DIGEST_LINE = re.compile(r"base layers sha256 ([0-9a-f]{64}) over (\d+) components")


def clock_leaves(layout, masters, settings, exclude=()):
    """The leaf nets of the clock trees, as {clock: [(net, gated, [(x, y)])]}.

    A leaf is a net driven by a clock-tree buffer that reaches a register's clock pin. Its clock is
    found by going up through buffers and clock gates to a source that the settings name, and it is
    gated when a clock gate lies on that way.
    """
    components = layout["components"]
    nets = layout["nets"]
    pins = layout["pins"]
    units = layout["units"]
    sources = [tcl_words(entry) for entry in tcl_words(settings["clock_sources"])]
    buffers = tcl_words(settings["clock_buffers"])
    gates = tcl_words(settings["clock_gates"])
    registers = tcl_words(settings["register_masters"])

    def matches(name, patterns):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)

    def signal_pins(master, direction, use=None):
        return [pin for pin, (pin_direction, pin_use) in masters[master]["pins"].items()
                if pin_direction == direction and pin_use not in ("POWER", "GROUND")
                and (use is None or pin_use == use)]

    drivers = {}
    for net, members in nets.items():
        ports = []
        for inst, pin in members:
            if inst == "PIN":
                ports.append(plain(pin))
            elif pin in signal_pins(components[inst][0], "OUTPUT"):
                drivers[net] = (inst, plain(inst))
        if net not in drivers and ports:
            drivers[net] = (None, ports[0])

    def source_of(net):
        gated = False
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            if net not in drivers:
                return None, gated
            inst, name = drivers[net]
            for clock, pattern in sources:
                if fnmatch.fnmatchcase(name, pattern):
                    return clock, gated
            if inst is None:
                return None, gated
            master = components[inst][0]
            if matches(master, gates):
                gated = True
                clock_pins = signal_pins(master, "INPUT", "CLOCK")
            elif matches(master, buffers):
                clock_pins = signal_pins(master, "INPUT")
            else:
                return None, gated
            if len(clock_pins) != 1:
                raise LayoutError(f"{master} of {plain(inst)} has no single clock input")
            net = pins.get((inst, clock_pins[0]))
        return None, gated

    leaves = {}
    for net, members in nets.items():
        driver = drivers.get(net)
        if driver is None or driver[0] is None or not matches(components[driver[0]][0], buffers):
            continue
        sinks = [inst for inst, pin in members if inst != "PIN" and inst not in exclude
                 and matches(components[inst][0], registers)
                 and pin in signal_pins(components[inst][0], "INPUT", "CLOCK")]
        if not sinks:
            continue
        clock, gated = source_of(net)
        if clock is None:
            raise LayoutError(f"the clock leaf {plain(net)} leads to no clock source of the settings")
        points = [center(components[inst], masters, units) for inst, pin in members if inst != "PIN"]
        leaves.setdefault(clock, []).append((net, gated, points))
    return leaves
