Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and each finding below was fixed in the plan as
stated.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At groups of 32 a tile makes one scale read every 8 cycles while the next
       tile's scale words arrive one every 2 cycles. The 64x256 macro is
       single-port with no write mask, the two can meet in one cycle, and the
       partitions cannot stall, so a scale read or a scale write is lost.
     - high
     - A 256-bit scale write register in each partition assembles a word and
       writes it in the first cycle with no read. Reads always win.
     - ``mxu_tb`` runs scaleload at phase 0 and phase 1, every result checked.
       An RTL assertion that a complete word is never overwritten
       before it is written.
   * - R2
     - A partition's results are complete 29 + G/4 cycles after a row's last
       beat enters (37 at groups of 32, 61 at 128). With one result row per
       partition, the next row overwrites a row not yet drained while
       ``res_ready`` is low for 300 cycles, or a safe issue rule stretches each
       row to about 329 cycles.
     - high
     - The result buffer holds two rows, and the top issues a row only when a
       result slot is free for it, counting the rows in flight.
     - ``mxu_tb`` run backpressure, with ``res_ready`` low for 300 cycles and
       more and then random. The workload run still measures 256
       cycles a row.
   * - R3
     - With the configuration kept in the ring domain behind a synchronised
       toggle, a ring reset after one write flips the toggle back and the core
       applies the default. A core reset after two writes leaves the core on
       the default while the ring shows the second write.
     - high
     - The registers live in the core domain. The ring domain keeps the ring
       stage and one transfer word, and each access crosses as a four-phase
       request and acknowledge, low at rest. The interface states the outcome
       of each reset alone.
     - ``mxu_tb`` runs core reset and ring reset, in mid-traffic and
       mid-transfer, after one earlier write and after two, with an access in
       the first cycle after the reset ends.
   * - R4
     - Alternating clock edges remove delay cells from functional ring paths
       but not from scan links. Stitched by location, a rising-edge flop ahead
       of a falling-edge flop loses a chain position, and with falling-edge
       flops first each same-edge link still needs about 270 ps at FF, about
       nine delay cells per ring flop.
     - high
     - The ring domain is kept small. Ring flops have their own chain with the
       falling-edge flops first, and their delay cells are counted in the
       top's size. The 300 ps hold uncertainty stays in both modes.
     - The scan shift simulation through every chain, the ring chain included
       (``make scan-shift-part scan-shift-top``). Hold in the shift mode at the
       fast corner in the sign-off run (passed at both levels, run 06).
   * - R5
     - A tile load is 1,280 beats, exactly five rows of 256 cycles. The buffer
       frees only after the last row's reads and the load has its own
       pipeline, so five-row tiles add about 5 to 45 cycles each and a row
       averages about 257 to 265 cycles.
     - medium
     - The plan states tiles of six rows or more.
     - ``mxu_tb`` run workload, six-row tiles, ``sweep_cycles`` 256 or fewer.
       Run fiverow records the stall it measures as
       ``fiverow_cycles`` and is not a failure.
   * - R6
     - With a fixed-latency line of G/4 beats, a gap before a group's last beat
       lets earlier beats leave before the largest exponent is known. With a
       line advanced by input beats, the last row of a workload never leaves.
     - medium
     - The delay line is a FIFO of G/4 beats plus skid entries. A group leaves
       once its last beat has entered, and the line drains without new input.
     - ``mxu_tb`` run gaps, with random ``act_valid`` gaps, a gap just before
       a group's last beat that holds the largest exponent, and a final row
       followed by no traffic.
   * - R7
     - The broadcast had no flag for special values. E4M3 0x7F unpacks as 480,
       E5M2 +Inf as 65,536, and a BF16 NaN sets the group exponent to 255 and
       gives a finite output. An 8-bit sum of group exponent and scale
       exponent can wrap.
     - medium
     - ``bc_special`` marks a group holding Inf or NaN and makes every output
       of the row a quiet NaN. The interface defines subnormals and a signed
       exponent path of at least 10 bits that never wraps.
     - ``mxu_tb`` run specials, with zero, subnormal, Inf, NaN and extreme
       exponents in each format, against the reference model.
   * - R8
     - An enable register clears at the first reset edge, so its gate stays
       closed for the rest of reset and the flops behind it keep their
       power-up values. A result-buffer full bit behind such a gate leaves
       ``res_valid`` unknown.
     - medium
     - Each gate's enable is ORed with its domain's synchronous reset, and the
       reset lasts at least the reset pipeline's depth plus one cycle.
     - The four-state reset simulation, in which no control output is unknown
       after reset.
   * - R9
     - The 259 weight pins on M5 at two tracks (0.096 um) need about 25 um, the
       whole width of the centre region, before its power straps take their
       tracks.
     - medium
     - The weight pins spread over about 60 um centred on the centre region,
       bits 127:0 to the west and 255:128 to the east.
     - The floorplan check of pin sides. The placed pin report.
   * - L1
     - A depth-mux select taken from the read address register itself changes
       a cycle before the data it selects, so row 127 followed by row 128
       returns row 127 from the wrong bank.
     - low
     - The select is r[7] delayed one cycle behind the address register.
     - ``mxu_tb`` run workload, which reads every row of both banks with every
       result checked.
   * - L2
     - At groups of 32 a column's next group enters the FP32 add eight cycles
       after the previous one. An accumulator register behind eight add stages
       would be read one cycle before the previous group's sum reaches it.
     - low
     - The eight stages include the accumulator register.
     - ``mxu_tb`` run workload at groups of 32, every result checked.
   * - L3
     - A CONFIG write through the ring while a row is in flight would change
       the row's format or group size midway if the units read the register
       directly.
     - low
     - Format and group size are sampled at a row's first beat and travel with
       the row.
     - ``mxu_tb`` run workload, which writes CONFIG after a row's last beat
       while that row is still computing.
   * - L4
     - Read data taken by the ring domain without the handshake can catch a
       value of several bits, such as ROWS, while it changes.
     - low
     - Status and read data cross back under the same handshake and stand
       still while the acknowledge is high.
     - ``mxu_tb`` runs ring and malformed, with register reads. The
       crossings check of the sign-off run (passed at the top, run 06).
   * - L5
     - A ring port register on the falling edge leaves 5 - 4.5 - 0.3 = 0.2 ns
       for the wire from the west edge to the ring node.
     - low
     - The ring's port registers stay on the rising edge, and only the ring
       stage takes the falling edge.
     - Setup on the ring ports at the slow corner in the sign-off run
       (passed, run 06). ``mxu_tb`` run ring.
   * - L6
     - A register on a test port or a reset adds a flop that no chain or reset
       reaches, and moves the reset timing that the interface states.
     - low
     - Test ports and resets have no port register.
     - ``mxu_tb`` run core reset, which checks the reset timing at the ports.
       The scan shift simulation.
   * - L7
     - Any register between the levels besides the channel stage and the
       partition's port register makes the broadcast longer than two cycles
       and the latency at the ports longer than 37 + G/4.
     - low
     - The channel stage at the half's midpoint is the only register between
       the top's logic and a partition's port register, in both directions.
     - ``mxu_tb`` run workload, which checks the latency of 37 + G/4 exactly
       at each group size. The check of the broadcast's register
       stages.
   * - L8
     - The top is flop-heavy (delay line, port and channel registers). A centre
       region sized from the mean cell area would be overfull.
     - low
     - The centre region is sized from the top's measured cell area, and the
       channel cells are counted apart.
     - The floorplan check of the centre region's utilisation.
   * - L9
     - A grid fed over all its top straps shows almost no drop, so the top's
       2.5% share means nothing unless the feeds are modelled as pads. The
       partition's 0.5% share rests on a logic power not yet known.
     - low
     - The feeds are modelled as pads on the M9 straps at a 50 um pitch, and
       the partition's logic power is measured as soon as it is placed.
     - The IR check of the sign-off run at each level, with the pads as
       sources (passed at both levels, run 06). The IR split check
       (``make ir-split``), which sums both levels' drops on each rail.

