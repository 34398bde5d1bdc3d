6:1 outline and the routed partition
====================================

Run: ``make finish-part gds-part timing-part views-part scan-shift-part`` at
commit 460a7eb, six threads, then ``signoff run signoff/mxu_part.toml --only
slack,electrical,clocks,routing,placement,macros,grid,antenna -j 4``.

Outline
-------

The partition's height now sets the outline. At 52% the partition core is
about 12,880 um2 (2,166 um2 of cells with flops at their scan-flop size,
4,445.3 um2 of macros, and taps), and the centre region, as high as a
partition, holds the top's 1,989 um2 of cells at 58%. The die is eight
partitions, the centre and ten 6 um gaps long, and the partition plus two
12 um channels high. The fewest whole rows that give 6:1 are 479 (129.33 um):
partition 103.46 x 129.33 um, centre 26.5 um wide, die 918.54 x 153.09 um
(6.000:1). The macro columns still fit, and the strip between the scale macro
and each column is about 15.1 um after halos, above the 14 um that tapped rows
need.

Partition
---------

About 100 s from netlist to GDS. The clock tree has a mean insertion of
192 ps at SS and 115 ps at FF, with the SRAM clock pins hung on the register
tree after the tree was built; the SRAMs are within 21 ps of the register
mean. About 3,100 hold buffers were added (19% of the cells), mostly at the
SRAM inputs, on scan links and behind the ports' 0 ps minimum input delay.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ps), flow
     - Hold (ps), flow
     - Setup (ps), sign-off
     - Hold (ps), sign-off
   * - func SS
     - +62.3
     - +30.7
     - +74.8
     - +30.5
   * - func FF
     - +297.7
     - +12.0
     - +297.8
     - +11.6
   * - shift SS
     - +5,721
     - +30.7
     - +5,743
     - +30.5
   * - shift FF
     - +5,838
     - +12.0
     - +5,849
     - +11.6

The router reported no violations. Sign-off's placement, grid, routing,
macros, electrical, slack and clocks checks passed (skew 15 ps, port skew
11 ps, clock slew 29 ps); antenna is not applicable on ASAP7. Worst setup path:
``u_products.partial_restart`` to ``partials[47]``; worst hold path: a scan
link, ``hold_scale[78]``/QN to ``hold_scale[77]``/SI.

The project's shift simulation shifted a pattern through all 16 partition
chains and all 21 top chains; a netlist copy with a broken link failed it.

Not run here: DRC and LVS (the SRAMs have no layout, so their GDS holds only
the LEF pin shapes), power, IR drop, and the top's routing.
