#!/usr/bin/env python3
"""Ratios of the kit's own cell delays and timing checks between corners.

The SRAMs have a typical view only. Their derates are taken from how far the
kit's standard cells move from TT to SS and to FF: for each cell, arc and
table point named, the SS/TT and FF/TT ratios of the table values. The
output is the table quoted in the plan's Memories section.

    python3 scripts/corner_ratios.py --lib-dir DIR
"""
import argparse
import gzip
import re
import sys
from pathlib import Path

# cell, library group, related pin, pin, timing type, tables
ARCS = [
    ("BUFx2_ASAP7_75t_L", "INVBUF_LVT", "A", "Y", "combinational", ("cell_rise", "cell_fall")),
    ("DFFHQNx1_ASAP7_75t_L", "SEQ_LVT", "CLK", "QN", "rising_edge", ("cell_rise", "cell_fall")),
    ("DFFHQNx1_ASAP7_75t_L", "SEQ_LVT", "CLK", "D", "setup_rising", ("rise_constraint", "fall_constraint")),
    ("DFFHQNx1_ASAP7_75t_L", "SEQ_LVT", "CLK", "D", "hold_rising", ("rise_constraint", "fall_constraint")),
]
DATES = {"INVBUF_LVT": "220122", "SEQ_LVT": "220123"}


def library_text(lib_dir, group, corner):
    stem = f"asap7sc7p5t_{group}_{corner}_nldm_{DATES[group]}.lib"
    for path in (lib_dir / stem, lib_dir / (stem + ".gz")):
        if path.exists():
            opener = gzip.open if path.suffix == ".gz" else open
            with opener(path, "rt") as handle:
                return handle.read()
    sys.exit(f"error: no {stem} in {lib_dir}")


def block(text, start):
    """The text of the brace block that opens at or after start."""
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at:index + 1]
    sys.exit("error: unbalanced braces")


def table(text, cell, related, pin, timing_type, name):
    match = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % re.escape(cell), text)
    if not match:
        sys.exit(f"error: no cell {cell}")
    cell_text = block(text, match.end())
    for pin_match in re.finditer(r"\bpin\s*\(\s*\"?%s\"?\s*\)" % re.escape(pin), cell_text):
        pin_text = block(cell_text, pin_match.end())
        for timing_match in re.finditer(r"\btiming\s*\(\s*\)", pin_text):
            timing_text = block(pin_text, timing_match.end())
            if not re.search(r"related_pin\s*:\s*\"?%s\"?\s*;" % re.escape(related), timing_text):
                continue
            if not re.search(r"timing_type\s*:\s*\"?%s\"?\s*;" % re.escape(timing_type), timing_text):
                continue
            table_match = re.search(r"\b%s\s*\(" % name, timing_text)
            if not table_match:
                continue
            values = re.search(r"values\s*\((.*?)\)\s*;", block(timing_text, table_match.end()), re.S)
            numbers = [float(x) for x in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", values.group(1))]
            if numbers:
                return numbers
    sys.exit(f"error: no {name} table for {cell} {related}->{pin} {timing_type}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lib-dir", required=True, type=Path)
    args = parser.parse_args()
    print("cell arc table: SS/TT min max, FF/TT min max (over every table point with |TT| >= 1 ps)")
    for cell, group, related, pin, timing_type, names in ARCS:
        texts = {corner: library_text(args.lib_dir, group, corner) for corner in ("TT", "SS", "FF")}
        for name in names:
            values = {corner: table(texts[corner], cell, related, pin, timing_type, name) for corner in texts}
            if not len(values["TT"]) == len(values["SS"]) == len(values["FF"]):
                sys.exit(f"error: {cell} {name} tables differ in size between corners")
            points = [i for i, v in enumerate(values["TT"]) if abs(v) >= 0.001]
            if not points:
                sys.exit(f"error: {cell} {name} has no usable point")
            slow = [values["SS"][i] / values["TT"][i] for i in points]
            fast = [values["FF"][i] / values["TT"][i] for i in points]
            print(f"{cell} {related}->{pin} {timing_type} {name} ({len(points)} of {len(values['TT'])} points): "
                  f"SS/TT {min(slow):.3f} {max(slow):.3f}, FF/TT {min(fast):.3f} {max(fast):.3f}")


if __name__ == "__main__":
    main()
