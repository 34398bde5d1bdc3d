#!/usr/bin/env python3
"""Sort the endpoints of scripts/path_endpoints.tcl into the plan's path
classes, with each class's worst slack and its count of failing endpoints."""
import argparse
import csv
import re
import sys
from collections import defaultdict

PARTITION = re.compile(r"^(u_part\d+)/")
SRAM_INPUT = re.compile(r"/(addr_in|wd_in|we_in|ce_in|w_mask_in)(\[\d+\])?$")
SRAM_OUTPUT = re.compile(r"/rd_out(\[\d+\])?$")


def unit(name):
    local = PARTITION.sub("", name)
    return re.split(r"[./\[$]", local, maxsplit=1)[0]


def classify(row):
    start, end = row["start"], row["end"]
    clocks = (row["start_clock"], row["end_clock"])
    if clocks == ("ring_clk", "clk"):
        return "crossing, ring to core"
    if clocks == ("clk", "ring_clk"):
        return "crossing, core to ring"
    if start in ("rst_n", "ring_rst_n"):
        return "reset pins"
    if "/" not in start and "." not in start and "$" not in start:
        return "top input ports"
    if "/" not in end and "." not in end and "$" not in end:
        return "top output ports"
    start_part, end_part = PARTITION.match(start), PARTITION.match(end)
    if end_part and SRAM_INPUT.search(end):
        return "partition, SRAM write and address"
    if start_part and SRAM_OUTPUT.search(start):
        return "partition, SRAM read"
    if start_part and end_part:
        if "u_products.index" in start and "column_sum" in end:
            return "partition, LUT product"
        return f"partition, into {unit(end)}"
    if end_part:
        return "top to partition"
    if start_part:
        return "partition to top"
    if unit(start) == "u_delay_line" and unit(end) == "u_align":
        return "top, delay line to alignment"
    return f"top, into {unit(end)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+")
    args = parser.parse_args()
    summary = defaultdict(lambda: {"failing": 0, "near": 0, "worst": None, "path": ""})
    rows = 0
    for table in args.tables:
        mode = re.search(r"(func|shift)", table)
        mode = mode.group(1) if mode else table
        with open(table, newline="") as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                rows += 1
                try:
                    slack = float(row["slack_ps"])
                except (KeyError, ValueError):
                    sys.exit(f"error: {table}: unreadable row {row}")
                entry = summary[(mode, row["check"], row["corner"], classify(row))]
                entry["near"] += 1
                if slack < 0:
                    entry["failing"] += 1
                if entry["worst"] is None or slack < entry["worst"]:
                    entry["worst"] = slack
                    entry["path"] = f"{row['start']} -> {row['end']}"
    if rows == 0:
        sys.exit("error: no endpoints read")
    print(f"{'mode':6} {'check':6} {'corner':6} {'class':40} {'failing':>8} {'near':>6} {'worst_ps':>9}  worst path")
    for (mode, check, corner, name), entry in sorted(summary.items(),
                                                     key=lambda item: (item[0][:3], item[1]["worst"])):
        print(f"{mode:6} {check:6} {corner:6} {name:40} {entry['failing']:8d} {entry['near']:6d} {entry['worst']:9.1f}  "
              f"{entry['path']}")


if __name__ == "__main__":
    main()
