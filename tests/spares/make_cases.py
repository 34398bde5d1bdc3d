#!/usr/bin/env python3
import argparse
import copy
from pathlib import Path

DBU = 2000                          # DEF units a um, unlike the flow's 1000, to catch a fixed scale
DIE = (60.0, 40.0)
ROW_HEIGHT = 0.27
SITE = 0.054
CENTRES = [(15.0, 10.0), (15.0, 30.0), (45.0, 10.0), (45.0, 30.0)]
REGIONS = ["2,2,28,38", "32,2,58,38"]
REACH = 17.0
SPREAD = 4.0
TIE = "TIELOx1_ASAP7_75t_L"

# MASTERS
# Name, width in sites, inputs, outputs. The pin names follow the ASAP7
# cells, and every cell has VDD and VSS.
MASTERS = {
    "SDFHx1": (25, ["CLK", "D", "SE", "SI"], ["QN"]),
    "OR4x1": (7, ["A", "B", "C", "D"], ["Y"]),
    "AND4x1": (7, ["A", "B", "C", "D"], ["Y"]),
    "AND3x1": (6, ["A", "B", "C"], ["Y"]),
    "AO21x1": (6, ["A1", "A2", "B"], ["Y"]),
    "OA21x2": (7, ["A1", "A2", "B"], ["Y"]),
    "NOR2x1": (6, ["A", "B"], ["Y"]),
    "NOR3x1": (11, ["A", "B", "C"], ["Y"]),
    "NAND2x1": (6, ["A", "B"], ["Y"]),
    "INVx2": (4, ["A"], ["Y"]),
    "XOR2x1": (12, ["A", "B"], ["Y"]),
    "BUFx2": (5, ["A"], ["Y"]),
    "BUFx4": (7, ["A"], ["Y"]),
    "HB1xp67": (4, ["A"], ["Y"]),
    "TIELOx1": (3, [], ["L"]),
    "TIEHIx1": (3, [], ["H"]),
}
MIX = [("SDFHx1", 2), ("OR4x1", 1), ("AND4x1", 1), ("AND3x1", 2), ("AO21x1", 2), ("OA21x2", 1),
       ("NOR2x1", 2), ("NOR3x1", 1), ("NAND2x1", 2), ("INVx2", 2), ("XOR2x1", 1), ("BUFx2", 1)]
PORTS = {"clk": "INPUT", "scan_en": "INPUT", "scan_in": "INPUT", "scan_out": "OUTPUT",
         "din[0]": "INPUT", "din[1]": "INPUT"}
ACC = [r"u_core.acc\[0\]$_DFF_P_", r"u_core.acc\[1\]$_DFF_P_"]


def full(master):
    return f"{master}_ASAP7_75t_L"


def write_lef(path):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', "PROPERTYDEFINITIONS", "  MACRO drive INTEGER ;",
             "END PROPERTYDEFINITIONS", "SITE core", "  CLASS CORE ;", f"  SIZE {SITE} BY {ROW_HEIGHT} ;", "END core"]
    for master, (sites, inputs, outputs) in MASTERS.items():
        name = full(master)
        lines += [f"MACRO {name}", "  CLASS CORE ;", f"  SIZE {sites * SITE:.3f} BY {ROW_HEIGHT} ;", "  SITE core ;"]
        pins = [(pin, "INPUT", "CLOCK" if pin == "CLK" else "SIGNAL") for pin in inputs]
        pins += [(pin, "OUTPUT", "SIGNAL") for pin in outputs]
        pins += [("VDD", "INOUT", "POWER"), ("VSS", "INOUT", "GROUND")]
        for pin, direction, use in pins:
            lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT",
                      "      LAYER M1 ;", "        RECT 0.000 0.000 0.018 0.018 ;", "    END", f"  END {pin}"]
        lines += ["  OBS", "    LAYER M1 ;", "      RECT 0.000 0.000 0.018 0.270 ;", "  END", f"END {name}"]
    lines.append("END LIBRARY")
    path.write_text("\n".join(lines) + "\n")


