Release 1.1
===========

Run: a clean clone of the release commit 0dee1f3, with six layout threads and
an empty ``HOME``, ``make signoff SIGNOFF_FLAGS=--release`` and then ``make
handoff``. The release bars of the sign-off command leave nothing open:
``signoff/pending`` is empty, the project has no testbench pending list, and
the record check compares every figure with
``runs/signoff.csv`` of run 09. The run took 74.3 minutes, 66.6 for ``make
signoff`` (both levels to GDS, the project's checks and reports, both sign-off
runs, the IR split and the delay cells) and 7.7 for ``make handoff``.

Verdicts
--------

::

    SIGNOFF PASS mxu_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mxu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    VDD        0.406%     2.052%   2.458%   3.0%  pass
    VSS        0.472%     2.074%   2.546%   3.0%  pass
    IR SPLIT PASS
    block: 8 x 1575 + 4159 = 16759 delay cells

The project's checks in the recipe passed: the top's placed and routed
targets (46 and 47), the scan shift of both routed netlists (16 and 21
chains), the four-state reset runs of the RTL and of both netlists, and flat
timing (func setup +99.2 ps at SS, hold +10.4 ps at FF; shift hold +10.4 ps at
FF). Every sign-off figure of both levels, flat timing and the delay cells
equal run 09's, as the flow repeats exactly at a fixed thread count. The
reports that the recipe gained after run 09 gave the figures quoted in run
09's record: ``make sram-paths`` with each macro's lead, ``make
port-clock-paths`` and ``make part-input-arrivals``.

Hand-off set
------------

``build/handoff`` holds 30 files (400 MB) and their ``SHA256SUMS``, the same
kinds as release 1.0: for each level the GDS, LEF and netlist, Liberty and
SPEF at slow, typical and fast, and the standalone SDC of each mode and
corner. No file of the set names a path of this machine. The read-back in a
plain timer session for each level, mode and corner read every file with no
warning but the kit Liberty's own:

::

    mxu_part func slow setup_ps 84.8 hold_ps 29.8
    mxu_part func fast setup_ps 328.1 hold_ps 11.4
    mxu_part shift fast setup_ps 5777.3 hold_ps 11.9
    mxu_top func slow setup_ps 66.9 hold_ps 26.6
    mxu_top func fast setup_ps 417.7 hold_ps 1.6
    mxu_top shift slow setup_ps 108.4 hold_ps 36.9
    mxu_top shift fast setup_ps 633.1 hold_ps 1.6

Setup at SS agrees with sign-off to 0.1 ps. The top's hold at FF reads
+1.6 ps from the set against +9.7 ps in sign-off, on the ring's output port
``ring_out_hop[4]``, which sign-off reads at +17.9 ps. The set counts the
``ring_clk`` budgets from the registers' mean arrival (197.3 ps at FF), and
sign-off from the register nearest that mean over all corners
(``u_ring_node.request``). The 16.3 ps between the two readings is the gap
between these references at FF. In release
1.0 the two differed by at most 2.7 ps. The set's figure is positive, so the
hold is met either way, and the integration notes state the difference.

Not run
-------

- The full DRC deck: sign-off ran it on its default share of windows, as in
  run 09.
- CI's ``make test`` passed on a clean clone of this commit with an empty
  ``HOME`` in 10 minutes 49 seconds.
