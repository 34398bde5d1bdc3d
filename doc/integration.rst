Wavelet-MXU integration notes
=============================

Wavelet-MXU is one GEMM tile of the accelerator, and the chip places 48 copies
of it, linked in a daisy chain by the register ring. A tile is the top
``mxu_top`` with eight hardened copies of the partition ``mxu_part`` and 72 SRAM
macros, built on ASAP7 for 800 MHz at the slow corner (SS, 0.63 V, 100 C). The
behaviour at the ports is given in the *Wavelet-MXU interface* and the
structure in the *Wavelet-MXU plan*. These notes give what the chip needs to
place, connect, feed, time and test the tile.

The figures come from run 11 (release 1.2) unless another run is named. The kit gives the
SRAM macros a typical view only, so the figures that rest on them (power, IR
drop, the timing of the paths through the macros and the macro area) are
estimates.

Release 1.2
-----------

Release 1.2 changes the top's result port and register block and nothing
else. It is built as an ECO on release 1.1's routed top, so the partition and
the top's ports, pins, outline, placement and clock tree are those of release
1.1.

What changes for chip integration:

- ID reads 0x4D585502 (release 1.1 read 0x4D585501), so software can tell
  the two apart.
- STATUS bit 8 (``nonfinite``) is new. It is sticky, is set one edge after a
  result beat with an infinity or a NaN in either FP32 value is taken, and is
  cleared by writing 1 to it or by ``rst_n``. In release 1.1 the bit reads 0.
- The top's views must be replaced: its GDS, netlist, parasitics, Liberty
  models and standalone constraints. Its LEF is unchanged, as are all fifteen
  files of the partition. ``make handoff`` writes ``CHANGES.txt`` beside the
  set, which marks each file changed or the same against release 1.1's set
  by a digest of its content without the dates of writing, and the record of
  the release run gives that list.
- The constraints change only in the registers' mean clock arrival written
  into them, by at most 0.2 ps, since each of two clock leaf nets gained one
  flop.

What does not change: the ports, their pins and budgets, the modes, the
clocks, the resets, the ring protocol, every latency, the partition and its
views, the scan ports and chain count (two chains of the top grow from 229 to
230 flops), the outline, the power grid and the feed points.

900 MHz grade
-------------

Release 1.3 adds a second grade of the block at 1.111 ns (900 MHz) at SS, for
a product that needs a faster tile in the same slot. It has release 1.2's
function (ID 0x4D585502 and STATUS bit 8 alike), outline and pins, and is
built from the same sources in ``build/g900`` (``make GRADE=900``). Release
1.2's set stays the block at 800 MHz. The grade's figures are from run 16.

What changes for chip integration:

- Period: the core clock is 1.111 ns. Every latency and the throughput stay
  the same in cycles, so they are 11% shorter in time. ``ring_clk`` stays at
  10 ns.
- Views: every view is new: GDS, netlist, Liberty at SS, TT and FF, SPEF and
  the standalone constraints of each mode and corner, in
  ``build/g900/handoff``. ``make handoff`` builds it beside release 1.2's set,
  reads it back, and compares the top's LEF with release 1.2's
  (``scripts/lef_pins.py``): the outline, the pin names, directions and
  shapes are equal, so the grade drops into release 1.2's slot. The
  partition's pins are the grade's own and are only listed.
- Power: a partition draws 41.7 mW with its SRAMs at the specification's
  800 MHz figure and 43.2 mW with that figure scaled to 1.111 ns (38.3 mW at
  800 MHz), and the tile 357.6 mW with each partition taken at 43.5 mW
  (314.4 mW at 800 MHz). All are estimates.
- IR drop: the rails drop 2.829% (VDD) and 2.828% (VSS) of the 3% allowed:
  the top 2.338% and 2.379%, and the partition at most 0.492% and 0.449%,
  its run's drop (0.437% and 0.399%, SRAMs at the 800 MHz figure) taken
  1.25 / 1.111 times, which bounds the drop with the SRAMs scaled (``make
  GRADE=900 grade-power``). The feed points are release 1.2's. Estimates.
