#!/usr/bin/env python3
"""The grade's SRAM power at its own clock, and what it does to the drop.

The specification gives each SRAM's power at the 800 MHz clock, and the
partition's sign-off adds that figure to each instance whatever the period.
At the grade's period the SRAMs' power is scaled with frequency (an
estimate). The partition then draws that much more, which the top must take
for each partition instance, and the partition's own drop grows by at most
the frequency ratio: the static drop at any node is a sum of positive
transfer resistances times sink currents, so scaling some currents by the
ratio scales no node's drop by more.
"""
import argparse
import json
import re
import sys
import tomllib

DROP = re.compile(r"^(\d+(?:\.\d+)?) % \(at most (\d+(?:\.\d+)?)\)")


def fail(message):
    raise SystemExit(f"FAIL: {message}")


def read_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def read_toml(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")


def macro_counts(def_path, names):
    """Instances of each macro in a DEF's COMPONENTS."""
    counts = dict.fromkeys(names, 0)
    inside = False
    try:
        with open(def_path) as handle:
            for line in handle:
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    inside = False
                elif inside and line.lstrip().startswith("- "):
                    fields = line.split()
                    if len(fields) >= 3 and fields[2] in counts:
                        counts[fields[2]] += 1
    except OSError as error:
        fail(f"cannot read {def_path}: {error}")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True, help="the partition's sign-off report.json")
    parser.add_argument("--def", dest="def_path", required=True, help="the partition's routed DEF")
    parser.add_argument("--limits", required=True, help="the partition's limits, with the SRAMs' power")
    parser.add_argument("--top-config", required=True, help="the top's configuration, with the partition's power")
    parser.add_argument("--part-cell", default="mxu_part")
    parser.add_argument("--base-period", type=float, required=True, help="ns, at which the SRAM power holds")
    parser.add_argument("--period", type=float, required=True, help="ns, the grade's")
    parser.add_argument("--ir-limit", type=float, required=True, help="percent, the partition's")
    options = parser.parse_args()

    macro_mw = read_toml(options.limits).get("power", {}).get("macro_mw", {})
    if not macro_mw:
        fail(f"{options.limits} gives no macro power")
    counts = macro_counts(options.def_path, macro_mw)
    if sum(counts.values()) == 0:
        fail(f"{options.def_path} holds none of {sorted(macro_mw)}")
    ratio = options.base_period / options.period
    if ratio < 1.0:
        fail(f"the grade's period {options.period} ns is not shorter than {options.base_period} ns")

    report = read_json(options.block)
    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)) or power <= 0:
        fail(f"{options.block} has no power_mw figure")
    top_power = read_toml(options.top_config).get("power", {}).get("macro_mw", {}).get(options.part_cell)
    if not isinstance(top_power, (int, float)):
        fail(f"{options.top_config} gives no power for {options.part_cell}")

    failed = 0
    sram_mw = sum(counts[name] * macro_mw[name] for name in counts)
    added = sram_mw * (ratio - 1.0)
    for name in sorted(counts):
        print(f"{name:18} {counts[name]:3} x {macro_mw[name]:.3f} mW")
    print(f"SRAMs at {options.base_period} ns {sram_mw:.3f} mW, at {options.period} ns "
          f"{sram_mw * ratio:.3f} mW (x {ratio:.4f}, estimate)")
    needed = power + added
    verdict = "pass" if top_power >= needed else "FAIL"
    failed += verdict != "pass"
    print(f"partition {power:.3f} + {added:.3f} = {needed:.3f} mW, top takes {top_power:.3f} mW  {verdict}")

    check = report.get("checks", {}).get("ir")
    if not check or not check.get("items"):
        fail(f"{options.block} has no ir check with items")
    for item in check["items"]:
        name = item.get("name", "")
        found = DROP.match(item.get("text", ""))
        if not name.startswith("drop/") or not found:
            fail(f"unread ir item in {options.block}: {item}")
        drop = float(found.group(1))
        bound = drop * ratio
        verdict = "pass" if bound <= options.ir_limit else "FAIL"
        failed += verdict != "pass"
        print(f"{name.split('/', 1)[1]:6} drop {drop:.3f}% x {ratio:.4f} = {bound:.3f}% "
              f"(at most {options.ir_limit}%)  {verdict}")
    print(f"GRADE POWER {'PASS' if failed == 0 else 'FAIL'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
