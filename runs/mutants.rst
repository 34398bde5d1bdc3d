Mutant check of both levels
===========================

Runs: ``signoff run signoff/mxu_top.toml --only mutants -j 6`` (372 s) and
``signoff run signoff/mxu_part.toml --only mutants -j 6`` (138 s) at commit
523dd6a, with the testbench and the malformed case described here. The
partition's mutants are placed in ``u_part0`` and simulated through the top's
testbench. The RTL did not change, so both runs drew the same mutants as the
runs before them.

.. list-table::
   :header-rows: 1

   * - Level
     - Group
     - Caught before
     - Caught after
     - Bar
   * - mxu_top
     - all
     - 29 of 30
     - 29 of 30
     - 85%
   * - mxu_top
     - control
     - 19 of 20
     - 20 of 20
     - 70%
   * - mxu_part
     - all
     - 28 of 30
     - 28 of 30
     - 85%
   * - mxu_part
     - control
     - 17 of 20
     - 17 of 20
     - 70%

Mutants that a proof showed equal or that the rules set aside are redrawn and
do not count. These were 97 at the top (a clock gate's enable stuck at 1), and
25 (equal), 6, 11 and 102 (set aside) in the partition.

Short groups in the delay line
------------------------------

Mutant 104 makes the delay line's binary read pointer advance every cycle.
That pointer gives only the occupancy for the room check, which stops the
activation stream while a held short group is in the line and the line is
full behind it. No run filled the line. The malformed case had a single row
whose short group could be held, and a CONFIG write came between it and the
next row, so the ring access left a gap of several dozen cycles.

The malformed case now ends with eight BF16 rows of groups of 128 under one
CONFIG value, each 1 to 7 beats past its last full group (129 to 226 beats).
Each short group waits at the exit for the rescale spacing while the first
group of the next row enters behind it, and the line fills. The malformed run
counts the beats of started rows that waited although they were offered, and
fails when there are none. There are 7, one at each boundary between the new
rows. With the earlier case the same run fails on that count.

.. list-table::
   :header-rows: 1

   * - Mutant 104 applied by hand
     - Malformed run
   * - earlier testbench and case
     - passes
   * - this testbench and case
     - fails, row 9 result beat 0 is 416905f8c12ad708, expected 41524ea3c120ffc8

Row 9 is the first of the new rows. Its held beat was overwritten by the next
row's first group.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Change
     - Outcome
     - Test or reason
   * - 104 (top)
     - ``top_delay_line.sv:150``
     - ``read`` stuck at 1 in the read pointer's increment
     - caught
     - malformed run, rows of groups of 128 with short groups back to back
   * - 13 (top)
     - ``top_act_port.sv:29``
     - reset of ``accepted`` lost
     - survives
     - cleared by the shortest legal reset
   * - 105 (partition)
     - ``part_rescale.sv:93``
     - reset of ``stage_valid`` lost
     - survives
     - cleared by the shortest legal reset
   * - 12 (partition)
     - ``mxu_part.sv:88``
     - reset of ``load_valid`` lost
     - survives
     - equal to the design at the top's ports
   * - 15, 92 (partition)
     - ``part_weight_store.sv:34``
     - ``~read_here`` stuck at 1 in one macro's write enable
     - survives
     - the top does not read and write one buffer in the same cycle
   * - 98 (partition)
     - ``part_scale_store.sv:104``
     - ``read_taken`` high in every cycle out of reset
     - survives
     - the register reloads the word it already holds

The five remaining survivors cannot be exposed by any input that the
specification allows. The reasons follow.

Lost resets (13, 105). ``accepted`` loads the registered ``act_ready``, which
is cleared at the first reset edge, so ``accepted`` is 0 from the second.
``stage_valid`` shifts in ``busy``, which is also cleared at the first reset
edge, so all four bits are 0 from the fifth. A legal reset holds ``rst_n`` low
for eight ``clk`` cycles, which gives eight reset edges at the top and eight,
one edge later, in the partitions. In the first of those edges the mutant's
extra valid bits reach only registers that the reset holds, or data registers
without a reset. The design must accept any value in those after power-up, and
it writes them before it reads them after any reset. A reset
of fewer than five edges would expose 105, and one of a single edge would
expose 13.

Load port register (12). ``load_valid`` loads ``wl_valid`` from the north
channel stage, which the top's reset clears. ``part_rst_n`` is the top's reset
delayed by one edge, so ``wl_valid`` is already 0 at every edge at which the
partition is in reset, whatever the reset's length. Only the partition's own
ports could expose the mutant, and the top alone drives them.

Weight write during a read (15, 92). The mutant lets a weight macro write
while its buffer is read in the same cycle, at the read address. The top
writes only a buffer that is not loaded, and rows read only the compute
buffer, which stays loaded until five edges after the broadcast register takes
the tile-end row's last beat (edge B). The partitions' last reads of that
buffer are at B + 4, and the first write of the next load reaches a macro at
B + 10 at the earliest. The RTL assertion ``read_write_apart`` holds in every
testbench run. Mutant runs are built without RTL assertions, so it cannot
catch the mutant there.

Scale read register (98). The mutant enables ``scale_word`` in every cycle
instead of the cycle after a read. The scale macro's read port changes only
at a read, because a write leaves it unchanged. The original loads the
register at the edge after each read and at every reset edge, since reset
opens its clock gate. Between reads the register therefore holds the read
port's word already, and loading it again changes nothing. The rescale unit
takes ``scale_word`` only after its own group's read in any case. A proof
with the macro cut out sees a free read port, which is why it stays undecided.

Checks
------

Every run passes in Verilator (3.9 s for all eleven, after a 22 s build) and in
the four-state simulator. The model's cases pass ``python3 -m model.cases
--check`` and ``python3 -m pytest -q tests/test_model.py``. Mutants 12, 13,
15, 98 and 105 were also applied by hand, and every run passed with each, as
expected.

The reasons above are argued from the RTL and the specification, and no tool
has proved them. Resets shorter than eight cycles are outside the
specification and are not simulated.

Run 06
------

The whole sign-off runs of run 06 (commit 2685a28, twelve bench runs with
groupswitch and scan_reset) drew mutants again at both levels, the top's from
its changed RTL. The partition caught 28 of 30 and 17 of 20, the top 29 of 30
and 20 of 20. The survivors are those listed above (12, 15, 92, 98 and 105
in the partition, 13 at the top), for the reasons given there.

Run 07
------

The whole sign-off runs of run 07 drew the mutants again, the top's from its
RTL with the ports closed in reset and with the testbench's new checks at
both resets. The partition caught 28 of 30 and 17 of 20, with the same five
survivors (12, 15, 92, 98 and 105). The top caught 30 of 30 and 20 of 20.
Its RTL changed, so its mutants are not the same draw as before, and whether
the old mutant 13 would now be caught was not run on its own.

Run 09
------

Release 1.1 changed neither the RTL nor the testbench, which the lock holds
unchanged. The whole sign-off runs of run 09 drew the mutants again with the
same result: the partition caught 28 of 30 and 17 of 20, with the same five
survivors, and the top 30 of 30 and 20 of 20.

Release 1.2's changed top
-------------------------

Run 11's sign-off of the changed top (``signoff/mxu_top_eco.toml``) ran the
mutant check on the patched RTL with the patched testbench: 30 of 30 caught
over all modules (one more proved equal) and 20 of 20 in control logic (97
set aside by rule, as at release 1.1's top). The one mutant of the default
draw in the new logic, ``~nonfinite_clear`` stuck at 1 in the register block,
was caught by the specials run. Draws with seeds 2 to 5 (``--seed``, run
beside the work on the testbench) took two more mutants from the new logic,
``nonfinite`` stuck at 1 and its reset value inverted, and the scan_reset run
caught both. No draw fell on the exponent test or the take condition. The
survivors of those extra draws all lie in release 1.1's logic and are not
answered here:

- seed 2: ``top_delay_line.sv`` line 143, ``part_scale_store.sv`` line 104
  (twice), ``part_accumulate.sv`` line 48, ``part_weight_store.sv`` line 33
- seed 3: ``part_results.sv`` line 48, ``part_scale_store.sv`` line 104
- seed 4: ``top_ring_node.sv`` line 82, ``top_delay_line.sv`` line 169,
  ``part_normalise.sv`` line 15, the clock gate's test pin, ``part_accumulate.sv``
  line 222, ``part_scale_store.sv`` line 72
- seed 5: ``top_weight_load.sv`` line 132, ``top_result_port.sv`` line 28
  (``res_last``'s reset value, which the specification leaves open while
  ``res_valid`` is low), ``mxu_part.sv`` line 217, ``part_rescale.sv`` line 77