- Spare cells: both levels carry spare groups for metal-only changes, 20 in
  each partition and 10 at the top, each of 21 gates and flops and two tie
  cells (the plan's section "900 MHz grade"). Their inputs are tied low,
  their outputs open, and their flops on the core clock and in the scan
  chains, so the chains grow to 200 flops in a partition and at most 231 at
  the top. ``scripts/spare_cells.py`` lists them by kind and place from a
  routed DEF.
- The partition's minimum input delays are -10 ps for data and -80 ps for
  scan inputs, against the registers' mean clock arrival. This matters only
  to a chip that re-uses the partition on its own.
- The two-flop synchronisers on the core clock keep at least 966 ps of
  settling time at SS (1,095 ps at 800 MHz).

What does not change: the ports, their pins and their budgets in absolute
terms, the modes, ``ring_clk`` and its budgets, the resets, the ring
protocol, the register map, the scan ports and chain count, the outline, the
layers, the power grid and the feed points.

Delivered views
---------------

``make signoff`` builds both levels from the checkout to GDS and signs them
off. ``make handoff`` then collects the hand-off set in
``build/handoff/mxu_part`` and ``build/handoff/mxu_top``. ``make views-part``
and ``make views-top`` build the abstract and Liberty views of one level alone,
in ``build/mxu_part/views`` and ``build/mxu_top_eco/views`` (the changed
top). The tool behind each
step is listed in *Tools*, section "Steps".

.. list-table::
   :header-rows: 1

   * - View
     - Contents, for each level
   * - GDS
     - The routed layout. The GDS of the top holds the layout of the
       partitions. The SRAMs have no layout in the kit and stand as empty
       cells of their names, to be replaced by the production macros.
   * - LEF
     - The abstract, with the outline, the pins and their coordinates, and the
       obstructions.
   * - Liberty
     - One timing model for each corner, slow (SS), typical (TT) and fast (FF),
       written from the routed database. The model of the top for a corner is
       built on the partition model of the same corner.
   * - Netlist
     - The routed netlist, with the scan chains stitched.
   * - SPEF
     - One file for each extraction corner (slow, typical, fast), as written by
       the sign-off run. The kit has one set of extraction rules, so the three
       files hold the same parasitics.
   * - SDC
     - One standalone file for each mode (func, shift) and corner. Each is the
       project's constraints with the mode fixed, the sourced files inlined
       and the registers' mean clock arrival at that corner, measured by the
       timer on the sign-off run's parasitics in a session of its own, added
       to every port delay (``scripts/handoff_sdc.py``).

Notes on the views:

- The Liberty models are written without the port driving cell and without
  derates, so the chip's timing applies its own.
- Each data port has a register beside its pin, so no arc of the Liberty models
  passes through a macro. The macros' typical view is read at all three
  corners.
- The SRAM-based figures of the set are the internal timing of the partitions
  to and from the macros, the power, the IR drop and the macro area. The
  macros are black boxes in DRC and LVS.
- ``make handoff`` reads the whole set back in a plain timer session for each
  level, mode and corner, without the sign-off installation, the top linked
  to the partition's hand-off LEF and Liberty. A read warning other than the
  kit Liberty's own fails it. In run 18 every file read cleanly, and the
  levels timed from the set alone gave the slacks below (ps), against the
  sign-off run's. Setup at SS agrees to 0.1 ps. Sign-off counts the budgets
  from the register nearest the mean arrival over all corners and the set
  from the mean itself. For ``ring_clk`` these lie 16.3 ps apart at FF, so
  the set reads the hold of the ring's output ports 16.3 ps lower than
  sign-off does (+1.6 ps at ``ring_out_hop[4]`` against +17.9 ps); elsewhere
  the two differ by a few ps.

  .. list-table::
     :header-rows: 1

     * - Level, mode
       - Setup SS
       - Hold SS
       - Hold FF
       - Hold FF, sign-off
     * - ``mxu_part``, func
       - +84.7
       - +29.8
       - +11.4
       - +8.7
     * - ``mxu_part``, shift
       - +5,617.9
       - +30.0
       - +11.9
       - +8.7
     * - ``mxu_top``, func
       - +66.9
       - +26.9
       - +1.6
       - +9.8
     * - ``mxu_top``, shift
       - +67.8
       - +29.2
       - +1.6
       - +9.8

Outline, pins and layers
------------------------

.. list-table::
   :header-rows: 1

   * - Block
     - Size (um)
     - Area (um2)
   * - ``mxu_top``
     - 918.54 x 153.09 (6.000:1)
     - 140,619
   * - ``mxu_part``
     - 103.46 x 129.33 (core 101.30 x 127.17)
     - 13,381

The eight partitions stand in one row, four on either side of a centre region
28.7 um wide that holds the top's logic. A north channel (11.86 um) and a south
channel (11.90 um) run the full length of the tile. The north edge faces the
weight-fetch unit and the south edge the vector unit. The top routes signals on
M1 to M7 and uses M8 and M9 for power alone, so the tile leaves no metal layer
of the kit free for chip wiring over it. The partitions route on M1 to M6.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Position
   * - north
     - M5
     - ``wt_valid``, ``wt_ready``, ``wt_last``, ``wt_data[255:0]`` (259 pins)
     - over 60 um centred on the centre region, ``wt_data[127:0]`` to the west
       and ``wt_data[255:128]`` to the east of the handshake pins
   * - south
     - M5
     - ``act_*`` (68), ``scan_in`` and ``scan_out`` bits 148:128 (42),
       ``res_*`` (67)
     - under the centre region, in that order from west to east
   * - south
     - M5
     - ``scan_in`` and ``scan_out`` bits 16p+15:16p
     - under ``u_part``\ *p*
   * - west
     - M4
     - ``ring_in_*``, ``ring_out_*`` (90)
     - at the height of the north channel
   * - west
     - M4
     - ``ring_clk``, ``ring_rst_n``
     - in the 20 um below the north channel
   * - west
     - M4
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``
     - at the height of the south channel
   * - east
     -
     - none
     -

The pin coordinates are those of the top's LEF in the hand-off set. The supply
pins are described under Power.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Uncertainty (setup, hold)
   * - ``clk``
     - 1,250 ps
     - 10 ns
     - 30 ps, 8 ps
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - 300 ps, 300 ps

``ring_clk`` is asynchronous to ``clk`` and feeds only the ring node (177
flops), so the two can come from unrelated sources. Their crossings pass
two-flop synchronisers under a four-phase handshake, and they are bounded to
1,250 ps with no hold check. Setup is timed at SS and hold at SS and FF, with
5% early and late derates on cells and nets. The macros' derates are given
under Rebanked memories.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Timing
   * - func
     - 0
     - 0
     - signed off, both held by case analysis
   * - shift
     - 1
     - 1
     - signed off, both held by case analysis, both clocks at 100 MHz
   * - capture
     - 0
     - 1
     - not a timing mode of the sign-off

Two sets of registers are clocked ahead of the rest on purpose. Inside each
partition the SRAMs lead the registers' mean arrival by 21 to 47 ps at FF and
50 to 81 ps at SS, which eases hold at their inputs. At the top the weight and
activation port registers lead the mean by 26 and 17 ps at FF and 44 and 36 ps
at SS, within the 62.5 ps that the sign-off allows a port register, which
eases hold at those ports. The budgets of the ``wt_*`` and ``act_*`` inputs
still count from the mean, and the Liberty views hold the ports' arcs as
built.

The partition has no ``scan_mode`` port, and its ``scan_en`` takes the values
above. The flow places and repairs on a merged view in which both signals are
free, so that the shift paths get hold repair as well. Only func and shift are
signed off and delivered.

Port budgets
------------

A budget is the part of the period that the chip side takes. Input budgets count
from the mean arrival of the port's clock at the tile's registers, and output
budgets up to the next such arrival. The hand-off SDC gives these arrivals as
numbers. Each input is driven by a ``BUFx2_ASAP7_75t_R`` and each output drives
4 fF. The minimum delay is 0 on all ports.

.. list-table::
   :header-rows: 1

   * - Top ports
     - Clock
     - func, input and output
     - shift, input and output
   * - ``wt_*``
     - ``clk``
     - 550 ps
     - 550 ps
   * - ``act_*``
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``res_*``
     - ``clk``
     - 450 ps
     - 450 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4.5 ns
     - 4.5 ns
   * - ``scan_in``, ``scan_out`` bits 147:0
     - ``clk``
     - 500 ps
     - 4 ns
   * - ``scan_in``, ``scan_out`` bit 148
     - ``ring_clk``
     - 500 ps
     - 4 ns
   * - ``scan_en``, ``scan_mode``
     - ``clk``
     - constant 0
     - constant 1 (4 ns)

The reset pins have no budget. Each goes straight into the first stage of the
synchroniser of its domain, bounded to 1,250 ps, with no hold check.

The partition's constraints give its inputs 500 ps and its outputs 700 ps, the
scan ports included, and 4 ns to the scan ports in shift, with ``scan_en`` held
as at the top and the same driver and load. The partition's inputs other than
the scan ports have a minimum delay of 5 ps, since the top drives each of them
from a register through a channel stage. On release 1.2's layouts they change
at the earliest 2.8 ps before the partition registers' mean clock arrival at FF
(``pr_rd``) and 13.8 ps after it at SS (``bc_gsum``), taken at the top's
driving cell: the 5 ps is not met at FF, which the top's timing against the
partition's views and flat hold across both levels cover (+7.3 ps at FF). The
scan inputs have a minimum delay of -20 ps, since the top drives them straight
from its own ``scan_in`` ports; on release 1.2's layouts they change at the
earliest 6.9 ps before the mean at FF and 9.8 ps before it at SS. ``scan_en``
keeps 0, as it is held constant in both modes. These minimum delays matter only
to timing that takes the partition apart from the top.

Resets
------

The reset behaviour is specified in the *Wavelet-MXU interface*, section
"Resets". In short:

- ``rst_n`` (core) and ``ring_rst_n`` (ring) are active low and asynchronous at
  the pin, and each is synchronised by two flops in its domain. Neither has a
  port register.
- ``rst_n`` must stay low for at least eight ``clk`` cycles, and ``ring_rst_n``
  for at least four ``ring_clk`` cycles.
- The logic is in reset from the third edge of the domain's clock after the pin
  falls. From that edge ``wt_ready``, ``act_ready`` and ``res_valid`` are 0
  after a core reset, and ``ring_out_valid`` after a ring reset. The readies
  rise again at least five edges after ``rst_n`` rises.
- ``rst_n`` alone clears the streams, both weight buffers, the result buffers
  and the registers. The ring keeps running, and an open ring access is made
  after the reset ends. The source must send again each tile and row that was
  not complete before the third edge.
- ``ring_rst_n`` alone clears the ring stage and the transfer word. An open
  access is dropped with no response, and packets that arrive during the reset
  are lost. The core keeps its registers and its traffic.
- At power-up the ring's reset must act, with ``ring_clk`` running, before the
  core's reset ends; until then the ring's power-up state can make one register
  access. Beyond that the specification sets no order between the two. Both
  together act as each alone, so the chip may release them in either order.
- In capture (``scan_mode`` 1, ``scan_en`` 0) each internal reset follows the
  second stage of its synchroniser, as in functional use. In shift both are held
  inactive.

Power
-----

The top's supply pins are its M9 straps, which are 1.6 um wide and run the
height of the tile. Each rail has a strap every 50 um, centred at x = 12.5 um
for VDD and at x = 37.5 um for VSS. Below them the top has M8 straps at a
10.8 um pitch and M7 straps over the whole die, 5.4 um apart on each rail. The
M7 straps meet the M6 pin straps of a partition at a via every 5.4 um. The
partition's supply pins are its M6 straps.

The chip must feed each rail through pads on the M9 straps at a 50 um pitch.
The top was analysed with those points as its only sources (three pads on each
strap, centred at y = 26.5, 76.5 and 126.5 um, each taken to cover 16 um of the
strap). This feed is part of the specification, and a sparser feed leaves the
tile's drop unchecked.

.. list-table::
   :header-rows: 1

   * - Static IR drop, each rail
     - Share
     - At 0.7 V
     - Measured (estimate)
   * - partition, from its M6 pins
     - 0.5%
     - 3.5 mV
     - VDD 0.406%, VSS 0.371%
   * - top, from the M9 feed points to the partitions' pins
     - 2.5%
     - 17.5 mV
     - VDD 2.066%, VSS 2.089%
   * - tile
     - 3%
     - 21 mV
     - VDD 2.472%, VSS 2.460% (``make ir-split``)

The tile takes the whole 3% from its feed points inward. The drop of the chip
grid up to the M9 feed points is outside that share and must fit in the chip's
budget beside it.

At 800 MHz with the sustained workload's activity the sign-off gives a
partition 38.3 mW and the tile 314.4 mW. These figures count each SRAM with
its view's own internal and leakage power and add the specification's 1.2 mW
per 128x64 and 2.0 mW per 64x256 to it, so 20.6 mW of each partition's
32.2 mW of macro power comes from the views beside the specification's
11.6 mW. With the specification's macro power alone a partition draws
17.8 mW (6.2 mW of logic) and the tile 150.0 mW (7.9 mW of the top's own
logic). All are estimates. The IR drop above was computed at the heavier
load.

Test
----

The tile has full scan. Test ports and resets have no port register. The RTL
ties the scan outputs low, and the chains are stitched in the layout. In
functional use the value of ``scan_out`` is not specified and can be unknown
after a reset.

.. list-table::
   :header-rows: 1

   * - Chains
     - ``scan_in`` and ``scan_out`` bits
     - Clock
     - Count
     - Flops a chain
   * - partition *p*
     - 16p+15:16p
     - ``clk``
     - 16 in each partition, 128 in all
     - 198 at most
   * - top, core domain
     - 147:128
     - ``clk``
     - 20
     - 230 at most
   * - top, ring domain
     - 148
     - ``ring_clk``
     - 1
     - 177

A chain holds at most 300 flops. The ring chain holds the ring node's flops,
falling-edge flops first, and shifts on ``ring_clk``. In shift both clocks run
at 100 MHz and the chip side takes 4 ns of each test port. A shift simulation
through all chains of the routed netlists of both levels gave
a pass on all 16 chains of the partition and all 21 of the top. The test patterns, the
capture timing and the fault coverage belong to the chip's test program and are
not produced here.

Measured figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - partition, setup (func, SS) and hold (FF)
     - +84.7 ps, +8.7 ps (a scan input, against its -20 ps)
   * - top, setup (func, SS) and hold (FF)
     - +66.9 ps, +9.8 ps
   * - both levels flat, func setup (SS) and hold (FF), shift hold (FF)
     - +56.5 ps, +7.3 ps, +7.3 ps (hold on a ring scan link; func setup
       +99.2 ps in release 1.1, the worst path now passing the new ID read
       term on the ring-to-core crossing)
   * - ``ring_clk``, setup and hold in both modes
     - setup +3,769.6 ps (func) and +555.7 ps (shift) at SS, hold +12.3 ps
       at FF in both modes against the 300 ps uncertainty (run 09; the
       change adds no register to the ring domain)
   * - mean clock insertion, ``clk`` and ``ring_clk``, SS and FF
     - top ``clk`` 608.4 and 369.9 ps, ``ring_clk`` 314.2 and 197.3 ps;
       partition ``clk`` 194.6 and 117.5 ps
   * - cells, routed
     - 15,119 a partition, 19,910 at the top, 140,862 in the tile
   * - testbench runs core_reset, ring_reset and scan_reset
     - pass, with beats offered at every edge of each reset
   * - throughput, 1,024-deep row (testbench run workload)
     - 256 cycles (``FIGURE sweep_cycles``)
   * - results a row (run workload)
     - 64
   * - first result after a row's last beat, idle block (run workload)
     - 45, 53 and 69 cycles at groups of 32, 64 and 128

Known weaknesses
----------------

None of these fails a check.

- The top holds 4,161 delay cells (361.3 um2): 1,618 on the ring's scan links,
  807 on the core's, 906 at its input ports, 701 on other functional paths
  and 125 on more than one (``make delay-cells-top``). A link between two ring
  flops of the same edge needs about 270 ps of delay at FF against the ring's
  300 ps hold uncertainty, and the ring's ports and hold loops meet the same
  figure.
- Hold repair at both levels uses the kit's HB delay cells, although the
  platform's general dont-use list bars them.
- The partition's data inputs assume a minimum delay of 5 ps, which the top's
  drivers do not give on these layouts (-2.8 ps at FF on ``pr_rd``). The top's
  timing against the partition's views and flat hold (+22.7 ps at FF across
  the boundary) cover it.
