#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

# TARGETS
UTILISATION = 0.52
UTILISATION_BAND = 0.03             # placement adds port and repair buffers
CHAIN_LENGTH = 300
ROW_HEIGHT = 0.27
TOP_LAYER = "M6"
PIN_SIDES = [
    ("wl_*", "north"),
    ("bc_*", "south"),
    ("pr_*", "south"),
    ("clk", "south"),
    ("rst_n", "south"),
    ("scan_*", "south"),
]
WEIGHT_MACRO = "fakeram7_128x64"
SCALE_MACRO = "fakeram7_64x256"
COLUMN_ORIENTATION = {0: ("west", "FN"), 1: ("east", "N")}   # DEF FN is MY
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")


def read_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        macro = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_settings(setup):
    settings = {}
    for line in Path(setup).read_text().splitlines():
        found = re.match(r"^set (\w+) (.+?)\s*(;#.*)?$", line)
        if found:
            settings[found.group(1)] = found.group(2).strip("{}")
    return settings


def read_def(path):
    text = Path(path).read_text()
    design = {}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise SystemExit(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = [int(value) / scale for value in die.groups()]

    rows = []
    for found in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in found.groups())
        rows.append((x / scale, y / scale, (x + count_x * step_x) / scale))
    if not rows:
        raise SystemExit(f"{path}: no ROW")
    design["rows"] = rows

    components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    pins = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not components or not pins:
        raise SystemExit(f"{path}: no COMPONENTS or PINS section")
    design["components"] = []
    for entry in components.group(2).split(";"):
        found = re.match(r"\s*- (\S+) (\S+)(.*)", entry, re.S)
        if not found:
            continue
        name, master, rest = found.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", rest)
        design["components"].append({
            "name": name.replace("\\", ""),
            "master": master,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
            "halo": [int(value) / scale for value in halo.groups()] if halo else None,
        })
    if len(design["components"]) != int(components.group(1)):
        raise SystemExit(f"{path}: {len(design['components'])} components read of {components.group(1)}")

    design["pins"] = []
    for entry in re.split(r"^\s*- ", pins.group(2), flags=re.M)[1:]:
        name = entry.split()[0].replace("\\", "")
        layers = re.findall(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        design["pins"].append({
            "name": name,
            "special": "+ SPECIAL" in entry,
            "layers": layers,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
        })
    if len(design["pins"]) != int(pins.group(1)):
        raise SystemExit(f"{path}: {len(design['pins'])} pins read of {pins.group(1)}")

    design["regions"] = {}
    regions = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
    for found in re.finditer(r"- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", regions.group(1) if regions else ""):
        design["regions"][found.group(1)] = [int(value) / scale for value in found.groups()[1:]]

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", special.group(1))) if special else set()
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    design["net_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", nets.group(1))) if nets else set()
    return design