Second review of the plan
-------------------------

A second reading of the plan against the requirements gave five more cases.
Each was run on the design as it stood.

.. list-table::
   :header-rows: 1
   :widths: 5 38 27 30

   * - Case
     - Failing case
     - Outcome
     - Covered by
   * - S1
     - With one 256-bit scale write register, a read in the cycle after a
       word's high half delays the write, and the next word's low half then
       overwrites the low half still waiting.
     - Already handled. The low half has a register of its own, and the word
       register is loaded only with the high half, so a waiting word keeps
       both halves for the one cycle it can wait.
     - The scale store's unit testbench (``make unit-scale-store``), with a
       read after the first high half, after the second and after both, and
       every word read back. It fails on a copy with one shared register. The
       RTL assertion that a complete word is written before the next is
       assembled.
   * - S2
     - A single running maximum exponent loses the maxima of a row with groups
       of 32 that follows a row with groups of 128 without a gap, because
       several short groups complete while the long group still drains.
     - Already handled. The delay line queues the exponent and the special
       flag of every complete group, eight entries.
     - ``mxu_tb`` run groupswitch: every change of group size between 32, 64
       and 128 with no idle cycle at the port, neighbouring rows with
       exponents far apart, and Inf and NaN groups beside clean ones, every
       result checked. The specification now also states the lag that such a
       row inherits.
   * - S3
     - The weight stream carries no address, and the plan never gives the beat
       order, so RTL, model and testbench can agree on an order that the
       weight-fetch unit does not send.
     - Already handled in the specification, whose tile load table gives
       partition, row, scale word and half for every beat, and the bit of
       every K position, column, scale and zero-point. The weight-fetch unit
       is outside this block, so the order is an integration item.
     - The model test that builds all 1,280 beats from the table alone and
       compares them both ways. It fails on a copy with the scale halves
       swapped.
   * - S4
     - Weight and zero-point codes could be read as signed or unsigned, which
       flips the sign of a product (0xF with zero-point 0x7 gives 8 or -8).
     - Already handled. The specification states both as unsigned, 0 to 15.
     - The hand-computed model test for 0xF and 0x7 (+256.0 for 32
       activations of 1.0), which fails on a signed reading, and the same row
       in ``mxu_tb`` run groupswitch.
   * - S5
     - ``scan_mode`` held both internal resets inactive in capture as well as
       in shift, so a reset branch stuck inactive passed every test pattern.
     - Fixed. The resets are held inactive only while ``scan_en`` is 1, and in
       capture each follows its synchroniser's second stage, which the chain
       loads.
     - ``mxu_tb`` run scan_reset: a core reset and a ring reset in capture,
       mid-traffic, must act as in functional use. It fails on the previous
       RTL. Test patterns with the reset active belong to the test program,
       which this block does not build.

