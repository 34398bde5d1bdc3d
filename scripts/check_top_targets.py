#!/usr/bin/env python3
import argparse
import fnmatch
import re
import shutil
import sys
import time
from collections import defaultdict, deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_targets import layer_number, read_def, read_settings  # noqa: E402

# TARGETS
DIE_ASPECT = 6.0
ASPECT_TOLERANCE = 0.005
PARTITIONS = [f"u_part{index}" for index in range(8)]
HALF_COUNT = 4
PART_ORIENTATION = "N"              # DEF N is R0
CHANNEL_LIMIT = 12.0                # um, north and south channels and every gap
CENTRE_UTILISATION = 0.58
CENTRE_BAND = (0.50, 0.70)          # placement and repair add buffers to the centre
TOP_LAYER = "M7"
SLVT_LIMIT = 0.35
CHAIN_LIMIT = 300
EDGE_TOLERANCE = 0.5
SCAN_BITS_A_PARTITION = 16
TOP_CHAINS = range(128, 149)
SOUTH_CHANNEL_PINS = ["clk", "rst_n", "scan_en", "scan_mode"]
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)$")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
LINK_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
BROADCAST = "u_broadcast"
SOUTH_STAGES = ("u_south_west", "u_south_east")


# LEF
def read_masters(lef_files):
    """Size, class and pin directions of every macro."""
    masters = {}
    for lef in lef_files:
        macro = None
        pin = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "class": None, "pins": {}}
                masters[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and macro["class"] is None:
                macro["class"] = words[1]
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                macro["pins"][pin.split("[")[0]] = words[1]
    return masters


# NETLIST
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
    for found in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = found.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("constant", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


class Netlist:
    """A flat structural netlist: instances with their pins' bits, ports, and
    nets joined by assign statements."""

    def __init__(self, path, module):
        self.vectors = {}
        self.ports = {}
        self.instances = []
        self.parent = {}
        stream = list(tokens(Path(path).read_text()))
        position = 0
        inside = False
        while position < len(stream):
            kind, value = stream[position]
            if kind == "name" and value == "module":
                inside = stream[position + 1][1] == module
                position = self.skip(stream, position)
            elif not inside:
                position += 1
            elif kind == "name" and value in ("input", "output", "inout", "wire"):
                position = self.declaration(stream, position)
            elif kind == "name" and value == "assign":
                position = self.assignment(stream, position)
            elif kind == "name" and value == "endmodule":
                inside = False
                position += 1
            elif kind == "name":
                position = self.instance(stream, position)
            else:
                raise SystemExit(f"{path}: unexpected {value!r} at token {position}")
        if not self.instances:
            raise SystemExit(f"{path}: no instances of module {module}")

    @staticmethod
    def skip(stream, position):
        while stream[position] != ("symbol", ";"):
            position += 1
        return position + 1

    def declaration(self, stream, position):
        direction = stream[position][1]
        position += 1
        high = low = None
        if stream[position] == ("symbol", "["):
            high = int(stream[position + 1][1])
            low = int(stream[position + 3][1])
            position += 5
        while True:
            name = stream[position][1]
            if high is not None:
                self.vectors[name] = (high, low)
            if direction != "wire":
                self.ports[name] = direction
            position += 1
            if stream[position] == ("symbol", ";"):
                return position + 1
            position += 1

    def expression(self, stream, position):
        """Bits of an expression, most significant first."""
        kind, value = stream[position]
        if (kind, value) == ("symbol", "{"):
            bits = []
            position += 1
            while stream[position] != ("symbol", "}"):
                part, position = self.expression(stream, position)
                bits += part
                if stream[position] == ("symbol", ","):
                    position += 1
            return bits, position + 1
        if kind == "constant":
            return ["constant"] * int(value.split("'")[0]), position + 1
        if kind != "name":
            return [], position
        position += 1
        if stream[position] == ("symbol", "["):
            high = int(stream[position + 1][1])
            if stream[position + 2] == ("symbol", ":"):
                low = int(stream[position + 3][1])
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)], position + 5
            return [f"{value}[{high}]"], position + 3
        if value in self.vectors:
            high, low = self.vectors[value]
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)], position
        return [value], position

    def assignment(self, stream, position):
        left, position = self.expression(stream, position + 1)
        right, position = self.expression(stream, position + 1)
        for target, source in zip(left, right):
            if source != "constant":
                self.parent[self.find(target)] = self.find(source)
        return self.skip(stream, position)

    def instance(self, stream, position):
        master = stream[position][1]
        name = stream[position + 1][1]
        position += 2
        if stream[position] != ("symbol", "("):
            raise SystemExit(f"instance {name} of {master}: no connection list")
        position += 1
        pins = {}
        while stream[position] != ("symbol", ")"):
            if stream[position] == ("symbol", ","):
                position += 1
                continue
            if stream[position] != ("symbol", "."):
                raise SystemExit(f"instance {name}: connections must be named")
            pin = stream[position + 1][1]
            bits, position = self.expression(stream, position + 3)
            pins[pin] = bits
            position += 1
        self.instances.append({"name": name, "master": master, "pins": pins})
        return self.skip(stream, position)

    def find(self, net):
        root = net
        while root in self.parent:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def connect(self, masters):
        """Drivers and loads of every net, by the pins' LEF directions."""
        self.loads = defaultdict(list)
        self.outputs = []
        missing = set()
        for index, inst in enumerate(self.instances):
            master = masters.get(inst["master"])
            outputs = []
            for pin, bits in inst["pins"].items():
                direction = master["pins"].get(pin) if master else None
                if direction is None:
                    missing.add(f"{inst['master']}/{pin}")
                    continue
                for bit, net in enumerate(reversed(bits)):
                    if net == "constant":
                        continue
                    net = self.find(net)
                    if direction == "OUTPUT":
                        outputs.append(net)
                    else:
                        self.loads[net].append((index, pin, bit))
            self.outputs.append(outputs)
        if missing:
            raise SystemExit(f"no LEF direction for {len(missing)} pins, such as {sorted(missing)[:5]}")


