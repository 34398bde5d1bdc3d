#!/usr/bin/env python3
"""Print the spare cell check's options from a level's layout settings."""
import re
import sys
from pathlib import Path


def setting(text, name, path):
    found = re.search(r"^set\s+%s\s+(\{.*?\}|\S+)" % name, text, re.M | re.S)
    if not found:
        sys.exit(f"error: {path} sets no {name}")
    return found.group(1).strip("{}").split()


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: spare_settings.py SETUP")
    path = sys.argv[1]
    text = Path(path).read_text()
    mix = setting(text, "spare_mix", path)
    if len(mix) % 2 or not all(count.isdigit() for count in mix[1::2]):
        sys.exit(f"error: {path}: spare_mix is not pairs of a master and a count")
    options = ["--mix", ",".join(f"{master}:{count}" for master, count in zip(mix[::2], mix[1::2])),
               "--tie", setting(text, "spare_tie_master", path)[0],
               "--groups", setting(text, "spare_groups", path)[0]]
    start = re.search(r"^set\s+spare_regions\s+\{", text, re.M)
    if not start:
        sys.exit(f"error: {path} sets no spare_regions")
    depth, end = 1, start.end()
    while depth and end < len(text):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        end += 1
    if depth:
        sys.exit(f"error: {path}: spare_regions has no closing brace")
    body = text[start.end():end - 1]
    for box in re.findall(r"\{([^{}]*)\}", body):
        values = box.split()
        if len(values) != 4:
            sys.exit(f"error: {path}: spare region {{{box}}} is not four numbers")
        options += ["--region", ",".join(values)]
    for name in re.sub(r"\{[^{}]*\}", " ", body).split():
        options += ["--fence", name]
    print(" ".join(options))


if __name__ == "__main__":
    main()
