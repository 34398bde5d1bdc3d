The partition's scan inputs at -20 ps
=====================================

The 800 MHz partition gave ``scan_in`` a minimum input delay of 0, on the
ground that the top's chains reach those pins from registers clocked before
the partition's. ``mxu_top`` wires them instead straight from its own
``scan_in`` ports, whose pins lie over the partitions. This record holds the
measurement, the new budget, the repair of the routed partition, run 18, the
record run of the result, and run 19, the same under the release bars.

Measurement
-----------

``make part-input-arrivals`` on release 1.2's levels as built from commit
bf59fae (layouts byte-equal to release 1.2's), flat, both levels on their
extracted wires, the arrival taken at the top's driving cell against the mean
clock arrival at each partition's registers:

::

    partition  corner   port     earliest     latest  pin
    u_part3    slow     scan         -9.8      708.7  u_part3/scan_in[3]
    u_part4    fast     scan         -6.9             u_part4/scan_in[3]

The data inputs read as in run 09 (-2.8 ps at ``pr_rd`` at FF, the listed
miss of their 5 ps). The scan inputs take -20 ps: the SS figure less 10 ps.

The check, armed for release 1.2 with the scan budget alone
(``ARRIVAL_SCAN_MIN``), fails on the old budget (``make part-input-arrivals
ARRIVAL_BUDGETS=ARRIVAL_SCAN_MIN=0``, exit 2):

::

    budgets checked: none for data, scan inputs at 0 ps
    budget misses: 2
      u_part3/scan_in[3] at slow: earliest -9.8 ps, under 0
      u_part4/scan_in[3] at fast: earliest -6.9 ps, under 0
    Error: 2 partition budgets are not met at the top: u_part3/scan_in[3] at slow: earliest -9.8 ps, under 0

and passes on -20 ps (0 misses).

A trial that gave the partition's whole flow the new budget, before the
repair stage existed, rebuilt the top against the changed views: the top's
netlist changed (10,203 cells against 10,209), and the scan inputs then
arrived 46.6 ps before the mean at SS and 40.2 ps at FF, beyond -30 ps. The
earliest arrival moves with each build of the top, so the top is kept and the
partition is repaired after routing instead.

The repair
----------

The stages up to ``5_3_eco`` read the old budget (``scan_input_min_before``
in ``flow/mxu_part/setup.tcl``) and rebuild release 1.1's partition: in the
working build ``5_3_eco.def`` and the finished side stage ``5_3_fill.def``
were byte-equal to release 1.2's ``5_3_eco.def`` and ``final.def``, and the
views written from ``5_3_fill`` (``build/mxu_part/layout_views``) byte-equal
to release 1.2's views, so the top's and the changed top's DEFs came out
byte-equal to release 1.2's. Stage ``5_4_repair``, the repair on sign-off's
extraction, limited to paths from ``scan_in``, then gave (working build and
run 18 alike):

::

    round 1: 0 pins over the slew limit, 12 endpoints under the hold margin
    round 1: load_data[118]$_DFF_P_/SI hold slack -8.32 ps, ...
    round 1: u_rescale.hold_scale[15]$_DFF_P_/SI hold slack 9.70 ps, ...
    round 2: 0 pins over the slew limit, 1 endpoints under the hold margin
    round 3: 0 pins over the slew limit, 0 endpoints under the hold margin
    worst setup slack 84.6 ps, worst hold slack 10.1 ps; 0 delay cells moved, 13 added

Sign-off reads three of the repaired scan inputs under the flow's 10 ps margin
(+8.7, +8.9 and +9.7 ps at FF): it counts the -20 ps from the register
nearest the mean arrival, whose clock arrives at 107.7 ps at FF, where the
flow's constraints counted from 109.2 ps. These are sign-off passes, listed
as a weakness. Flat timing reads the boundary's worst hold at +22.7 ps at FF
(func) and +28.9 ps (shift), at scan inputs.

Working build
-------------

``make signoff-release-1.2`` in the working build of d6b6e74 (45 minutes):
every project check passed, and

::

    SIGNOFF PASS mxu_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mxu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    rail     mxu_part mxu_top_eco      sum  limit
    VDD        0.406%     2.052%   2.458%   3.0%  pass
    VSS        0.472%     2.074%   2.546%   3.0%  pass
    IR SPLIT PASS
    block: 8 x 1588 + 4161 = 16865 delay cells

``make signoff-top-1.1`` (23 minutes), release 1.1's top with the repaired
partition: ``SIGNOFF PASS mxu_top: 30 passed``.

Run 18
------

Run 18: a clean clone of commit d6b6e74, with six layout threads, ``make
signoff SIGNOFF_FLAGS=--record`` and then ``make handoff``, 87 minutes for
both; its figures are ``runs/signoff.csv``. Every step passed (exit 0):

::

    SIGNOFF PASS mxu_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mxu_part_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mxu_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS mxu_top_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    rail     mxu_part mxu_top_eco      sum  limit
    VDD        0.406%     2.052%   2.458%   3.0%  pass
    VSS        0.472%     2.074%   2.546%   3.0%  pass
    IR SPLIT PASS
    block: 8 x 1588 + 4161 = 16865 delay cells

    rail   mxu_part_900 mxu_top_900      sum  limit
    VDD        0.492%     2.338%   2.829%   3.0%  pass
    VSS        0.449%     2.379%   2.828%   3.0%  pass
    IR SPLIT PASS
    GRADE POWER PASS

The record check is not applicable in a recording run. Against run 16's
record, only ``mxu_part``'s cell area (2,426.84 to 2,427.6 um2), hold
(+10.3 to +8.7 ps at FF), setup (+84.8 to +84.7 ps), power (38.3228 to
38.3234 mW) and wire length (142,297 to 142,328 um) changed, and
``mxu_top_eco``'s power (314.442 to 314.447 mW), which counts each partition
at its own run's figure; the grade's figures are run 16's. The partition's
``5_4_repair`` report and ``final.def`` equal the working build's, and
``mxu_top_eco``'s ``final.def`` is byte-equal to release 1.2's.

The project's checks in the recipe passed for both grades, among them the
partition input arrivals (release 1.2: scan inputs at -20 ps, 0 misses; the
grade: all budgets, 0 misses), the scan shift of the routed netlists (16 and
21 chains), the equivalence proofs and flat timing, whose summary for release
1.2 reads:

::

    worst_hold_all_fast_ps                     7.3  u_ring_node.in_data[18]$_DFF_P_/QN -> u_ring_node.in_data[17]$_DFF_P_/SI
    worst_hold_boundary_fast_ps               22.7  scan_in[56] -> u_part3/u_scale_store.word_data[41]$_DFF_P_/SI
    worst_setup_all_slow_ps                   56.5  u_ring_node.word_address[2]$_DFFE_NP_/QN -> u_registers.read_data[0]$_DFFE_PP_/D

``make handoff`` built both sets and read them back in a plain timer
session. Release 1.2's set against release 1.1's digests: 28 files changed
and 2 the same (both LEFs); the partition's read back at +84.7 ps of setup
at SS and +11.4 ps of hold at FF (func), the hold as in run 12, since the set counts
the scan inputs' -20 ps from the registers' mean arrival. The grade's top LEF
again equals release 1.2's in outline and all 790 pins.

The partition's picture ``runs/mxu_part.png`` is made again from run 18's
routed DEF; the top's DEF is unchanged, and so is its picture.

CI (``.ci/run`` with an empty home folder, on a clean clone of d6b6e74)
passed all 19 checks in 10.5 minutes while run 18's sign-off shared the
machine.

Run 19
------

Run 19: a clean clone of commit ae1afa8, which adds run 18's record and its
documents to run 18's inputs and changes no input of a level, ``make signoff
SIGNOFF_FLAGS=--release`` and then ``make handoff``, 78 minutes for both.
Every step passed (exit 0), and each configuration's record check passed
(every figure within run 18's record):

::

    SIGNOFF PASS mxu_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mxu_part_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mxu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS mxu_top_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    IR SPLIT PASS (both grades)
    GRADE POWER PASS

Both hand-off sets were built and read back, and the grade's top LEF equals
release 1.2's in outline and all 790 pins.

CI (``.ci/run`` with an empty home folder) on a clean clone of 609bb26, the
commit that records run 19, with the machine otherwise idle: 19 checks
passed in 10.2 minutes. Run 19 made no release: no
release was asked for, and the README names none after 1.3.
