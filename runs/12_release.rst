Release 1.2
===========

Run: a clean clone of the release commit ae38a3b, with six layout threads,
``make signoff SIGNOFF_FLAGS=--release`` and then ``make handoff``. The
release bars of the sign-off command leave nothing open: ``signoff/pending``
is empty, and the record check compares every figure with
``runs/signoff.csv`` of run 11. For about half an hour a sign-off of release
1.1's top ran beside it in the working build, which slowed it. The run took
79.3 minutes, 71.5 for ``make signoff`` (release 1.1's levels to GDS, the change on the routed top,
its proof, the project's checks and reports, both sign-off runs, the IR split
and the delay cells) and 7.7 for ``make handoff``.

Verdicts
--------

::

    Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0, scan_mode=0; ... boxes, compared at their pins alone: 8
    SIGNOFF PASS mxu_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mxu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    VDD        0.406%     2.052%   2.458%   3.0%  pass
    VSS        0.472%     2.074%   2.546%   3.0%  pass
    IR SPLIT PASS
    block: 8 x 1575 + 4161 = 16761 delay cells

The project's checks in the recipe passed: the targets of release 1.1's
placed top (46) and of the changed routed top (47), the scan shift of both
routed netlists (16 and 21 chains), the four-state reset runs of release
1.1's RTL, of the patched RTL and of both netlists of the changed top, flat
timing (func setup +56.5 ps at SS, hold +10.4 ps at FF; shift hold +10.4 ps at
FF) and the proof of the changed netlist against the patched RTL. Every
sign-off figure, flat timing and the delay cells equal run 11's.

Hand-off set
------------

``build/handoff`` holds 30 files (400 MB) and their ``SHA256SUMS``, of the
same kinds as release 1.1's. No file of the set names a path of this machine.
The set's ``CHANGES.txt``, written by the release commit's script, compared
checksums and marked 18 files changed: the top's 14 and the partition's GDS
and three SPEF files. Those four differ from release 1.1's only in the date
of writing that a GDS and a SPEF carry, so the comparison was changed after
this run to leave the dates out (commit f7fe3dd), and run on this set:

::

    file                                 state    before           after           
    mxu_part/mxu_part.gds                same     6738819577b34449 6738819577b34449
    mxu_part/mxu_part.lef                same     22a38fc8fdd6de30 22a38fc8fdd6de30
    mxu_part/mxu_part.v                  same     70493ef8c152ef55 70493ef8c152ef55
    mxu_part/mxu_part_fast.lib           same     f2be1876a6a3ea8b f2be1876a6a3ea8b
    mxu_part/mxu_part_fast.spef          same     6bcd2b0d9f248695 6bcd2b0d9f248695
    mxu_part/mxu_part_func_fast.sdc      same     d4aa562054439964 d4aa562054439964
    mxu_part/mxu_part_func_slow.sdc      same     55c94b4bac9ec779 55c94b4bac9ec779
    mxu_part/mxu_part_func_typical.sdc   same     3d0425ba04252087 3d0425ba04252087
    mxu_part/mxu_part_shift_fast.sdc     same     1b00b3ac12231ca8 1b00b3ac12231ca8
    mxu_part/mxu_part_shift_slow.sdc     same     087f44a566844657 087f44a566844657
    mxu_part/mxu_part_shift_typical.sdc  same     0e9b5a9f0018211d 0e9b5a9f0018211d
    mxu_part/mxu_part_slow.lib           same     b25e0f01bece74a3 b25e0f01bece74a3
    mxu_part/mxu_part_slow.spef          same     6bcd2b0d9f248695 6bcd2b0d9f248695
    mxu_part/mxu_part_typical.lib        same     002e889127c00352 002e889127c00352
    mxu_part/mxu_part_typical.spef       same     6bcd2b0d9f248695 6bcd2b0d9f248695
    mxu_top/mxu_top.gds                  changed  f1e9ec7b488cd636 9cb0a65737560b05
    mxu_top/mxu_top.lef                  same     bb2d19d6e61c2baf bb2d19d6e61c2baf
    mxu_top/mxu_top.v                    changed  32995bc1d5579c23 bbf26aadb433d8cc
    mxu_top/mxu_top_fast.lib             changed  b928a5a44410b785 c18bfa905010ca12
    mxu_top/mxu_top_fast.spef            changed  739c28335725ae26 da3b4799d9730edc
    mxu_top/mxu_top_func_fast.sdc        changed  432685e61c52dd90 678099fe00e4b521
    mxu_top/mxu_top_func_slow.sdc        changed  1a7fe005889e8a7d 302ded877aa30063
    mxu_top/mxu_top_func_typical.sdc     changed  b39ef77b89e1b705 9ef7ea2c7486f036
    mxu_top/mxu_top_shift_fast.sdc       changed  1395243bec732c9b 73f6b0fe70f80181
    mxu_top/mxu_top_shift_slow.sdc       changed  4dd3767e22f7ba89 5ebec8eca1f0373b
    mxu_top/mxu_top_shift_typical.sdc    changed  94ae5d402f9ec08c 986ab14e62c9cc07
    mxu_top/mxu_top_slow.lib             changed  99718a4a8d3e6857 7e600f6501d8e1fd
    mxu_top/mxu_top_slow.spef            changed  739c28335725ae26 da3b4799d9730edc
    mxu_top/mxu_top_typical.lib          changed  d2f7e6ed257c6855 83c827463b0ea9ba
    mxu_top/mxu_top_typical.spef         changed  739c28335725ae26 da3b4799d9730edc
    14 changed, 16 same, 0 new, 0 gone