def layer_number(layer):
    return int(layer.lstrip("M"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--legal", action="store_true",
                        help="the placement is legalised, so no cell may reach into a halo")
    args = parser.parse_args()

    settings = read_settings(args.setup)
    sizes = read_sizes(args.lef)
    design = read_def(args.def_file)
    results = []

    def judge(name, passed, detail):
        results.append((passed, name, detail))

    # UTILISATION
    die_left, die_bottom, die_right, die_top = design["die"]
    core_left = min(row[0] for row in design["rows"])
    core_right = max(row[2] for row in design["rows"])
    core_bottom = min(row[1] for row in design["rows"])
    core_top = max(row[1] for row in design["rows"]) + ROW_HEIGHT
    core_area = (core_right - core_left) * (core_top - core_bottom)
    missing = sorted({part["master"] for part in design["components"] if part["master"] not in sizes})
    if missing:
        raise SystemExit(f"no LEF size for {', '.join(missing)}")
    used = sum(sizes[part["master"]][0] * sizes[part["master"]][1] for part in design["components"])
    utilisation = used / core_area
    setting = float(settings["core_utilisation"])
    judge("utilisation setting", setting == UTILISATION, f"{setting:.2f}, target {UTILISATION:.2f}")
    judge("utilisation placed", abs(utilisation - UTILISATION) <= UTILISATION_BAND,
          f"{100 * utilisation:.1f}% of a {core_right - core_left:.2f} x {core_top - core_bottom:.2f} um core, "
          f"target {100 * UTILISATION:.0f}% +- {100 * UTILISATION_BAND:.0f}")

    # KEEP-OUTS
    macros = [part for part in design["components"] if part["master"] in (WEIGHT_MACRO, SCALE_MACRO)]
    halo_x = float(settings["macro_halo_x"])
    halo_y = float(settings["macro_halo_y"])
    boxes = []
    for macro in macros:
        width, height = sizes[macro["master"]]
        halo = macro["halo"]
        judge(f"halo of {macro['name']}", halo is not None and min(halo[0], halo[2]) >= halo_x
              and min(halo[1], halo[3]) >= halo_y, f"{halo}, at least {halo_x} x {halo_y}")
        if halo:
            boxes.append((macro["name"], macro["x"] - halo[0], macro["y"] - halo[1],
                          macro["x"] + width + halo[2], macro["y"] + height + halo[3]))
    intruders = []
    for part in design["components"]:
        if part in macros or part["x"] is None:
            continue
        width, height = sizes[part["master"]]
        for name, left, bottom, right, top in boxes:
            if part["x"] < right - 1e-6 and part["x"] + width > left + 1e-6 \
                    and part["y"] < top - 1e-6 and part["y"] + height > bottom + 1e-6:
                intruders.append(part["name"])
    if args.legal:
        judge("cells inside macro halos", not intruders, f"{len(intruders)} {intruders[:5]}")

    # MACRO ORIENTATION
    weights = [macro for macro in macros if macro["master"] == WEIGHT_MACRO]
    judge("weight macros", len(weights) == 8, f"{len(weights)} of 8")
    die_centre = (die_left + die_right) / 2
    for macro in weights:
        found = re.search(r"g_buffer\[(\d)\]", macro["name"])
        if not found:
            judge(f"buffer of {macro['name']}", False, "no g_buffer index in the name")
            continue
        side, orientation = COLUMN_ORIENTATION[int(found.group(1))]
        width = sizes[WEIGHT_MACRO][0]
        at_edge = abs(macro["x"] - core_left) < 1e-3 if side == "west" else abs(macro["x"] + width - core_right) < 1e-3
        judge(f"orientation of {macro['name']}", macro["orient"] == orientation and at_edge,
              f"{macro['orient']} at x {macro['x']:.3f}, target {orientation} on the {side} core edge")
    scales = [macro for macro in macros if macro["master"] == SCALE_MACRO]
    for macro in scales:
        middle = macro["x"] + sizes[SCALE_MACRO][0] / 2
        judge(f"place of {macro['name']}", abs(middle - die_centre) < 2.0 and macro["y"] - core_bottom < 1.0,
              f"centre x {middle:.2f} of die centre {die_centre:.2f}, bottom {macro['y']:.3f}")

    # PIN SIDES
    def side_of(pin):
        if pin["y"] is None:
            return "unplaced"
        if abs(pin["y"] - die_top) < 0.5:
            return "north"
        if abs(pin["y"] - die_bottom) < 0.5:
            return "south"
        if abs(pin["x"] - die_left) < 0.5:
            return "west"
        if abs(pin["x"] - die_right) < 0.5:
            return "east"
        return "inside"

    signal_pins = [pin for pin in design["pins"] if not pin["special"]]
    for pattern, side in PIN_SIDES:
        pins = [pin for pin in signal_pins if fnmatch.fnmatchcase(pin["name"].split("[")[0], pattern)]
        wrong = [pin["name"] for pin in pins if side_of(pin) != side]
        judge(f"pins {pattern} on the {side} edge", pins and not wrong,
              f"{len(pins)} pins, {len(wrong)} elsewhere {wrong[:3]}")
    unclaimed = [pin["name"] for pin in signal_pins
                 if not any(fnmatch.fnmatchcase(pin["name"].split("[")[0], pattern) for pattern, _ in PIN_SIDES)]
    judge("pins without a planned side", not unclaimed, f"{unclaimed[:5]}")

    # SCAN CHAINS
    chains = len([pin for pin in signal_pins if pin["name"].startswith("scan_in[")])
    scan_flops = sum(1 for part in design["components"] if SCAN_FLOP.match(part["master"]))
    plain_flops = [part["name"] for part in design["components"]
                   if PLAIN_FLOP.match(part["master"]) and not SCAN_FLOP.match(part["master"])]
    judge("flops without scan", not plain_flops, f"{len(plain_flops)} {plain_flops[:3]}")
    judge("chain length", chains > 0 and scan_flops <= chains * CHAIN_LENGTH,
          f"{scan_flops} scan flops on {chains} chains, {scan_flops / max(chains, 1):.0f} a chain, "
          f"at most {CHAIN_LENGTH}")

    # ROUTING LAYERS
    top_signal = settings["signal_layers"].split("-")[-1]
    judge("signal layer setting", layer_number(top_signal) <= layer_number(TOP_LAYER),
          f"top {top_signal}, at most {TOP_LAYER}")
    grid_pins = settings["grid_pin_layers"].split()
    judge("supply pin layer setting", all(layer_number(layer) <= layer_number(TOP_LAYER) for layer in grid_pins),
          f"{grid_pins}, at most {TOP_LAYER}")
    layers = {layer for pin in design["pins"] for layer in pin["layers"]}
    layers |= design["special_layers"] | design["net_layers"]
    high = sorted(layer for layer in layers if layer.startswith("M") and layer_number(layer) > layer_number(TOP_LAYER))
    judge("layers in use", bool(layers) and not high, f"{sorted(layers)}, above {TOP_LAYER}: {high}")

    for passed, name, detail in results:
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    failed = sum(1 for passed, _, _ in results if not passed)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