- Three of the partition's scan inputs hold +8.7 to +9.7 ps at FF in its
  sign-off, under the flow's 10 ps margin: the repair counted their -20 ps
  from a clock reference 1.5 ps later than sign-off's. ``scan_en`` keeps a
  minimum delay of 0, which only the flow reads, since both modes hold it
  constant; hold on the scan enable is judged at neither level.
- Two SRAMs lead the registers by more than the flow's 75 ps bound at SS once
  routed (81.3 and 75.5 ps). Read hold stays at +52.6 ps or more.
- Timed from the hand-off set, the ring's output ports hold +1.6 ps at FF,
  against +17.9 ps in sign-off, because the set counts the budgets from the
  mean arrival (see Delivered views).
- Five mutants of the sign-off's mutant check survive in the partition (12,
  15, 92, 98 and 105). They are argued, not proved, to be beyond reach of
  legal inputs. The top's are all caught.
- The weight stream's beat order has not been confirmed against the weight-fetch
  unit (see Open items).

Open items
----------

- The weight-fetch unit must send the beat order of the *Wavelet-MXU
  interface*, section "Tile load". The order is stated there for each beat and
  bit, and a model test builds all 1,280 beats of a tile load from that table
  alone. It has not been checked against the unit, which lies outside this
  block.
