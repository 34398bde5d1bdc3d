Release 1.3
===========

Run: a clean clone of the release commit 909fe19, with six layout threads,
``make signoff SIGNOFF_FLAGS=--release`` and then ``make handoff``. The
recipe built release 1.2 (release 1.1's levels, the change on the routed top)
and the 900 MHz grade (both levels in ``build/g900``) side by side, ran each
one's checks four at a time and the four sign-off runs one at a time. For
about an hour a recording sign-off of the grade ran beside it in the working
build (run 13). ``make signoff`` took 97 minutes and ``make handoff`` 10;
the recipe exits with 2, from the grade's failures below.

A first release run, of commit ecac1cf, stopped after 27 minutes: the grade's
scan inputs reached the partitions 51.8 ps before the mean against a budget
of -45 ps, and the sign-off command refused ``--release`` together with
``--record``. Run 13 gives the fixes.

Verdicts
--------

::

    SIGNOFF PASS mxu_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mxu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    VDD        0.406%     2.052%   2.458%   3.0%  pass
    VSS        0.472%     2.074%   2.546%   3.0%  pass
    IR SPLIT PASS
    block: 8 x 1575 + 4161 = 16761 delay cells

    SIGNOFF FAIL mxu_part_900 (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, record; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL mxu_top_900 (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, levels, record; not applicable: frozen, antenna, rebuilt, faults
    VDD        0.437%     2.243%   2.681%   3.0%  pass
    VSS        0.399%     2.282%   2.682%   3.0%  pass
    IR SPLIT PASS
    block: 8 x 2076 + 4959 = 21567 delay cells

Release 1.2 passes under the release bars with every figure within the
record's bounds (run 11's). The grade fails the bars on the items that
``tb/pending`` holds for it, which the bars do not let stand, and on the
record check, since its figures were first recorded after this commit (run
13, from the working build of the same commit, SIGNOFF OPEN for both levels
with only those items open). Every other check of both grade levels passes.

The project's checks in the recipe passed for both grades:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2
     - 900 MHz grade
   * - targets of the placed and routed tops
     - 46 and 47 passed
     - 46 and 47 passed
   * - scan shift of the routed netlists
     - 16 and 21 chains
     - 16 and 21 chains, spare flops included
   * - four-state reset, RTL and netlists
     - pass
     - pass (synthesised and routed netlists)
   * - equivalence
     - changed top against the patched RTL
     - partition (placed) and top (routed) against the patched RTL, with the
       spares in place
   * - flat timing, func setup (SS), hold (FF); shift hold (FF)
     - +56.5, +10.4; +10.4 ps (both corners in one session)
     - +31.9, +11.2; +12.1 ps (one corner a session); the flat report's
       summary line gives +52.7 ps, the ring-to-core crossing, since it
       takes the worst path of the first path group alone
   * - partition budgets at the top's drivers
     - listed, 5 ps not met (as recorded)
     - met: data -10 ps (worst +2.1 ps at FF), scan -80 ps (worst -54.0 ps
       at SS), latest data input +399.6 ps against 500, outputs taken up to
       +594.1 ps against 411
   * - SRAM paths
     - leads up to 81.3 ps at SS
     - leads 48.4 to 68.1 ps at SS, read setup +595.9 ps, write hold +19.7 ps
       at FF
   * - spare listing
     - none
     - 20 groups, 420 gates and flops a partition, every point within 15.03 um;
       10 groups, 210 at the top, within 18.17 um
   * - delay cells
     - 8 x 1,575 + 4,161 = 16,761
     - 8 x 2,076 + 4,959 = 21,567

Flat path classes of the grade, one corner a session, endpoints within 50 ps
of failing: none fails in setup or hold, in either mode, at either corner.
The worst class of each mode, check and corner:

::

    mode   check  corner class                                     failing   near  worst_ps  worst path
    func   hold   fast   partition, into u_rescale                       0   8616      11.2  u_part0/u_rescale.hold_scale[56]$_DFF_P_/QN -> u_part0/u_resc
    func   hold   slow   top, into u_act_skid                            0    142      16.2  u_delay_line.g_entry[0].stored[59]$_DFF_P_/QN -> u_act_skid.a
    func   setup  slow   top input ports                                 0      4      31.9  res_ready -> u_collector.reserved[3]$_DFF_P_/D
    shift  hold   fast   top, into u_delay_line                          0    254      12.1  u_delay_line.group_held[5]$_DFFE_PP_/QN -> u_delay_line.group
    shift  hold   slow   top, into u_delay_line                          0     57      29.2  u_delay_line.group_exponent[2][4]$_DFFE_PP_/QN -> u_delay_lin

Hand-off sets
-------------

Release 1.2's set, ``build/handoff``, holds the same 30 files (400 MB) as
run 12's, and against release 1.1's set 14 files changed and 16 are the same,
as in run 12; every file read back cleanly, with the same slacks as run 12.
The grade's set, ``build/g900/handoff``, was built and written (30 files,
414 MB), and then stopped at its LEF comparison with release 1.2's set (next
section), before its read-back.