def module_of(name):
    return name.split(".")[0]


# CHECKS
class Report:
    def __init__(self):
        self.results = []

    def judge(self, name, passed, detail):
        self.results.append((bool(passed), name, detail))

    def text(self):
        lines = [f"{'PASS' if passed else 'FAIL'} {name}: {detail}" for passed, name, detail in self.results]
        failed = sum(1 for passed, _, _ in self.results if not passed)
        lines.append(f"{len(self.results) - failed} passed, {failed} failed")
        return "\n".join(lines)

    def failed(self):
        return [name for passed, name, _ in self.results if not passed]


def check_floorplan(report, design, masters, outline):
    die_left, die_bottom, die_right, die_top = design["die"]
    width = die_right - die_left
    height = die_top - die_bottom
    aspect = width / height
    report.judge("die aspect", abs(aspect / DIE_ASPECT - 1) <= ASPECT_TOLERANCE,
                 f"{width:.3f} x {height:.3f} um, {aspect:.4f}:1, target {DIE_ASPECT:.0f}:1 within "
                 f"{100 * ASPECT_TOLERANCE:.1f}%")

    # PARTITIONS
    blocks = {part["name"]: part for part in design["components"]
              if masters.get(part["master"], {}).get("class") == "BLOCK"}
    report.judge("partitions", sorted(blocks) == sorted(PARTITIONS) and
                 all(part["master"] == "mxu_part" for part in blocks.values()),
                 f"{len(blocks)} blocks: {', '.join(sorted(blocks))}")
    parts = [blocks[name] for name in PARTITIONS if name in blocks]
    if len(parts) != len(PARTITIONS) or any(part["x"] is None for part in parts):
        report.judge("partition placement", False, "a partition is missing or unplaced")
        return None
    wrong = [f"{part['name']} {part['orient']}" for part in parts if part["orient"] != PART_ORIENTATION]
    report.judge("partition orientation", not wrong, f"{wrong if wrong else 'all R0'}")
    part_width, part_height = masters["mxu_part"]["size"]
    xs = [part["x"] for part in parts]
    ys = {part["y"] for part in parts}
    report.judge("partition row", len(ys) == 1 and xs == sorted(xs) and len(set(xs)) == len(xs),
                 f"origins x {', '.join(f'{x:.3f}' for x in xs)}, y {', '.join(f'{y:.3f}' for y in sorted(ys))}")

    # CHANNELS
    part_bottom = min(ys)
    part_top = max(ys) + part_height
    channels = [("north channel", die_top - part_top), ("south channel", part_bottom - die_bottom),
                ("west end gap", xs[0] - die_left), ("east end gap", die_right - xs[-1] - part_width)]
    for index in range(len(parts) - 1):
        if index == HALF_COUNT - 1:
            continue
        channels.append((f"gap {PARTITIONS[index]} to {PARTITIONS[index + 1]}",
                         xs[index + 1] - xs[index] - part_width))
    for name, size in channels:
        report.judge(name, 0 <= size <= CHANNEL_LIMIT, f"{size:.3f} um, at most {CHANNEL_LIMIT:.0f}")

    # CENTRE
    # The centre region is the fence of the top's logic, between the two
    # halves and a gap from each.
    gap = float(outline["part_gap"])
    between = (xs[HALF_COUNT - 1] + part_width, xs[HALF_COUNT])
    centre = design["regions"].get("centre")
    if centre is None:
        report.judge("centre region", False, "the DEF has no region named centre")
        return None
    left, bottom, right, top = centre
    report.judge("centre region", between[0] + gap - 0.1 <= left < right <= between[1] - gap + 0.1
                 and part_bottom <= bottom < top <= part_top,
                 f"{left:.3f} to {right:.3f} by {bottom:.3f} to {top:.3f}, between the halves at "
                 f"{between[0]:.3f} and {between[1]:.3f} with {gap:.1f} um gaps")
    used = 0.0
    count = 0
    for part in design["components"]:
        master = masters[part["master"]]
        if master["class"] != "CORE" or part["x"] is None or PHYSICAL_CELL.match(part["master"]):
            continue
        cell_width, cell_height = master["size"]
        middle_x = part["x"] + cell_width / 2
        middle_y = part["y"] + cell_height / 2
        if left <= middle_x < right and bottom <= middle_y < top:
            used += cell_width * cell_height
            count += 1
    area = (right - left) * (top - bottom)
    setting = float(outline["centre_utilisation"])
    report.judge("centre utilisation setting", setting == CENTRE_UTILISATION,
                 f"{setting:.2f}, target {CENTRE_UTILISATION:.2f}")
    low, high = CENTRE_BAND
    report.judge("centre utilisation placed", low <= used / area <= high,
                 f"{100 * used / area:.1f}% ({count} cells, {used:.1f} of {area:.1f} um2), "
                 f"band {100 * low:.0f}% to {100 * high:.0f}%")
    return {"xs": xs, "part_width": part_width, "part_bottom": part_bottom, "part_top": part_top,
            "centre": (left, right)}


