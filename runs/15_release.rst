Release 1.3, recorded and released
==================================

Run 16: a clean clone of commit 58a6f2e, with six layout threads, ``make
signoff SIGNOFF_FLAGS=--record`` and then ``make handoff``; its figures are
``runs/signoff.csv``. Run 17: a clean clone of the release commit 7e77d9c, which adds run 16's record and
its documents to run 16's inputs and changes no input of a level, ``make
signoff SIGNOFF_FLAGS=--release SIGNOFF_ONE=`` (the two grades' sign-off runs
side by side rather than one at a time) and then ``make handoff``.

Run 16
------

``make signoff`` took 157 minutes, the four sign-off runs one at a time;
every step passed (exit 0):

::

    SIGNOFF PASS mxu_part_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mxu_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mxu_top_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS mxu_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

    rail     mxu_part mxu_top_eco      sum  limit
    VDD        0.406%     2.052%   2.458%   3.0%  pass
    VSS        0.472%     2.074%   2.546%   3.0%  pass
    IR SPLIT PASS
    block: 8 x 1575 + 4161 = 16761 delay cells

    rail   mxu_part_900 mxu_top_900      sum  limit
    VDD        0.492%     2.338%   2.829%   3.0%  pass
    VSS        0.449%     2.379%   2.828%   3.0%  pass
    IR SPLIT PASS
    GRADE POWER PASS
    block: 8 x 2076 + 4928 = 21536 delay cells

The record check is not applicable in a recording run. Release 1.2's recorded
figures are unchanged from run 11's; the grade's changed in the top's hold
(+6.5 to +12.0 ps at FF), power (343.6 to 357.6 mW, the partitions taken at
43.5 mW), cell area (3,331.4 to 3,333.8 um2) and wire length. The project's
checks in the recipe passed for both grades: the targets of the placed and
routed tops (46 and 47), the scan shift of the routed netlists (16 and 21
chains), the four-state reset of the RTL and netlists, the equivalence
proofs, flat timing with the new summary, the SRAM paths, the partition
input arrivals, the port registers' paths, the delay cells, the
synchronisers' settling, and for the grade the spare listing (20 and 10
groups) and the path classes. Sign-off's bench ran every run of the corrected
testbench at 1.111 ns for the grade and 1.25 ns for release 1.2, with coverage,
mutants and the gate simulations of both netlists passing.

``make handoff`` (run 16) built both sets and read them back in a plain timer
session. Release 1.2's set: 14 files changed against release 1.1's and 16
the same, as in run 12. The grade's set read back, the top at its worst with
+104.6 ps of setup at SS (func) and +12.0 ps of hold at FF, and its LEF
compared with release 1.2's:

::

    mxu_top: outline 918.54 x 153.09 and 790 pins, their directions and shapes equal in build/handoff/mxu_top/mxu_top.lef and build/g900/handoff/mxu_top/mxu_top.lef
    mxu_part: 221 differences between build/handoff/mxu_part/mxu_part.lef and build/g900/handoff/mxu_part/mxu_part.lef

The partition's pins are the grade's own and are only listed.

CI (``.ci/run`` with an empty home folder, on a clean clone of the release
commit) passed all 19 checks in 22.5 minutes while the release run's layouts
and run 16's hand-off ran beside it on the same machine.

Run 17
------

Run 17 is the release run, of commit 7e77d9c, which holds run 16's record.
It took 113 minutes for ``make signoff``, with the two grades' sign-off runs
side by side (``SIGNOFF_ONE=``), and 20 for ``make handoff``; every step
passed (exit 0):

