#!/usr/bin/env python3
import argparse
import concurrent.futures
import itertools
import math
import os
import re
import subprocess
import sys

DECK = """* {cell} data {direction} at {offset:.15e} s before the clock
.include {models}
.include {cell_deck}
.temp {temperature}
.option reltol={reltol}
vdd vdd 0 {vdd}
vclk clk 0 pwl(0 0 {c1:.6e} 0 {c2:.6e} {vdd} {c3:.6e} {vdd} {c4:.6e} 0 {c5:.6e} 0 {c6:.6e} {vdd})
vd d 0 pwl(0 {d_start} {d1:.9e} {d_start} {d2:.9e} {d_end})
vse se 0 0
vsi si 0 0
x1 0 vdd clk se d si qn {cell}
cload qn 0 {load}f
.tran {step} {stop:.6e} 0 {max_step}
.control
run
meas tran clock_at when v(clk)={half} rise=2
meas tran output_at when v(qn)={half} {output_edge}=1 td={c5:.6e}
meas tran output_end find v(qn) at={end_probe:.6e}
.endc
.end
"""


def fail(message):
    sys.exit("Error: " + message)


class Bench:
    def __init__(self, args, direction):
        self.args = args
        self.direction = direction
        self.numbers = itertools.count()
        self.runs = 0

    def deck(self, offset):
        a = self.args
        # Ramps 0 to 100% over slew / 0.8, so that 10% to 90% takes the slew.
        clock_ramp = a.clock_slew / 0.8
        data_ramp = a.data_slew / 0.8
        edge = 500e-12                   # 50% point of the clock edge under test
        rising = self.direction == "rise"
        data_mid = edge - offset
        return DECK.format(
            cell=a.cell, direction=self.direction, offset=offset, models=a.models, cell_deck=a.cell_deck,
            temperature=a.temperature, reltol=a.reltol, vdd=a.vdd, half=a.vdd / 2, load=a.load,
            c1=50e-12, c2=50e-12 + clock_ramp, c3=250e-12, c4=250e-12 + clock_ramp,
            c5=edge - clock_ramp / 2, c6=edge + clock_ramp / 2,
            d_start=0 if rising else a.vdd, d_end=a.vdd if rising else 0,
            d1=data_mid - data_ramp / 2, d2=data_mid + data_ramp / 2,
            output_edge="fall" if rising else "rise",
            step="0.1p", max_step="0.5p", stop=edge + a.window, end_probe=edge + a.window - 1e-12)

    # Clock-to-output (s), or None if the flop kept its old value.
    def run(self, offset):
        name = os.path.join(self.args.work, "%s_%s_%d.sp" % (self.args.cell, self.direction, next(self.numbers)))
        with open(name, "w") as deck:
            deck.write(self.deck(offset))
        env = dict(os.environ, OMP_NUM_THREADS="1")
        result = subprocess.run(["ngspice", "-b", name], capture_output=True, text=True, cwd=self.args.work,
                                env=env, timeout=1800)
        self.runs += 1
        text = result.stdout + result.stderr
        values = dict(re.findall(r"^(clock_at|output_at|output_end)\s*=\s*(\S+)", text, re.MULTILINE))
        if "clock_at" not in values or "output_end" not in values:
            fail("ngspice gave no result for %s:\n%s" % (name, text[-2000:]))
        end = float(values["output_end"])
        captured = end < self.args.vdd / 2 if self.direction == "rise" else end > self.args.vdd / 2
        os.remove(name)
        if not captured:
            return None
        if "output_at" not in values:
            fail("output settled without a crossing in %s" % name)
        return float(values["output_at"]) - float(values["clock_at"])


def balance_point(bench, low, high, resolution, workers):
    # The data-to-clock offset at which the flop stops capturing, narrowed by
    # runs side by side: each round splits the bracket into workers + 1 parts.
    if bench.run(high) is None:
        fail("no capture with %.1f ps of setup" % (high * 1e12))
    if bench.run(low) is not None:
        fail("capture with %.1f ps of setup" % (low * 1e12))
    with concurrent.futures.ThreadPoolExecutor(workers) as pool:
        while high - low > resolution:
            points = [low + (high - low) * (i + 1) / (workers + 1) for i in range(workers)]
            captured = [t is not None for t in pool.map(bench.run, points)]
            for point, hit in zip(points, captured):
                if hit:
                    high = point
                    break
                low = point
    return low, high