Review of the signed-off block
------------------------------

The signed-off block was then read as a block is read before its hand-off is
accepted (README, plan, interface note, constraints, flow, run records and
layout pictures). Seven findings came out of it, and each was fixed or answered
and then covered by run 07.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The top's worst func setup path started at ``scan_en`` with a 100 ps
       budget, while the partition gave the same signal 700 ps, so the two
       levels disagreed on one signal and the top's reported worst path was a
       test signal.
     - medium
     - ``scan_en`` and ``scan_mode`` are 0 by case analysis in func at both
       levels, as the chip holds them, and 1 in shift, where every test port
       gets 4 ns. The flow keeps a merged view with both free at 100 ps on
       both levels for hold repair, and no sign-off figure comes from it.
     - Sign-off's timing of both modes at both levels in run 07. The top's
       worst func setup path is now the ring-to-core crossing bound
       (+54.8 ps at SS), and the worst on ``clk`` alone +59.8 ps.
   * - C2
     - The macros' 10% derate understated the SS clock-to-output by about
       60 ps against the kit's own corner spread, and their setup and hold
       arcs had no derate.
     - medium
     - Late 1.55 and early 0.69 on the macros' delays and 1.55 on their check
       arcs, from the BUFx2 and DFFHQNx1 (LVT) ratios of SS and FF to TT
       (``scripts/corner_ratios.py``), in the plan's Memories section. The
       plan now describes the one read register behind the buffer and depth
       mux, as built.
     - ``make sram-paths`` in run 07: macro to read register +653.4 ps at SS
       and +764.1 ps at FF, into the macros +99.3 ps and +21.0 ps of hold
       (estimates). The partition's sign-off slack check at every corner.
   * - C3
     - The top's 892 excepted endpoints and 10 exceptions could not be
       accounted for from the plan.
     - low
     - The plan's Timing section names each exception by class with the
       endpoints it covers and their count.
     - The exceptions and record checks of sign-off in run 07 (12 exceptions,
       432 excepted endpoints, and the 892 of run 06 explained).
   * - C4
     - The top's hold repair used the HB delay cells, which the platform's
       general dont-use list bars, and 4,647 delay cells were a quarter of
       the top's cells.
     - low
     - Answered in the plan's Scan section: the list bars small cells to ease
       congestion, and the routed top shows none (no global-route overflow,
       0 DRC, slew and pin limits met). ``make delay-cells-top`` counts the
       delay cells by cause.
     - Run 07: 4,869 delay cells, 1,751 on the ring's scan links, 931 on the
       core's, 2,097 functional and 90 on more than one; DRC 0 and the
       electrical check met.
   * - C5
     - ``wt_ready``, ``act_ready`` and ``res_valid`` were still 1 at the third
       edge after ``rst_n`` fell, the first at which the logic behind them is
       in reset (``ring_out_valid`` likewise), so a beat could be taken there
       and lost, and the testbench started its check one edge late.
     - medium
     - Fixed in the RTL. The four pins fall as soon as their domain's reset
       is asserted. The interface note states the outcome of a beat offered
       at each edge from the fall to the ports closing.
     - ``mxu_tb`` runs core_reset, ring_reset and scan_reset, which offer
       beats at every edge of the reset and check that none is taken at an
       edge in reset. They fail on the previous RTL.
   * - C6
     - CI ran the function checks without coverage after RTL freeze.
     - medium
     - ``make test`` runs coverage at both levels.
     - ``make test`` in CI, at both levels (lines and branches 100%).
   * - C7
     - The scan shift simulation and the scale store's unit testbench ran in
       an open simulator, though the team's simulator had not failed at them.
     - low
     - Both run in the team's simulator through the tool layer, which records
       their times and the bad inputs they fail on.
     - ``make unit-scale-store`` (CI) and the scan shift of both levels in
       ``make signoff`` (run 07).

