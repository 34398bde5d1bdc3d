#!/usr/bin/env python3
import argparse
import math
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

SPARE_NAME = re.compile(r"^spare_g(\d{3,})_(\d{2,}|tie)$")
TIE_MASTER = re.compile(r"^TIE(HI|LO)")
BUFFER_MASTER = re.compile(r"^(BUF|HB)")
BUFFER_DEPTH = 8                    # hold and scan buffers between two flops
PLACED = ("PLACED", "FIXED", "FIRM")        # FIRM is no DEF status, but a writer may keep it
ROTATED = ("E", "W", "FE", "FW")
GRID_STEP = 1.0                     # um


class Unreadable(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# LEF
def read_lef(paths):
    """Size and pins of every macro, as {pin: (direction, use)}."""
    masters = {}
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise Unreadable(f"{path}: {error.strerror}")
        macro = None
        pin = None
        skip_to = None
        for number, line in enumerate(lines, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if skip_to:
                if words == skip_to:
                    skip_to = None
                continue
            if macro is None:
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    masters[macro] = {"size": None, "pins": {}}
                elif words[0] == "PROPERTYDEFINITIONS":
                    skip_to = ["END", "PROPERTYDEFINITIONS"]
                continue
            entry = masters[macro]
            if pin is not None:
                if words[0] == "END" and [unescape(word) for word in words[1:]] == [pin]:
                    pin = None
                elif words[0] == "DIRECTION" and len(words) > 1:
                    entry["pins"][pin][0] = words[1]
                elif words[0] == "USE" and len(words) > 1:
                    entry["pins"][pin][1] = words[1]
                elif words[0] in ("MACRO", "PIN"):
                    raise Unreadable(f"{path}:{number}: pin {pin} of {macro} has no END")
            elif words[0] == "PIN" and len(words) > 1:
                pin = unescape(words[1])
                entry["pins"][pin] = [None, "SIGNAL"]
            elif words[0] == "OBS":
                skip_to = ["END"]
            elif words[0] == "SIZE":
                try:
                    entry["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise Unreadable(f"{path}:{number}: unparsed SIZE of {macro}")
            elif words[0] == "END" and words[1:] == [macro]:
                if entry["size"] is None:
                    raise Unreadable(f"{path}: macro {macro} has no SIZE")
                macro = None
            elif words[0] == "MACRO":
                raise Unreadable(f"{path}:{number}: macro {macro} has no END")
        if macro is not None or pin is not None or skip_to:
            raise Unreadable(f"{path}: ends inside {macro or skip_to[-1]}")
    for entry in masters.values():
        entry["pins"] = {pin: tuple(value) for pin, value in entry["pins"].items()}
        entry["signals"] = {pin: value for pin, value in entry["pins"].items() if value[1] not in ("POWER", "GROUND")}
    return masters


# DEF
def section(text, name, path):
    """Statements of a DEF section, or None when it is absent."""
    start = re.search(rf"^[ \t]*{name}[ \t]+(\d+)[ \t]*;", text, re.M)
    if not start:
        return None
    end = re.compile(rf"^[ \t]*END[ \t]+{name}\b", re.M).search(text, start.end())
    if not end:
        raise Unreadable(f"{path}: {name} has no END")
    statements = []
    for statement in text[start.end():end.start()].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("-"):
            raise Unreadable(f"{path}: unparsed {name} statement {statement[:60]!r}")
        statements.append(statement)
    if len(statements) != int(start.group(1)):
        raise Unreadable(f"{path}: {name} declares {start.group(1)} and holds {len(statements)}")
    return statements


NET_HEAD = re.compile(r"-\s+(\S+)((?:\s*\([^()]*\))*)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)")


class Design:
    def __init__(self, path):
        try:
            text = Path(path).read_text()
        except (OSError, UnicodeDecodeError) as error:
            raise Unreadable(f"{path}: {getattr(error, 'strerror', None) or error}")
        units = re.search(r"^[ \t]*UNITS[ \t]+DISTANCE[ \t]+MICRONS[ \t]+(\d+)[ \t]*;", text, re.M)
        if not units:
            raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")
        if not re.search(r"^[ \t]*END[ \t]+DESIGN\b", text, re.M):
            raise Unreadable(f"{path}: no END DESIGN, the file is cut short")
        self.scale = float(units.group(1))

        # COMPONENTS
        components = section(text, "COMPONENTS", path)
        if components is None:
            raise Unreadable(f"{path}: no COMPONENTS")
        self.components = {}
        for statement in components:
            words = statement.split()
            if len(words) < 3:
                raise Unreadable(f"{path}: unparsed component {statement[:60]!r}")
            name = unescape(words[1])
            if name in self.components:
                raise Unreadable(f"{path}: component {name} appears twice")
            status, x, y, orient = None, None, None, None
            for position, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER") and words[position - 1] == "+":
                    try:
                        status = word
                        x, y = int(words[position + 2]) / self.scale, int(words[position + 3]) / self.scale
                        orient = words[position + 5]
                    except (IndexError, ValueError):
                        raise Unreadable(f"{path}: unparsed placement of {name}")
                elif word == "UNPLACED" and words[position - 1] == "+":
                    status = word
            self.components[name] = (words[2], status, x, y, orient)

        # PINS
        self.ports = {}
        for statement in section(text, "PINS", path) or []:
            words = statement.split()
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words[:-1] else None
            self.ports[unescape(words[1])] = direction

        # REGIONS
        self.regions = {}
        for statement in section(text, "REGIONS", path) or []:
            box = re.match(r"-\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if not box:
                raise Unreadable(f"{path}: unparsed region {statement[:60]!r}")
            self.regions[unescape(box.group(1))] = tuple(int(value) / self.scale for value in box.groups()[1:])

        # NETS
        nets = section(text, "NETS", path)
        if nets is None:
            raise Unreadable(f"{path}: no NETS")
        self.net_pins = {}
        self.pin_net = {}
        for statement in nets:
            head = NET_HEAD.match(statement)
            if not head or statement[head.end():].lstrip()[:1] not in ("", "+"):
                raise Unreadable(f"{path}: unparsed net {statement[:60]!r}")
            net = unescape(head.group(1))
            pins = []
            for instance, pin in CONNECTION.findall(head.group(2)):
                if instance == "*":
                    continue
                instance, pin = unescape(instance), unescape(pin)
                if instance == "PIN":
                    if pin not in self.ports:
                        raise Unreadable(f"{path}: net {net} names port {pin}, which PINS does not hold")
                elif instance not in self.components:
                    raise Unreadable(f"{path}: net {net} names instance {instance}, which COMPONENTS does not hold")
                pins.append((instance, pin))
                self.pin_net[(instance, pin)] = net
            self.net_pins[net] = pins

    def centre(self, name, masters):
        master, status, x, y, orient = self.components[name]
        if status not in PLACED:
            return None
        width, height = masters[master]["size"]
        if orient in ROTATED:
            width, height = height, width
        return (x + width / 2, y + height / 2)


# CONNECTIVITY
class Connectivity:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters

    def master(self, instance):
        return self.design.components[instance][0]

    def pin_info(self, instance, pin):
        if instance == "PIN":
            direction = self.design.ports[pin]
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(direction, "INOUT"), "SIGNAL"
        return self.masters[self.master(instance)]["signals"].get(pin)

    def drives(self, connection):
        info = self.pin_info(*connection)
        return info is not None and info[0] in ("OUTPUT", "INOUT")

    def loads(self, connection):
        info = self.pin_info(*connection)
        return info is not None and info[0] in ("INPUT", "INOUT")

    def drivers(self, net):
        return [connection for connection in self.design.net_pins[net] if self.drives(connection)]

    def tie_of(self, net):
        drivers = self.drivers(net)
        if len(drivers) == 1 and drivers[0][0] != "PIN" and TIE_MASTER.match(self.master(drivers[0][0])):
            return drivers[0][0]
        return None

    def sequential(self, instance):
        if instance == "PIN":
            return False
        pins = self.masters[self.master(instance)]["signals"]
        return any(direction == "INPUT" and (use == "CLOCK" or pin == "CLK")
                   for pin, (direction, use) in pins.items())

    def buffer_pins(self, instance):
        """Input and output pin of a single-input buffer, or None."""
        if instance == "PIN" or not BUFFER_MASTER.match(self.master(instance)):
            return None
        pins = self.masters[self.master(instance)]["signals"]
        inputs = [pin for pin, (direction, _) in pins.items() if direction == "INPUT"]
        outputs = [pin for pin, (direction, _) in pins.items() if direction == "OUTPUT"]
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        return inputs[0], outputs[0]

    def source(self, net):
        """The flop output or port behind a net, through buffers."""
        for _ in range(BUFFER_DEPTH + 1):
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return None
            instance, pin = drivers[0]
            if instance == "PIN" or self.sequential(instance):
                return drivers[0]
            buffer = self.buffer_pins(instance)
            net = self.design.pin_net.get((instance, buffer[0])) if buffer else None
            if net is None:
                return None
        return None

    def sinks(self, net, origin):
        """Loads of a net, followed through buffers, except the origin pin."""
        found = []
        pending = [(net, 0)]
        while pending:
            net, depth = pending.pop()
            for connection in self.design.net_pins[net]:
                if connection == origin or not self.loads(connection):
                    continue
                buffer = self.buffer_pins(connection[0])
                following = self.design.pin_net.get((connection[0], buffer[1])) if buffer else None
                if buffer and depth < BUFFER_DEPTH and following:
                    pending.append((following, depth + 1))
                else:
                    found.append(connection)
        return found

    def describe(self, connections, limit=3):
        names = [f"{instance}/{pin}" if instance != "PIN" else f"port {pin}" for instance, pin in connections]
        more = f" and {len(names) - limit} more" if len(names) > limit else ""
        return ", ".join(names[:limit]) + more


# CHECKS
class Checker:
    def __init__(self, design, masters, arguments):
        self.design = design
        self.masters = masters
        self.arguments = arguments
        self.connectivity = Connectivity(design, masters)
        self.faults = []

    def fault(self, name, message):
        self.faults.append(f"FAIL {name}: {message}")

    def tie_problem(self, instance, pin, own_tie):
        net = self.design.pin_net.get((instance, pin))
        if net is None:
            return f"{pin} is unconnected"
        tie = self.connectivity.tie_of(net)
        if tie is None:
            drivers = self.connectivity.drivers(net)
            if not drivers:
                return f"{pin} is on net {net}, which has no driver"
            return f"{pin} is on net {net}, driven by {self.connectivity.describe(drivers)}, not by a tie cell"
        if tie != own_tie:
            return f"{pin} is tied by {tie}, not by its own group's {own_tie}"
        return None

    def gate(self, name, own_tie):
        for pin, (direction, _) in self.masters[self.design.components[name][0]]["signals"].items():
            if direction == "INPUT":
                problem = self.tie_problem(name, pin, own_tie)
                if problem:
                    self.fault(name, problem)
            else:
                net = self.design.pin_net.get((name, pin))
                others = [connection for connection in self.design.net_pins[net] if connection != (name, pin)] \
                    if net else []
                if others:
                    self.fault(name, f"{pin} is loaded, net {net} also holds {self.connectivity.describe(others)}")

    def flop(self, name, own_tie):
        connectivity = self.connectivity
        for pin, (direction, use) in self.masters[self.design.components[name][0]]["signals"].items():
            net = self.design.pin_net.get((name, pin))
            if direction != "INPUT":
                sinks = connectivity.sinks(net, (name, pin)) if net else []
                stray = [connection for connection in sinks if connection[0] == name or not (
                    connection[0] == "PIN" or (connectivity.sequential(connection[0]) and connection[1] == "SI"))]
                if stray:
                    self.fault(name, f"{pin} drives {connectivity.describe(stray)}, not only scan inputs")
                continue
            if use == "CLOCK" or pin == "CLK":
                if net is None:
                    self.fault(name, f"{pin} is unconnected")
                elif connectivity.tie_of(net):
                    self.fault(name, f"{pin} is tied by {connectivity.tie_of(net)}, not on the clock tree")
                elif not connectivity.drivers(net):
                    self.fault(name, f"{pin} is on net {net}, which has no driver")
                continue
            problem = self.tie_problem(name, pin, own_tie)
            if problem is None or pin not in ("SE", "SI") or net is None or connectivity.tie_of(net):
                if problem:
                    self.fault(name, problem)
                continue

            # scan chain
            if pin == "SE":
                shared = [connection for connection in self.design.net_pins[net] if connection[0] != name
                          and connection[1] == "SE" and connectivity.sequential(connection[0])]
                if not shared:
                    self.fault(name, f"SE is on net {net}, which is neither tied nor shared with another flop's SE")
            else:
                source = connectivity.source(net)
                if source is None or source[0] == name:
                    drivers = connectivity.drivers(net)
                    found = connectivity.describe(drivers) if drivers else "nothing"
                    self.fault(name, f"SI is on net {net}, driven by {found}, not by a tie, another flop or a port")

    def run(self):
        arguments = self.arguments
        design = self.design
        members = defaultdict(dict)
        ties = {}

        # names
        beyond = Counter()
        for name, (master, *_) in design.components.items():
            if not name.startswith("spare_"):
                continue
            found = SPARE_NAME.match(name)
            index = int(found.group(1)) if found else None
            if not found or found.group(1) != f"{index:03d}" or (
                    found.group(2) != "tie" and found.group(2) != f"{int(found.group(2)):02d}"):
                self.fault(name, f"stray spare instance ({master}), the name is not spare_gNNN_KK or spare_gNNN_tie")
            elif index >= arguments.groups:
                beyond[index] += 1
            elif found.group(2) == "tie":
                ties[index] = name
            else:
                members[index][int(found.group(2))] = name
        for index, count in sorted(beyond.items()):
            plural = "s" if count > 1 else ""
            self.fault(f"spare_g{index:03d}",
                       f"stray group of {count} instance{plural}, beyond the {arguments.groups} groups")

        # groups
        present = [index for index in range(arguments.groups) if index in members or index in ties]
        if not present:
            self.fault(f"spare_g000..spare_g{arguments.groups - 1:03d}", f"all {arguments.groups} groups are missing")
        rows = []
        centres = []
        for index in range(arguments.groups):
            group = f"spare_g{index:03d}"
            if index not in present:
                if present:
                    self.fault(group, "group is missing")
                continue
            cells = members[index]
            tie = ties.get(index)
            mix = Counter(design.components[name][0] for name in cells.values())
            if mix != arguments.mix:
                differences = [f"{master} {mix[master]} of {arguments.mix[master]}"
                               for master in sorted(set(mix) | set(arguments.mix))
                               if mix[master] != arguments.mix[master]]
                self.fault(group, "mix differs: " + ", ".join(differences))
            if sorted(cells) != list(range(len(cells))):
                self.fault(group, f"cell indices are not 00..{len(cells) - 1:02d}")
            if tie is None:
                self.fault(group, f"no tie cell {group}_tie")
            elif design.components[tie][0] != arguments.tie:
                self.fault(tie, f"master is {design.components[tie][0]}, not {arguments.tie}")
            own_tie = f"{group}_tie"

            for name in [cells[key] for key in sorted(cells)] + ([tie] if tie else []):
                status = design.components[name][1]
                if status not in PLACED:
                    self.fault(name, f"is {status}" if status else "has no placement")
            for name in (cells[key] for key in sorted(cells)):
                if self.connectivity.sequential(name):
                    self.flop(name, own_tie)
                else:
                    self.gate(name, own_tie)

            # spread
            points = [design.centre(name, self.masters) for name in cells.values()]
            points = [point for point in points if point]
            if not points:
                self.fault(group, "no placed cell, so it has no centre")
                continue
            centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            spread = 0.0
            for name in list(cells.values()) + ([tie] if tie else []):
                point = design.centre(name, self.masters)
                if point is None:
                    continue
                distance = math.dist(point, centre)
                spread = max(spread, distance)
                if distance > arguments.spread:
                    self.fault(name, f"lies {distance:.2f} um from the centre of {group}, over {arguments.spread:g}")
            centres.append(centre)
            rows.append((group, centre, len(cells), spread))
        return rows, centres, members, ties


# REACH
def sample(region):
    x0, y0, x1, y1 = region
    xs = [x0 + step * GRID_STEP for step in range(int(math.floor((x1 - x0) / GRID_STEP)) + 1)]
    ys = [y0 + step * GRID_STEP for step in range(int(math.floor((y1 - y0) / GRID_STEP)) + 1)]
    if xs[-1] < x1:
        xs.append(x1)
    if ys[-1] < y1:
        ys.append(y1)
    for y in ys:
        for x in xs:
            yield x, y


def reach(centres, regions):
    """Worst distance to the nearest and to the second-nearest centre, with
    the points where they occur."""
    area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in regions)
    size = max(GRID_STEP, math.sqrt(max(area, 1.0) / len(centres)))
    buckets = defaultdict(list)
    for x, y in centres:
        buckets[(math.floor(x / size), math.floor(y / size))].append((x, y))
    columns = [column for column, _ in buckets]
    lines = [line for _, line in buckets]
    worst = [(0.0, None), (0.0, None)]
    for region in regions:
        for x, y in sample(region):
            column, line = math.floor(x / size), math.floor(y / size)
            limit = max(abs(column - min(columns)), abs(column - max(columns)),
                        abs(line - min(lines)), abs(line - max(lines)))
            first = second = math.inf
            ring = 0
            while True:
                for i in range(column - ring, column + ring + 1):
                    for j in range(line - ring, line + ring + 1):
                        if ring and abs(i - column) != ring and abs(j - line) != ring:
                            continue
                        for centre_x, centre_y in buckets.get((i, j), ()):
                            distance = (x - centre_x) ** 2 + (y - centre_y) ** 2
                            if distance < first:
                                first, second = distance, first
                            elif distance < second:
                                second = distance
                if second <= (ring * size) ** 2 or ring >= limit:
                    break
                ring += 1
            if first > worst[0][0]:
                worst[0] = (first, (x, y))
            if second > worst[1][0]:
                worst[1] = (second, (x, y))
    return [(math.sqrt(distance), point) for distance, point in worst]


# OPTIONS
def parse_mix(text):
    mix = Counter()
    for item in text.split(","):
        master, _, count = item.strip().rpartition(":")
        if not master or not count.isdigit() or int(count) < 1:
            raise argparse.ArgumentTypeError(f"mix item {item!r} is not MASTER:COUNT")
        mix[master] += int(count)
    return mix


def parse_region(text):
    try:
        x0, y0, x1, y1 = (float(value) for value in text.split(","))
    except ValueError:
        raise argparse.ArgumentTypeError(f"region {text!r} is not x0,y0,x1,y1")
    if x1 < x0 or y1 < y0:
        raise argparse.ArgumentTypeError(f"region {text!r} has its corners swapped")
    return (x0, y0, x1, y1)


def main():
    parser = argparse.ArgumentParser(description="List the spare cell groups of a routed DEF and check them.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--mix", type=parse_mix, required=True, help="MASTER:COUNT,... of one group")
    parser.add_argument("--tie", required=True, help="master of each group's tie cell")
    parser.add_argument("--groups", type=int, required=True)
    parser.add_argument("--region", type=parse_region, action="append", default=[],
                        help="x0,y0,x1,y1 in um of a standard-cell area")
    parser.add_argument("--fence", action="append", default=[],
                        help="a region of the DEF's REGIONS section, as another --region")
    parser.add_argument("--reach", type=float, required=True, help="um to the nearest group centre")
    parser.add_argument("--spread", type=float, required=True, help="um from a group's centre to its cells")
    arguments = parser.parse_args()
    if arguments.groups < 1:
        parser.error("--groups must be at least 1")

    started = time.monotonic()
    try:
        masters = read_lef(arguments.lef)
        design = Design(arguments.def_file)
        unknown = sorted({master for master, *_ in design.components.values()} - set(masters))
        unknown += sorted(set(arguments.mix) - set(masters) - set(unknown))
        if arguments.tie not in masters:
            unknown.append(arguments.tie)
        if unknown:
            raise Unreadable(f"no LEF macro for {', '.join(unknown[:5])}" + (" and more" if len(unknown) > 5 else ""))
        for master in list(arguments.mix) + [arguments.tie]:
            for pin, (direction, _) in masters[master]["signals"].items():
                if direction not in ("INPUT", "OUTPUT"):
                    raise Unreadable(f"LEF pin {pin} of {master} is {direction or 'without a DIRECTION'}")
        for instance, pin in design.pin_net:
            if instance != "PIN" and pin not in masters[design.components[instance][0]]["pins"]:
                raise Unreadable(f"{instance}/{pin}: LEF macro {design.components[instance][0]} has no pin {pin}")
        for fence in arguments.fence:
            if fence not in design.regions:
                raise Unreadable(f"{arguments.def_file}: no region {fence} in REGIONS")
            arguments.region.append(design.regions[fence])
        if not arguments.region:
            raise Unreadable("no --region or --fence given")
    except Unreadable as error:
        print(f"spare cells: ERROR, {error}")
        return 2
    print(f"read {arguments.def_file}: {len(design.components)} components, {len(design.net_pins)} nets "
          f"in {time.monotonic() - started:.1f} s")

    checker = Checker(design, masters, arguments)
    rows, centres, members, ties = checker.run()

    # REPORT
    print()
    print(f"{'group':<12} {'centre x':>9} {'centre y':>9} {'cells':>6} {'spread':>7}")
    for group, (x, y), count, spread in rows:
        print(f"{group:<12} {x:9.2f} {y:9.2f} {count:6d} {spread:7.2f}")

    counts = Counter(design.components[name][0] for cells in members.values() for name in cells.values())
    counts.update(design.components[name][0] for name in ties.values())
    expected = Counter({master: count * arguments.groups for master, count in arguments.mix.items()})
    expected[arguments.tie] += arguments.groups
    width = max(len(master) for master in set(counts) | set(expected))
    print()
    print(f"{'master':<{width}} {'count':>6} {'target':>6}")
    for master in sorted(set(counts) | set(expected)):
        print(f"{master:<{width}} {counts[master]:6d} {expected[master]:6d}")

    print()
    if centres:
        (nearest, at), (second, second_at) = reach(centres, arguments.region)
        print(f"reach: {nearest:.2f} um to the nearest group at most, at ({at[0]:.1f}, {at[1]:.1f}), "
              f"limit {arguments.reach:g}")
        if len(centres) > 1:
            print(f"reach: {second:.2f} um to the second-nearest group at most, "
                  f"at ({second_at[0]:.1f}, {second_at[1]:.1f})")
        else:
            print("reach: no second group")
        if nearest > arguments.reach:
            checker.fault("reach", f"({at[0]:.1f}, {at[1]:.1f}) lies {nearest:.2f} um from the nearest group, "
                          f"over {arguments.reach:g}")
    else:
        print("reach: no placed group")
        checker.fault("reach", "no placed group, so the reach cannot be measured")

    for line in checker.faults:
        print(line)
    if checker.faults:
        print(f"spare cells: FAIL, {len(checker.faults)} faults")
        return 1
    cell_count = sum(len(cells) for cells in members.values())
    print(f"spare cells: PASS, {len(rows)} groups, {cell_count} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