- The SRAMs are the kit's stand-in macros with a typical view alone. The
  production macros must bring corner views and a layout, and the estimates
  above must be taken again with them.
- The chip's pad or bump plan must feed the M9 straps at the 50 um pitch of the
  analysis.
- The ring budgets leave 5.5 ns of the 10 ns period inside a tile at each end.
  Where a tile's ``ring_out_*`` drives the next tile's ``ring_in_*`` directly,
  the budgets alone therefore do not close the link. The chip must time each
  such link with the Liberty views, its wire and the ``ring_clk`` skew between
  the two tiles.
- The test program (patterns, capture timing, fault coverage) is open, as
  described under Test.

Rebanked memories
-----------------

The first design held each weight buffer in one 256x128 macro. That shape has
been withdrawn. Each partition now holds eight ``fakeram7_128x64`` macros for
its two weight buffers, four a buffer arranged two deep by two wide, and one
``fakeram7_64x256`` for the scales and zero-points of both buffers. Each macro
sits behind a wrapper (``mxu_sram_128x64``, ``mxu_sram_64x256``).

.. list-table::
   :header-rows: 1

   * - Macro
     - Use
     - Per partition
     - Size (um)
     - Power at 800 MHz (estimate)
   * - ``fakeram7_128x64``
     - weight buffers 0 and 1
     - 8
     - 16.72 x 21.60
     - 1.2 mW
   * - ``fakeram7_64x256``
     - scales and zero-points, 2 buffers x 32 groups
     - 1
     - 33.25 x 46.80
     - 2.0 mW

