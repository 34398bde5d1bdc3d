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

Survivors of the extra draws
----------------------------

We drew the changed top's mutants again with seeds 2 to 5, two draws at a
time on four cores each, to get the survivors' exact definitions:

.. code-block:: none

   make eco-sources
   signoff run signoff/mxu_top_eco.toml --only mutants --seed N -j 4 --out build/signoff/mutants_seedN

Every mutant of these draws, the partitions' included, comes from the changed
top's configuration: the mutant lists name them in ``u_part0`` to ``u_part7``.
The partition's own configuration was therefore not drawn. Each draw passed
its bars.

.. list-table::
   :header-rows: 1

   * - Seed
     - Time
     - All modules
     - Control logic
     - Survivors
   * - 2
     - 519 s
     - 27 of 30
     - 18 of 20
     - 2, 9, 13, 96, 104
   * - 3
     - 437 s
     - 29 of 30
     - 19 of 20
     - 12, 106
   * - 4
     - 465 s
     - 26 of 30
     - 18 of 20
     - 10, 13, 20, 24, 97, 106
   * - 5
     - 478 s
     - 29 of 30
     - 17 of 20
     - 12, 91, 100, 105

The four draws left 17 survivors, three of them on the read register of the
scale store. Each is written as a patch on the patched sources
(``tests/mutants``). A patch changes the module's source, so it reaches all
eight partitions where the draw mutated one instance. Eight survivors are
caught by new unit testbenches (``tests/units``), and nine are shown
equivalent by proofs on the module and, where its use matters, the module
that reads it (``tests/proofs``).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Change
     - Outcome
     - Test or reason
   * - 2/2
     - ``top_delay_line.sv:143``
     - ``read_pointer[1]`` reads 0 everywhere, its own increment included
     - caught
     - delay line testbench: the room falls with 31 beats in the line
   * - 2/9 (``u_part7``)
     - ``part_scale_store.sv:104``
     - ``read_taken`` loads 1 in every cycle out of reset
     - equivalent
     - proof ``scale_store_read``
   * - 2/13 (``u_part6``)
     - ``part_accumulate.sv:48``
     - ``augend_infinite`` ignores the fraction
     - equivalent
     - proof ``accumulate_augend``
   * - 2/96 (``u_part6``)
     - ``part_weight_store.sv:33``
     - ``write_here`` stuck at 1 in the enable of buffer 1, depth 0
     - equivalent
     - proof ``weight_store_enable``
   * - 2/104 (``u_part4``)
     - ``part_scale_store.sv:104``
     - ``read_taken`` loads 1 in reset and ``~read_valid`` after
     - equivalent
     - proof ``scale_store_read``
   * - 3/12 (``u_part2``)
     - ``part_results.sv:48``
     - ``row_count`` resets to 1
     - caught
     - result buffer testbench: ``pr_valid`` rises with no finished row
   * - 3/106 (``u_part2``)
     - ``part_scale_store.sv:104``
     - reset of ``read_taken`` lost
     - equivalent
     - proof ``scale_store_read``
   * - 4/10
     - ``top_ring_node.sv:82``
     - ``stage_write`` resets to 1
     - caught
     - ring node testbench: ``ring_out_write`` is 1 in a ring reset
   * - 4/13
     - ``top_delay_line.sv:169``
     - ``tile_end`` of entry 16 reads 0 at the head
     - caught
     - delay line testbench: a tile end written to entry 16 is lost
   * - 4/20 (``u_part3``)
     - ``part_normalise.sv:15``
     - bit 4 of the accumulator's leading-zero count is 0 when the sum is
       below 2^11
     - caught
     - normaliser testbench: every position of the leading one
   * - 4/24 (``u_part3``)
     - ``mxu_clock_gate.sv:11``
     - test pin of ``u_rescale.u_stage2_gate`` inverted
     - equivalent
     - proofs ``rescale_column`` and ``rescale_stage2``
   * - 4/97 (``u_part3``)
     - ``part_accumulate.sv:222``
     - reset of ``row_done`` lost
     - equivalent
     - proof ``accumulate_row_done``
   * - 4/106 (``u_part0``)
     - ``part_scale_store.sv:72``
     - ``word_pending & ~word_write`` stuck at 1, so the word stays pending
     - equivalent
     - proof ``scale_store_writes`` and the load rule below
   * - 5/12
     - ``top_weight_load.sv:132``
     - ``buffer_after`` keeps the load buffer at a tile's last beat
     - caught
     - weight load testbench: ``wt_ready`` falls between two tiles into free
       buffers
   * - 5/91
     - ``top_result_port.sv:28``
     - ``res_last`` resets to 1
     - caught
     - result port testbench: ``res_last`` high while ``res_valid`` is low
   * - 5/100 (``u_part2``)
     - ``mxu_part.sv:217``
     - every load beat also writes the scale store
     - caught
     - partition testbench: scales loaded before weights
   * - 5/105 (``u_part7``)
     - ``part_rescale.sv:77``
     - ``column[0]`` set while the unit is idle
     - equivalent
     - proof ``rescale_column``

