#!/usr/bin/env python3
"""Sum the static drop of each rail over the two levels' sign-off runs."""
import argparse
import json
import re
import sys

DROP = re.compile(r"^(\d+(?:\.\d+)?) % \(at most (\d+(?:\.\d+)?)\)")


def level_drops(path):
    """Drop in percent of each supply net, from a level's sign-off report."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise SystemExit(f"FAIL: cannot read {path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not check or not check.get("items"):
        raise SystemExit(f"FAIL: {path} has no ir check with items")
    drops = {}
    for item in check["items"]:
        name = item.get("name", "")
        found = DROP.match(item.get("text", ""))
        if not name.startswith("drop/") or not found or item.get("status") not in ("pass", "fail"):
            raise SystemExit(f"FAIL: unread ir item in {path}: {item}")
        drops[name.split("/", 1)[1]] = (float(found.group(1)), item["status"])
    return report.get("name", path), drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True, help="the hardened partition's report.json")
    parser.add_argument("--top", required=True, help="the top's report.json")
    parser.add_argument("--limit", type=float, required=True, help="percent of the supply for a rail")
    parser.add_argument("--block-scale", type=float, default=1.0,
                        help="factor on the partition's drop, for power that its run leaves out")
    options = parser.parse_args()

    block_name, block = level_drops(options.block)
    if options.block_scale < 1.0:
        raise SystemExit(f"FAIL: a factor of {options.block_scale} would lower the partition's drop")
    if options.block_scale != 1.0:
        block = {net: (drop * options.block_scale, status) for net, (drop, status) in block.items()}
        print(f"{block_name}'s drops taken x {options.block_scale:.4f}")
    top_name, top = level_drops(options.top)
    failed = 0
    if set(block) != set(top):
        print(f"FAIL: the levels name different rails: {sorted(block)} and {sorted(top)}")
        failed += 1

    print(f"{'rail':6} {block_name:>10} {top_name:>10} {'sum':>8} {'limit':>6}")
    for net in sorted(set(block) & set(top)):
        total = block[net][0] + top[net][0]
        verdict = "pass" if total <= options.limit else "FAIL"
        failed += verdict != "pass"
        print(f"{net:6} {block[net][0]:9.3f}% {top[net][0]:9.3f}% {total:7.3f}% {options.limit:5.1f}%  {verdict}")

    print(f"IR SPLIT {'PASS' if failed == 0 else 'FAIL'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