def check_pins(report, design, settings, plan):
    die_left, die_bottom, die_right, die_top = design["die"]

    def side_of(pin):
        if pin["x"] is None:
            return "unplaced"
        if abs(pin["y"] - die_top) < EDGE_TOLERANCE:
            return "north"
        if abs(pin["y"] - die_bottom) < EDGE_TOLERANCE:
            return "south"
        if abs(pin["x"] - die_left) < EDGE_TOLERANCE:
            return "west"
        if abs(pin["x"] - die_right) < EDGE_TOLERANCE:
            return "east"
        return "inside"

    def bit_of(pin):
        found = re.search(r"\[(\d+)\]$", pin["name"])
        return int(found.group(1)) if found else None

    pins = [pin for pin in design["pins"] if not pin["special"]]
    claimed = set()

    # A span is along the edge: x on the north and south edges, y on the west.
    def rule(name, members, side, span):
        claimed.update(pin["name"] for pin in members)
        axis = "y" if side == "west" else "x"
        wrong = [pin["name"] for pin in members if side_of(pin) != side or
                 not span[0] - EDGE_TOLERANCE <= pin[axis] <= span[1] + EDGE_TOLERANCE]
        extent = ""
        if members:
            extent = f", placed from {min(pin[axis] for pin in members):.2f} to {max(pin[axis] for pin in members):.2f}"
        report.judge(name, members and not wrong,
                     f"{len(members)} pins on the {side} edge within {axis} {span[0]:.2f} to {span[1]:.2f}{extent}, "
                     f"{len(wrong)} elsewhere {wrong[:3]}")

    def named(*patterns):
        return [pin for pin in pins if any(fnmatch.fnmatchcase(pin["name"].split("[")[0], pattern)
                                           for pattern in patterns)]

    if not plan:
        report.judge("pin sides", False, "the partitions and the centre region were not found")
        return

    # WEIGHTS, NORTH
    centre_x = sum(plan["centre"]) / 2
    span = float(settings["weight_pin_span"])
    rule("pins wt_* north of the centre", named("wt_*"), "north", (centre_x - span / 2, centre_x + span / 2))
    data = [pin for pin in named("wt_data") if pin["x"] is not None]
    low = [pin["x"] for pin in data if bit_of(pin) < 128]
    high = [pin["x"] for pin in data if bit_of(pin) >= 128]
    report.judge("pins wt_data[127:0] west of wt_data[255:128]",
                 len(low) == 128 and len(high) == 128 and max(low) < min(high),
                 f"low half to {max(low, default=0):.2f}, high half from {min(high, default=0):.2f}")

    # STREAMS AND SCAN, SOUTH
    streams = named("act_*", "res_*")
    rule("pins act_* and res_* below the centre", streams, "south", plan["centre"])
    act = [pin["x"] for pin in streams if pin["name"].startswith("act_") and pin["x"] is not None]
    res = [pin["x"] for pin in streams if pin["name"].startswith("res_") and pin["x"] is not None]
    report.judge("pins act_* west of res_*", act and res and max(act) < min(res),
                 f"act_* to {max(act, default=0):.2f}, res_* from {min(res, default=0):.2f}")
    scan = named("scan_in", "scan_out")
    for index, name in enumerate(PARTITIONS):
        first = SCAN_BITS_A_PARTITION * index
        members = [pin for pin in scan if first <= bit_of(pin) < first + SCAN_BITS_A_PARTITION]
        x = plan["xs"][index]
        rule(f"pins scan_*[{first + SCAN_BITS_A_PARTITION - 1}:{first}] below {name}", members, "south",
             (x, x + plan["part_width"]))
    members = [pin for pin in scan if bit_of(pin) in TOP_CHAINS]
    rule(f"pins scan_*[{TOP_CHAINS[-1]}:{TOP_CHAINS[0]}] below the centre", members, "south", plan["centre"])

    # CLOCKS, RESETS, TEST AND RING, WEST
    # The core's clock, reset and test controls enter at the height of the
    # south channel, and the ring's ports at the height of the north channel.
    rule("pins clk, rst_n, scan_en and scan_mode west at the south channel",
         named(*SOUTH_CHANNEL_PINS), "west", (die_bottom, plan["part_bottom"]))
    rule("pins ring_* west at the north channel", named("ring_*"), "west", (plan["part_top"], die_top))
    unclaimed = [pin["name"] for pin in pins if pin["name"] not in claimed]
    report.judge("pins without a planned side", not unclaimed, f"{len(pins)} signal pins, unclaimed {unclaimed[:5]}")