Three of the caught mutants change nothing that the top's interface
specifies, and their tests judge the module at its own ports:

- 3/12. The collector reads the partitions in turn, and every partition
  finishes a row at the same edge, so partition 2's real row is complete
  before its turn. The partition's ports show the extra row.
- 5/100. The top sends a tile's weight rows before its scale beats, and the
  scale beats rewrite every scale word that the weight rows overwrote. The
  partition testbench loads one buffer's scales first, which the partition's
  port description does not forbid.
- 5/91. The interface note leaves ``res_last`` open while ``res_valid`` is
  low (Wavelet-MXU interface, section "Results"). The result port testbench
  holds the RTL's own rule that ``res_last`` rises only with ``res_valid``,
  which is stricter than the interface.

4/10 leaves the ring stage's write bit set through a ring reset, although a
ring reset clears the ring stage (section "Resets"). It shows only on
``ring_out_write`` beside a low ``ring_out_valid``, which the locked
testbench does not judge, and the ring node testbench requires every ring
output to be 0 from the third edge of a ring reset.

4/13 and 4/20 are real misses of the locked testbench. Only a row that ends
inside a group can put a tile end on entry 16, since full rows end on an
entry 7 modulo 8. The normaliser's error needs a sum that cancels to below
2^11, which no case reaches. 2/2 and 5/12 change only the timing of a ready
(the delay line's room behind a short group, ``wt_ready`` between tiles),
which no case checks cycle by cycle.

Equivalent mutants
~~~~~~~~~~~~~~~~~~

Each proof compares the unpatched module with the patched one in SymbiYosys,
by k-induction over both copies under the same inputs, and fails on a bad
input of its own (a real change near the mutant) in the target below. Where
a proof needs an environment, it assumes the partition's: it starts in
reset, a reset lasts at least eight cycles, the partition's load and read
registers are low in reset, and group ends are at least eight cycles apart
(section "Short groups"). Each proof stops at the ports of the module, or of
the module and its reader, inside the partition.

Scale read register (2/9, 2/104, 3/106). The macro's read port changes only at
a read. 2/9 loads ``scale_word`` in every cycle, so it follows the read port
one edge behind, as the design does after each read. 3/106 differs only at the
first edge of a reset, when the reset holds the gate open in both. 2/104 loads
in every cycle but the one after a read, so it takes a read's word one edge
later than the design. The rescale unit takes the word five edges after the
read, by which time both hold it. The proof gives both copies one read port,
which returns any word at a read, and shows that the macro pins agree in every
cycle and that the word taken five edges after each read agrees.

Accumulator infinity flag (2/13). With an exponent field of 255 and a nonzero
fraction, ``augend_nan`` is set as well, and the NaN flag overrides the
infinity flag in every stage and in the sum. The proof shows that every
stage register agrees, the infinity flag and its sign wherever the NaN flag
is clear, and so do the results and ``row_done``.

Weight macro enable (2/96). The mutant enables both macros of buffer 1,
depth 0 whenever ``write_address[7]`` is 0. Its write strobe is unchanged,
so the extra accesses are reads. The proof shows that both copies make the
same writes, and that the mutant makes every read of the design at the same
address. The read register takes the macro read at the edge before, since
``read_load`` is ``read_valid`` one edge later in the partition, so an extra
read never reaches ``read_data``. That last step is argued from the
partition's RTL, not proved.

Scale word pending (4/106). After the first edge out of reset the mutant
keeps ``word_pending`` at 1, so the macro writes the word register in every
cycle without a read. The proof shows that both copies read alike, that the
mutant makes every write of the design, and that any other write repeats the
design's last write since the reset or comes before the design's first write
since the reset. A repeat changes nothing. An early write lands on a word
that no row reads before it is written again, because a core reset frees
both buffers (section "Resets") and a tile load writes every scale word of
its buffer (section "Tile load"). The proof does not cover this last rule.

Rescale stage 2 test pin (4/24). With ``scan_en`` at 0 the inverted test pin
keeps the gate open, so stage 2 loads in every cycle. Stage 3 loads one edge
after stage 2 is loaded in the design, and takes the same value. Only the
first edges of a reset, which open every gate, give stage 3 and the product
different leftovers, which the reset flushes and no valid product carries. The
accumulator may take different leftovers in the same edges, and every row
overwrites them before it reads them, since its first group adds to +0
(section "Accumulation"). ``rescale_column`` shows that the mutant leaves the
control registers and tags unchanged. ``rescale_stage2`` then drives the
mutant's control and stage 1 registers from the design's, because two full
copies of the data path did not finish in ten minutes, and shows that stage 2
agrees after each edge that loads it in the design and stage 3 and the product
agree outside the first six edges of a reset. In shift mode the mutant would
close the gate and break the chains through these registers. The RTL has no
chains, and this was not simulated.

Accumulator row end (4/97). Without its reset ``row_done`` may be 1 after the
first edge of a reset, and is 0 from the second, since ``stage_valid`` is
cleared. The result buffer spends that cycle in reset. The proof covers the
accumulator and the result buffer together and shows that every register of
both agrees, ``row_done`` except in that cycle, and so do ``pr_valid`` and
``pr_data``.

Rescale column while idle (5/105). ``column`` feeds only the column tags;
the data path selects with the one-hot ``column_select``. The proof shows
that every control register and output agrees, the column and its tags
while they are valid. The accumulator reads ``product_column`` only with
``product_valid``, or at the first edge of a reset into registers that every
row overwrites before it reads them, which is argued from its RTL.

The proofs of the accumulator and the rescale unit start both copies from a
zero state. The others start from any state, the same in both copies for
every register that the mutant does not change.

Release 1.2's new logic
~~~~~~~~~~~~~~~~~~~~~~~

No draw fell on the exponent test or the take condition of the non-finite
beat, so we planted seven mutants there. The locked testbench catches each,
built by Verilator and run from the project's root as the sign-off command's
bench check does, with every plusargs entry of the changed top's design file
and ``+period_ns=1.25``.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change in ``held_nonfinite`` or ``nonfinite_taken``
     - Runs that fail
     - First failure
   * - ``new_exponent_slice_shifted``
     - fields taken one bit low, bits 61:54 and 29:22
     - 11 of 12
     - workload: STATUS reads 00000100, expected 00000000
   * - ``new_exponent_seven_bits``
     - top seven bits of each field only, so 254 counts
     - 1 of 12
     - specials: STATUS after row 1 of the non-finite case reads 00000130
   * - ``new_exponent_bit_inverted``
     - bit 55 inverted in the odd column's compare
     - 1 of 12
     - specials: STATUS after row 1 of the non-finite case reads 00000130
   * - ``new_exponent_even_only``
     - odd column not tested
     - 1 of 12
     - specials: STATUS after row 9 of the non-finite case reads 00000030
   * - ``new_exponent_odd_only``
     - even column not tested
     - 1 of 12
     - specials: STATUS after row 8 of the non-finite case reads 00000030
   * - ``new_take_valid_only``
     - taken on ``offered`` alone
     - 1 of 12
     - specials: STATUS reads 00000160 with a NaN beat held on the port
   * - ``new_take_ready_only``
     - taken on ``ready_seen`` alone
     - 1 of 12
     - specials: STATUS after clearing bit 8 reads 00000138

Only the specials run, with its non-finite case, catches six of the seven.

Checks
~~~~~~

``make mutant-kills`` (``tests/mutants.mk``) applies every patch to its own
copy of the patched sources, runs the test named for it, and prints one line
for each: caught, equivalent with its proofs, or NOT caught or NOT proven. On
the unpatched sources it runs every unit testbench, the locked testbench and
every proof (the sources against themselves), which must pass, and it runs
every proof on its bad input, which the proof must reject. It ended with 15
caught, 9 proven equivalent and no failure, in 112 s on eight cores
(``taskset -c 0-7``, eight jobs). Unit testbenches run in the four-state
simulator, and each can be run alone (``make unit-delay-line`` and so on).

What was not done:

- The sign-off command's mutant check reads only benches of the top, so in
  its own count these 17 remain survivors. It was not run again.
- No proof reaches the top's ports, and three steps above are argued from
  the RTL and the interface note, not proved.
- The planted mutants were run only through the locked testbench in the
  target. The result port's unit testbench also caught the two of them that
  were tried on it by hand.
