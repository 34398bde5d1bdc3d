Whole sign-off run of the partition
===================================

Run: ``signoff run signoff/mxu_part.toml -j 4 --record`` at commit d5e693a
(the layout of run 02, the RTL with the assertions armed at reset), about
25 minutes. Verdict: **SIGNOFF PASS mxu_part**, 28 checks passed, and frozen,
antenna, rebuilt, levels, faults and record not applicable (record was
written by this run).

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  crossings    2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS mxu_part: 28 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func SS / FF
     - +74.8 ps / +297.8 ps
   * - hold slack, func SS / FF
     - +30.5 ps / +11.6 ps
   * - clock skew, latency (SS), slew
     - 15.1 ps, 179.5 ps, 28.7 ps
   * - power at 800 MHz (workload)
     - 38.5 mW, of which 32.2 mW in the SRAMs (estimate: typical-only views
       and the specification's SRAM figures)
   * - static IR drop
     - 0.406% (2.84 mV), limit 0.5%, fed at the M6 pins (estimate, as power)
   * - utilisation
     - 55.0%
   * - cells
     - 16,712 placed, 12,226 synthesized
   * - DRC
     - 0 violations; 13,879 markers of the rules that stock blocks break

Before this run the gate-level check failed twice. First the top's RTL
assertions fired in the first two cycles of a run from random state, before
the reset synchroniser had acted; each module now arms its assertions at its
first reset, and the netlists did not change. Then the bench paired every ring
answer with the wrong request, because it logged a packet that the ring's
output registers held at power-up; the bench now discards what leaves the
ring before its reset acts.

Notes the run printed: the rtl check rests on 20,000 random cycles for 199 of
10,423 compare points (the lookup-table products); the SRAMs are black boxes
in DRC and LVS, taken as their LEF pins; DRC ran on 36 of the die's 143
windows.
