Whole sign-off runs of both levels, RTL freeze
==============================================

Run: at commit eeb0fc6, on the databases of runs 02 and 04 (the top's flow
of commit ec52910), in one checkout, ``signoff run signoff/mxu_part.toml -j 5
--record`` and then ``signoff run signoff/mxu_top.toml -j 8 --record``. The
partition ran first because the top's levels check reads its run.

The RTL is frozen from this run on. Later work on these levels is an ECO on
the routed databases, with any RTL change as a patch in ``eco/``.

Partition
---------

**SIGNOFF PASS mxu_part**, 28 checks passed, in about 21 minutes. Its figures
are those of run 03 (setup +74.8 ps at SS, hold +11.6 ps at FF, IR drop
0.406%, power 38.5 mW of which 32.2 mW in the SRAMs, 16,712 cells, 0 DRC
violations); only the GDS differs, merged again by the current script with
the same layout.

Top
---

.. code-block:: text

   PASS  equiv, rtl, structure, size, design, bench, coverage, mutants, gatesim
   PASS  placement, macros, grid, routing, crossings, power, lvs
   PASS  slack 36 of 36, clocks 16 of 16, electrical, sdc, constrained, exceptions
   FAIL  ir           1 of 2 items passed
         fail drop/VDD: 2.6274 % (at most 2.5), 18.4 mV at u_part3 (388.308, 75.981)
   PASS  mutants      2 of 2 items passed, 1250 s
   PASS  drc          3 of 3 items passed, 2875 s
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF FAIL mxu_top (not signed off): 28 passed; failed: ir

The run took 48 minutes, most of it in DRC (295 windows). Its figures: setup
+25.5 ps (func, SS), hold +15.8 ps (FF), clock skew 71.9 ps, 24,043 cells at
78.9% utilisation, 0 DRC violations (181,864 markers of the rules that stock
blocks break), power 316.9 mW of which 307.9 mW in the partitions and their
SRAMs (estimate).

The drop is worst over ``u_part3``, next to the centre region, where the
partitions' current meets the centre's logic and the pads on the M9 straps
are 50 um apart. With the partition's own 0.41% the VDD rail drops 3.04%
against the specification's 3%. The miss stands in ``signoff/pending``. The
fix is more metal on M8 and M9 between the pads near the centre, followed by
a new routing of the top; it was not made in this run. Power, and so the
drop, are estimates, because the SRAM views are typical-only.

Flat timing
-----------

``make flat-timing`` read both levels' netlists and the parasitics of each
level (the partition's for each of its eight copies) with the top's SDC:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - func
     - shift
   * - setup, all paths (SS)
     - +54.7
     - +54.7
   * - setup across a partition's edge (SS)
     - +179.4
     - +5,612
   * - hold, all paths (FF)
     - +8.7
     - +9.6
   * - hold across a partition's edge (FF)
     - +14.4
     - +16.2

914 drivers have no parasitics, all of them without loads (unread adder and
SRAM outputs).