# LAYOUT
def layout():
    components = {}
    nets = {}

    def place(name, master, x, y, orient="N", status="PLACED"):
        components[name] = {"master": full(master), "status": status, "x": x, "y": y, "orient": orient}

    def connect(net, instance, pin):
        nets.setdefault(net, []).append((instance, pin))

    # functional logic
    place("clkbuf_0", "BUFx4", 30.0, 19.98)
    place(ACC[0], "SDFHx1", 22.0, 19.98)
    place(ACC[1], "SDFHx1", 36.0, 19.98)
    place("hold1", "HB1xp67", 20.0, 19.98)
    for port in PORTS:
        connect(port, "PIN", port)
    connect("clk", "clkbuf_0", "A")
    connect("clk_leaf", "clkbuf_0", "Y")
    for index, flop in enumerate(ACC):
        connect("clk_leaf", flop, "CLK")
        connect("scan_en", flop, "SE")
        connect(f"din[{index}]", flop, "D")
    connect("scan_in", ACC[0], "SI")
    connect("chain_0", ACC[0], "QN")
    connect("chain_0", "hold1", "A")
    connect("chain_1", "hold1", "Y")
    connect("scan_out", ACC[1], "QN")

    # spare groups
    for group, (centre_x, centre_y) in enumerate(CENTRES):
        prefix = f"spare_g{group:03d}"
        cells = [master for master, count in MIX for _ in range(count)]
        for row in range(3):
            indices = range(6 * row, 6 * row + 6)
            width = sum(MASTERS[cells[index]][0] for index in indices) * SITE
            x = round((centre_x - width / 2) / SITE) * SITE
            y = centre_y + (row - 1.5) * ROW_HEIGHT
            for index in indices:
                place(f"{prefix}_{index:02d}", cells[index], round(x, 3), round(y, 3), "N" if row % 2 else "FS",
                      "FIXED" if group == 2 else "PLACED")
                x += MASTERS[cells[index]][0] * SITE
        place(f"{prefix}_tie", "TIELOx1", centre_x, centre_y + 1.5 * ROW_HEIGHT, "N")
        tie_net = f"{prefix}_lo"
        connect(tie_net, f"{prefix}_tie", "L")
        for index, master in enumerate(cells):
            name = f"{prefix}_{index:02d}"
            inputs = MASTERS[master][1]
            if master == "SDFHx1":
                connect("clk_leaf", name, "CLK")
                connect(tie_net, name, "D")
                if group != 0:
                    connect(tie_net, name, "SE")
                    connect(tie_net, name, "SI")
            else:
                for pin in inputs:
                    connect(tie_net, name, pin)

    # scan chain through group 0
    connect("scan_en", "spare_g000_00", "SE")
    connect("scan_en", "spare_g000_01", "SE")
    connect("chain_1", "spare_g000_00", "SI")
    connect("chain_2", "spare_g000_00", "QN")
    connect("chain_2", "spare_g000_01", "SI")
    connect("chain_3", "spare_g000_01", "QN")
    connect("chain_3", ACC[1], "SI")
    connect("spare_g001_17_y", "spare_g001_17", "Y")
    return components, nets


