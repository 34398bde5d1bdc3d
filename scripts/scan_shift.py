#!/usr/bin/env python3
import argparse
import random
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

# Clocks rise at every multiple of the period and fall half a period later.
# A chain takes its falling-edge flops first. Inputs change after the
# falling edge, so a chain that passes a bit through two flops in one cycle
# returns it a cycle early.
PERIOD_NS = 10
INPUT_NS = 7                        # after the falling edge at 5
SAMPLE_NS = 9.5
EXTRA_CYCLES = 64
HELD_HIGH = {"scan_en", "scan_mode", "rst_n", "ring_rst_n"}


def read_ports(text, module):
    """Ports of a module in a flat netlist, as (name, direction, width)."""
    found = re.search(rf"^module\s+{re.escape(module)}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not found:
        raise SystemExit(f"no module {module} in the netlist")
    order = [name.strip() for name in found.group(1).split(",")]
    declared = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", found.group(2), re.M):
        width = int(high) - int(low) + 1 if high else 1
        for name in names.split(","):
            declared[name.strip()] = (direction, width)
    missing = [name for name in order if name not in declared]
    if missing:
        raise SystemExit(f"ports without a declaration: {missing[:5]}")
    return [(name, *declared[name]) for name in order]


def read_chains(path):
    chains = []
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t")[:7] != ["chain", "scan_in", "scan_out", "clock", "flops", "falling", "parity"]:
        raise SystemExit(f"{path}: not a chain record")
    for line in lines[1:]:
        bit, scan_in, scan_out, clock, flops, falling, parity = line.split("\t")
        chains.append({"bit": int(bit), "in": scan_in, "out": scan_out, "clock": clock,
                       "flops": int(flops), "falling": int(falling), "parity": int(parity)})
    if not chains:
        raise SystemExit(f"{path}: no chains")
    return chains


def read_listing(path):
    members = {}
    for line in Path(path).read_text().splitlines():
        bit, name = line.split(" ", 1)
        members.setdefault(int(bit), []).append(name.replace("\\", ""))
    return members


def break_link(text, members, bit, open_link=False):
    """Feeds the middle flop of a chain from its predecessor's input, so that
    the chain skips one flop, or leaves its scan input unconnected, so that
    the chain carries unknowns: the bad inputs that the check must catch."""
    if bit not in members:
        raise SystemExit(f"no chain {bit} in the listing")
    chain = members[bit]
    middle = len(chain) // 2
    connections = {}
    for name in (chain[middle - 1], chain[middle]):
        found = re.search(rf"\\{re.escape(name)} \s*\((.*?)\);", text, re.S)
        if not found:
            raise SystemExit(f"flop {name} is not in the netlist")
        connections[name] = found
    source = "" if open_link else re.search(r"\.SI\(([^)]*)\)", connections[chain[middle - 1]].group(1)).group(1)
    target = connections[chain[middle]]
    body = re.sub(r"\.SI\([^)]*\)", f".SI({source})", target.group(1), count=1)
    if open_link:
        print(f"open link: the scan input of {chain[middle]} on chain {bit} is left unconnected")
    else:
        print(f"broken link: {chain[middle]} now takes the scan input of {chain[middle - 1]} on chain {bit}")
    return text[:target.start(1)] + body + text[target.end(1):]


def stub(text, module):
    """A block as its ports alone, outputs low."""
    lines = [f"module {module} ("]
    ports = read_ports(text, module)
    lines.append(",\n".join(f"  {direction} logic [{width - 1}:0] {name}" for name, direction, width in ports))
    lines.append(");")
    for name, direction, width in ports:
        if direction == "output":
            lines.append(f"  assign {name} = '0;")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def bench(top, ports, chains, cycles, seed):
    randomizer = random.Random(seed)
    clocks = sorted({chain["clock"] for chain in chains})
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for name, direction, width in ports:
        lines.append(f"  logic [{width - 1}:0] {name};")
    lines.append(f"  {top} dut ({', '.join(f'.{name}({name})' for name, _, _ in ports)});")
    for index, chain in enumerate(chains):
        bits = "".join(str(randomizer.getrandbits(1)) for _ in range(cycles))
        lines.append(f"  logic [{cycles - 1}:0] seen_{index};")
        lines.append(f"  logic [{cycles - 1}:0] pattern_{index} = {cycles}'b{bits[::-1]};")

    lines.append("  initial begin")
    for name, direction, width in ports:
        if direction != "input":
            continue
        value = "'1" if name in HELD_HIGH or name in clocks else "'0"
        lines.append(f"    {name} = {value};")
    lines.append("  end")
    for clock in clocks:
        lines.append(f"  always #{PERIOD_NS / 2} {clock} = ~{clock};")

    lines.append("  int failures = 0;")
    lines.append("  initial begin")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    lines.append(f"      #{INPUT_NS};")
    for index, chain in enumerate(chains):
        lines.append(f"      {chain['in']} = pattern_{index}[cycle];")
    lines.append(f"      #{SAMPLE_NS - INPUT_NS};")
    for index, chain in enumerate(chains):
        lines.append(f"      seen_{index}[cycle] = {chain['out']};")
    lines.append(f"      #{PERIOD_NS - SAMPLE_NS};")
    lines.append("    end")
    for index, chain in enumerate(chains):
        lag = chain["flops"]
        lines.append(f"    begin : chain_{index}")
        lines.append("      int first;")
        lines.append("      first = -1;")
        lines.append(f"      for (int cycle = {lag}; cycle < {cycles}; cycle++)")
        lines.append(f"        if (first < 0 && seen_{index}[cycle] !== (pattern_{index}[cycle - {lag}] ^ 1'b{chain['parity']}))")
        lines.append("          first = cycle;")
        lines.append("      if (first < 0)")
        lines.append(f"        $display(\"CHAIN {chain['bit']} PASS {chain['flops']} flops, parity {chain['parity']}\");")
        lines.append("      else begin")
        lines.append(f"        $display(\"CHAIN {chain['bit']} FAIL first wrong bit at cycle %0d of {cycles}, "
                     f"seen %b\", first, seen_{index}[first]);")
        lines.append("        failures++;")
        lines.append("      end")
        lines.append("    end")
    lines.append("    if (failures == 0) $display(\"SCAN SHIFT PASS\");")
    lines.append("    else $display(\"SCAN SHIFT FAIL %0d chains\", failures);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="the stitching's chain record")
    parser.add_argument("--listing", help="the stitching's flop listing, for --break-link")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="models of cells that Liberty leaves out, and macros")
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("MODULE", "NETLIST"),
                        help="a hardened block, simulated as its ports alone")
    parser.add_argument("--work", required=True)
    parser.add_argument("--break-link", type=int, metavar="CHAIN")
    parser.add_argument("--open-link", type=int, metavar="CHAIN")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulate-command", required=True,
                        help="the simulator, run in the work folder on sources.f with top scan_shift_tb")
    args = parser.parse_args()

    work = Path(args.work)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    # CELL MODELS
    # The Liberty functions give the cells, flops included. The clock gate's
    # model stands for every size and flavour of the gate.
    cells = work / "cells.v"
    command = f"read_liberty -ignore_miss_func {' '.join(args.liberty)}; write_verilog -noattr {cells}"
    result = subprocess.run(["yosys", "-q", "-p", command], capture_output=True, text=True)
    if result.returncode != 0 or not cells.exists():
        raise SystemExit(f"cell models were not written: {result.stderr[-2000:]}")
    known = set(re.findall(r"^module\s+(\w+)", cells.read_text(), re.M))
    models = []
    for path in args.models:
        text = Path(path).read_text()
        models.append(Path(path))
        known |= set(re.findall(r"^module\s+(\w+)", text, re.M))

    text = Path(args.netlist).read_text()
    for bit, open_link in ((args.break_link, False), (args.open_link, True)):
        if bit is None:
            continue
        if not args.listing:
            raise SystemExit("--break-link and --open-link need --listing")
        text = break_link(text, read_listing(args.listing), bit, open_link)
    netlist = work / "netlist.v"
    netlist.write_text(text)

    blocks = []
    for module, path in args.block:
        block = work / f"{module}_stub.v"
        block.write_text(stub(Path(path).read_text(), module))
        blocks.append(block)
        known.add(module)

    used = set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, re.M)) - {"module", "input", "output", "wire", "assign"}
    gates = work / "gates.v"
    gate_text = []
    for name in sorted(used - known):
        gate = re.match(r"^ICGx\w+_ASAP7_75t_\w+$", name)
        source = next((path for path in models if re.search(r"^module\s+ICGx\w+_ASAP7_75t_\w+\b",
                                                             path.read_text(), re.M)), None) if gate else None
        if not source:
            raise SystemExit(f"no model for {name}")
        gate_text.append(re.sub(r"^module\s+\w+", f"module {name}", source.read_text(), count=1, flags=re.M))
        known.add(name)
    gates.write_text("\n".join(gate_text))

    # BENCH
    ports = read_ports(text, args.top)
    names = {name for name, _, _ in ports}
    chains = read_chains(args.chains)
    for chain in chains:
        for port in (chain["in"], chain["out"], chain["clock"]):
            if port.split("[")[0] not in names:
                raise SystemExit(f"chain {chain['bit']}: no port {port}")
    cycles = max(chain["flops"] for chain in chains) + EXTRA_CYCLES
    (work / "scan_shift_tb.sv").write_text(bench(args.top, ports, chains, cycles, args.seed))

    # RUN
    # Four-state runs start every flop unknown, so a chain that never
    # fills, or carries an unknown out, fails like a wrong bit.
    sources = [cells, gates, *models, *blocks, netlist, work / "scan_shift_tb.sv"]
    (work / "sources.f").write_text("".join(f"{path.resolve()}\n" for path in sources))
    try:
        run = subprocess.run(shlex.split(args.simulate_command), cwd=work, capture_output=True, text=True)
    except OSError as error:
        raise SystemExit(f"the simulator did not start: {error}")
    output = run.stdout + run.stderr
    (work / "run.log").write_text(output)
    print("".join(line + "\n" for line in output.splitlines() if re.match(r"(CHAIN|SCAN SHIFT) ", line)), end="")
    verdicts = re.findall(r"^CHAIN (\d+) (PASS|FAIL)\b", output, re.M)
    if not verdicts:
        print(output[-3000:], end="")
    passed = sorted(int(bit) for bit, verdict in verdicts if verdict == "PASS")
    if (run.returncode != 0 or len(verdicts) != len(chains) or passed != sorted(chain["bit"] for chain in chains)
            or not re.search(r"^SCAN SHIFT PASS$", output, re.M)):
        print(f"scan shift failed: simulator exit {run.returncode}, {len(passed)} of {len(chains)} chains passed")
        return 1
    print(f"scan shift passed: {len(passed)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