def check_layers(report, design, settings, routed):
    for name in ("signal_layers", "clock_layers"):
        top = settings[name].split("-")[-1]
        report.judge(f"{name} setting", layer_number(top) <= layer_number(TOP_LAYER),
                     f"{settings[name]}, at most {TOP_LAYER}")
    pin_layers = settings["pin_layers"].split()
    report.judge("pin_layers setting", all(layer_number(layer) <= layer_number(TOP_LAYER) for layer in pin_layers),
                 f"{pin_layers}, at most {TOP_LAYER}")
    layers = sorted({layer for pin in design["pins"] if not pin["special"] for layer in pin["layers"]})
    report.judge("signal pin layers",
                 layers and all(layer_number(layer) <= layer_number(TOP_LAYER) for layer in layers), f"{layers}")
    if routed:
        wires = sorted(design["net_layers"], key=layer_number)
        high = [layer for layer in wires if layer_number(layer) > layer_number(TOP_LAYER)]
        report.judge("signal wire layers", wires and not high,
                     f"{wires}, above {TOP_LAYER}: {high}" if wires else "no routed signal wires")


def vt_shares(components, masters):
    counts = {"L": 0, "SL": 0, "R": 0}
    other = []
    for part in components:
        master = part["master"]
        if masters.get(master, {}).get("class") not in ("CORE", None) or PHYSICAL_CELL.match(master):
            continue
        found = VT_SUFFIX.search(master)
        if found:
            counts[found.group(1)] += 1
        else:
            other.append(master)
    return counts, other


