#!/usr/bin/env python3
"""Count a routed level's hold delay cells by what they delay: the SRAMs'
inputs, the inputs from one interface's ports, the ring's or the core's scan
links, other functional paths, or more than one of these. With the power
report of sign-off, each class's power and its share of the level's logic
power are given too, as estimates."""
import argparse
import re
from pathlib import Path

RING_CLOCK = "ring_clk"
CORE_CLOCK = "clk"
MIXED_SHOWN = 5
FUNCTIONAL = "functional"
MORE = "more than one"
SRAM_INPUT = "SRAM input"

# A delay cell is any HB cell, wherever it came from, and any buffer named
# hold<N>, the name hold repair gives the buffers it inserts.
DELAY_MASTER = re.compile(r"^HB\w*_ASAP7_75t_\w+$")
HOLD_BUFFER_NAME = re.compile(r"^hold\d+$")

BUFFER_MASTER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER_MASTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
CLOCK_GATE_MASTER = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
SCAN_FLOP_MASTER = re.compile(r"^SDF[HL]x\w*_ASAP7_75t_\w+$")
# Cells whose outputs start a path: flops, latches, clock gates, ties and
# blocks. The fan-in of a delay cell is traced back through every other cell.
START_MASTER = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|TIE)\w*_ASAP7_75t_\w+$")
SRAM_MASTER = re.compile(r"^fakeram")
BLOCK_SCAN_IN = "scan_in"
SCAN_OUT_PORT = "scan_out"

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{},.;:=\#])
""", re.X | re.S)


class NetlistError(Exception):
    pass


# LEF
def read_lefs(paths):
    """Size, class and signal pins of every macro; a bus pin is listed by
    its base name with the indices found."""
    macros = {}
    for path in paths:
        if not Path(path).is_file():
            raise SystemExit(f"no LEF file {path}")
        macro = pin = None
        definitions = False
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            words = line.split()
            if not words:
                continue
            # Property definitions name the kind of object, MACRO too.
            if words[0] == "PROPERTYDEFINITIONS":
                definitions = True
            elif words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                definitions = False
            elif definitions:
                continue
            elif words[0] == "MACRO":
                macro = {"size": None, "class": None, "pins": {}, "file": path}
                if words[1] in macros:
                    raise SystemExit(f"{path}:{number}: macro {words[1]} is also in {macros[words[1]]['file']}")
                macros[words[1]] = macro
                name = words[1]
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise SystemExit(f"{path}:{number}: SIZE not understood: {line.strip()}")
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1].rstrip(";")
            elif words[0] == "END" and pin is not None and words[1:] == [pin["name"]]:
                add_pin(macro, pin, f"{path}:{number}")
                pin = None
            elif words[0] == "END" and words[1:] == [name]:
                macro = None
    return macros


def add_pin(macro, pin, where):
    if pin["use"] in ("POWER", "GROUND"):
        return
    if pin["direction"] not in ("INPUT", "OUTPUT"):
        raise SystemExit(f"{where}: pin {pin['name']} has direction {pin['direction']}, not INPUT or OUTPUT")
    found = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
    base, index = (found.group(1), int(found.group(2))) if found else (pin["name"], None)
    if base not in macro["pins"]:
        macro["pins"][base] = {"direction": pin["direction"], "indices": []}
    elif index is None or not macro["pins"][base]["indices"] or macro["pins"][base]["direction"] != pin["direction"]:
        raise SystemExit(f"{where}: pin {pin['name']} clashes with another pin {base}")
    if index is not None:
        macro["pins"][base]["indices"].append(index)


# NETLIST
def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        found = TOKEN.match(text, position)
        if not found:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: unexpected text {text[position:position + 30]!r}")
        kind = found.lastgroup
        if kind not in ("space", "comment"):
            tokens.append((kind, found.group(), position))
        position = found.end()
    return tokens


class Parser:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.tokens = tokenize(text, path)
        self.at = 0

    def fail(self, message):
        position = self.tokens[min(self.at, len(self.tokens) - 1)][2] if self.tokens else 0
        line = self.text.count("\n", 0, position) + 1
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.at][1] if self.at < len(self.tokens) else None

    def take(self, expected=None, kind=None):
        if self.at >= len(self.tokens):
            self.fail(f"the netlist ends early, expecting {expected or kind}")
        token_kind, value, _ = self.tokens[self.at]
        if expected is not None and value != expected:
            self.fail(f"expecting {expected!r}, found {value!r}")
        if kind is not None and token_kind not in kind:
            self.fail(f"expecting a {' or '.join(kind)}, found {value!r}")
        self.at += 1
        return value

    def identifier(self):
        return self.take(kind=("name", "escaped"))

    def number(self):
        return int(self.take(kind=("number",)))

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def modules(self):
        modules = {}
        while self.at < len(self.tokens):
            self.take("module")
            name = self.identifier()
            modules[name] = self.module(name)
        return modules

    def module(self, name):
        module = {"ports": [], "directions": {}, "ranges": {}, "instances": [], "assigns": []}
        self.take("(")
        while self.peek() != ")":
            module["ports"].append(self.identifier())
            if self.peek() != ")":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            keyword = self.peek()
            if keyword is None:
                self.fail(f"module {name} has no endmodule")
            if keyword == "endmodule":
                self.take()
                break
            if keyword in ("input", "output", "inout", "wire"):
                self.take()
                bits = self.range()
                for net in self.names():
                    if bits:
                        module["ranges"][net] = bits
                    if keyword != "wire":
                        module["directions"][net] = keyword
            elif keyword == "assign":
                self.take()
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    self.fail(f"assign of {len(source)} bits to {len(target)}")
                module["assigns"].extend(zip(target, source))
            else:
                module["instances"].append(self.instance(module))
        undeclared = [port for port in module["ports"] if port not in module["directions"]]
        if undeclared:
            self.fail(f"ports of {name} without a direction: {undeclared[:5]}")
        return module

    def names(self):
        names = [self.identifier()]
        while self.peek() == ",":
            self.take(",")
            names.append(self.identifier())
        self.take(";")
        return names

    def instance(self, module):
        master = self.take(kind=("name", "escaped"))
        if self.peek() == "#":
            self.fail(f"parameters on an instance of {master} are not read")
        name = self.identifier().lstrip("\\")
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() != ".":
                self.fail(f"instance {name} of {master}: expecting a connection by pin name, found {self.peek()!r}")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() != ")":
                self.take(",")
        self.take(")")
        self.take(";")
        return {"name": name, "master": master, "pins": pins}

    def expression(self, module):
        """Bits of a connection, most significant first; None for a constant bit."""
        if self.peek() == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if self.at < len(self.tokens) and self.tokens[self.at][0] == "constant":
            value = self.take()
            width = value.split("'")[0]
            if not width:
                self.fail(f"constant {value} has no width")
            return [None] * int(width)
        net = self.identifier()
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            low = high
            if self.peek() == ":":
                self.take(":")
                low = self.number()
            self.take("]")
            return [f"{net}[{index}]" for index in span(high, low)]
        if net in module["ranges"]:
            return [f"{net}[{index}]" for index in span(*module["ranges"][net])]
        return [net]


def span(high, low):
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


# CONNECTIVITY
class Design:
    def __init__(self, module, macros):
        self.macros = macros
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.alias = {}
        for target, source in module["assigns"]:
            if target is None:
                raise NetlistError("an assign to a constant")
            self.join(target, source)

        for port in module["ports"]:
            direction = module["directions"][port]
            if direction == "inout":
                raise NetlistError(f"port {port} is an inout")
            bits = [f"{port}[{index}]" for index in span(*module["ranges"][port])] \
                if port in module["ranges"] else [port]
            for bit in bits:
                end = ("port", bit, direction)
                if direction == "input":
                    self.drive(bit, end)
                else:
                    self.loads.setdefault(self.find(bit), []).append(end)

        for instance in module["instances"]:
            name, master = instance["name"], instance["master"]
            if name in self.instances:
                raise NetlistError(f"instance {name} appears twice")
            if master not in macros:
                raise NetlistError(f"instance {name}: no LEF macro {master}")
            if macros[master]["size"] is None:
                raise NetlistError(f"LEF macro {master} has no SIZE")
            pins = {}
            for pin, bits in instance["pins"].items():
                lef_pin = macros[master]["pins"].get(pin)
                if lef_pin is None:
                    raise NetlistError(f"instance {name}: {master} has no signal pin {pin}")
                if not bits:
                    continue
                if lef_pin["indices"]:
                    indices = sorted(lef_pin["indices"], reverse=True)
                    if len(bits) != len(indices):
                        raise NetlistError(f"instance {name}: {len(bits)} bits on pin {pin} of {len(indices)}")
                    names = [f"{pin}[{index}]" for index in indices]
                else:
                    if len(bits) != 1:
                        raise NetlistError(f"instance {name}: {len(bits)} bits on the one-bit pin {pin}")
                    names = [pin]
                for pin_bit, net in zip(names, bits):
                    if net is None:
                        continue
                    pins[pin_bit] = self.find(net)
                    end = ("pin", name, pin_bit)
                    if lef_pin["direction"] == "OUTPUT":
                        self.drive(net, end)
                    else:
                        self.loads.setdefault(self.find(net), []).append(end)
            self.instances[name] = {"master": master, "pins": pins}
        self.clock_of_net = {}

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, target, source):
        if source is None:
            self.drive(target, ("constant", None, None))
            return
        target, source = self.find(target), self.find(source)
        if target != source:
            self.alias[target] = source

    def drive(self, net, end):
        net = self.find(net)
        if net in self.drivers and self.drivers[net] != end:
            raise NetlistError(f"net {net} has two drivers: {describe(self.drivers[net])} and {describe(end)}")
        self.drivers[net] = end

    def pin_of(self, name, direction):
        instance = self.instances[name]
        found = [pin for pin in instance["pins"]
                 if self.macros[instance["master"]]["pins"][re.sub(r"\[\d+\]$", "", pin)]["direction"] == direction]
        if len(found) != 1:
            raise NetlistError(f"instance {name} ({instance['master']}) has {len(found)} connected "
                               f"{direction.lower()} pins, not one")
        return found[0]

    def clock(self, flop):
        """The top port whose clock reaches a flop, through buffers,
        inverters and clock gates."""
        net = self.instances[flop]["pins"].get("CLK")
        if net is None:
            raise NetlistError(f"flop {flop} has no clock net")
        path = []
        while net not in self.clock_of_net:
            path.append(net)
            if len(path) > 1000:
                raise NetlistError(f"the clock of flop {flop} loops through {path[-1]}")
            end = self.drivers.get(net)
            if end is None:
                raise NetlistError(f"clock net {net} of flop {flop} has no driver")
            kind, name, _ = end
            if kind == "port":
                self.clock_of_net[net] = name
                break
            if kind != "pin":
                raise NetlistError(f"clock net {net} of flop {flop} is tied off")
            master = self.instances[name]["master"]
            if BUFFER_MASTER.match(master) or INVERTER_MASTER.match(master):
                net = self.instances[name]["pins"][self.pin_of(name, "INPUT")]
            elif CLOCK_GATE_MASTER.match(master):
                net = self.instances[name]["pins"]["CLK"]
            else:
                raise NetlistError(f"the clock of flop {flop} passes through {name} ({master}), "
                                   "not a buffer, inverter or clock gate")
        port = self.clock_of_net[net]
        for passed in path:
            self.clock_of_net[passed] = port
        return port

    def launching_clock(self, net):
        """The clock of the scan flop that drives a net through buffers and
        inverters; None for any other driver."""
        for _ in range(1000):
            end = self.drivers.get(net)
            if end is None:
                raise NetlistError(f"net {net} has no driver")
            kind, name, _ = end
            if kind != "pin":
                return None
            master = self.instances[name]["master"]
            if BUFFER_MASTER.match(master) or INVERTER_MASTER.match(master):
                net = self.instances[name]["pins"][self.pin_of(name, "INPUT")]
            elif SCAN_FLOP_MASTER.match(master):
                return self.clock(name)
            else:
                return None
        raise NetlistError(f"the buffers before net {net} loop")

    def sink_class(self, end):
        """What a load of a delay cell is: a scan link of one clock, an SRAM
        input, or a functional end point (a register, a block's input or an
        output port)."""
        kind, name, pin = end
        if kind == "port":
            if re.sub(r"\[\d+\]$", "", name) != SCAN_OUT_PORT:
                return FUNCTIONAL
            # The ring's chain also ends at a scan_out port, so a port counts
            # by the clock of the flop that drives it.
            if self.launching_clock(self.find(name)) == RING_CLOCK:
                return "ring scan link"
            return "core scan link"
        master = self.instances[name]["master"]
        if SCAN_FLOP_MASTER.match(master) and pin == "SI":
            clock = self.clock(name)
            if clock == RING_CLOCK:
                return "ring scan link"
            if clock == CORE_CLOCK:
                return "core scan link"
            raise NetlistError(f"scan flop {name} is clocked from port {clock}, neither {RING_CLOCK} nor {CORE_CLOCK}")
        if self.macros[master]["class"] == "BLOCK":
            if SRAM_MASTER.match(master):
                return SRAM_INPUT
            if re.sub(r"\[\d+\]$", "", pin) == BLOCK_SCAN_IN:
                return "core scan link"
        return FUNCTIONAL

    def end_kind(self, end):
        """The kind of a functional end point, for the table of start and
        end points."""
        kind, name, pin = end
        if kind == "port":
            return f"output port {interface(name)}"
        master = self.instances[name]["master"]
        if self.macros[master]["class"] == "BLOCK":
            return "SRAM" if SRAM_MASTER.match(master) else "partition input"
        return "register"

    def start_kinds(self, net, memo):
        """The start points of a net's fan-in, by kind: an input port's
        interface, a register, an SRAM, a partition's output or a tie."""
        net = self.find(net)
        if net in memo:
            if memo[net] is None:
                raise NetlistError(f"the logic before net {net} loops")
            return memo[net]
        memo[net] = None
        end = self.drivers.get(net)
        if end is None:
            raise NetlistError(f"net {net} has no driver")
        kind, name, _ = end
        if kind == "port":
            found = {f"input port {interface(name)}"}
        elif kind == "constant":
            found = {"tie"}
        else:
            master = self.instances[name]["master"]
            if self.macros[master]["class"] == "BLOCK":
                found = {"SRAM" if SRAM_MASTER.match(master) else "partition output"}
            elif START_MASTER.match(master):
                found = {"tie"} if master.startswith("TIE") else {"register"}
            else:
                found = set()
                for pin, bit in self.instances[name]["pins"].items():
                    lef_pin = self.macros[master]["pins"][re.sub(r"\[\d+\]$", "", pin)]
                    if lef_pin["direction"] == "INPUT":
                        found |= self.start_kinds(bit, memo)
        memo[net] = frozenset(found)
        return memo[net]

    def sinks(self, start):
        """The loads that a cell's output reaches through buffers, delay
        cells and inverters, each with the chain of cells that leads to it.
        An inverter can carry a flop's output to the next flop's SI and to
        logic at once, as a buffer can."""
        found = []
        stack = [(self.instances[start]["pins"][self.pin_of(start, "OUTPUT")], [start])]
        seen = set()
        while stack:
            net, chain = stack.pop()
            if net in seen:
                raise NetlistError(f"the buffers after {start} loop back to net {net}")
            seen.add(net)
            loads = self.loads.get(net, [])
            if not loads:
                raise NetlistError(f"net {net} after {start} reaches no load")
            for end in loads:
                kind, name, _ = end
                master = self.instances[name]["master"] if kind == "pin" else None
                if master and (BUFFER_MASTER.match(master) or INVERTER_MASTER.match(master)):
                    stack.append((self.instances[name]["pins"][self.pin_of(name, "OUTPUT")], chain + [name]))
                else:
                    found.append((end, chain))
        return found


