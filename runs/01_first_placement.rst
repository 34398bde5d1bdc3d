First placement of both levels
==============================

Run: ``make place-part place-top`` at commit 944b091, six threads for the
partition and four for the top, estimated wires (``estimate_parasitics
-placement``), ideal clocks, SS corner with scan flops, clock gates, 5%
derates and the limits' uncertainty.

Partition
---------

The first synthesis gave 12,759 cells (3,159 registers, 30 clock gates)
against the planned 26,000. With the same 52% utilisation the partition came
out 97.85 x 137.16 um instead of about 110 x 137. All four worst endpoints are
logic-depth paths inside one stage:

.. code-block:: text

   42.0  u_rescale.stage1_significand -> stage2_product
   47.5  u_accumulate.stage1_shift -> stage2_sum
   52.6  u_products.table_entry -> column_sum
   61.2  u_rescale rescale paths

The macro paths had 780 ps or more of slack, so the rebanked read path is not
the limit. No RTL change was needed.

Top
---

The first top floorplan fenced the channel stages by module name. Synthesis
names gates without their module, so the stages' output inverters and the
result return multiplexer were placed in the centre region, and 2,684 nets had
to cross its edges over about 1,800 tracks. A trial global route overflowed by
142,000. Gates are now assigned to a stage by their connectivity, and the same
trial overflowed by 164, worst at ``u_south_east``.

Without ``repair_design`` in global placement the channel wires reached a
1,163 ps slew and WNS was -244 ps; with it, +181.4 ps.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Die (um)
   * - mxu_part
     - 13,580 placed
     - +42.0
     - 0
     - +7.4
     - 97.85 x 137.16
   * - mxu_top
     - 13,924 placed
     - +181.4
     - 0
     - -235.8 (ring_clk, before any hold repair)
     - 867.24 x 160.92

The die was 5.39:1 against the specification's 6:1, because the partition is
narrower than planned. The next run sets the outline from the measured areas.