Review of the clock change for release 1.1
------------------------------------------

Release 1.1 clocks the partition's SRAMs ahead of its registers and the top's
weight and activation port registers ahead of the mean. Before the change
was built into a release, it was read by a reviewer who had only the
requirements, the plan and the change. Eight findings came out of it. Each is
answered below and covered by run 09, whose figures are estimates where they
rest on the SRAMs' typical view.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - Finding
     - Failing case
     - Severity
     - Answer
     - Covered by
   * - K1
     - The SRAM's lead was derived as an even trade, while a clock path that
       leaves the tree near the root loses reconvergence credit on the read
       and write paths alike. Read hold at SS could fall to about 26 ps, and a
       far-edge SRAM with a small lead could need more delay than before.
     - high
     - Measured for each macro on the routed partition. The plan's section
       "SRAM clock" now gives the routed leads and the slack that remains.
     - ``make sram-paths``, run 09: read hold at least +52.6 ps at SS and
       +82.7 ps at FF, write hold at least +19.5 ps at FF after repair, on
       every macro; delay cells at SRAM inputs 394 against 1,530 in
       release 1.0. Sign-off's hold at every corner.
   * - K2
     - The 75 ps bound at SS is met on the tree's estimates, with 1 ps to
       spare, and nothing bounds the routed lead.
     - medium
     - Confirmed. Routed, two macros lead by 75.5 and 81.3 ps at SS. The
       bound stands for the read paths' hold, which keeps over 40 ps above
       its margin. The plan says that the bound holds on the estimates only.
     - ``make sram-paths`` lists each macro's routed lead in every sign-off
       run (run 09: 50.1 to 81.3 ps at SS, 21.4 to 47.3 ps at FF).
   * - K3
     - The port registers' lead is bounded on each gate's mean, while
       sign-off bounds each register at 62.5 ps, and the 30 ps aim at FF
       cannot be met under the 50 ps bound at SS.
     - high
     - Measured for each register. The registers behind each gate lie within
       6 ps of each other. The plan now gives the SS to FF ratio of 1.7 and
       says that the bound decides.
     - ``make port-clock-paths``, run 09, and sign-off's port-register check
       of the top, which passes at every corner with at most 48.3 ps from the
       mean at SS (``u_wt_port.beat_data[145]``).
   * - K4
     - The paths out of the moved registers lose the whole move, and so do
       the scan links out of each moved group.
     - medium
     - Measured. Hold repair restores the margin on them, and the plan counts
       the cost.
     - ``make port-clock-paths``, run 09: hold out of the weight and
       activation registers +12.6 and +16.3 ps at FF; 141 delay cells on
       those paths against 33 in release 1.0, and 276 fewer at the inputs.
       Sign-off's hold in both modes.
   * - K5
     - The gates' enables lose setup by the lead and the branch below the
       gate.
     - medium
     - Measured.
     - ``make port-clock-paths``, run 09: enable setup +590.5 ps (weights)
       and +696.5 ps (activations) at SS.
   * - K6
     - New clock nets are added after the tree builder has run. A feed on
       the trunk would load the partitions' balanced taps, and an SRAM could
       end up clocked through a gate.
     - medium
     - The top's feeds are the centre's tap and its delay chain
       (``tap_centre_net``, ``tap_centre_delay_8_net``), not the trunk. An
       SRAM's feeds are the nets of its cluster's buffer path to the root,
       which passes buffers only, and the SRAM path reports show each SRAM
       clocked through the root and its two buffers. The new buffers are
       legalised by the tree stage's detailed placement.
     - Run 09's sign-off: electrical (worst slew 270 ps against 320 in the
       partition), clocks (clock slew and port registers), placement and
       routing checks pass at both levels.
   * - K7
     - The partition now uses the delay cells, hold is no longer repaired at
       global route, and the partition's chains follow the gates, none of
       which the plan described.
     - medium
     - The plan's sections "Hold repair" and "Scan" describe them with their
       reasons and counts.
     - Run 09: sign-off DRC and router violations 0 and the electrical check
       met at both levels, global route of the partition ends with 1 track of
       overflow, the scan shift of both levels passes.
   * - K8
     - The integration notes did not state the leads, the comments pointed the
       reader to the plan, and one cited a section that does not exist.
     - low
     - The integration notes' section "Clocks and modes" states both leads,
       and the comments stand on their own.
     - A reading of the notes and the flow scripts.