def interface(port):
    """A port's interface is the prefix of its name up to the first
    underscore: wl, bc, pr, scan, rst at the partition; wt, act, res, ring,
    scan, rst at the top."""
    return re.sub(r"\[\d+\]$", "", port).split("_")[0]


def describe(end):
    kind, name, pin = end
    if kind == "port":
        return f"port {name}"
    if kind == "constant":
        return "a constant"
    return f"{name}/{pin}"


def read_design(path, top, macros):
    if not Path(path).is_file():
        raise SystemExit(f"no netlist {path}")
    text = Path(path).read_text()
    if not text.rstrip().endswith("endmodule"):
        raise SystemExit(f"{path} does not end in endmodule: incomplete or still being written")
    try:
        modules = Parser(text, path).modules()
        if top not in modules:
            raise NetlistError(f"no module {top} in {path}")
        return Design(modules[top], macros)
    except NetlistError as error:
        raise SystemExit(str(error))


def read_power(path):
    """Each instance's total power in watts from sign-off's power report, a
    table with the columns instance, cell and total_w."""
    if not Path(path).is_file():
        raise SystemExit(f"no power report {path}")
    lines = Path(path).read_text().splitlines()
    header = lines[0].split("\t") if lines else []
    if "instance" not in header or "cell" not in header or "total_w" not in header:
        raise SystemExit(f"{path}: no columns instance, cell and total_w in {header}")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise SystemExit(f"{path}:{number}: {len(fields)} fields, not {len(header)}")
        row = dict(zip(header, fields))
        try:
            power[row["instance"]] = (row["cell"], float(row["total_w"]))
        except ValueError:
            raise SystemExit(f"{path}:{number}: total_w {row['total_w']!r} is not a number")
    return power