def check_vt(report, design, part_design, part_source, masters):
    """Logic cells only: taps, fill and decaps carry no function."""
    top, top_other = vt_shares(design["components"], masters)
    levels = [("mxu_top", top, top_other, "")]
    if part_design:
        part, part_other = vt_shares(part_design["components"], masters)
        levels.append(("mxu_part", part, part_other, f"in {Path(part_source).name}, "))
        chip = {vt: top[vt] + len(PARTITIONS) * part[vt] for vt in top}
        levels.append(("the chip", chip, [], f"the top and {len(PARTITIONS)} partitions, "))
    else:
        report.judge("Vt mix of mxu_part", False, "no partition DEF given")
    for name, counts, other, source in levels:
        total = sum(counts.values())
        shares = {vt: counts[vt] / total if total else 0.0 for vt in counts}
        report.judge(f"Vt mix of {name}", total and shares["SL"] <= SLVT_LIMIT and not other,
                     f"{source}{total} cells, LVT {100 * shares['L']:.1f}%, SLVT {100 * shares['SL']:.1f}%, "
                     f"RVT {100 * shares['R']:.1f}%, SLVT at most {100 * SLVT_LIMIT:.0f}%"
                     + (f", without a Vt {sorted(set(other))[:3]}" if other else ""))
        report.judge(f"RVT cells in {name}", counts["R"] == 0, f"{counts['R']}, none allowed")


def read_chain_record(path):
    lines = Path(path).read_text().splitlines()
    header = lines[0].split("\t") if lines else []
    if header[:5] != ["chain", "scan_in", "scan_out", "clock", "flops"]:
        raise SystemExit(f"{path}: not a chain record")
    record = {}
    for line in lines[1:]:
        fields = line.split("\t")
        record[int(fields[0])] = int(fields[4])
    return record


def check_chains(report, netlist, record):
    lengths = sorted(record.values())
    report.judge("chain record", sorted(record) == list(TOP_CHAINS) and lengths[-1] <= CHAIN_LIMIT,
                 f"{len(record)} chains {min(record)} to {max(record)}, {sum(lengths)} flops, "
                 f"longest {lengths[-1]}, at most {CHAIN_LIMIT}")

    # TRACE
    # From each scan input, through buffers and inverters, to the one SI pin
    # or the scan output that the link reaches.
    scan_input_pins = {}
    for index, inst in enumerate(netlist.instances):
        if REGISTER.match(inst["master"]) and "SI" in inst["pins"]:
            scan_input_pins[index] = inst

    scan_outputs = {netlist.find(f"scan_out[{bit}]"): bit for bit in TOP_CHAINS}

    def next_stop(net):
        stops = []
        seen = {net}
        queue = deque([net])
        while queue:
            current = queue.popleft()
            for index, pin, _ in netlist.loads.get(current, []):
                inst = netlist.instances[index]
                if pin == "SI" and index in scan_input_pins:
                    stops.append(("flop", index))
                elif pin == "A" and LINK_CELL.match(inst["master"]):
                    for output in netlist.outputs[index]:
                        if output not in seen:
                            seen.add(output)
                            queue.append(output)
        return stops + [("port", scan_outputs[net]) for net in seen if net in scan_outputs]

    traced = {}
    problems = []
    on_chain = set()
    for bit in TOP_CHAINS:
        net = netlist.find(f"scan_in[{bit}]")
        flops = 0
        while True:
            stops = next_stop(net)
            if len(stops) != 1:
                problems.append(f"chain {bit} after {flops} flops reaches {len(stops)} stops")
                break
            kind, target = stops[0]
            if kind == "port":
                if target != bit:
                    problems.append(f"chain {bit} ends on scan_out[{target}]")
                break
            if target in on_chain:
                problems.append(f"chain {bit} loops at {netlist.instances[target]['name']}")
                break
            on_chain.add(target)
            flops += 1
            outputs = netlist.outputs[target]
            if len(outputs) != 1:
                problems.append(f"flop {netlist.instances[target]['name']} has {len(outputs)} outputs")
                break
            net = outputs[0]
        traced[bit] = flops
    off_chain = [inst["name"] for index, inst in scan_input_pins.items() if index not in on_chain]
    mismatched = [f"{bit}: {traced[bit]} traced, {record.get(bit)} recorded" for bit in traced
                  if traced[bit] != record.get(bit)]
    longest = max(traced.values(), default=0)
    faults = problems + mismatched + [f"{name} is on no chain" for name in off_chain]
    report.judge("chains traced", not faults and longest <= CHAIN_LIMIT,
                 f"{len(traced)} chains, {sum(traced.values())} of {len(scan_input_pins)} scan flops, longest "
                 f"{longest}, at most {CHAIN_LIMIT}"
                 + (f"; {len(faults)} faults, such as {faults[:3]}" if faults else ""))


