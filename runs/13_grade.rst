900 MHz grade: first timing and closure
=======================================

Runs: release 1.2's routed layouts timed at 1.111 ns, then the grade's own
layouts (``make GRADE=900``) built and judged in the working build from commit
b42a5b1 to a628b6c, with six layout threads. The sign-off figures of the grade
are those of the release run (run 14), which built everything again from a
clean clone.

First timing
------------

Release 1.2's routed partition and changed top, with the grade's constraints,
flat across both levels (``scripts/path_endpoints.tcl`` with both corners in
one session, ``scripts/path_classes.py``), endpoints within 50 ps of failing:

::

    mode   check  corner class                                     failing   near  worst_ps
    func   setup  slow   crossing, ring to core                         71     73     -82.5
    func   setup  slow   top, delay line to alignment                    3      4     -79.8
    func   setup  slow   partition, into u_rescale                     192    232     -61.7
    func   setup  slow   partition, into u_products                    152    320     -54.5
    func   setup  slow   partition, LUT product                         88    112     -53.5
    func   setup  slow   partition, into u_accumulate                   64     80     -45.9
    func   setup  slow   top input ports                                 2      5     -24.6
    shift  setup  slow   crossing, ring to core                         71     73     -82.5

Hold at FF was positive in both modes (worst +7.3 ps). The partition alone
missed setup by 78.7 ps (``table_entry`` to ``column_sum``) and hold by 5.9 ps
at FF on inputs under the grade's -10 ps minimum input delay. SRAM read and
write setup had +594.8 and +522.7 ps at SS, and two SRAM clock leads stood over
75 ps (81.3 and 75.5 ps). The plan's section "900 MHz grade" gives each class's
cause.

