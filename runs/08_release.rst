Release 1.0
===========

Run: a clean clone of commit 1ce5f47 (tag ``v1.0``), with six layout threads,
``make signoff SIGNOFF_FLAGS=--release`` and then ``make handoff``. The release
bars of the sign-off command leave nothing open: ``signoff/pending`` is empty,
the project has no testbench pending list, and the record check compares every
figure with ``runs/signoff.csv`` of run 07. The run took 64.5 minutes, 57.7 for
``make signoff`` (both levels to GDS, the project's checks and both sign-off
runs) and 6.9 for ``make handoff``.

Verdicts
--------

::

    SIGNOFF PASS mxu_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mxu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    VDD        0.406%     2.066%   2.472%   3.0%  pass
    VSS        0.371%     2.089%   2.460%   3.0%  pass
    IR SPLIT PASS

The project's checks in the recipe passed: the partition's targets (34 of
34), the top's placed and routed targets (46 and 47), the scan shift of both
routed netlists (16 and 21 chains), the four-state reset runs of the RTL and
of both netlists, and flat timing (func setup +41.0 ps, hold +4.0 ps at FF;
shift hold +8.2 ps at FF). Every figure equals run 07's, as the flow repeats
exactly at a fixed thread count: partition setup +67.9 ps and hold +11.3 ps,
top setup +54.8 ps and hold +9.8 ps, 17,914 and 20,272 cells, 38.6 and
317.4 mW (estimates), 4,869 delay cells at the top, mutants 28 of 30 and 17 of
20 in the partition and all at the top.

Hand-off set
------------

``build/handoff`` holds 30 files (407 MB) and their ``SHA256SUMS``:

.. list-table::
   :header-rows: 1

   * - Level
     - Files
   * - ``mxu_part``, ``mxu_top``
     - ``LEVEL.gds``, ``LEVEL.lef``, ``LEVEL.v``;
       ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``;
       ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``;
       ``LEVEL_func_slow.sdc``, ``LEVEL_func_typical.sdc``,
       ``LEVEL_func_fast.sdc`` and the same three for ``shift``

No file of the set names a path of this machine. The read-back in a plain
timer session for each level, mode and corner read every file with no warning
but the kit Liberty's own and gave the slacks of run 07 to the last digit
(top func: setup +54.8 ps at SS, hold +11.0 ps at FF against sign-off's
+9.8 ps, for the reason given there).

Not run
-------

- The full DRC deck: sign-off ran it on its default share of windows, as in
  run 07.
- CI's ``make test`` on this commit: it passed on a clean clone of this commit
  with an empty HOME in 10 minutes 9 seconds, with a change to ``.ci/run``
  that installs pytest and docutils from the distribution where the system
  Python refuses pip, which landed after the release commit.
