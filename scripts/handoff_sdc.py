#!/usr/bin/env python3
"""Write a level's constraints for one mode and corner as a standalone SDC.

The project's constraints choose their mode from a variable and count the
port budgets from the registers' mean clock arrival, which a sourced script
measures on the layout. The hand-off copy fixes the mode, inlines the sourced
project files, and adds the measured arrival to each port delay, so that the
file reads in any timer without the sign-off installation.
"""
import argparse
import re
import sys
from pathlib import Path

MEASURE = re.compile(r"^source\s+/\S+/sdc\.tcl\s*$")
OUTSIDE = re.compile(r"^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
PORT_DELAY = re.compile(r"^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(.*)$")
SOURCE = re.compile(r"^source\s+(constraints/\S+)\s*$")


def fail(message):
    sys.exit(f"error: {message}")


def read_arrivals(path):
    arrivals = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2:
            fail(f"{path}:{number}: expected a clock and a time, got '{line}'")
        try:
            arrivals[fields[0]] = float(fields[1])
        except ValueError:
            fail(f"{path}:{number}: '{fields[1]}' is not a time")
    if not arrivals:
        fail(f"{path} names no clock")
    return arrivals


def port_delay(command, rest, clock, variable):
    """The arrival added to an input delay or taken from an output delay."""
    sign = "+" if command == "set_input_delay" else "-"
    match = re.match(r"^(-max\s+|-min\s+)?(\S+)\s+(.*)$", rest)
    if not match:
        fail(f"can't read the port delay '{command} ... {rest}'")
    side, value, ports = match.groups()
    side = side or ""
    return f"{command} -clock {clock} {side}[expr {{{value} {sign} ${variable}}}] {ports}"


def convert(text, mode, corner, arrivals, root, source_name):
    lines = text.splitlines()
    out = [f"# Standalone constraints of {source_name}, mode {mode}, {corner} corner. Written by",
           "# scripts/handoff_sdc.py from the project's constraints and the routed level's",
           "# registers' mean clock arrival at this corner (ps); do not edit."]
    variables = {}
    in_mode_block = False
    mode_written = False
    measured = False
    for line in lines:
        stripped = line.strip()
        if stripped == "# MODE" and not mode_written:
            in_mode_block = True
            continue
        if in_mode_block:
            if stripped == "}":
                in_mode_block = False
                mode_written = True
                out.extend(["# MODE", f"set mode {mode}"])
            continue
        if MEASURE.match(stripped):
            measured = True
            continue
        match = OUTSIDE.match(stripped)
        if match:
            variable, clock = match.groups()
            if clock not in arrivals:
                fail(f"no arrival measured for clock {clock}")
            variables[variable] = clock
            out.append(f"set {clock}_arrival {arrivals[clock]:.1f}   ;# ps, mean arrival at the registers")
            continue
        match = SOURCE.match(stripped)
        if match:
            included = root / match.group(1)
            if not included.exists():
                fail(f"sourced file {included} is missing")
            out.extend(included.read_text().rstrip("\n").splitlines())
            continue
        match = PORT_DELAY.match(stripped)
        if match:
            command, variable, rest = match.groups()
            if variable not in variables:
                fail(f"port delay on ${variable}, which no at_mean_arrival set")
            clock = variables[variable]
            out.append(port_delay(command, rest, clock, f"{clock}_arrival"))
            continue
        code = stripped.split(";#")[0] if not stripped.startswith("#") else ""
        if "at_mean_arrival" in code or "mean_clock_arrival" in code or "SIGNOFF_MODE" in code:
            fail(f"can't convert the line '{stripped}'")
        if "{*}$" in code:
            fail(f"unexpanded variable left in '{stripped}'")
        out.append(line)
    out.extend(["", "# CLOCK TREE", "# The arrivals above are those of the built tree.", "set_propagated_clock [all_clocks]"])
    if in_mode_block or not mode_written:
        fail("no mode block ('# MODE' up to its closing brace) was found")
    if not measured or not variables:
        fail("the constraints measure no clock arrival, so nothing was resolved")
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--sdc", required=True, type=Path)
    parser.add_argument("--mode", required=True, choices=["func", "shift"])
    parser.add_argument("--corner", required=True)
    parser.add_argument("--arrivals", required=True)
    parser.add_argument("--root", type=Path, default=Path("."))
    parser.add_argument("--output", required=True, type=Path)
    args = parser.parse_args()
    text = convert(args.sdc.read_text(), args.mode, args.corner, read_arrivals(args.arrivals),
                   args.root, args.sdc.name)
    args.output.write_text(text)


if __name__ == "__main__":
    main()