Closure
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - What it gained, or what failed
   * - Both levels synthesised at 1.111 ns
     - partition estimate met with 6 ps to spare, placed at +33.1 ps on an
       ideal clock (release 1.2 at 1.25 ns: +42.5 ps); top estimate met with
       0 to 6 ps
     - the adder chains of every partition class were mapped for the new
       clock; the partition routed at +96.3 ps setup and +10.9 ps hold in the
       flow
   * - First top (spares, grade constraints)
     - flow: -241.2 ps setup; flat, two corners a session: alignment -57.0 ps,
       ``rst_n`` to its synchroniser -43.9 ps, activation input hold -14.6 ps
       at FF on 281 endpoints
     - the flow's merged view timed the scan enables to the ring and the far
       partitions at 100 ps, 240 ps short, and repair stalled there
   * - Scan enables bounded at a shift cycle in the merged view, stream inputs
       repaired with 20 ps of hold margin
     - flow: +73.1 ps setup, +12.0 ps hold; flat, one corner a session: no
       setup endpoint within 50 ps of failing in either mode, hold +7.3 ps or
       more at FF
     - the alignment adder and the reset wire were repaired once the enables no
       longer held repair up
   * - Crossing loads moved ahead of the ring's hold chains
     - 0 loads moved
     - the grade's read decode does not hang behind the chains; the ring-to-core
       crossing passed at +118.2 ps; the step was removed after review G3
   * - SRAM clock leads chosen within 65 ps at the tree
     - routed leads at most 67.2 ps at SS, write hold +19.2 ps or more at FF
       (working build; run 14 gives the release's)
     - the two leads over 75 ps of release 1.1 and 1.2 are gone
   * - Partition sign-off, first run
     - 23 checks passed, slack 36 of 36; failed the die area goal (13,409 um2
       over 13,400) and the ring run (below)
     - the grade's cell area took one more partition row, and the top grew to
       920.16 x 153.36 um; both levels now keep release 1.2's rows and core
       width by setting
   * - Spare mix revised after review G11
     - 21 gates and flops and a tie-high a group (18 gates and flops before),
       20 groups a partition, 10 at the top
     - two neighbouring groups now hold every cell of release 1.2's change;
       scan stitching had to keep the spare tie-high cells
   * - Top target check on the routed top
     - chain 147 could not be traced
     - its last link passes a clock inverter (CKINVDCx20) that synthesis put on
       ``wl_scale``'s output; the trace now follows clock inverters
   * - Partition budgets at the top's drivers
     - scan inputs -37.4 ps at SS and -34.1 ps at FF against -20 ps; flat hold
       at the boundary -10.0 ps at FF (func)
     - the scan inputs come straight from the top's scan ports; the partition
       took -45 ps for them, and the top's merged view repairs its scan
       inputs with 20 ps of margin, which took the boundary's flat hold to
       +11.5 ps
   * - First release run (commit ecac1cf)
     - stopped after 27 minutes: a scan input at -51.8 ps against -45 ps at
       SS, and the sign-off command refuses ``--release`` with ``--record``
     - the scan inputs move with each build of the top and now take -80 ps;
       the sign-off recipe no longer stops at a failing check; the record and
       the release bars are separate runs
   * - Top sign-off in the working build (before the last two rows)
     - clock pin slew 86.0 ps at TT on 296 pins (limit 60), two scan links
       336 ps at SS (limit 320), and the ring run
     - the top's gated and regional trees take clusters of at most 12 sinks
       and 20 um, and repair at global route keeps 10 ps of slew margin:
       clocks, electrical and slack then passed on the rebuilt top (setup
       +115.8 ps, hold +12.0 ps in the flow)

The locked testbench
--------------------

The ring run fails at 1.111 ns in every form that sign-off runs it:

::

    BENCH FAIL: no answer to ring packet done 0 write 0 hop 0 addr 3 data 00000000 (cycle 435, ring cycle 48, 483.300 ns)
    BENCH FAIL: ID reads 94f2451f, expected 4d585502 (cycle 435, ring cycle 48, 483.300 ns)
    BENCH FAIL: packet done 0 write 0 hop 0 addr 3 data 00000000 presented at ring edge 8 after ring_rst_n fell was served: done 1 write 0 hop 0 addr 3 data 4d585502 at ring edge 162 after ring_rst_n fell (156 after it rose)

``ring_rst_n`` rose at ring edge 6, and the bench presented its first access
at edge 8, the second after the rise, which its own checks and the
specification count as lost. Its reset of both domains waited eight core
cycles after ``rst_n`` rose before the access, which is one ring cycle or
less at 1.111 ns.

The bench was corrected for release 1.3 (run 16, ``runs/15_release.rst``):
the reset now also waits for ring edge 2 after ``ring_rst_n`` rises, and the
access that a core reset must find open drops ``rst_n`` within two core
cycles of the take. The table is redone with the whole bench, every run of
it, before and after the correction, on release 1.2's RTL (release 1.2's
form of the bench, with the release 1.2 patch) and on release 1.1's RTL
(release 1.1's form), at seven core periods and three phases of the ring
clock (start offsets of 3.3 ns, the bench's default, 0.37 ns and 7.1 ns).
Each entry gives the runs that pass, of twelve, at the three offsets.

.. list-table::
   :header-rows: 1

   * - Core period
     - Release 1.2's form, before
     - Release 1.2's form, after
     - Release 1.1's form, after
   * - 1.0 ns
     - 6 (at 3.3 ns)
     - 12, 12, 12
     - 12, 12, 12
   * - 1.05 ns
     - 10 (at 3.3 ns)
     - 12, 12, 12
     - 12, 12, 12
   * - 1.111 ns
     - 11 (at 3.3 ns)
     - 12, 12, 12
     - 12, 12, 12
   * - 1.15 ns
     - 10 (at 3.3 ns)
     - 12, 11, 11
     - 12, 12, 12
   * - 1.2 ns
     - 9 (at 3.3 ns)
     - 11, 12, 12
     - 12, 12, 12
   * - 1.25 ns
     - 12 (at 3.3 ns)
     - 12, 12, 12
     - 12, 12, 12
   * - 1.3 ns
     - 10 (at 3.3 ns)
     - 11, 11, 11
     - 12, 12, 12

Before the correction the ring run failed at every period but 1.25 and
1.15 ns, and the core_reset run (its access open during the core reset)
at 1.05, 1.15, 1.2 and 1.3 ns. After it, every run of release 1.1's form
passes everywhere, and of release 1.2's form every run but specials at
1.15 ns (two offsets), 1.2 ns (one) and 1.3 ns (all three), which is a
listed miss: the failing check is in the non-finite part that the locked
release 1.2 patch adds to the specials run, whose search for the ROWS edge
assumes that every timed access crosses at the same phase of the core clock,
true only where the ring period is a whole number of core periods (1.0 and
1.25 ns, and 1.111 ns within a picosecond a ring cycle). It failed the same
way before the correction. The bench's FIGURE lines are the same before and
after at every period.

What was not run
----------------

The synchronisers' MTBF at 1.111 ns (given since, in run 16), a trial
metal-only change on the grade's spares, and a 40 um spare route timed at SS.
