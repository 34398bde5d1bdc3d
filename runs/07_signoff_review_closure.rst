Closure of the sign-off review, both levels rebuilt and signed off
==================================================================

Run: a clean clone of commit c021471, with six layout threads, the
prerequisites of ``make signoff`` (both levels to GDS, the project's checks,
flat timing, the SRAM paths and the delay-cell count), then
``signoff run signoff/mxu_part.toml -j 8 --record`` and
``signoff run signoff/mxu_top.toml -j 8 --record``, ``make ir-split`` and
``make handoff``. It took 58 minutes to the end of the top's sign-off, of which
21 to the prerequisites, 9 for the partition's sign-off and 27 for the top's.
The first ``make handoff`` failed (below). It was run again in the same clone
with the read-back and arrival scripts of commit dab369d, which is the hand-off
recorded here. The flow repeats exactly at six threads: a working build of the
same content gave the same SRAM paths and delay cells to the last digit.

Both levels were rebuilt from their scripts. The top's RTL changed for finding
C5, asked for as an RTL change, and the partition's constraints for C1 and C2,
so no ECO was needed.

Verdicts
--------

::

    SIGNOFF PASS mxu_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mxu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    VDD        0.406%     2.066%   2.472%   3.0%  pass
    VSS        0.371%     2.089%   2.460%   3.0%  pass
    IR SPLIT PASS

Both die-area goals are met: 13,381 um2 against 13,400 for the partition and
140,619 um2 against 140,700 for the top. The project's checks in the recipe all
passed: targets of the placed and routed layouts (47 of 47 at the routed top),
the scan shift of the routed netlists (16 and 21 chains, now in the team's
simulator), the four-state reset runs and flat timing.

Worst paths
-----------

From the sign-off timing reports (ps):

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Worst setup (SS)
     - Worst hold (FF)
   * - ``mxu_part``, func
     - +67.9, ``u_products.index[38]`` to ``u_products.column_sum[70]``
     - +11.3, ``u_rescale.hold_scale[117]`` to ``hold_scale[118]`` (scan link)
   * - ``mxu_part``, shift
     - +5,657.8, ``load_data[116]`` to ``scan_out[10]``
     - +11.3, the same scan link
   * - ``mxu_top``, func
     - +54.8, ``u_ring_node.word_address[0]`` (``ring_clk``, falling) to
       ``u_registers.read_data[5]``, the crossing bound; on ``clk`` alone
       +59.8, ``u_delay_line.line_sign[2]`` to ``u_align.aligned_beat_sum[12]``
     - +9.8, ``scan_in[143]`` to ``u_wt_port.beat_data[149]/SI``; on
       ``ring_clk`` +10.7, ``ring_in_valid`` to ``u_ring_node.in_valid``
   * - ``mxu_top``, shift
     - +54.8, the same crossing bound; on ``ring_clk`` +536.2,
       ``scan_in[148]`` to ``u_ring_node.word_address[2]``
     - +9.8, the same scan input; on ``ring_clk`` +10.0

Flat timing of both levels: func setup +41.0 ps (the same crossing bound),
hold +4.0 ps at FF (``scan_in[143]`` to the weight port's scan input); shift
hold +8.2 ps at FF (``scan_in[94]`` to a partition's scan input).

Changes and their effect
------------------------

- C1. ``scan_en`` and ``scan_mode`` are 0 by case analysis in func at both
  levels. The flow's merged view first gave them 700 ps at both levels. The
  top's flow then spent cells on ``scan_en`` paths into the ring (worst
  -5.1 ns on the gated ``ring_out_valid``, 79% utilisation), so the merged view
  gives them 100 ps at both levels, and the ports are gated with the
  synchroniser's output without the scan override. Timed endpoints of the
  partition fell from 17,591 to 14,394, since func no longer times the scan
  enable's paths.
- C2. The macros' derates went from 10% to late 1.55 and early 0.69, with
  1.55 on their check arcs. The timer applies the early check factor to hold
  checks: the macros' hold time reads 77.5 ps (50 ps in the view). The
  partition's setup fell from +74.8 to +67.9 ps, and its hold repair grew the
  placed cells from 16,712 to 17,914. ``make sram-paths``: macro to read
  register +653.4 ps at SS and +764.1 ps at FF, into the macros +633.9 and
  +875.5 ps of setup, and +99.3 and +21.0 ps of hold (estimates). The plan's
  single read register stays as built.
- C3. The top counts 12 exceptions and 432 excepted endpoints (10 and 892 in
  run 06). The plan accounts for every one by class. A timing run of this
  top with ``scan_en`` free counts 263 endpoints from ``clk`` to ``ring_clk``
  again, which gives run 06's 892.
- C4. ``make delay-cells-top``: 4,869 delay cells, 1,751 on the ring's scan
  links, 931 on the core's, 2,097 on functional paths and 90 on more than
  one. The plan states what the dont-use list guards against and the checks
  that show it does not bind here.
- C5. The stream handshakes and ``ring_out_valid`` close as soon as the
  reset is asserted. The testbench's new checks failed on the previous RTL in
  five runs and pass on this one. The top's mutants were all caught (30 of
  30, 20 of 20; 29 of 30 in run 06).