The macros take 8 x 361.15 + 1,556.1 = 4,445.3 um2 in each partition, within
the specification's 4,440 to 4,450 um2, and 35,562 um2 in the tile. They draw
11.6 mW in a partition and 92.8 mW in the tile. Both figures are estimates.

The address map and the load order are those of the 256x128 design. Weight row
*r* sits in depth bank r[7] at word r[6:0], with bits 63:0 in the first wide
macro and bits 127:64 in the second. The scale word of group *g* in buffer *b*
is at address {b, g}. The beat order of a tile load is unchanged.

As built, the four macros of a buffer share one 7-bit address, the read address
while rows read that buffer and the write address otherwise. The enable selects
the depth bank by r[7], and a buffer is written only while it is not read. The
outputs of both buffers and both depth banks reach one 128-bit read register
through a single mux. Its selects are the buffer and r[7], registered one cycle
behind the read address register, so they move with the data they select. The
one register serves both columns, which stand at the partition's west and east
edges, so its wire from the far column is 65 um or more. The path keeps a large
margin under the derates below: +653.4 ps at SS and +764.1 ps at FF
(estimate, ``make sram-paths``).

The read latency is that of the 256x128 design. With P the edge at which the
partition's input register takes a beat, the read address register loads at
P + 1 and the macros take the address at P + 2. The read register takes their
data one cycle later, at P + 3, and the product register loads at P + 5, four
cycles after the address register. These RTL assertions state it:

- ``read_register_depth`` in ``mxu_part`` checks that the read register's load
  enable follows the input register's beat by two cycles, so that the register
  loads at P + 3.
- ``product_register_depth`` in ``mxu_part`` checks that the product register's
  enable follows the beat by four cycles, so that the register loads at P + 5.
- ``read_write_apart`` in ``part_weight_store`` checks that a load does not
  write the buffer that rows are reading.

At the ports, the testbench checks the first result at 37 + G/4 edges after a
row's last beat from an idle block (45, 53 and 69 cycles) in its runs workload,
specials, gaps, scaleload, fiverow and ring. Run workload fails unless all three
group sizes were checked. It reads all rows of both depth banks, checks each
result against the reference model. In run 07 it measured the steady-state row
at 256 cycles (``FIGURE sweep_cycles 256``).

The macros' delays take a late derate of 1.55 and an early derate of 0.69, and
their setup and hold arcs 1.55 both ways, at all corners. These factors cover
the spread of the kit's ``BUFx2`` and ``DFFHQNx1`` (LVT) cells, which are at
most 1.525 times slower at SS than at TT and at least 0.697 times as fast at FF
over all points of their delay tables (``scripts/corner_ratios.py``). The
macros' clock-to-output of 218 ps in the view becomes about 338 ps late.