The grade's top after the release run (run 15)
----------------------------------------------

The grade's hand-off comparison failed in this run: the grade's top had
release 1.2's outline and pin names, but 698 pin shapes lay elsewhere, since
the pin placer places by connectivity inside each pin region (the partition's
own pins, 221 shapes, are the grade's and need not match). Commit 2361131 puts
every signal pin of the grade's top back at release 1.2's place. The rebuilt
top's LEF equals release 1.2's in outline, all 790 pins, their directions and
shapes. It was judged again in the working build of that commit, ``make
GRADE=900 signoff-grade SIGNOFF_FLAGS=--record`` (run 15), which rebuilt the
top alone (the partition's inputs did not change) and ran every check of the
grade:

::

    SIGNOFF OPEN mxu_part_900 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL mxu_top_900 (not signed off): 23 passed; failed: electrical; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 2 pins over; worst u_north_east.wl_data[22]$_DFF_P_/D 0.3667 ns (at most 0.32), hold15960/Y 0.3618 ns (at most 0.32)
    VDD        0.437%     2.243%   2.681%   3.0%  pass
    VSS        0.399%     2.282%   2.682%   3.0%  pass
    block: 8 x 2076 + 4886 = 21494 delay cells

The project's checks passed: targets of the placed and routed top (46 and
47), scan shift (16 and 21 chains), four-state reset of both netlists, both
equivalence proofs, the spare listing, and the partition budgets (data -0.6 ps
worst at FF against -10 ps, scan -48.2 ps against -80 ps). Flat timing, one
corner a session, has no endpoint within 50 ps of failing in setup in either
mode (the ring-to-core crossing at +102.8 ps), and hold at FF is +11.2 ps in
func and +12.1 ps in shift. The top holds 21,000 cells (4,886 delay cells, SLVT
3.3%), and the block 8 x 2,076 + 4,886 = 21,494 delay cells. Sign-off gave
setup +85.1 ps and hold +6.5 ps (FF) at the top, and 343.6 mW.

The top now fails sign-off's slew limit on two pins at SS: a delay cell that
hold repair on the routed top added drives the wire to ``wl_data[22]`` of the
north-east stage at 366.7 ps, against 320 ps. The 10 ps slew margin holds at
global route only, and the routed repair does not keep one. This is open:
the next run must repair slew after the routed hold repair, or keep the
margin there, and sign the top off again. The grade's hand-off set was not
built again from this top.

Cost of the grade
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - 900 MHz grade
   * - cells, partition and top
     - 15,106 and 19,910
     - 16,130 and 20,667
   * - cell area, partition and top (um2)
     - 2,426.8 and 3,199.6
     - 2,536.5 and 3,318.9
   * - SLVT share, partition, top, both levels
     - 11.3%, 5.3%, 10.4%
     - 13.4%, 3.7%, 12.1%
   * - delay cells, partition and top
     - 1,575 and 4,161
     - 2,076 and 4,959
   * - spare gates and flops, partition and top
     - none
     - 420 and 210
   * - power, partition and top with partitions (estimates)
     - 38.3 and 314.4 mW
     - 41.7 and 343.5 mW
   * - IR drop, partition and top, worse rail (estimates)
     - 0.472% and 2.074% (VSS)
     - 0.437% (VDD) and 2.282% (VSS); rails 2.681% and 2.682% of 3%

What was not run: the grade's sign-off with the locked testbench's ring run
passing (it cannot, at 1.111 ns), the synchronisers' MTBF, and a trial
metal-only change on the spares.