def check_broadcast(report, netlist, masters):
    """Counts the registers on every path from the broadcast register to the
    partitions' bc_* pins. Scan inputs and clock gates end a path, because
    neither carries the broadcast in functional use."""
    instances = netlist.instances
    sources = [index for index, inst in enumerate(instances)
               if module_of(inst["name"]) == BROADCAST and REGISTER.match(inst["master"])]
    part_pins = sorted(pin for pin in masters["mxu_part"]["pins"] if pin.startswith("bc_"))
    queue = deque()
    seen = set()

    def push(net, count, stage):
        state = (net, count, stage)
        if state not in seen:
            seen.add(state)
            queue.append(state)

    for index in sources:
        for net in netlist.outputs[index]:
            push(net, 0, None)
    reached = defaultdict(set)
    while queue:
        net, count, stage = queue.popleft()
        for index, pin, bit in netlist.loads.get(net, []):
            inst = instances[index]
            master = inst["master"]
            if master == "mxu_part":
                if pin.startswith("bc_"):
                    reached[(inst["name"], pin, bit)].add((count, stage))
            elif REGISTER.match(master):
                if pin != "D" or index in sources:
                    continue
                later = min(count + 1, 2)
                for output in netlist.outputs[index]:
                    push(output, later, module_of(inst["name"]) if later == 1 else None)
            elif CLOCK_GATE.match(master) or masters[master]["class"] != "CORE":
                continue
            else:
                for output in netlist.outputs[index]:
                    push(output, count, stage)

    widths = defaultdict(int)
    for inst in instances:
        if inst["master"] == "mxu_part":
            for pin in part_pins:
                widths[(inst["name"], pin)] = len(inst["pins"].get(pin, []))
    problems = []
    total = 0
    for name in PARTITIONS:
        expected = SOUTH_STAGES[0] if PARTITIONS.index(name) < HALF_COUNT else SOUTH_STAGES[1]
        for pin in part_pins:
            width = widths.get((name, pin), 0)
            if width == 0:
                problems.append(f"{name} {pin} is not connected")
            for bit in range(width):
                total += 1
                paths = reached.get((name, pin, bit), set())
                label = f"{name} {pin}[{bit}]"
                if not paths:
                    problems.append(f"{label} is not reached from the broadcast register")
                for count, stage in paths:
                    if count != 1:
                        problems.append(f"{label} has a path through {'no' if count == 0 else 'two or more'} registers")
                    elif stage != expected:
                        problems.append(f"{label} is registered in {stage}, not {expected}")
    report.judge("broadcast stages", sources and not problems,
                 f"{len(sources)} broadcast flops, {total} bc_* pin bits of {len(PARTITIONS)} partitions, target one "
                 f"register on every path, in {SOUTH_STAGES[0]} for the west half and {SOUTH_STAGES[1]} for the east"
                 + (f"; {len(problems)} faults, such as {problems[:3]}" if problems else ""))


# Files are read once a run, so the bad inputs read only their broken copy.
PARSED = {}


