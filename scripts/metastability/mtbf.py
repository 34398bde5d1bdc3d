#!/usr/bin/env python3
import argparse
import math
import re
import sys

SECONDS_PER_YEAR = 3.156e7


def fail(message):
    sys.exit("Error: " + message)


def settling_table(path):
    rows = {}
    with open(path) as table:
        lines = table.read().splitlines()
    if len(lines) < 3 or not lines[1].startswith("synchroniser"):
        fail("%s is no settling table" % path)
    for line in lines[2:]:
        fields = line.split()
        if len(fields) != 10:
            fail("unparsed line in %s: %s" % (path, line))
        rows[fields[0]] = {"clock": fields[1], "period": float(fields[2]), "cell": fields[3],
                           "settling": float(fields[9])}
    return rows


def flop_figures(path):
    # The larger tau and the larger window of the two data edges.
    with open(path) as result:
        text = result.read()
    fits = re.findall(r"tau_ps (\S+) t0_ps \S+ window_ps (\S+)", text)
    if len(fits) != 2:
        fail("%s holds %d fits, not one for each data edge" % (path, len(fits)))
    return max(float(t) for t, _ in fits), max(float(w) for _, w in fits)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", action="append", required=True, help="NAME=settling table")
    parser.add_argument("--flops", required=True, help="folder of <cell>.txt results")
    parser.add_argument("--tau-factor", type=float, default=1.0)
    args = parser.parse_args()

    # Data toggle rates: half the source clock for the handshakes, one edge a
    # second at the reset pins.
    print("%-8s %-32s %-20s %9s %9s %9s %9s %9s %13s %13s" % (
        "top", "synchroniser", "first_stage", "settle_ps", "tau_ps", "Tw_ps", "fclk_MHz", "fdata_Hz",
        "log10_MTBF_s", "log10_MTBF_y"))
    for entry in args.table:
        name, path = entry.split("=", 1)
        rows = settling_table(path)
        periods = {row["clock"]: row["period"] for row in rows.values()}
        for required in ("clk", "ring_clk"):
            if required not in periods:
                fail("%s has no synchroniser on %s" % (path, required))
        data_rates = {
            "u_reset_sync": 1.0,
            "u_ring_reset_sync": 1.0,
            "u_registers.u_request_sync": 0.5e12 / periods["ring_clk"],
            "u_ring_node.u_acknowledge_sync": 0.5e12 / periods["clk"],
        }
        worst = None
        for sync, row in rows.items():
            if sync not in data_rates:
                fail("no data rate for %s" % sync)
            tau, window = flop_figures("%s/%s.txt" % (args.flops, row["cell"]))
            tau *= args.tau_factor
            clock_rate = 1e12 / row["period"]
            log_mtbf = row["settling"] / tau / math.log(10) - math.log10(window * 1e-12 * clock_rate * data_rates[sync])
            worst = log_mtbf if worst is None else min(worst, log_mtbf)
            print("%-8s %-32s %-20s %9.2f %9.3f %9.4f %9.1f %9.3g %13.1f %13.1f" % (
                name, sync, row["cell"], row["settling"], tau, window, clock_rate / 1e6, data_rates[sync],
                log_mtbf, log_mtbf - math.log10(SECONDS_PER_YEAR)))
        print("%-8s worst synchroniser: log10 MTBF %.1f s" % (name, worst))


if __name__ == "__main__":
    main()