# t = t0 - tau * ln(delta) by least squares. The window counts both sides of
# the balance point, T_w = 2 * exp((t0 - nominal) / tau), so that a failure
# is an extra delay beyond the nominal clock-to-output larger than the slack.
def fit(deltas, delays, nominal, lowest, highest):
    points = [(math.log(d), t) for d, t in zip(deltas, delays) if lowest <= d <= highest]
    if len(points) < 4 or any(t is None for _, t in points):
        fail("too few captures in the fit range")
    count = len(points)
    mean_x = sum(x for x, _ in points) / count
    mean_t = sum(t for _, t in points) / count
    slope = sum((x - mean_x) * (t - mean_t) for x, t in points) / sum((x - mean_x) ** 2 for x, _ in points)
    tau = -slope
    t0 = mean_t - slope * mean_x
    worst = max(abs(t - (t0 - tau * x)) for x, t in points)
    window = 2 * math.exp((t0 - nominal) / tau)
    return tau, t0, window, worst, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", required=True)
    parser.add_argument("--cell-deck", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--osdi", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--temperature", type=float, default=100)
    parser.add_argument("--vdd", type=float, default=0.63)
    parser.add_argument("--clock-slew", type=float, default=30e-12)
    parser.add_argument("--data-slew", type=float, default=20e-12)
    parser.add_argument("--load", type=float, default=1.5, help="fF on QN")
    parser.add_argument("--reltol", type=float, default=1e-4)
    parser.add_argument("--window", type=float, default=800e-12)
    parser.add_argument("--directions", default="rise,fall")
    parser.add_argument("--workers", type=int, default=3)
    parser.add_argument("--fit-from", type=float, default=1e-18, help="smallest offset past balance in the fit (s)")
    parser.add_argument("--fit-to", type=float, default=1e-16, help="largest offset past balance in the fit (s)")
    args = parser.parse_args()
    for path in (args.cell_deck, args.models, args.osdi):
        if not os.path.isfile(path):
            fail("no file " + path)
    os.makedirs(args.work, exist_ok=True)
    args.work = os.path.abspath(args.work)
    args.cell_deck = os.path.abspath(args.cell_deck)

    # ngspice reads the OSDI model from the start file of its own folder.
    with open(os.path.join(args.work, ".spiceinit"), "w") as init:
        init.write("set ngbehavior=hsa\nset num_threads=1\nosdi %s\n" % os.path.abspath(args.osdi))

    # Offsets past the balance point, from deep metastability to none. The
    # balance point is found to 1e-20 s, so the fit starts 100 times above.
    # It stops at 1e-16 s, because the slope flattens towards the nominal
    # delay and the deepest part gives the larger, safer tau.
    deltas = [10 ** (-e / 2) for e in range(40, 21, -1)]
    print("cell %s clock_slew_ps %.1f data_slew_ps %.1f load_fF %.2f vdd %.3f temperature %.0f models %s"
          % (args.cell, args.clock_slew * 1e12, args.data_slew * 1e12, args.load, args.vdd, args.temperature, args.models))
    for direction in args.directions.split(","):
        bench = Bench(args, direction)
        nominal = bench.run(200e-12)
        if nominal is None:
            fail("%s: no capture with 200 ps of setup" % direction)
        low, high = balance_point(bench, -50e-12, 150e-12, 1e-20, args.workers)
        with concurrent.futures.ThreadPoolExecutor(args.workers) as pool:
            delays = list(pool.map(bench.run, [high + d for d in deltas]))
        print("direction %s nominal_clock_to_output_ps %.3f balance_offset_ps %.9f runs %d"
              % (direction, nominal * 1e12, (low + high) / 2 * 1e12, bench.runs))
        for delta, delay in zip(deltas, delays):
            print("  offset_past_balance_s %.3e clock_to_output_ps %s"
                  % (delta, "none" if delay is None else "%.3f" % (delay * 1e12)))
        tau, t0, window, worst, count = fit(deltas, delays, nominal, args.fit_from, args.fit_to)
        print("  fit over %d points: tau_ps %.3f t0_ps %.3f window_ps %.4f worst_residual_ps %.3f"
              % (count, tau * 1e12, t0 * 1e12, window * 1e12, worst * 1e12))
        sys.stdout.flush()


if __name__ == "__main__":
    main()