def parsed(reader, *key):
    if key not in PARSED:
        PARSED[key] = reader(*key)
    return PARSED[key]


def run_checks(args):
    masters = parsed(read_masters, tuple(args.lef))
    settings = read_settings(args.setup)
    outline = read_settings(args.outline)
    design = parsed(read_def, args.def_file)
    part_design = parsed(read_def, args.part_def) if args.part_def else None
    unknown = sorted({part["master"] for part in design["components"] if part["master"] not in masters})
    if unknown:
        raise SystemExit(f"no LEF for {', '.join(unknown[:5])}")

    report = Report()
    plan = check_floorplan(report, design, masters, outline)
    check_pins(report, design, settings, plan)
    check_layers(report, design, settings, args.routed)
    check_vt(report, design, part_design, args.part_def, masters)
    netlist = parsed(Netlist, args.netlist, "mxu_top")
    netlist.connect(masters)
    check_chains(report, netlist, read_chain_record(args.chains))
    check_broadcast(report, netlist, masters)
    return report


# BAD INPUTS
# Each copy breaks one target, and the check named with it must fail on it.
def bad_def(text, kind):
    if kind == "flipped partition":
        return re.sub(r"(- u_part3 mxu_part \+ \w+ \( -?\d+ -?\d+ \)) N ;", r"\1 FN ;", text, count=1)
    if kind == "partitions out of order":
        first = re.search(r"- u_part1 mxu_part \+ \w+ \( (-?\d+) ", text)
        second = re.search(r"- u_part2 mxu_part \+ \w+ \( (-?\d+) ", text)
        text = text[:first.start(1)] + second.group(1) + text[first.end(1):]
        second = re.search(r"- u_part2 mxu_part \+ \w+ \( (-?\d+) ", text)
        return text[:second.start(1)] + first.group(1) + text[second.end(1):]
    if kind == "wide end gap":
        found = re.search(r"- u_part0 mxu_part \+ \w+ \( (-?\d+) ", text)
        return text[:found.start(1)] + str(int(found.group(1)) + 6000) + text[found.end(1):]
    if kind == "stretched die":
        found = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) ", text, re.M)
        return text[:found.start(3)] + str(int(int(found.group(3)) * 1.01)) + text[found.end(3):]
    if kind == "widened centre":
        found = re.search(r"^    - centre \( (-?\d+) (-?\d+) \) \( (-?\d+) ", text, re.M)
        return text[:found.start(1)] + str(int(found.group(1)) - 5000) + text[found.end(1):found.start(3)] \
            + str(int(found.group(3)) + 5000) + text[found.end(3):]
    if kind == "pin on the wrong edge":
        found = re.search(r"^    - wt_valid \+ NET.*?\+ PLACED \( (-?\d+) (-?\d+) \)", text, re.M | re.S)
        return text[:found.start(1)] + "42 80000" + text[found.end(2):]
    if kind == "reset pin beside the ring":
        found = re.search(r"^    - rst_n \+ NET.*?\+ PLACED \( (-?\d+) (-?\d+) \)", text, re.M | re.S)
        return text[:found.start(2)] + "146000" + text[found.end(2):]
    if kind == "scan pin below another partition":
        found = re.search(r"^    - scan_out\[5\] \+ NET.*?\+ PLACED \( (-?\d+) (-?\d+) \)", text, re.M | re.S)
        return text[:found.start(1)] + str(int(found.group(1)) + 300000) + text[found.end(1):]
    if kind == "wire on M8":
        found = re.search(r"^NETS \d+ ;\n    - (\S+)(.*?)( ;\n)", text, re.M | re.S)
        return text[:found.end(2)] + "\n      + ROUTED M8 ( 1000 1000 ) ( 2000 * )" + text[found.start(3):]
    if kind == "SLVT cells":
        counter = [0]

        def swap(found):
            counter[0] += 1
            return found.group(1) + ("_ASAP7_75t_SL" if counter[0] % 2 else "_ASAP7_75t_L")
        return re.sub(r"^(    - \S+ (?!TAPCELL|FILLER|DECAP)\w+)_ASAP7_75t_L(?= )", swap, text, flags=re.M)
    raise SystemExit(f"no bad DEF {kind}")