def write_def(path, components, nets):
    def units(value):
        return int(round(value * DBU))

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN spare_example ;",
             f"UNITS DISTANCE MICRONS {DBU} ;", f"DIEAREA ( 0 0 ) ( {units(DIE[0])} {units(DIE[1])} ) ;",
             f"COMPONENTS {len(components)} ;"]
    for name, cell in components.items():
        placement = "+ UNPLACED" if cell["status"] == "UNPLACED" else \
            f"+ {cell['status']} ( {units(cell['x'])} {units(cell['y'])} ) {cell['orient']}"
        lines.append(f"    - {name} {cell['master']} {placement} ;")
    lines += ["END COMPONENTS", f"PINS {len(PORTS)} ;"]
    for position, (port, direction) in enumerate(PORTS.items()):
        lines += [f"    - {port} + NET {port} + DIRECTION {direction} + USE SIGNAL",
                  "      + PORT", "        + LAYER M4 ( -12 0 ) ( 12 48 )",
                  f"        + PLACED ( {units(5.0 + 8.0 * position)} 0 ) N ;"]
    lines += ["END PINS", "SPECIALNETS 2 ;", "    - VDD ( * VDD ) + USE POWER ;", "    - VSS ( * VSS ) + USE GROUND ;",
              "END SPECIALNETS", f"NETS {len(nets)} ;"]
    for net, pins in nets.items():
        lines.append(f"    - {net} " + " ".join(f"( {instance} {pin} )" for instance, pin in pins) + " + USE SIGNAL")
        placed = [components[instance] for instance, _ in pins if instance in components
                  and components[instance]["status"] != "UNPLACED"]
        if len(placed) > 1:
            (x0, y0), (x1, y1) = [(units(cell["x"]), units(cell["y"])) for cell in placed[:2]]
            lines += [f"      + ROUTED M2 ( {x0} {y0} ) ( {x1} * )", f"      NEW M3 ( {x1} {y0} ) ( * {y1} ) ;"]
        else:
            lines[-1] += " ;"
    lines += ["END NETS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


# BAD INPUTS
def move(nets, instance, pin, net):
    for pins in nets.values():
        if (instance, pin) in pins:
            pins.remove((instance, pin))
    nets.setdefault(net, []).append((instance, pin))


def missing_group(components, nets):
    for name in [name for name in components if name.startswith("spare_g003")]:
        del components[name]
    for net, pins in list(nets.items()):
        nets[net] = [pin for pin in pins if not pin[0].startswith("spare_g003")]
        if not nets[net]:
            del nets[net]


def wrong_mix(components, nets):
    components["spare_g001_12"]["master"] = full("NOR2x1")


def untied_input(components, nets):
    move(nets, "spare_g002_06", "B", "din[0]")


def loaded_output(components, nets):
    move(nets, ACC[1], "D", "spare_g003_14_y")
    move(nets, "spare_g003_14", "Y", "spare_g003_14_y")


def spread(components, nets):
    components["spare_g001_09"]["x"] += 8.0


def foreign_tie(components, nets):
    move(nets, "spare_g000_03", "A", "spare_g001_lo")


def tied_clock(components, nets):
    move(nets, "spare_g002_01", "CLK", "spare_g002_lo")


def flop_output(components, nets):
    move(nets, ACC[1], "D", "spare_g002_00_qn")
    move(nets, "spare_g002_00", "QN", "spare_g002_00_qn")


def stray(components, nets):
    components["spare_g004_00"] = dict(components["spare_g003_14"], x=50.0)


def unplaced(components, nets):
    components["spare_g003_10"]["status"] = "UNPLACED"


# Case, DEF change, extra options, exit status, text the report must hold.
CASES = [
    ("pass", None, [], 0, "spare cells: PASS, 4 groups, 72 cells"),
    ("missing_group", missing_group, [], 1, "FAIL spare_g003: group is missing"),
    ("wrong_mix", wrong_mix, [], 1,
     "FAIL spare_g001: mix differs: NAND2x1_ASAP7_75t_L 1 of 2, NOR2x1_ASAP7_75t_L 3 of 2"),
    ("untied_input", untied_input, [], 1, "FAIL spare_g002_06: B is on net din[0], driven by port din[0]"),
    ("loaded_output", loaded_output, [], 1, "FAIL spare_g003_14: Y is loaded"),
    ("spread", spread, [], 1, "FAIL spare_g001_09: lies"),
    ("reach", None, ["--region", "0,0,60,40"], 1, "FAIL reach: "),
    ("truncated", None, [], 2, "spare cells: ERROR"),
    ("foreign_tie", foreign_tie, [], 1, "FAIL spare_g000_03: A is tied by spare_g001_tie"),
    ("tied_clock", tied_clock, [], 1, "FAIL spare_g002_01: CLK is tied by spare_g002_tie"),
    ("flop_output", flop_output, [], 1, "FAIL spare_g002_00: QN drives u_core.acc[1]$_DFF_P_/D"),
    ("stray", stray, [], 1, "FAIL spare_g004: stray group of 1 instance"),
    ("unplaced", unplaced, [], 1, "FAIL spare_g003_10: is UNPLACED"),
]


def main():
    parser = argparse.ArgumentParser(description="Write the spare cell check's example layout and its bad inputs.")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    lef = out / "cells.lef"
    write_lef(lef)
    components, nets = layout()
    mix = ",".join(f"{full(master)}:{count}" for master, count in MIX)
    common = ["--lef", str(lef), "--mix", mix, "--tie", TIE, "--groups", str(len(CENTRES)),
              "--reach", f"{REACH:g}", "--spread", f"{SPREAD:g}"]
    for region in REGIONS:
        common += ["--region", region]

    manifest = []
    for name, change, options, status, expected in CASES:
        layout_copy = copy.deepcopy((components, nets))
        if change:
            change(*layout_copy)
        path = out / f"{name}.def"
        write_def(path, *layout_copy)
        if name == "truncated":
            text = path.read_text()
            start = text.index("\nNETS ")
            path.write_text(text[:start + (len(text) - start) // 2])
        manifest.append("\t".join([name, str(status), expected, " ".join(["--def", str(path)] + common + options)]))
    (out / "cases.tsv").write_text("\n".join(manifest) + "\n")


if __name__ == "__main__":
    main()