def classify(design, name, memo):
    """A delay cell's class, and the kinds of its path's start and end
    points."""
    sinks = [end for end, _ in design.sinks(name)]
    classes = {design.sink_class(end) for end in sinks}
    starts = design.start_kinds(design.instances[name]["pins"][design.pin_of(name, "INPUT")], memo)
    ends = frozenset(design.end_kind(end) for end in sinks if design.sink_class(end) in (FUNCTIONAL, SRAM_INPUT))
    if len(classes) > 1:
        return MORE, sorted(classes), starts, ends
    cause = classes.pop()
    ports = sorted(kind.split()[-1] for kind in starts if kind.startswith("input port "))
    if cause == FUNCTIONAL and ports:
        cause = f"port input {'+'.join(ports)}"
    return cause, [cause], starts, ends


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the routed gate-level netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="the cells' LEF and the blocks' abstracts")
    parser.add_argument("--top", default="mxu_top")
    parser.add_argument("--power", help="sign-off's power report of each instance (power/instances.tsv)")
    parser.add_argument("--trace", action="append", default=[], metavar="INSTANCE",
                        help="print the chains from a delay cell to its loads")
    args = parser.parse_args()

    macros = read_lefs(args.lef)
    design = read_design(args.netlist, args.top, macros)
    power = read_power(args.power) if args.power else None

    # DELAY CELLS
    delay_cells = []
    for name, instance in design.instances.items():
        master = instance["master"]
        if DELAY_MASTER.match(master):
            delay_cells.append(name)
        elif HOLD_BUFFER_NAME.match(name):
            if not BUFFER_MASTER.match(master):
                raise SystemExit(f"instance {name} has hold repair's name but is a {master}, not a buffer")
            delay_cells.append(name)
    if not delay_cells:
        raise SystemExit(f"no delay cells in {args.netlist}")

    # CLASSES
    counts, areas, watts, paths = {}, {}, {}, {}
    mixed = []
    memo = {}
    try:
        for name in delay_cells:
            cause, reached, starts, ends = classify(design, name, memo)
            if cause == MORE:
                mixed.append((name, reached))
            master = design.instances[name]["master"]
            width, height = macros[master]["size"]
            counts[cause] = counts.get(cause, 0) + 1
            areas[cause] = areas.get(cause, 0.0) + width * height
            if power is not None:
                if name not in power:
                    raise SystemExit(f"delay cell {name} is not in the power report {args.power}")
                if power[name][0] != master:
                    raise SystemExit(f"delay cell {name} is a {master}, but a {power[name][0]} in the power report")
                watts[cause] = watts.get(cause, 0.0) + power[name][1]
            if not cause.endswith("scan link"):
                key = (" + ".join(sorted(starts)), " + ".join(sorted(ends)) or "scan links only")
                paths[key] = paths.get(key, 0) + 1
    except NetlistError as error:
        raise SystemExit(str(error))

    # TABLE
    order = sorted(counts, key=lambda cause: (cause in (FUNCTIONAL, MORE), cause == MORE, cause))
    delay_masters = sum(1 for name in delay_cells if DELAY_MASTER.match(design.instances[name]["master"]))
    print(f"delay cells of {args.top} in {args.netlist}")
    print(f"{len(delay_cells)} delay cells: {delay_masters} HB cells, "
          f"{len(delay_cells) - delay_masters} other buffers named hold<N> by hold repair")
    logic = None
    if power is not None:
        names = set(design.instances)
        missing = [name for name in names if name not in power]
        if missing:
            raise SystemExit(f"{len(missing)} instances are not in the power report, such as {missing[0]}")
        logic = sum(watts_ for cell, watts_ in power.values()
                    if cell in macros and macros[cell]["class"] != "BLOCK")
        if logic <= 0:
            raise SystemExit(f"the power report {args.power} gives no logic power")
        print(f"logic power {logic * 1e3:.3f} mW (cells other than blocks, power report {args.power}; an estimate)")
    print()
    columns = f"{'cause':<24} {'cells':>7} {'area_um2':>10}"
    if power is not None:
        columns += f" {'power_uW':>10} {'logic_%':>8}"
    print(columns)
    for cause in order:
        row = f"{cause:<24} {counts[cause]:>7} {areas[cause]:>10.3f}"
        if power is not None:
            row += f" {watts[cause] * 1e6:>10.1f} {100 * watts[cause] / logic:>8.2f}"
        print(row)
    total = sum(counts.values())
    row = f"{'total':<24} {total:>7} {sum(areas.values()):>10.3f}"
    if power is not None:
        row += f" {sum(watts.values()) * 1e6:>10.1f} {100 * sum(watts.values()) / logic:>8.2f}"
    print(row)
    for name, classes in mixed[:MIXED_SHOWN]:
        print(f"more than one: {name} ({design.instances[name]['master']}) reaches {', '.join(classes)}")
    if len(mixed) > MIXED_SHOWN:
        print(f"more than one: {len(mixed) - MIXED_SHOWN} more")
    if total != len(delay_cells):
        raise SystemExit(f"the classes hold {total} cells of {len(delay_cells)} delay cells found")

    # START AND END POINTS
    print()
    print("delay cells off the scan links, by the kinds of their paths' start and end points")
    print(f"{'cells':>7}  start -> end")
    for (starts, ends), count in sorted(paths.items(), key=lambda item: -item[1]):
        print(f"{count:>7}  {starts} -> {ends}")

    # TRACES
    for name in args.trace:
        if name not in design.instances:
            raise SystemExit(f"no instance {name} to trace")
        print()
        print(f"trace of {name} ({design.instances[name]['master']})")
        try:
            for end, chain in design.sinks(name):
                cause = design.sink_class(end)
                steps = " -> ".join(f"{cell} ({design.instances[cell]['master']})" for cell in chain)
                clock = ""
                if end[0] == "pin" and SCAN_FLOP_MASTER.match(design.instances[end[1]]["master"]):
                    clock = f", clocked from {design.clock(end[1])}"
                elif end[0] == "port" and cause != FUNCTIONAL:
                    clock = f", launched from {design.launching_clock(design.find(end[1])) or 'no scan flop'}"
                print(f"  {steps} -> {describe(end)}: {cause}{clock}")
        except NetlistError as error:
            raise SystemExit(str(error))


if __name__ == "__main__":
    main()