All fifteen files of the partition and the top's LEF are the same as in
release 1.1. The top's constraints differ only in the mean clock arrivals
written into them:

::

    func and shift, SS:  clk 607.9 -> 608.1 ps, ring_clk 314.1 -> 314.2 ps
    func and shift, TT:  clk 455.8 -> 456.0 ps
    func and shift, FF:  clk 369.6 -> 369.8 ps

The read-back in a plain timer session for each level, mode and corner read
every file with no warning but the kit Liberty's own:

::

    mxu_part func slow setup_ps 84.8 hold_ps 29.8
    mxu_part func fast setup_ps 328.1 hold_ps 11.4
    mxu_part shift fast setup_ps 5777.3 hold_ps 11.9
    mxu_top func slow setup_ps 66.9 hold_ps 26.9
    mxu_top func fast setup_ps 417.9 hold_ps 1.6
    mxu_top shift slow setup_ps 67.8 hold_ps 29.2
    mxu_top shift fast setup_ps 633.1 hold_ps 1.6

Setup at SS agrees with sign-off to 0.1 ps at both levels. As in release 1.1,
the top's hold at FF reads +1.6 ps from the set on the ring's output port
``ring_out_hop[4]``, which sign-off reads at +17.9 ps, because the set counts
the ``ring_clk`` budgets from the registers' mean arrival and sign-off from
the register nearest it. The top's shift setup at SS reads +67.8 ps, on the
ring-to-core crossing through the new ID read term (+108.4 ps in release 1.1).

Release 1.1's top
-----------------

``make signoff-top-1.1`` signs off release 1.1's routed top under its own
configuration (``signoff/mxu_top.toml``). It was run once in the working
build, which holds the same release 1.1 top as this run, and gave
``SIGNOFF PASS mxu_top: 30 passed; not applicable: frozen, antenna, rebuilt,
faults`` in 32 minutes, its record check against release 1.1's rows of
``runs/signoff.csv`` included. It was not run from this clean clone.

Not run
-------

- The full DRC deck: sign-off ran it on its default share of windows, as in
  runs 09 to 11.
- CI's ``make test`` passed on a clean clone of dbbec8d with an empty
  ``HOME`` in 9 minutes 45 seconds. The commits from there to the release
  commit change the hand-off rule and the documents, which CI does not run.