Review of the release 1.2 change
--------------------------------

Release 1.2 adds STATUS bit 8 and a new ID as an ECO on release 1.1's routed
top (the plan's section "Release 1.2 change"). A reviewer who had only the
requirements, the plan and the RTL patch read the change. The layout script's
first version was written before the review, so each finding was checked
against it and answered there. Seventeen findings came out, of which two
confirmed the RTL and the gate table. The figures are from run 11.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - Finding
     - Failing case
     - Severity
     - Answer
     - Covered by
   * - E1
     - The RTL against the statement: the edge of setting, a beat held with
       ``res_ready`` low, a set in the clearing cycle, reset, the read word
       and the ID.
     - note
     - Found correct.
     - The patched testbench's checks of the flag and the ID, and the mutants
       of the patched RTL.
   * - E2
     - The gate table is right only where a register's QN net is its
       complement.
     - note
     - The script reads each signal's polarity from the netlist, through the
       buffers and inverters behind the register.
     - The equivalence proof of the changed netlist against the patched RTL
       (``make equivalence-eco``) and sign-off's equiv and rtl checks.
   * - E3
     - ``nonfinite`` takes the transfer word of the ring domain, so it is a new
       end of the ring-to-core crossing, which the timing exceptions may not
       cover.
     - must fix
     - The crossing's exceptions are written between the two clocks
       (``set_max_delay -from [get_clocks ring_clk] -to [get_clocks clk]``
       and the hold false path), not by endpoint, so the new flop is covered
       with no change to the constraints. The transfer word is a qualified
       crossing, as for the other STATUS bits.
     - Sign-off's crossings, exceptions and constrained checks of the changed
       top. No delay cell was added on the new flop's data input.
   * - E4
     - The testbench, the model and the interface document were not part of
       the patch, and the old ID check would fail.
     - must fix
     - ``eco/tb.patch`` and ``eco/model.patch``, written from the patched
       interface document alone, the cases in ``tests/cases/nonfinite``, and
       the interface document's register table for both releases.
     - The patched testbench in sign-off's bench, gatesim, coverage and
       mutants checks, and in CI.
   * - E5
     - The new read terms assume that ``read_data`` loads only on an access
       and has no reset.
     - should fix
     - ``read_data`` loads on every access and has no reset, and each term is
       gated by the read strobe (an access that is not a write).
     - The equivalence proof compares ``read_data[0]``, ``[1]`` and ``[8]``
       register by register.
   * - E6
     - The decodes need positive copies of registers that have only QN, and
       the result port register may be stored inverted.
     - should fix
     - Polarity is read from the netlist. Positive copies behind existing
       inverters are used, and one inverter was added where none existed (the
       reset synchroniser's second stage).
     - The equivalence proof.
   * - E7
     - ``sticky[3]``'s branch might be gated, and ``nonfinite`` would then lose
       events.
     - should fix
     - Both neighbours' clock nets (``clknet_leaf_26`` and ``clknet_leaf_30`` of
       the centre tap) trace back through buffers only to the root, with no
       gate.
     - A trace of the clock nets in the changed netlist. The equivalence
       proof, which takes clock gates as enables.
   * - E8
     - The nearest chain flop may be on another branch than the new flop, and
       the chains' records must be written again.
     - should fix
     - The link's hold is repaired by a delay cell in front of the scan input,
       and the script writes the chain record (230 flops on the two chains).
     - The scan shift through all 21 chains of the changed top, the top target
       check of chain lengths, and sign-off's hold in the shift mode.
   * - E9
     - The exponent cells must stand beside the port register, whose outputs
       gain a load, and a NOR3x1 drives the long net to the register block
       with no repair behind it.
     - should fix
     - The exponent cells stand within 0.8 um of their targets, and the long
       net is driven within the slew and load limits.
     - Sign-off's electrical check, the ``res_*`` output budgets in sign-off's
       slack check, and the script's placement report.
   * - E10
     - The plan's counts and the hand-off views must follow the changed top.
     - should fix
     - The plan's section "Release 1.2 change" gives the counts, and the views,
       checks and hand-off read the changed top (``SIGNED_TOP``).
     - ``make signoff`` and ``make handoff`` of the release run.
   * - E11
     - Hold is stated at FF alone, while the two clock leaf nets gain a sink.
     - note
     - The flow's margin is kept at FF and sign-off times both modes at every
       corner.
     - Sign-off's slack check, and the flat timing of both levels in both
       modes.
   * - E12
     - Setup of the long path to ``nonfinite``.
     - note
     - No repair was needed.
     - Sign-off's slack check at SS.
   * - E13
     - The rebuilt reset and access strobe must equal the RTL's, and no
       synchroniser's first stage may gain a load.
     - note
     - Both are rebuilt from registers by name: the reset synchroniser's and
       the request synchroniser's second stages, and scan mode and enable.
       The existing reset net is reached only through synthesized gates.
     - The equivalence proof and sign-off's crossings check.
   * - E14
     - ``held_nonfinite`` has no reset.
     - note
     - It is read only with ``offered``, which is reset.
     - The four-state reset simulation of the patched RTL and of the changed
       netlist, with STATUS read as 0 after reset.
   * - E15
     - ``res_ready`` must keep its loads.
     - note
     - The change adds none. The pin drives the same two gates of the port
       register's advance and the registered copy before and after.
     - A trace of the pin's loads in both netlists.
   * - E16
     - New register names must match synthesis.
     - note
     - The new flops are named as synthesis names them
       (``u_result_port.held_nonfinite$_DFF_P_``,
       ``u_registers.nonfinite$_DFF_P_``) in the flat netlist.
     - The equivalence proof and sign-off's equiv check.
   * - E17
     - The ECO's targets.
     - note
     - Measured.
     - Sign-off's frozen check and goals.

Review of the 900 MHz grade
---------------------------

The grade re-implements both levels at 1.111 ns (the plan's section "900 MHz
grade"). A reviewer who had only the requirements, the first version of that
section and the first timing report of release 1.2's layouts at 1.111 ns read
the plan before the grade's layouts were judged. Seventeen findings came out.
The section was revised for them, and the figures are from run 13.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - Finding
     - Failing case
     - Severity
     - Answer
     - Covered by
   * - G1
     - Synthesis at the grade's clock is claimed to fix the adder chains
       without a run that shows it, and the top's classes have no figures.
     - must fix
     - Both levels were synthesised, placed and routed at 1.111 ns. Flat
       timing of the grade's layouts, one corner a session, has no failing
       endpoint in either mode, so every first-timing class passes; the worst
       setup is +31.9 ps, ``res_ready`` to the collector's count. No RTL
       change was needed; a parallel-prefix adder stays the named fallback.
     - ``make GRADE=900 path-classes`` and sign-off's slack check of both
       levels (run 13).
   * - G2
     - ``res_ready``'s reference clock stands 97 ps after the count
       register's clock, and nothing removes its hold delay.
     - must fix
     - Port budgets count from the registers' mean arrival, so a register
       clocked ahead of the mean loses that time on an input. The class passes
       on the grade's top. Port hold is repaired in the flow with 20 ps of
       margin, because the flow's two-corner session misplaces the reference
       at FF.
     - Sign-off's slack check of the top at SS and FF, and the flat path
       classes.
   * - G3
     - The crossing-load step could strip hold delay that another mode or
       corner needs, and may move nothing.
     - must fix
     - It moved nothing on the grade's top, whose read decode does not hang
       behind the ring's hold chains, and it was removed. The crossing passes
       at its one-period bound.
     - The flow's log of the grade's top, and sign-off's slack and crossings
       checks.
   * - G4
     - The crossing argument holds only if word and request leave on the
       same edge; the return direction and the synchronisers' MTBF are not
       given.
     - should fix
     - The ring node loads the word and raises the request in one always
       block on the falling ``ring_clk`` edge (``take``), and the register
       block loads the word at the edge after the second synchroniser stage.
       The core-to-ring direction keeps the same one-period bound. The MTBF
       was not computed.
     - Sign-off's crossings and exceptions checks; the plan's section.
   * - G5
     - Shortening the SRAM clock leads costs write and address hold at FF.
     - should fix
     - ``make sram-paths`` reports every macro's lead and read and write
       hold at SS and FF on the routed partition and fails a lead over 75 ps.
     - ``make GRADE=900 sram-paths`` (run 13).
   * - G6
     - Hold figures that the report does not show, and flat timing run at
       two of the four corner and check pairs only.
     - should fix
     - The figures were corrected. Flat timing of the grade times setup and
       hold at both corners, each corner in a session of its own, in both
       modes.
     - ``make GRADE=900 path-classes`` and ``make GRADE=900 flat-timing``.
   * - G7
     - Minimum input delays taken from release 1.2's layouts, from the wrong
       corner, and contradicting "budgets unchanged".
     - should fix
     - The section now names the minimum input delays as the one budget that
       changes. ``make part-input-arrivals`` measures the grade's own layouts
       at FF and SS, the latest arrivals and the outputs too, and fails on a
       miss.
     - ``make GRADE=900 part-input-arrivals``; on release 1.2's layouts
       against its own 5 ps budget it fails, as recorded.
   * - G8
     - The budget arithmetic leaves out the clock terms.
     - note
     - The section says that the budgets count from the registers' mean
       arrival and that clock-to-output and setup come off them.
     - Sign-off's slack and clocks checks of the partition.
   * - G9
     - No IR drop at the grade's power.
     - should fix
     - Sign-off's drop analysis runs on the grade at its own activity. The
       SRAMs' power is the specification's figure at 800 MHz, so the SRAM
       share of the figure was low by about an eighth. Since release 1.3 the
       top takes each partition with that share scaled to 1.111 ns, and the
       partition's drop is bounded by the same ratio (an estimate).
     - Sign-off's ir check of both levels, ``make GRADE=900 ir-split`` and
       ``make GRADE=900 grade-power``.
   * - G10
     - Nothing holds SLVT under 35%.
     - should fix
     - The target checks of both levels fail a level over 35% SLVT, and the
       record gives each level's share.
     - ``make GRADE=900 check-part check-top-routed``.
   * - G11
     - Two spare groups cannot rebuild release 1.2's change, whose cell
       count is 24, not 26.
     - must fix
     - The mix was revised: two neighbouring groups now hold every cell of
       the change (24 cells, with buffers for its two delay cells and a
       tie-high).
     - ``scripts/spare_cells.py`` on both routed levels, the plan's table.
   * - G12
     - 21 um tiles do not give 20 um of routed reach, and a two-group change
       reaches about 40 um.
     - should fix
     - The section gives the reach in a straight line (20 um) and along a
       route (about 28 um), and the listing gives the second-nearest group's
       distance. The spares are LVT. A 40 um route at SS was not timed.
     - ``scripts/spare_cells.py`` (run 13).
   * - G13
     - The spare flops change chain lengths and may not be stitched.
     - must fix
     - Groups are placed before stitching, which takes their flops into the
       chains: 200 flops a chain in the partition, 231 at most at the top,
       and the scan ports are release 1.2's.
     - The scan shift simulation of both routed levels, the target checks'
       chain lengths and the LEF pin comparison of the hand-off.
   * - G14
     - A single tie cell drives 41 pins and is kept from repair; unconstrained
       endpoints, equivalence and constant or unloaded outputs are not
       addressed.
     - should fix
     - The tie drives 49 pins within its Liberty limits. Sign-off's electrical,
       structure, equiv and constrained checks and the project's equivalence
       proofs pass with the spares in place.
     - Sign-off of both levels (run 13), ``make GRADE=900 equivalence-part
       equivalence-top``.
   * - G15
     - Spare flops on the ungated clock; what a metal-only change involves.
     - should fix
     - The section states both. A trial metal-only change on the grade was
       not run.
     - The plan's section.
   * - G16
     - The grade's sign-off, hand-off and drop-in check are not described.
     - should fix
     - The section names the configurations and the build. ``make handoff``
       compares the grade's LEF outlines and pins with release 1.2's.
     - ``make signoff`` and ``make handoff`` of the release run.
   * - G17
     - Figures that do not follow from the report.
     - note
     - Corrected: 847.5 ps of hold delay, 14 full adders, the overlapping
       column-sum classes, the launch fanouts.
     - The plan's table.

Review of the testbench's ring reset timing
-------------------------------------------

The testbench's reset of both domains was corrected for release 1.3 (its
ring accesses now wait for ring edges counted from the rise of
``ring_rst_n``). A reviewer who had only the interface specification's
section "Resets", the bench's lost-window checks and the correction's diff
looked for a weakened check, a window now missed and a timing that still
depends on the ratio of the two clock periods. Nine findings came out; the
bench is locked again with the corrected text, so they are answered by runs
or listed, not by further bench changes. The runs are those of run 16's
bench sweep (``runs/15_release.rst``, "The testbench's ring reset timing").

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - Finding
     - Failing case
     - Severity
     - Answer
     - Covered by
   * - T1
     - The access that the core reset must find open no longer goes through
       ``ring_send``; whatever else that task did is skipped, which could
       weaken the check that the access is made after the reset.
     - remark
     - ``ring_send`` only drives the packet, waits one ring falling edge,
       drops valid and returns the take edge; the new code returns the same
       edge. The ring log, the answer's wait and the checks on the answer
       (made on the reset registers, after the reset) are unchanged. A run
       that forces the old answer was not made.
     - The core_reset run in both forms at seven periods and three ring
       offsets (42 runs, all pass).
   * - T2
     - After the reset of both domains the first stimulus now starts up to
       about 20 ns later, so a port that took a beat before its ready rose
       would be seen less often.
     - remark
     - The ready checks run at every core edge whatever the stimulus
       (``wt_ready``, ``act_ready`` and ``res_valid`` low from edge 3 to the
       fifth edge after the rise), and the core_reset run offers beats on
       every port through the reset and two edges after it, which the
       correction does not move. At 1.25 ns the first access is presented at
       the same ring edge as before.
     - The core_reset run (offered beats), every run's edge checks.
   * - T3
     - The open access now relies on ``rst_n`` falling within two core
       cycles of the take, before the ring stage's request reaches the
       registers; at a core period over about 2 ns, or with one more wait
       before the fall, the access could be made before the reset again.
     - weakness
     - Listed. ``core_reset_offered`` drops ``rst_n`` at its first core
       falling edge; the bench's comment bounds the timing at 2 ns, and the
       block is run at 1.0 to 1.3 ns. No assertion was added, since the bench
       is locked again.
     - The sweep (1.0 to 1.3 ns, three offsets): the core_reset run passes
       everywhere, where before the correction it failed at 1.05, 1.15, 1.2
       and 1.3 ns.
   * - T4
     - Where a core falling edge coincides with the ring rising edge of the
       take, the valid drop races the ring stage's sampling.
     - weakness
     - Run at the coincidence: 1.0 ns with the ring clock offset 3.0 ns puts
       every ring rising edge on a core falling edge. The core_reset,
       ring_reset and ring runs pass there, and at offsets 3.5 and 0.5 ns at
       1.0, 1.1 and 1.3 ns.
     - 27 runs of form a (release 1.2's bench) at those points.
   * - T5
     - The new wait in the reset does not check that ``ring_rst_n`` rose in
       this reset, so a stale rise edge would end it at once.
     - remark
     - The reset task raises ``ring_rst_n`` itself before the wait, in the
       same task, so the rise edge is always this reset's.
     - Reading of the reset task; the sweep.
   * - T6
     - The ring clock's start offset is not range-checked; a negative value
       never starts the clock.
     - remark
     - Such a run cannot pass: at -1 ns the ring run ends on the watchdog
       with BENCH FAIL. At 0 ns it passes. Listed.
     - The ring run at 1.111 ns with offsets -1 and 0 ns.
   * - T7
     - The "meant to be served" mark is set by ``ring_drive`` and cleared by
       ``ring_drive_lost`` only; a packet presented by assigning the ports
       directly would inherit a stale mark.
     - weakness
     - Every packet of the bench and of release 1.2's patch is presented
       through one of the two tasks (``ring_in_valid`` is set to 1 nowhere
       else), so no mark is stale today. Listed for later changes.
     - A search of both forms of the bench; the message fired in none of the
       756 sweep runs.
   * - T8
     - A packet marked lost that lands outside the lost window is neither
       flagged nor kept as lost.
     - remark
     - The ring_reset run places its lost packets by ring edges counted from
       the fall and the rise, and checks that each is never served and that
       the packet at the third edge after the rise is. A lost-marked packet
       moved out of the window would be served and not flagged. Listed.
     - The ring_reset run in the sweep.
   * - T9
     - The new failure should be seen to fire.
     - remark
     - Release 1.2's bench with the reset's old wait fails the ring run at
       1.111 ns with the new message, at ring edge 8 after ``ring_rst_n``
       fell (2 after it rose).
     - ``make bench-lost-window``, part of ``make test``.
