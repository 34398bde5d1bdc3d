Runs
====

Each row is a run that decided something; its record is the file named.
Slacks are in ps at the SS corner unless marked, hold at the corner where it
is worst. The pictures ``mxu_part.png`` (run 18) and ``mxu_top.png`` (run 09,
whose routed top release 1.2 keeps; and the grade's ``mxu_part_900.png`` and
``mxu_top_900.png``, from run 16) are made from each
level's routed DEF by ``flow/lib/picture.tcl`` and ``flow/mxu_top/picture.tcl``
(``make pictures``), and reduced with ImageMagick (``convert -resize 600x``
and ``900x``, ``-colors 64``). The top's picture leaves out the wires.

``10_handoff_content.sha256`` is generated: ``python3
scripts/handoff_changes.py --write build/handoff`` on run 10's hand-off set
(release 1.1), after that set passed ``sha256sum -c`` against its own
``SHA256SUMS``. It holds each file's digest with the dates of writing left
out (the SPEF's ``*DATE`` line, the GDS's library and structure dates), and
``make handoff`` compares later sets with it.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 01
     - mxu_part
     - detailed placement
     - +42.0
     - 0
     - +7.4
     - not routed
     - not run
     - 13,421 die
     - ``01_first_placement.rst``
   * - 01
     - mxu_top
     - detailed placement
     - +181.4
     - 0
     - -235.8 (ring, before hold repair)
     - 142,000, then 164 in a trial global route
     - not run
     - 139,556 die
     - ``01_first_placement.rst``
   * - 02
     - mxu_part
     - routed, GDS, views
     - +74.8
     - 0
     - +11.6 (FF)
     - 0
     - 0 router violations
     - 13,381 die
     - ``02_outline_and_partition_route.rst``
   * - 03
     - mxu_part
     - whole sign-off, SIGNOFF PASS
     - +74.8
     - 0
     - +11.6 (FF)
     - 0
     - 0
     - 13,381 die
     - ``03_partition_signoff.rst``
   * - 04
     - mxu_top
     - routed, GDS
     - +25.5
     - 0
     - +15.8 (FF)
     - 0
     - 0 router violations
     - 140,619 die
     - ``04_top_route.rst``
   * - 05
     - mxu_part
     - whole sign-off, SIGNOFF PASS
     - +74.8
     - 0
     - +11.6 (FF)
     - 0
     - 0
     - 13,381 die
     - ``05_whole_signoff.rst``
   * - 05
     - mxu_top
     - whole sign-off, FAIL on ir only (VDD 2.63%, pending)
     - +25.5
     - 0
     - +15.8 (FF)
     - 0
     - 0
     - 140,619 die
     - ``05_whole_signoff.rst``
   * - 06
     - mxu_part
     - rebuilt from a clean checkout, byte-equal; whole sign-off, SIGNOFF PASS
     - +74.8
     - 0
     - +11.6 (FF)
     - 0
     - 0
     - 13,381 die
     - ``06_top_rebuild_and_signoff.rst``
   * - 06
     - mxu_top
     - rebuilt from a clean checkout; whole sign-off, SIGNOFF PASS
     - +48.8
     - 0
     - +9.3 (FF)
     - 0
     - 0
     - 140,619 die
     - ``06_top_rebuild_and_signoff.rst``
   * - 07
     - mxu_part
     - rebuilt from a clean checkout; whole sign-off, SIGNOFF PASS
     - +67.9
     - 0
     - +11.3 (FF)
     - 0
     - 0
     - 13,381 die
     - ``07_signoff_review_closure.rst``
   * - 07
     - mxu_top
     - rebuilt from a clean checkout; whole sign-off, SIGNOFF PASS; hand-off
       set read back
     - +54.8
     - 0
     - +9.8 (FF)
     - 833 tracks at global route, 0 after detailed routing
     - 0
     - 140,619 die
     - ``07_signoff_review_closure.rst``
   * - 08
     - both
     - release 1.0 from a clean checkout with the release bars, SIGNOFF PASS;
       hand-off set built and read back
     - +67.9, +54.8
     - 0
     - +11.3, +9.8 (FF)
     - as run 07
     - 0
     - as run 07
     - ``08_release.rst``
   * - 09
     - mxu_part
     - hold-repair recovery; rebuilt from a clean checkout, whole sign-off,
       SIGNOFF PASS
     - +84.8
     - 0
     - +10.3 (FF)
     - 1 track at global route, 0 after detailed routing
     - 0
     - 13,381 die
     - ``09_hold_recovery.rst``
   * - 09
     - mxu_top
     - hold-repair recovery; rebuilt from a clean checkout, whole sign-off,
       SIGNOFF PASS
     - +66.9
     - 0
     - +9.7 (FF)
     - 695 tracks at global route, 0 after detailed routing
     - 0
     - 140,619 die
     - ``09_hold_recovery.rst``
   * - 10
     - both
     - release 1.1 from a clean checkout with the release bars, SIGNOFF PASS;
       hand-off set built and read back
     - +84.8, +66.9
     - 0
     - +10.3, +9.7 (FF)
     - as run 09
     - 0
     - as run 09
     - ``10_release.rst``
   * - 11
     - mxu_top (changed)
     - release 1.2 change as an ECO on run 10's routed top, from a clean
       checkout with the partition rebuilt; whole sign-off, SIGNOFF PASS
     - +66.9
     - 0
     - +9.8 (FF)
     - 63 nets routed again, 0 violations
     - 0
     - 140,619 die
     - ``11_eco.rst``
   * - 12
     - both
     - release 1.2 from a clean checkout with the release bars, SIGNOFF PASS;
       hand-off set built, read back and compared with release 1.1's
     - +84.8, +66.9
     - 0
     - +10.3, +9.8 (FF)
     - as run 11
     - 0
     - as run 11
     - ``12_release.rst``
   * - 13
     - both, 900 MHz grade
     - release 1.2's layouts timed at 1.111 ns, then the grade's own layouts
       in the working build; SIGNOFF OPEN for both levels, open only on the
       locked testbench's ring run; figures recorded
     - +118.8, +40.1
     - 0
     - +11.0, +6.4 (FF)
     - 0 violations
     - 0
     - 13,381 and 140,619 die
     - ``13_grade.rst``
   * - 14
     - both grades
     - release 1.3 from a clean checkout with the release bars: release 1.2
       SIGNOFF PASS, the grade failing the bars on the ring run and the
       record; hand-off sets of both grades
     - as runs 11 and 13
     - 0
     - as runs 11 and 13
     - 0 violations
     - 0
     - as runs 11 and 13
     - ``14_release.rst``
   * - 15
     - 900 MHz grade, top
     - the grade's top rebuilt with release 1.2's pins, in the working build:
       the electrical check fails on two pins (slew at SS)
     - +118.8, +85.1
     - 0
     - +11.0, +6.5 (FF)
     - 0 violations
     - 0
     - as run 13
     - ``14_release.rst``
   * - 16
     - both grades
     - the record run of release 1.3 from a clean checkout: corrected
       testbench, the grade's top repaired on sign-off's extraction; SIGNOFF
       PASS for all four configurations, figures recorded; hand-off sets
     - release 1.2 as run 11; grade +118.8, +85.1
     - 0
     - release 1.2 as run 11; grade +11.0, +12.0 (FF)
     - 0 violations
     - 0
     - as run 13
     - ``15_release.rst``
   * - 17
     - both grades
     - release 1.3 (7e77d9c) from a clean checkout with the release bars:
       SIGNOFF PASS for all four configurations, figures within the record;
       hand-off sets of both grades built and read back
     - as run 16
     - 0
     - as run 16
     - 0 violations
     - 0
     - as run 16
     - ``15_release.rst``
   * - 18
     - both grades
     - the record run from a clean checkout of d6b6e74: release 1.2's
       partition repaired at its scan inputs (-20 ps) after routing, the top
       unchanged; SIGNOFF PASS for all four configurations, figures
       recorded; hand-off sets
     - partition +84.7, top as run 11; grade as run 16
     - 0
     - partition +8.7 (FF), top as run 11; grade as run 16
     - 0 violations
     - 0
     - as run 13
     - ``16_scan_inputs.rst``
   * - 19
     - both grades
     - ae1afa8 from a clean checkout with the release bars: SIGNOFF PASS for
       all four configurations, figures within run 18's record; hand-off
       sets built and read back
     - as run 18
     - 0
     - as run 18
     - 0 violations
     - 0
     - as run 18
     - ``16_scan_inputs.rst``
   * - mutants
     - both
     - function checks
     -
     -
     -
     -
     -
     -
     - ``mutants.rst``