::

    SIGNOFF PASS mxu_part_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mxu_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mxu_top_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mxu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

    rail   mxu_part_900 mxu_top_900      sum  limit
    VDD        0.492%     2.338%   2.829%   3.0%  pass
    VSS        0.449%     2.379%   2.828%   3.0%  pass
    IR SPLIT PASS
    GRADE POWER PASS
    block: 8 x 2076 + 4928 = 21536 delay cells

    rail     mxu_part mxu_top_eco      sum  limit
    VDD        0.406%     2.052%   2.458%   3.0%  pass
    VSS        0.472%     2.074%   2.546%   3.0%  pass
    IR SPLIT PASS
    block: 8 x 1575 + 4161 = 16761 delay cells

Every figure was within the record's bounds (the record check passes). The
hand-off sets were built and read back as in run 16 (release 1.2's set
against release 1.1's, then the grade's top read back and its LEF compared):

::

    14 changed, 16 same, 0 new, 0 gone
    mxu_top func slow setup_ps 104.6 hold_ps 26.6
    mxu_top func fast setup_ps 296.4 hold_ps 12.0
    mxu_top: outline 918.54 x 153.09 and 790 pins, their directions and shapes equal in build/handoff/mxu_top/mxu_top.lef and build/g900/handoff/mxu_top/mxu_top.lef
    mxu_part: 221 differences between build/handoff/mxu_part/mxu_part.lef and build/g900/handoff/mxu_part/mxu_part.lef

Commit 03dc147, between the record run's commit and the release commit, adds
``scripts/worst_paths.tcl`` to the flat timing step's inputs and changes no
input of a level; the release commit adds the record and the documents.

The testbench's ring reset timing
---------------------------------

The testbench of record failed its ring run at 1.111 ns on its own stimulus
timing (run 13, "The locked testbench"): its reset of both domains waited
eight core cycles after ``rst_n`` rose, which at a core period under about
1.25 ns can end before the ring falling edge after ring edge 1, so the first
access was presented at ring edge 2 after ``ring_rst_n`` rose, inside the
lost window of the interface specification's ring reset table. The
correction is commit cd8457d, alone; it changes when the bench presents
stimulus against the two clocks and no check, expected value, case, count,
limit, watchdog or tolerance:

