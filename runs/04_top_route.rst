Routed top
==========

Run: ``make gds-top timing-top`` at commit ec52910, six threads, on the
partition of run 02 (its views written from the routed partition, one corner
a session), then ``signoff run signoff/mxu_top.toml --only
slack,electrical,clocks,routing,placement,macros,grid -j 4``.

The top first ran with the router's own repair at its defaults. It buffered
every net into or over a partition against crosstalk, which no limit asks for:
7,300 buffers at global route, near the cell ceiling, and setup 47 ps worse.
The platform's wire values also put the top's clock 220 ps later at global
route than extraction did, so hold repair padded the partitions' outputs.
Both were turned off for the top in the tool layer (crosstalk repair off,
estimates from the extraction rules), and the run was repeated from
synthesis.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells
     - 24,043 placed (15,063 before the tree, hold and repair)
   * - setup, func SS / FF (sign-off)
     - +25.5 ps / +428.2 ps
   * - setup, shift SS
     - +69.5 ps
   * - hold, func SS / FF (sign-off)
     - +40.9 ps / +15.8 ps
   * - clk: mean insertion at SS / FF, skew, slew
     - 619 ps / 373 ps (the trunk reaches the partitions' pins at 379 ps, and
       their own trees add about 180 ps), 71.9 ps, 25.1 ps
   * - ring_clk: mean insertion at SS / FF
     - 302 ps / 181 ps
   * - port skew
     - 44.9 ps (limit 62.5 ps)
   * - router violations
     - 0
   * - wire length, vias
     - 532,434 um, 249,848

The worst setup path at SS runs from ``scan_mode`` to the ring node's
transfer word (the test input's 100 ps budget); the worst internal path is
the delay line's head to the alignment beat sum. All seven checks passed.
