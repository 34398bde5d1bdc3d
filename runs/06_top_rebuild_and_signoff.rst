Top rebuilt for the reset fix, the drop and the centre, and whole sign-off
==========================================================================

Run: a clean clone of commit 2685a28, ``make signoff`` with six layout
threads, which built both levels from the checkout, ran the project's checks
and then the sign-off command. The partition's run failed only its record
check, on the new bench figure ``bench_groupswitch_idle_cycles``, so the
recipe stopped there. In the same clone and build we then ran
``signoff run signoff/mxu_part.toml -j 8 --record`` and
``signoff run signoff/mxu_top.toml -j 8 --record``. Trial builds of the top
(hold margin and chain order) ran in separate worktrees and are in the first
table.

The top's RTL changed for review case S5 (resets in scan capture), so the
top was synthesized and laid out again from its scripts, and no ECO was
needed. The partition's RTL did not change. Its rebuilt database is
byte-equal to that of runs 02 to 05.

Drop at the top
---------------

Run 05 read 18.4 mV (2.63%) on VDD at ``u_part3``. A rerun of the sign-off
command's own drop script on that database showed where it is. The analysis
draws each partition's whole current at the middle of each of its 24 M6 pin
straps. The currents on those straps run from the nearest top M7 vias to the
middle, and the worst partition's middle was 3.2 um from one via and 7.6 um
from the other, with about 2.2 mA a strap. The top's own grid dropped no more
than 7.6 mV anywhere. More M8 and M9 metal, the fix that run 05 proposed,
would not have helped.

M7 straps at a 5.4 um pitch instead of 10.8 um double the vias on every pin
strap. The same script on the new routed top read 15.2 mV, and the sign-off
run below reads 14.4 mV on VDD and 14.6 mV on VSS.

.. list-table::
   :header-rows: 1

   * - Rail
     - Run 05
     - This run
     - Sum with the partition (limit 3%)
   * - VDD
     - 2.63%, 18.4 mV at ``u_part3``
     - 2.06%, 14.4 mV at ``u_part3``
     - 0.406% + 2.06% = 2.47%
   * - VSS
     - 2.47%, 17.3 mV at ``u_part0``
     - 2.08%, 14.6 mV at ``u_part7``
     - 0.371% + 2.08% = 2.45%

A partial run (``--only ir``) in a checkout without the partition's own run
read only 0.39%, because the partitions then draw no power. The figures
above come from the whole runs.

Hold cells and the centre
-------------------------

``check-top`` on the routed top of run 04 found the centre 79.9% used,
against its 50% to 70% band. That check had never run on a routed top. The
centre held 6,738 of the top's 8,432 delay cells. A report of the scan links
after the tree showed the cause. Consecutive flops of a chain sat under
different clock gates. The capture branch's late arrival beyond the common
path, 8 ps of uncertainty, 4.5 ps of hold time and the 20 ps margin then
outweighed a clock-to-output of about 28 ps, so nearly every link got a delay
cell.

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold margin
     - Chain order
     - Ends repaired at the tree
     - Centre cells, routed
     - Flow setup / hold
     - Sign-off setup / hold
   * - as run 05
     - 20 ps
     - location
     - 4,752
     - 2,746 um2
     - +25.8 / +20.0
     - +1.0 / +17.5
   * - margin 8
     - 8 ps
     - location
     - 2,868
     - 2,603 um2
     - +26.2 / +7.7
     - not run
   * - by branch
     - 20 ps
     - gate by gate
     - 4,611
     - 2,692 um2
     - +31.8 / +20.0
     - not run
   * - by branch, margin 8
     - 8 ps
     - gate by gate
     - 939
     - 2,490 um2
     - +55.0 / +9.5
     - +36.4 / +7.6
   * - by branch, margin 12
     - 12 ps
     - gate by gate
     - 1,079
     - 2,503 um2
     - +53.6 / +12.1
     - not run

The sign-off command read hold 2 ps below the flow, not the 17 ps that had
set the 20 ps margin, so the top now repairs to 12 ps and stitches each chain
gate by gate. The ring's scan links still take 153.7 um2 of delay cells
against its 300 ps hold uncertainty, as the design review's R4 foresaw. The
centre is now sized with them (28.7 um instead of 26.5 um), which the 0.7 um
left in the end gaps absorbed. The partition and the 6:1 die are unchanged.

Results
-------

.. code-block:: text

   SIGNOFF PASS mxu_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mxu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - This run
   * - top cells (placed, without fill and taps)
     - 24,043
     - 19,667
   * - delay cells at the top
     - 8,432
     - 4,647
   * - centre utilisation, routed
     - 79.9% of 3,438 um2
     - 66.4% of 3,684 um2
   * - top setup, func SS (sign-off)
     - +25.5 ps
     - +48.8 ps
   * - top hold, FF (sign-off)
     - +15.8 ps
     - +9.3 ps
   * - top power (estimate)
     - 316.9 mW
     - 315.8 mW
   * - flat timing, func: setup SS / hold FF
     - +54.7 / +8.7 ps
     - +88.5 / +9.4 ps
   * - flat timing, shift: hold FF
     - not recorded
     - +9.4 ps
   * - DRC violations at the top
     - 0
     - 0 (270,829 markers of the rules that stock blocks break)

The project's checks in the recipe all passed: ``check-part``, ``check-top``
(46 of 46 on the placed top), the partition's and the top's scan shift
simulations, the four-state reset simulation of the RTL and of the
synthesized netlists, and flat timing. The routed top's targets
(``check-top-routed``, 47 of 47) and the four-state simulation of the
layouts' netlists were run in the working build on the same database, and
were added to the recipe after this run, because the recipe had skipped the
routed top's targets without failing.

Both runs with ``--record`` passed every check they judge: the partition in
14 minutes, the top in 45, most of it in DRC. The top's worst setup path
runs from ``scan_en`` to the ring node's output register (its 100 ps input
budget), and its worst hold from one ring flop's scan output to the next at
FF, 9.3 ps against the 12 ps that the flow repaired to. The recorded figures
are committed in ``signoff.csv``.

``make signoff`` itself was then run again, unchanged, from a clean clone of
commit 560c465, which holds them, with the routed top's targets and the
layouts' four-state simulation now in the recipe. It took 86 minutes:

.. code-block:: text

   top targets of 3_2_detail: 46 passed, 0 failed
   top targets of final: 47 passed, 0 failed
   RESET-X PASS (RTL, synthesized netlists, layout netlists)
   SIGNOFF PASS mxu_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mxu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   rail     mxu_part    mxu_top      sum  limit
   VDD        0.406%     2.060%   2.466%   3.0%  pass
   VSS        0.371%     2.083%   2.454%   3.0%  pass
   IR SPLIT PASS

Power, and so the drop, are estimates, because the SRAM views are
typical-only.