def bad_setup(text, kind):
    return re.sub(r"^set signal_layers M2-M7", "set signal_layers M2-M8", text, count=1, flags=re.M)


def bad_chains(text, kind):
    return re.sub(r"^(128\t[^\t]*\t[^\t]*\t[^\t]*\t)\d+", r"\g<1>301", text, count=1, flags=re.M)


def bad_netlist(text, kind):
    """Replaces the west south stage's register of bc_act[0] by an inverter
    from its D to its QN, so the broadcast reaches u_part0 to u_part3 with no
    register."""
    found = re.search(r"(\w+) \\u_south_west\.bc_act\[0\]\S* +\((.*?)\);", text, re.S)
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", found.group(2)))
    inverter = f"INVx1_ASAP7_75t_L stage_bypass (.A({pins['D']}), .Y({pins['QN']}));"
    return text[:found.start()] + inverter + text[found.end():]


BAD_INPUTS = [
    ("stretched die", "def_file", bad_def, "die aspect"),
    ("flipped partition", "def_file", bad_def, "partition orientation"),
    ("partitions out of order", "def_file", bad_def, "partition row"),
    ("wide end gap", "def_file", bad_def, "west end gap"),
    ("widened centre", "def_file", bad_def, "centre utilisation placed"),
    ("pin on the wrong edge", "def_file", bad_def, "pins wt_* north of the centre"),
    ("scan pin below another partition", "def_file", bad_def, "pins scan_*[15:0] below u_part0"),
    ("reset pin beside the ring", "def_file", bad_def,
     "pins clk, rst_n, scan_en and scan_mode west at the south channel"),
    ("signal layers to M8", "setup", bad_setup, "signal_layers setting"),
    ("wire on M8", "def_file", bad_def, "signal wire layers"),
    ("SLVT cells", "def_file", bad_def, "Vt mix of mxu_top"),
    ("chain of 301 flops", "chains", bad_chains, "chain record"),
    ("channel stage bypassed", "netlist", bad_netlist, "broadcast stages"),
]


def run_bad_inputs(args):
    folder = Path(args.bad_inputs)
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    # A check that already fails on the good inputs shows nothing.
    baseline = set(run_checks(args).failed())
    missed = 0
    for kind, field, breaker, check in BAD_INPUTS:
        start = time.time()
        source = Path(getattr(args, field))
        text = source.read_text()
        try:
            broken = breaker(text, kind)
        except (AttributeError, KeyError):
            broken = text
        if broken == text:
            raise SystemExit(f"the bad input {kind} could not be made from {source}")
        copy = folder / f"{kind.replace(' ', '_')}{source.suffix}"
        copy.write_text(broken)
        bad = argparse.Namespace(**vars(args))
        setattr(bad, field, str(copy))
        bad.routed = args.routed or kind == "wire on M8"
        report = run_checks(bad)
        (folder / f"{copy.stem}.txt").write_text(report.text() + "\n")
        caught = check in report.failed() and check not in baseline
        missed += not caught
        detail = next((f"{'PASS' if passed else 'FAIL'} {name}: {text}" for passed, name, text in report.results
                       if name == check), f"{check} not run")
        verdict = "CAUGHT" if caught else "FAILS ALREADY" if check in baseline else "MISSED"
        print(f"{verdict} {kind}: {detail} ({len(report.failed())} checks failed, {time.time() - start:.1f} s)")
    print(f"{len(BAD_INPUTS) - missed} of {len(BAD_INPUTS)} bad inputs caught")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--part-def", help="the partition's DEF, for its Vt mix")
    parser.add_argument("--netlist", required=True, help="the top's netlist of the same stage")
    parser.add_argument("--chains", required=True, help="the stitching's chain record")
    parser.add_argument("--setup", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--routed", action="store_true", help="the DEF is routed, so its wires are checked")
    parser.add_argument("--bad-inputs", metavar="FOLDER",
                        help="check a broken copy of the inputs for each target instead, in FOLDER")
    args = parser.parse_args()
    if args.bad_inputs:
        return run_bad_inputs(args)
    report = run_checks(args)
    print(report.text())
    return 1 if report.failed() else 0


if __name__ == "__main__":
    sys.exit(main())