- C6, C7. Coverage (lines and branches 100% at both levels) runs in
  ``make test``, and the scan shift and the unit testbench in the team's
  simulator.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 07
   * - partition setup (SS), hold (FF)
     - +74.8, +11.6 ps
     - +67.9, +11.3 ps
   * - top setup (SS), hold (FF)
     - +48.8 (from ``scan_en``), +9.3 ps
     - +54.8 (crossing bound), +9.8 ps
   * - flat func setup, hold (FF)
     - +88.5, +9.4 ps
     - +41.0, +4.0 ps
   * - partition cells placed, cell area
     - 16,712, 2,592.4 um2
     - 17,914, 2,681.7 um2
   * - top cells placed, cell area
     - 19,667, 3,203.2 um2
     - 20,272, 3,264.8 um2
   * - centre utilisation, routed
     - 66.4%
     - 67.2%
   * - power, partition and top (estimates)
     - 38.5, 315.8 mW
     - 38.6, 317.4 mW
   * - IR split VDD, VSS
     - 2.466%, 2.454%
     - 2.472%, 2.460%
   * - top exceptions, excepted endpoints
     - 10, 892
     - 12, 432

The flat func setup fell to the crossing bound from the ring's transfer word
to the register read data, which the top alone reads at +54.8 ps. The flat
hold of +4.0 ps at FF is the thinnest margin of the run.

Hand-off
--------

The first ``make handoff`` measured the clock arrivals in the router's session
on its own extraction. At the top these were 13 to 27 ps from the sign-off
run's, and the read-back gave the top 0.0 ps of hold at FF. It then stopped on
4,988 unconstrained endpoints in shift, the D pins that case analysis blocks,
which is a check that belongs to sign-off. The arrivals now come from the timer
on the sign-off run's SPEF of each corner (func: 642.3 against 642.7 ps at SS,
390.8 against 391.0 at FF), and the read-back reports slacks only. Read back in
a plain session for each level, mode and corner, every file read with no
warning but the kit Liberty's own, and the levels gave (ps):

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
     - Sign-off, hold FF
   * - ``mxu_part``, func
     - +67.9
     - +30.2
     - +344.1
     - +11.3
     - +11.3
   * - ``mxu_part``, shift
     - +5,647.3
     - +31.9
     - +5,796.0
     - +12.1
     - +11.3
   * - ``mxu_top``, func
     - +54.8
     - +27.2
     - +372.4
     - +11.0
     - +9.8
   * - ``mxu_top``, shift
     - +54.8
     - +33.1
     - +611.7
     - +12.5
     - +9.8

Setup and hold at SS agree with sign-off's to 0.1 ps in func. At FF and in
shift the set reads up to 2.7 ps of hold more than sign-off, because its port
delays count from the registers' mean arrival and sign-off's from the register
nearest it, and shift's mean differs from func's by a few ps. The standalone
constraints failed on a port delay that no measured clock backs and on an
arrival file without the clock, and the read-back on a constraint that names a
missing port.

Not run
-------

- The full DRC deck: sign-off ran it on 295 of the top's 1,472 windows and 36
  of the partition's 143, as it does by default.
- The hand-off views in a timer other than OpenROAD and OpenSTA.
- A check that old mutant 13 of the top would now be caught on its own.