::

    diff --git a/tb/mxu_tb.sv b/tb/mxu_tb.sv
    index ecf4de8..d2e9fc8 100644
    --- a/tb/mxu_tb.sv
    +++ b/tb/mxu_tb.sv
    @@ -111,6 +111,7 @@ module mxu_tb;
     
       // CLOCKS
       real period_ns = 1.25;
    +  real ring_offset_ns = 3.3;                 // delay before ring_clk starts
       int cycle = 0;                             // rising clk edges so far
       int ring_cycle = 0;                        // rising ring_clk edges so far
       int watchdog_cycles = 20000;
    @@ -127,7 +128,10 @@ module mxu_tb;
     
       // The ring clock starts off the core clock's grid to keep the two asynchronous.
       initial begin
    -    #3.3;
    +    if (!$value$plusargs("ring_offset_ns=%f", ring_offset_ns))
    +      ring_offset_ns = 3.3;
    +    $display("ring_clk offset %0.3f ns", ring_offset_ns);
    +    #(ring_offset_ns);
         forever begin
           #(RING_PERIOD / 2.0);
           ring_clk = ~ring_clk;
    @@ -474,6 +478,7 @@ module mxu_tb;
     
       // RING ACCESS
       bit ring_busy = 1'b0;
    +  bit ring_in_served = 1'b0;                 // the packet on the ring input is meant to be served
       int ring_writes = 0;                       // completed writes since the last reset
       packet_t ring_log [LOG_SIZE];
       int ring_log_edge [LOG_SIZE];
    @@ -503,6 +508,13 @@ module mxu_tb;
         ring_in_addr = packet.addr;
         ring_in_data = packet.data;
         ring_in_valid = 1'b1;
    +    ring_in_served = 1'b1;
    +  endfunction
    +
    +  // packets placed in the lost window on purpose
    +  function automatic void ring_drive_lost(input packet_t packet);
    +    ring_drive(packet);
    +    ring_in_served = 1'b0;
       endfunction
     
       function automatic packet_t make_packet(input logic done, input logic write, input logic [5:0] hop,
    @@ -1025,6 +1037,7 @@ module mxu_tb;
         bit risen;
         string where;
         packet_t leaving;
    +    packet_t entering;
         after_fall = ring_cycle - ring_fall_edge;
         risen = ring_rise_edge > ring_fall_edge;
         where = edge_text("ring", ring_cycle, ring_fall_edge, ring_rise_edge, "ring_rst_n");
    @@ -1047,10 +1060,14 @@ module mxu_tb;
         if (ring_in_valid === 1'b1 && after_fall >= 1 && (!risen || ring_cycle <= ring_rise_edge + 2)) begin
           ring_offered++;
           if (after_fall >= 2) begin
    +        entering = make_packet(ring_in_done, ring_in_write, ring_in_hop, ring_in_addr, ring_in_data);
    +        if (ring_in_served)
    +          fail($sformatf("packet %s meant to be served was presented at %s, inside the lost window",
    +                         packet_text(entering), where));
             if (lost_count >= LOST_SIZE) begin
               fail("more lost ring packets than the bench can follow");
             end else begin
    -          lost_packet[lost_count] = make_packet(ring_in_done, ring_in_write, ring_in_hop, ring_in_addr, ring_in_data);
    +          lost_packet[lost_count] = entering;
               lost_edge[lost_count] = after_fall;
               lost_count++;
             end
    @@ -1159,6 +1176,11 @@ module mxu_tb;
         core_rise_edge = cycle;
         core_rise_time = $realtime;
         wait_cycles(8);
    +
    +    // Wait also for ring edge 2 after the rise. With clk faster than 1.25 ns
    +    // the eight cycles can end before the ring falling edge after edge 1, and
    +    // a packet driven there is presented at edge 2 and lost.
    +    wait (ring_cycle >= ring_rise_edge + 2);
       endtask
     
       // CHECKS
    @@ -1493,8 +1515,17 @@ module mxu_tb;
         int seen;
         bit got;
     
    -    ring_send(packet, taken);
    +    // Drop rst_n within two clk cycles of the take. The ring stage raises its
    +    // request half a ring cycle after the take, so the reset acts before the
    +    // registers can see it at any clk period under 2 ns.
    +    @(negedge ring_clk);
    +    ring_drive(packet);
    +    taken = ring_cycle + 1;
    +    wait (ring_cycle == taken);
    +    @(negedge clk);
    +    ring_in_valid = 1'b0;
         core_reset_offered();
    +
         // the ring keeps running during the core reset
         ring_send(make_packet(1'b0, 1'b1, 6'd2, ADDR_SCRATCH, 32'h0BAD_0BAD), taken);
         ring_wait(4, got, passing, seen);
    @@ -1624,24 +1655,24 @@ module mxu_tb;
     
         // A packet at edge 1 could leave only at edge 3, when the output is
         // held low, so every packet from here on is lost.
    -    ring_drive(make_packet(1'b0, 1'b1, 6'd3, ADDR_SCRATCH, 32'h1057_0010));
    +    ring_drive_lost(make_packet(1'b0, 1'b1, 6'd3, ADDR_SCRATCH, 32'h1057_0010));
         @(negedge ring_clk);
    -    ring_drive(make_packet(1'b0, 1'b0, 6'd0, ADDR_UNUSED, 32'h1057_0020));
    +    ring_drive_lost(make_packet(1'b0, 1'b0, 6'd0, ADDR_UNUSED, 32'h1057_0020));
         @(negedge ring_clk);
    -    ring_drive(make_packet(1'b1, 1'b0, 6'd0, ADDR_ID, 32'h1057_0030));
    +    ring_drive_lost(make_packet(1'b1, 1'b0, 6'd0, ADDR_ID, 32'h1057_0030));
         @(negedge ring_clk);
    -    ring_drive(make_packet(1'b0, 1'b1, 6'd4, ADDR_SCRATCH, 32'h1057_0004));
    +    ring_drive_lost(make_packet(1'b0, 1'b1, 6'd4, ADDR_SCRATCH, 32'h1057_0004));
         @(negedge ring_clk);
    -    ring_drive(make_packet(1'b0, 1'b1, 6'd0, ADDR_SCRATCH, 32'h1057_0050));
    +    ring_drive_lost(make_packet(1'b0, 1'b1, 6'd0, ADDR_SCRATCH, 32'h1057_0050));
         @(negedge ring_clk);
    -    ring_drive(make_packet(1'b0, 1'b0, 6'd1, ADDR_CONFIG, 32'h1057_0060));
    +    ring_drive_lost(make_packet(1'b0, 1'b0, 6'd1, ADDR_CONFIG, 32'h1057_0060));
         @(negedge ring_clk);
         ring_reset_rise();
     
         // lost at the first and second edges after the rise
    -    ring_drive(make_packet(1'b1, 1'b1, 6'd0, ADDR_SCRATCH, 32'h1057_0001));
    +    ring_drive_lost(make_packet(1'b1, 1'b1, 6'd0, ADDR_SCRATCH, 32'h1057_0001));
         @(negedge ring_clk);
    -    ring_drive(make_packet(1'b0, 1'b1, 6'd0, ADDR_SCRATCH, LOST_WRITE));
    +    ring_drive_lost(make_packet(1'b0, 1'b1, 6'd0, ADDR_SCRATCH, LOST_WRITE));
         @(negedge ring_clk);
     
         // served at the third

Every place of the bench (and of the release 1.2 patch's tasks) where a ring
access or a check's window depends on the ratio of the two clock periods was
listed:

.. list-table::
   :header-rows: 1

   * - Place
     - What depends on the ratio
     - Changed
   * - reset of both domains
     - a wait in core cycles before the first ring access
     - yes: it also waits for ring edge 2 after ``ring_rst_n`` rises
   * - access open during a core reset
     - ``rst_n`` fell at the first core falling edge after the ring falling
       edge that followed the take, which at some phases let the registers
       make the access before the reset (the core_reset run failed at 1.05,
       1.15, 1.2 and 1.3 ns)
     - yes: ``rst_n`` falls within two core cycles of the take, before the
       request reaches the registers at any core period under 2 ns
   * - ring clock's start
     - the ring clock's phase against the core clock was fixed
     - yes: ``+ring_offset_ns`` sets it (3.3 ns when absent)
   * - packets placed in the lost window by the ring reset run
     - counted in ring edges from the fall and the rise
     - no: intended, and counted in the right clock (now driven as lost)
   * - the third core reset's write in the core_reset run
     - taken at the first ring edge after ``rst_n`` rises only while the core
       period is under 5 ns
     - no: no ring reset is in force, and it holds at every period run
   * - answer limits of 8, 9, 20 and 40 ring cycles
     - each holds a crossing into the core and back
     - no: limits; the core's part is a few core cycles
   * - CONFIG ahead of rows (groupswitch)
     - a ring round trip against a row's length in core cycles
     - no: a check; it passes at every period and offset run
   * - ring accesses during traffic before a reset, ring reads of settled
       core state, the activation driver's CONFIG writes
     - ring accesses after waits in core cycles
     - no: each waits for the answer, and the core has settled before
   * - watchdogs
     - counted in core cycles, covering ring accesses
     - no: none fired in the sweep
   * - release 1.2 patch: timed accesses of the non-finite search
     - the held beat is released a number of core edges after a ring falling
       edge, and the ROWS search assumes that every access crosses at the
       same phase of the core clock
     - no: locked; this is the listed miss below
   * - release 1.2 patch: the margin of 24 beats before the core reset with
       the flag set
     - the time from the end of its wait to edge 2 of the core reset
     - no: locked; with the new access timing it holds for core periods
       above about 0.75 ns (0.95 ns before)

A packet that a run means to be served and that is presented inside the lost
window now fails with its own message. ``make bench-lost-window`` restores the
old wait on release 1.2's bench and runs the ring run at 1.111 ns:

::

    BENCH FAIL: packet done 0 write 0 hop 0 addr 3 data 00000000 meant to be served was presented at ring edge 8 after ring_rst_n fell (2 after it rose), inside the lost window (cycle 70, ring cycle 8, 78.300 ns)

The whole bench, in both forms, was run at seven core periods and three ring
clock offsets (756 runs, one log each; the table of run 13 gives them). Release
1.1's form passes every run; release 1.2's form every run but specials at
1.15 ns (offsets 0.37 and 7.1 ns), 1.2 ns (3.3 ns) and 1.3 ns (all three):
``STATUS reads 00000160 with beat 31 of row 23 taken 1 edges after the ROWS
edge``. That check belongs to the locked release 1.2 patch, whose search
assumes that the ring period is a whole number of core periods, and it
failed the same way before the correction; it is a listed miss, and only an
unlocked patch can mend it. Release 1.1's bench on release 1.2's RTL fails
its ID and STATUS reads, as it must. The lost-window message fired in none of
the 756 runs. A reviewer's nine findings on the diff are in the design review
(T1 to T9).

The grade's top closed again
----------------------------

Run 15's top broke the slew limit at SS on two pins of one net: 366.7 ps at
``u_north_east.wl_data[22]$_DFF_P_/D`` and 361.8 ps at ``hold15960/Y``,
against 320 ps. ``hold15960`` is an HB2 delay cell that the routed hold
repair put next to the driver, at the start of a 126 um wire to the
north-east stage. Cause: the repair's own slew check runs on the router's
extraction, which read that net at 14.2 fF of wire and 278 ps; OpenROAD's
extractor, which sign-off uses with the same rules, reads 18.6 fF (about
7 fF of it coupling) and 367 ps. Over all nets sign-off's extraction reads a
median 7% less than the router's, but single nets up to a third more. The same database, timed in the same
timer at FF, gave hold +12.2 ps on the router's parasitics and +6.4 ps on
sign-off's, which is why sign-off read +6.5 ps against the flow's 12 ps
margin. The cut layers also need the platform's resistances, which the
technology LEF leaves out; without them the extraction's resistance was 8%
low on that net.

Fix, in the flow: the grade's top has a stage after the repair on extracted
wires, ``5_4_repair`` (``flow/lib/parasitics_repair.tcl``). It extracts the
routed design with OpenROAD's extractor and the platform's cut resistances
(``flow/lib/extract.tcl``; its SPEF equals sign-off's but for the header),
moves a delay cell whose output breaks the slew limit at SS next to its only
load, so that the buffer ahead of it drives the wire, gives each endpoint
under the 12 ps hold margin at FF a delay cell on fillers next to it (inside
its fence where the cell joins one), routes only the nets touched, and
repeats on a new extraction until nothing is left:

::

    round 1: 2 pins over the slew limit, 42 endpoints under the hold margin
    round 1: moved next to u_north_east.wl_data\[22\]$_DFF_P_: hold15960 HB2xp67_ASAP7_75t_L at 695.088 152.010, 0.19 um from its target
    round 2: 0 pins over the slew limit, 0 endpoints under the hold margin
    worst setup slack 79.0 ps, worst hold slack 12.0 ps; 1 delay cells moved, 42 added

Sign-off's electrical check passes (13 of 13), and hold at FF reads +12.0 ps,
the flow's margin, in both modes. No limit or margin was changed.

Flat timing
-----------

The flat report's summary took the first path of a search that returns one
path for each path group, in the groups' order, so it gave the worst path of
the first group alone. It now takes the least slack over every group and
checks that against the timer's worst slack at each corner (``make
flat-summary-bad-input`` shows the old selection refused). The first setup
group is the bounded ring-to-core crossing and the first hold group the core
clock, not the core clock for both as commit 34b1fa9's message says.
Release 1.2's flat figures that change (run 16, both corners in one session):

.. list-table::
   :header-rows: 1

   * - Figure
     - First group's path
     - Every endpoint
   * - func, setup at FF
     - +630.2 ps (the crossing)
     - +431.2 ps, ``res_ready`` to the collector
   * - shift, setup at FF
     - +630.2 ps (the crossing)
     - +619.5 ps, a ring scan input
   * - func and shift, hold at FF
     - +10.4 ps (core clock)
     - +7.3 ps, a ring scan link (``ring_clk``, 300 ps uncertainty)

The grade (one corner a session), every endpoint:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at FF
   * - func
     - +62.6 ps, ``scan_in[29]`` into a partition
     - +11.2 ps, inside a partition
   * - shift
     - +102.6 ps, the ring-to-core crossing
     - +12.5 ps

SRAM power at the grade's clock
-------------------------------

The partition's run adds the specification's SRAM power at 800 MHz (1.2 mW
a 128x64, 2.0 mW a 64x256) whatever the period, and the grade's
configuration cannot set it again, since the locked limits set it. At
1.111 ns that part scales by 1.25 / 1.111 (an estimate):

::

    fakeram7_128x64      8 x 1.200 mW
    fakeram7_64x256      1 x 2.000 mW
    SRAMs at 1.25 ns 11.600 mW, at 1.111 ns 13.051 mW (x 1.1251, estimate)
    partition 41.739 + 1.451 = 43.190 mW, top takes 43.500 mW  pass
    VDD    drop 0.437% x 1.1251 = 0.492% (at most 0.5%)  pass
    VSS    drop 0.399% x 1.1251 = 0.449% (at most 0.5%)  pass
    GRADE POWER PASS

    rail   mxu_part_900 mxu_top_900      sum  limit
    VDD        0.492%     2.338%   2.829%   3.0%  pass
    VSS        0.449%     2.379%   2.828%   3.0%  pass
    IR SPLIT PASS

The ratio bounds the partition's drop at every node: the static drop is a sum
of positive transfer resistances times sink currents, and only the SRAMs'
currents grow. The top takes each partition at 43.5 mW and is analysed at
that load by sign-off.

Synchronisers
-------------

``make sync-settling`` on each routed top (SS, functional mode; ps):

.. list-table::
   :header-rows: 1

   * - Synchroniser
     - Clock
     - Settling, release 1.2
     - Settling, grade
   * - ``u_reset_sync``
     - ``clk``
     - 1,095.0 (SDFHx3 first stage)
     - 966.0
   * - ``u_registers.u_request_sync``
     - ``clk``
     - 1,107.3
     - 973.4
   * - ``u_ring_reset_sync``
     - ``ring_clk``
     - 8,797.3
     - 8,814.7
   * - ``u_ring_node.u_acknowledge_sync``
     - ``ring_clk``
     - 8,831.6
     - 8,843.4

The resolution constant and window of the first-stage flops were found in the
circuit simulator on the kit's transistor netlists at SS (``make
metastability``; resistors shorted, capacitances kept, clock-to-Q within
0.4 ps of the full netlist's): SDFHx1 12.6 ps and 3.0 ps, SDFHx3 13.5 ps and
2.2 ps. ``make mtbf`` gives the worst MTBF as about 1e28.5 s at 1.111 ns and
1e33.1 s at 1.25 ns (the ring request into ``clk``, its data taken to toggle
at half the ring clock); with the constant 50% larger, 1e17 s. These are long
extrapolations of the fit.

What was not run
----------------

A trial metal-only change on the grade's spares, a 40 um spare route timed at
SS, a run that forces the old answer in the core reset's open access (T1), and
the repair on sign-off's extraction on release 1.2's levels, whose sign-off
figures stand.
