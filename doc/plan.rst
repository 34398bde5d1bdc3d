Wavelet-MXU plan
================

Wavelet-MXU is one GEMM tile of the inference accelerator, built on ASAP7 for
800 MHz at the slow corner (SS, 0.63 V, 100 C). It multiplies rows of BF16,
E4M3 or E5M2 activations by int4 weights that carry an FP16 scale and a 4-bit
zero-point for every group of 32, 64 or 128 weights along K, and accumulates in
FP32. What is seen at the ports and registers, and the arithmetic to the bit,
is specified in the *Wavelet-MXU interface*. This plan gives the structure
behind it.

Data flow
---------

A row of up to 1,024 activations enters at four elements a beat. The top
unpacks each element to sign, exponent and significand and writes it into a
delay line one group long. While a group fills the line, a running maximum
finds its largest exponent. At the line's exit every element is shifted to a
12-bit signed integer against that exponent, and the group sum is formed. The
broadcast register then sends about 80 bits a cycle to all eight partitions
(the ``bc_`` ports in the *Wavelet-MXU interface*, section "Partition ports").

The activation port register is followed by a skid buffer of two beats, which
holds the beats that arrive while the registered ``act_ready`` falls, and where
a row's first beat waits for its tile and a result slot. The delay line behind
it is a FIFO of one group (32 entries at groups of 128). A group starts to
leave once its last beat has entered, whatever gaps the input had, and the line
drains without further input, so the last row of a workload completes.

Each partition reads one 128-bit row of its compute buffer for every valid beat.
The row holds four K positions for the partition's eight columns at 4 bits, so
32 products are formed a cycle, summed per column and added into a 24-bit
partial for the group. At the end of a group the eight partials move to a
holding register, and the rescale unit takes one column a cycle. It subtracts
zero-point times group sum, converts to floating point, multiplies by the FP16
scale and the group exponent, and adds into the column's FP32 accumulator. At
groups of 32 the rescale unit is busy every cycle, so the FP32 add may take at
most eight stages, the accumulator register included.

At the end of a row the accumulators move to the partition's result buffer,
which holds two rows. The collector in the top reads the partitions in column
order, two results a beat, and 32 beats carry a row's 64 results.

A 1,024-deep row takes 256 cycles, with no stall at group boundaries for any
group size, and the partitions never stall. The top accepts a row's first beat
only when the row's tile is loaded and a result slot is free for it, counting
the rows in flight, so a row is never written over while ``res_ready`` is held
low. The format and group size are sampled at a row's first beat and travel
with the row. The partitions need no configuration, and a CONFIG write never
changes a row in flight.

Weight loading
~~~~~~~~~~~~~~

Weights arrive as 256-bit beats. The distributor splits each beat into two
128-bit buffer rows, the low half for a partition of the west half and the high
half for its east twin (``u_part0`` with ``u_part4``, and so on). The beat order
is given in the *Wavelet-MXU interface*, section "Tile load", and is the one of
the 256x128 design.

A tile load of 1,280 beats (1,024 weight beats and 256 scale beats) goes into
the buffer that rows are not reading, and it is hidden behind compute when a
tile serves six rows or more. Five rows are not enough. They take exactly 1,280
cycles, but the buffer is freed only after the last row's reads and the load has
a pipeline of its own at both ends, so each five-row tile adds about 5 to 45
cycles and a row averages about 257 to 265 cycles.

The scale macro is single-port, has no write mask and holds the scales of both
buffers. Each partition therefore collects the two halves of a scale word in one
256-bit write register and writes the word in the first cycle with no scale
read. Reads always win. A read comes at most once in eight cycles (on a group's
last beat at groups of 32) and a word at most once in two, so a word waits at
most one cycle and nothing stalls.

Levels and partitions
---------------------

The block has two levels. The top, ``mxu_top``, holds the shared logic and eight
copies of one hardened partition, ``mxu_part``, instantiated as ``u_part0`` to
``u_part7`` from west to east, all in R0. Partition *p* owns output columns 8p
to 8p+7. The west half is ``u_part0`` to ``u_part3``, and the east half
``u_part4`` to ``u_part7``.

.. list-table::
   :header-rows: 1

   * - Level
     - Contents
     - Cells as placed (estimate)
   * - ``mxu_top``
     - port registers, activation unpacker, delay line with exponent search and
       alignment, broadcast register, weight-load distributor and buffer states,
       row issue, result collector, registers, ring node, reset synchronisers,
       four channel stages
     - 15,000
   * - ``mxu_part``, each of eight
     - port registers, two weight buffers of four 128x64 macros, scale macro
       with its write register, products and column sums, group partials,
       rescale unit, FP32 accumulators, result buffer of two rows
     - 26,000

The channel stages are instances of their own (``u_north_west``,
``u_north_east``, ``u_south_west`` and ``u_south_east``), so the floorplan can
place them by name. Between the top and a partition there is one channel stage
and the partition's port register, and no other register. The partition counts
beats and groups itself, reads buffer 0 after reset and changes its compute
buffer after the last beat of a row with ``bc_tile_end``.

The partition routes its signals on M1 to M6 and the top on M1 to M7. M8 and M9
carry power alone.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Per partition
     - Size (um)
     - Organisation
   * - weight buffers 0 and 1
     - fakeram7_128x64
     - 4 each
     - 16.72 x 21.60
     - two deep by two wide, 256 rows of 128 bits
   * - scales and zero-points
     - fakeram7_64x256
     - 1
     - 33.25 x 46.80
     - 2 buffers x 32 groups, a word of 8 columns x 32 bits

The block holds 72 macros, and they take 4,445.3 um2 in each partition.

The first design had one 256x128 macro for each buffer. That shape has been
withdrawn, and each buffer is now four 128x64 macros. The address map is kept.
Weight row *r* sits in depth bank r[7] at word r[6:0], with bits 63:0 in the
first wide macro and bits 127:64 in the second. The scale word of group *g* in
buffer *b* is at address {b, g}, with the column layout of the *Wavelet-MXU
interface*, section "Tile load".

The read latency is unchanged because the read address register drives all
four macros of the compute buffer at once, as it drove the single macro before.
In the next cycle the macros' outputs pass the buffer and depth mux and its
wire and reach the one read register of the partition. The mux select is the
buffer bit and r[7], registered one cycle behind the address register, so it
moves with the data it selects. Address register to read
register stays one cycle and read address to product register four cycles
(edges P + 1 to P + 5 in the pipeline below), and the ports see the latency of
the 256x128 design.

The kit gives the macros a typical view only, so their corner behaviour is
taken from the kit's own cells. Over every point of their delay tables, BUFx2
and DFFHQNx1 (LVT) move this far from TT (``scripts/corner_ratios.py``):

.. list-table::
   :header-rows: 1

   * - Cell and arc
     - SS / TT
     - FF / TT
   * - BUFx2, A to Y, rise
     - 1.314 to 1.525
     - 0.697 to 0.785
   * - BUFx2, A to Y, fall
     - 1.195 to 1.425
     - 0.749 to 0.832
   * - DFFHQNx1, CLK to QN, rise
     - 1.376 to 1.515
     - 0.703 to 0.763
   * - DFFHQNx1, CLK to QN, fall
     - 1.409 to 1.459
     - 0.712 to 0.752

The macros' delays therefore take a late derate of 1.55 and an early derate
of 0.69, rounded outward from the widest ratios, and the same factors stand
at every corner so that each corner covers the whole spread. The setup and
hold arcs take 1.55 both ways. The flop's own check arcs are no guide there,
since their values cross zero and their ratios run from -90 to 125, so the
checks are scaled like the delays. The clock-to-output is then 338 ps late
(218 ps in the view) and 150 ps early, and the setup and hold times 78 ps.
These are wider than the 10% first planned by about 100 ps on the late side.
Every figure in this plan that rests on the macros' timing or power is an
estimate.

A factor for each corner could be applied: sign-off reads the constraints in
a session for each corner and names the corner to them. The kit gives no
sound figure for the check arcs, though. Over the DFFHQNx1 (LVT) setup and
hold tables, the FF/TT ratio of the hold time runs from -20.9 to 124.2 on the
rising data edge, whose values cross zero, and from 0.539 to 1.363 on the
falling edge; the SS/TT ratio runs from -89.8 to 52.9 and from 1.013 to 3.737
(``scripts/corner_ratios.py``). A flop's hold at FF can thus exceed its TT
value, and no factor below 1 follows from the tables. The bound of 1.55 on
the check arcs therefore stands at every corner, and the macros' hold time
reads 77.5 ps at FF as well.

SRAM clock
~~~~~~~~~~

An SRAM clocked before the registers that launch its inputs needs less delay
on each of them: the 77.5 ps hold time counts from the SRAM's clock. In
release 1.0 the SRAMs were clocked at the registers' mean arrival. At FF a
write-data path then read as follows (run 08's partition): launching register
clocked at 107.8 ps, the SRAM at 117.0 ps, so the hold check stood at
117.0 + 8 (uncertainty) - 12.7 (reconvergence) + 77.5 = 189.9 ps, while the
data reached the pin 45 to 55 ps after the launching clock, about 155 to
165 ps. Each such input needed 25 to 35 ps of delay and the 10 ps margin, two
to five buffers, and 1,530 delay cells stood at SRAM inputs.

A lead of the SRAM clock on the registers costs the same time on the paths
out of the SRAMs, whose hold is the read path, and on the write paths' setup.
Release 1.0 left +120.1 ps of read hold at SS and +127.1 ps at FF, and
+633.9 ps of write setup at SS (``make sram-paths``, run 07). The lead at SS
is about 1.8 times the lead at FF, since it is the delay of the tree's lower
levels. The flow therefore aims at 40 ps before the registers' mean at FF,
which covers the deficit above for most inputs, and refuses any SRAM clock
that leads by more than 75 ps at SS, which keeps at least 45 ps of read hold
at SS above the 10 ps margin. ``flow/mxu_part/clock.tcl`` hangs each SRAM on
two buffers of its own: a driver beside a buffer of the register tree, fed
from that buffer's output, and a leaf beside the register cluster nearest the
SRAM, which drives the SRAM's clock pin. It tries every net of the tree from
the root's output down to the cluster and every leaf size, and keeps the one
nearest the aim within the bound. The wire from the root to the SRAMs on
the partition's far edge limits the lead: on the tree's estimates the SRAMs
lead by 10 to 43 ps at FF and by 42 to 74 ps at SS. Routed and extracted
(``make sram-paths``, run 09) they lead by 21 to 47 ps at FF and 50 to
81 ps at SS, so the bound holds on the estimates only. Read hold is then at
least +52.6 ps at SS and +82.7 ps at FF, write setup +661.7 ps at SS, and
the delay cells at SRAM inputs fell from 1,530 to 394.

Each macro is placed behind a wrapper (``mxu_sram_128x64``, ``mxu_sram_64x256``).
The kit's simulation views of the macros are empty stubs, so the project writes
their behavioural models.

Pipeline
--------

Edges are counted from edge 0, at which the top's activation port register
takes a beat. *j* is the beat's place in its group, and P is the edge at which
a partition's input register takes the beat.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Level
   * - 0
     - activation port register
     - top
   * - 1
     - unpack register (sign, exponent, significand, special flag)
     - top
   * - 2
     - delay-line write and running maximum exponent
     - top
   * - 3 + j
     - line head to the alignment input, once the group's last beat is written
     - top
   * - 4 + j
     - aligned register (12-bit values, beat sum)
     - top
   * - 5 + j
     - broadcast register (group sum complete on the group's last beat)
     - top
   * - 6 + j
     - south channel stage of the half
     - top
   * - P = 7 + j
     - partition input register
     - partition
   * - P + 1
     - read address register; scale address register on a group's last beat
     - partition
   * - P + 2
     - SRAM clock edge
     - partition
   * - P + 3
     - read register after the depth mux; scale read register
     - partition
   * - P + 4
     - product stage 1
     - partition
   * - P + 5
     - product register
     - partition
   * - P + 6
     - group partial register
     - partition
   * - H = P + 7
     - holding register, on a group's last beat (partials, S, E, scale word,
       special flag)
     - partition
   * - H + 1 + c to H + 4 + c
     - rescale of column *c*: y, integer product, normalise, round
     - partition
   * - H + 5 + c to H + 8 + c
     - FP32 add of column *c*; the accumulator is written at H + 8 + c
     - partition
   * - P + 23 = H + 16
     - result buffer written and ``pr_valid`` raised, after a row's last beat
     - partition
   * - P + 24
     - south channel stage (``pr_valid``)
     - top
   * - P + 25
     - collector read request register
     - top
   * - P + 26
     - south channel stage (request)
     - top
   * - P + 27
     - partition port register (request)
     - partition
   * - P + 28
     - ``pr_data`` register
     - partition
   * - P + 29
     - south channel stage (data)
     - top
   * - P + 30
     - collector queue write
     - top
   * - P + 31
     - result port register, ``res_valid`` high
     - top

For a row's last beat *j* = G/4 - 1, so P = 6 + G/4 and the first result beat
leaves at edge 37 + G/4.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Functional period
     - Shift period
     - Uncertainty (setup, hold)
   * - ``clk``
     - west edge
     - 1,250 ps
     - 10 ns
     - 30 ps, 8 ps
   * - ``ring_clk``
     - west edge
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - 300 ps, 300 ps

- The modes are ``func`` and ``shift``, and sign-off judges these two. In
  ``func``, ``scan_en`` and ``scan_mode`` are 0 by case analysis at both
  levels, because the chip holds them there while the clock runs at speed. In
  ``shift`` both are 1 by case analysis, both clocks run at 100 MHz and every
  test port gets 4 ns of the period outside the block, again at both levels.
  The partition has ``scan_en`` only.
- The flow reads a merged view of its own: the functional clock with
  ``scan_en`` and ``scan_mode`` free at a 100 ps budget on both levels, so that
  hold repair also sees the shift paths. The budget only bounds those paths at
  the functional clock, and no sign-off figure comes from this view.
- Setup is timed at SS, 0.63 V, 100 C, and hold at SS and FF. Cells and nets
  get 5% derates early and late, and the macros the derates of the section
  "Memories".
- ``clk`` enters at the west edge and runs as a trunk in the south channel. The
  tree reaches the centre region, the four channel stages and the ``clk`` pins
  on the partitions' south edges, and it is balanced so that each partition's
  port registers see the clock near the arrival at its channel stage. Each
  partition builds its own tree below its pin.
- The budgets of the top's input ports count from the registers' mean
  arrival. In release 1.0 the weight and activation port registers sat at the
  end of long gated branches: at FF the reference register of the budgets was
  clocked at 352.4 ps and ``u_wt_port.beat_data[7]`` at 406.4 ps (run 08), so
  each of their inputs needed about 55 ps of delay with the margin, and
  974 delay cells stood there. After the tree, the flow feeds the gates of
  ``u_wt_port`` and ``u_act_port`` from the centre's clock path through a
  driver and a leaf of their own, aiming at 30 ps before the mean at FF with
  at most 50 ps at SS. The lead at SS is about 1.7 times the lead at FF, so
  the bound decides. Sign-off allows a port register 62.5 ps (5% of the
  period) from the mean. Routed (``make port-clock-paths``, run 09) the
  weight registers lead by 25.9 ps at FF and 44.3 ps at SS, the activation
  registers by 17.0 and 36.3 ps, and sign-off finds no port register more
  than 48.3 ps from its mean at SS. The gates' enables keep +590.5 ps of setup at SS. The paths out
  of those registers lose the lead as hold margin: the delay cells on them
  rose from 33 to 141, against 276 fewer at the inputs.
- ``ring_clk`` feeds only the ring node in the centre region, 177 flops: the
  input and output port registers (45 bits each), the falling-edge ring stage
  (45), the transfer word and request (38), and the synchronisers.

Resets
~~~~~~

Both resets are active low and asynchronous at the pins, ``rst_n`` for the
core and ``ring_rst_n`` for the ring. Each is synchronised in its own domain,
and every flop uses a synchronous reset, because ASAP7's scan flop has no
asynchronous reset. ``scan_mode`` holds both internal resets inactive only
while ``scan_en`` shifts. In capture the second stage of each synchroniser,
which the chain loads, drives the internal reset, so that test patterns reach
the reset's branches and every flop's reset input; a reset stuck inactive
would otherwise pass every pattern. The partitions' ``rst_n`` is the top's synchronised core reset, taken through the
channel stage of the half like a data signal.

The registers that the ring reaches live in the core domain and reset with it.
Besides its port registers, the ring domain holds only the ring stage and one
transfer word. Every access crosses as a four-phase request and acknowledge with
the request low at rest, so a reset of either side never starts a transfer. The
outcome of each reset alone, the shortest pulses and the cycles in which no port
accepts a transfer are given in the *Wavelet-MXU interface*, section "Resets".

Clock gates are the kit's ICG cell behind a wrapper (``mxu_clock_gate``), with
the test enable on ``scan_en``. The gate's enable is ORed with the domain's
synchronous reset, so the flops behind a gate are reset even while their own
enable is low.

Crossings
~~~~~~~~~

The request and the acknowledge each cross through a two-flop synchroniser
(``mxu_sync``). The transfer word and the read data stand still while the other
side samples them, and they are taken only after the synchronised request or
acknowledge has arrived. These paths are bounded to 1,250 ps, one ``clk``
period, so the word has settled before the request is seen, and they are not
timed for hold. The reset pins go straight into their synchronisers with the
same bound. No other signal crosses between the domains.

The ring's port registers take the rising edge of ``ring_clk`` and the ring
stage the falling edge. A path between opposite edges has half a period of hold
margin, so functional ring paths need no delay cells against the 300 ps hold
uncertainty. That uncertainty holds in both modes, and scan links between flops
of the same edge do need delay cells (see Scan).

Floorplan
---------

The outline is a 6:1 rectangle between the weight-fetch unit to the north and
the vector unit to the south. The eight partitions stand in one row, four on
either side of a centre region that holds the top's logic, and a north and a
south channel run the full length above and below the row.

.. list-table::
   :header-rows: 1

   * - Region
     - First size (um)
     - Utilisation at the estimates
   * - die
     - 966 x 161
     -
   * - partition core
     - 110 x 137
     - 51.9%
   * - centre region, between ``u_part3`` and ``u_part4``
     - 25 x 137
     - 56.9%
   * - north channel and south channel
     - 966 x 12 each
     -
   * - gaps between partitions and beside the centre
     - 6 wide
     -
   * - gaps at the die's ends
     - 6.5 wide
     -

From the west, partition *p* starts at x = 6.5 + 116p for *p* below 4 and at
x = 501.5 + 116(p - 4) for the east half, and every partition starts at
y = 12. The centre region spans x = 470.5 to 495.5.

Sizes
~~~~~

We size the first floorplan from utilisation. The cell counts and the mean cell
area of 0.13 um2 are planning estimates, and every figure of this section is set
again from the measured cell area of the first synthesis and placement.

- Partition. The macros take 8 x 361.15 + 1,556.1 = 4,445.3 um2, and 26,000
  cells take 26,000 x 0.13 = 3,380 um2. Utilisation counts standard cells, taps
  and macros over the core, so at 52% the core is
  (4,445.3 + 3,380) / 0.52 = 15,049 um2.
- Centre region. The top's 15,000 cells take 1,950 um2, and at 58% they need
  1,950 / 0.58 = 3,362 um2. The top is flop-heavy (delay line, port and channel
  registers), so this region is resized from the top's measured cell area, with
  the channel cells counted apart.
- Channels. The north and south channels are 12 um high, the most that a plain
  channel may take. The gaps are 6 um and hold no cells, because rows that
  narrow beside a partition would get no taps.
- Die. For a partition height *h* the die is h + 24 um high and
  (8 x 15,049 + 3,362) / h + 10 x 6 um long. A 6:1 outline then needs
  6h^2 + 84h - 123,754 = 0, which gives h = 136.8 um, a partition
  110.0 um wide and a centre region 24.6 um wide.

We round to a partition of 110 x 137 um and a centre region 25 um wide. The
partition's height is a whole number of rows (0.27 um) and its width a whole
number of sites (0.054 um). The partitions, the centre region and the eight
inner gaps measure 8 x 110 + 25 + 8 x 6 = 953 um, and the two end gaps take the
remaining 13 um of the 966 um length.

Outline from the measured areas
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis gave 12,759 cells for the partition and 9,706 for the
top, about half the estimates, so the outline is set again from the measured
cell areas (``flow/mxu_top/outline.tcl`` and the partition's floorplan solve
it at every run).

- Partition. Its cells take 2,166 um2 with every flop counted at its scan-flop
  size, and the macros 4,445.3 um2. With taps at 52% the core is about
  12,880 um2, so for a height *h* its width is 12,880 / (h - 2.16) + 2.16 um
  (a core margin of 1.08 um on each side).
- Centre region. As high as a partition, it holds the top's 1,989 um2 of cells
  outside the channel stages and the 153.7 um2 of delay cells that the ring's
  scan links take (R4), at 58%, so it is 3,694 / h um wide. Synthesis does not
  show those delay cells, so the top's floorplan adds them to the cells it
  measures.
- Die. It is h + 23.76 um high (two channels, snapped to the rows) and eight
  partitions, the centre and ten 6 um gaps long, so 6:1 needs
  6(h + 23.76) = 8 w(h) + 3,429 / h + 60.

The fewest whole rows for which the die is at least 6:1 are 479. The results:

.. list-table::
   :header-rows: 1

   * - Region
     - Size (um)
     - Utilisation
   * - die
     - 918.54 x 153.09 (6.000:1)
     -
   * - partition
     - 103.46 x 129.33 (core 101.30 x 127.17)
     - 52.4% placed, 55.0% routed
   * - centre region
     - 28.7 x 129.33
     - 66.4% routed
   * - north and south channels
     - 11.86 and 11.90 high
     -
   * - gaps
     - 6.17 between partitions, 6.53 and 6.56 at the die's ends
     -

The 0.7 um that 6:1 leaves over is added to the two end gaps. The macro columns
still fit: a column of four macros with three 0.96 um gaps is 89.28 um high
against the north edge, the 46.8 um scale macro rises about 9 um above the
columns' lower ends, and the strip between it and each column is about 15.1 um
after the halos, above the 14 um that tapped rows need. The centre's cell area
is a setting of ``outline.tcl`` and is measured again whenever the top's RTL
changes.

Inside the partition
~~~~~~~~~~~~~~~~~~~~

- Buffer 0's four macros stand in a column on the west edge (MY, pins to the
  east) and buffer 1's on the east edge (R0, pins to the west). In each column
  the two depth banks of a wide half are next to each other, so the depth mux of
  each half sits beside both of its macros.
- One 128-bit read register serves both buffers. It takes the output of a
  4:1 mux of both buffers and both depth banks, so its inputs come from
  columns about 65 um or more apart, and the products and column sums fill
  the middle. The path keeps a large margin under the macros' derates (the
  section "Memories"), so the buffer select stays in the SRAM cycle.
- The scale macro sits at the south centre, beside the rescale unit and the
  ``pr_`` pins.
- A column is 16.72 um wide and 86.4 um high, and the scale macro is
  33.25 x 46.8 um. The strips between the scale macro and the columns are about
  21.6 um wide before the halos, and must stay at least 14 um wide to get taps.
- Each macro's pin edge keeps free rows for about five hold buffers per macro
  input.

Channels and channel stages
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top routes its signals on M1 to M7, and M7 runs north and south, so every
east-west signal of the top runs in one of the two channels, on M2, M4 and M6.
Each channel holds one register stage for each half at the half's midpoint, in
the gap between ``u_part1`` and ``u_part2`` (x = 235.5) and between ``u_part5``
and ``u_part6`` (x = 730.5). A stage is 247.5 um from the middle of the centre
region and at most 174 um along the channel from the middle of a partition's
edge. The broadcast register to every partition's input register is therefore
two cycles, equal for all eight, against a limit of three. The registers that
drive the channels (the broadcast register, the distributor's output and the
collector's requests) sit at the south or north edge of the centre region, so
the first hop stays near 250 um.

.. list-table::
   :header-rows: 1

   * - Stage
     - Contents
     - Flops
   * - ``u_north_west``, ``u_north_east``
     - the half's weight-row bus (``wl_data``, ``wl_addr``, ``wl_scale``,
       ``wl_buf``) and one ``wl_valid`` for each partition
     - 142 each
   * - ``u_south_west``, ``u_south_east``
     - the broadcast (80 bits), the request (``pr_rd``, ``pr_pair``,
       ``pr_release``) and the return (``pr_valid``, ``pr_data``) of each of the
       half's four partitions, and the partitions' ``rst_n``
     - 357 each

The north channel also carries the ring's 92 wires from the west edge to the
centre. The south channel carries the ``clk`` trunk, ``scan_en`` and the core
reset from the west edge. The scan chains' wires cross the south channel
straight to their pins and take no east-west tracks.

A 12 um channel has 250 M4 tracks and 187 M6 tracks. The busiest section is the
south channel between a midpoint and the centre, with about 360 signals, 82% of
those tracks before the M6 straps take their share. It needs M2 over the channel
rows as well, and it is the main routing risk of the top. The north channel
peaks at 234 signals (54%) in the west half.

Pins
----

Every top data port has one register between the pin and the logic, placed
beside the pin. Test ports and resets have none. Pins on the north and south
edges are on M5, and pins on the west edge on M4.

.. list-table::
   :header-rows: 1

   * - Top edge
     - Ports
     - Placement
   * - north
     - ``wt_valid``, ``wt_ready``, ``wt_data[255:0]``, ``wt_last`` (259 pins)
     - over about 60 um centred on the centre region, bits 127:0 to the west
       and 255:128 to the east
   * - south
     - ``act_*`` (68 pins) and ``res_*`` (67 pins)
     - below the centre region, ``act_*`` to the west of ``res_*``
   * - south
     - ``scan_in``, ``scan_out`` bits 16p+15:16p
     - below ``u_part``\ *p*
   * - south
     - ``scan_in``, ``scan_out`` bits 148:128
     - below the centre region
   * - west
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``
     - at the height of the south channel
   * - west
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*`` (92 pins)
     - at the height of the north channel
   * - east
     - none
     -

The weight pins would need 259 x 0.096 = 24.9 um at two M5 tracks a pin, the
whole width of the centre region, before the centre's power straps take their
tracks. Spread over 60 um they leave those tracks free.

.. list-table::
   :header-rows: 1

   * - Partition edge
     - Ports
   * - north
     - ``wl_*`` (139 pins)
   * - south
     - ``bc_*`` (80), ``pr_*`` (69), ``clk``, ``rst_n``, ``scan_en``,
       ``scan_in[15:0]``, ``scan_out[15:0]``, 184 pins centred on the edge
   * - east, west
     - none

Every copy is in R0, so a pin has the same offset in all eight. Centred pins
keep the longest distance from a channel stage to a partition's pins at 174 um
along the channel, for ``u_part0``, ``u_part3``, ``u_part4`` and ``u_part7``.

Port budgets
------------

Budgets count from the mean clock arrival. Every input is driven by a BUFx2 and
every output drives 4 fF.

.. list-table::
   :header-rows: 1

   * - Top ports
     - Input delay
     - Output delay
   * - ``wt_*``
     - 550 ps
     - 550 ps
   * - ``act_*``
     - 500 ps
     - 500 ps
   * - ``res_*``
     - 450 ps
     - 450 ps
   * - ``ring_in_*``, ``ring_out_*`` (on ``ring_clk``)
     - 4.5 ns
     - 4.5 ns

The ready of each stream takes its interface's figure. A top port register
beside its pin therefore has at least 1,250 - 550 - 30 = 670 ps for its short
wire. The ring's port registers sit in the ring node in the centre region, about
470 um of wire from their pins, which takes about 0.45 ns of the 5.2 ns that
their budget leaves.

The partition's budgets come from the channel distances. A stage is at most
about 185 um of wire from the pins of the farthest partition of its half (174 um
along the channel and the drop out of it), and we plan with 250 um to cover
detours around the pin rows. Repeated M4 with a BUFx4 every 75 to 100 um costs
about 0.9 ps a um at SS, estimated from the library's delay tables and the
layer's resistance and capacitance, so 250 um is about 225 ps. With about 75 ps
from the stage's clock to its output and the 5% derate, an input reaches the
partition's pin about 315 ps after the clock. We set the input delay at 500 ps,
which leaves about 185 ps for skew between the top's tree and the partition's
and for detours. The partition still has 720 ps (1,250 - 500 - 30) to its port
register beside the pin.

The outputs cross the same wire the other way. The top needs about 225 ps of
wire, the stage's setup of about 25 ps and the derate, and we give it 700 ps of
the period, because the result lanes are the most crowded part of the south
channel. The partition then has 520 ps (1,250 - 700 - 30) from its clock to the
pin, against about 75 ps of clock-to-output and a short wire, because the
``pr_valid`` and ``pr_data`` registers drive the pins directly.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Input delay
     - Output delay
   * - ``wl_*``, ``bc_*``, ``pr_rd``, ``pr_pair``, ``pr_release``, ``rst_n``
     - 500 ps, at least 5 ps
     -
   * - ``scan_in``
     - 500 ps (4 ns in shift), at least -20 ps
     -
   * - ``pr_valid``, ``pr_data``
     -
     - 700 ps

An input of the partition changes at the earliest from a register of the
top, after its clock-to-output and the wire of its channel stage, and never
at the partitions' mean clock arrival, which a minimum input delay of 0
assumed. Flat timing of release 1.0 (both levels on their extracted wires,
``make part-input-arrivals``) measured the earliest change at each
interface's pins, against the mean clock arrival at the registers of the
same partition, at the driving cell's output so that the wire's delay is left
out:

.. list-table::
   :header-rows: 1

   * - Partition inputs
     - Earliest, FF
     - Earliest, SS
   * - ``bc_*``
     - 17.7 ps
     - 54.3 ps
   * - ``pr_rd``, ``pr_pair``, ``pr_release``
     - 19.0 ps
     - 59.4 ps
   * - ``wl_*``
     - 23.9 ps
     - 59.3 ps
   * - ``rst_n``
     - 48.6 ps
     - 119.5 ps
   * - ``scan_in``
     - -20.1 ps
     - -25.9 ps

The top's hold repair keeps its 12 ps margin at the partitions' pins on top
of what the partition's budget assumes, so the budget can take the earliest
figure less 12 ps: 17.7 - 12 = 5.7 ps, rounded down to 5 ps for every data
input. Flat hold across both levels checks the figure on every build, and
``make part-input-arrivals`` measures it again.

On the layouts of release 1.1 (run 09) the same measurement reads 0.3 ps
(``bc_*``), -2.8 ps (``pr_rd``), 10.7 ps (``wl_*``) and 15.9 ps (``rst_n``) at
FF, at the top's driving cell; release 1.2's layouts, which keep them, read
-6.9 ps at FF and -9.8 ps at SS at ``scan_in``. The earliest change thus moves
with the top's tree by about 20 ps from one build to the next, and a budget
measured on one build does not bound the next. What keeps the assembled block
correct is the top's own hold repair against the partition's views, which carry
each input's hold requirement from the pin, and flat hold across both levels:
in run 09 the worst hold across the boundary is +18.8 ps at FF in shift and
+19.4 ps in func, and no delay cell of the top stands before a partition input.
The partition's own sign-off assumes the 5 ps, so its reported hold on those
inputs can be up to about 8 ps better than in the assembled block.

The scan inputs are driven otherwise: the top wires each partition's
``scan_in`` bits straight from its own ``scan_in`` ports, whose pins lie over
the partition, so their earliest change is the port's. Release 1.2 keeps the
top of release 1.1, which was laid out against a partition built with 0 for
them, and bounds them at -20 ps, the SS figure above less 10 ps: its partition
is repaired to that budget after routing, with a delay cell before the first
flop of each chain that needs one, on sign-off's extraction (stage
``5_4_repair``), and the top keeps its layout, laid out against the partition's
views before that repair. ``make part-input-arrivals`` checks the scan inputs'
earliest change against -20 ps on every build. ``scan_en``, also driven
straight from the top's port, is held constant in both signed-off modes and
keeps 0, which bounds only the flow's merged view.

In the shift mode the test ports of both levels get 4 ns of the 10 ns period
outside the block. ``scan_en`` and ``scan_mode`` are static in functional use.
The constraints of both levels follow these figures.

Power grid and IR drop
----------------------

- Partition: M1 and M2 followpins, M5 and M6 straps, M5 straps over the macros'
  M4 rails, and the power pins on M6.
- Top: the same lower grid in the channels and the centre region, M7 straps over
  the whole die that join the partitions' M6 pins, and M8 and M9 for power
  alone. Each rail's M7 straps are 5.4 um apart, so every M6 pin strap of a
  partition meets the top at a via every 5.4 um.
- We take the chip to feed each supply through pads on the M9 straps at a
  50 um pitch, and analyse the top with those points as its only sources. This
  assumption is part of the specification.

The static drop may be 3% of the supply on each rail, and the drops of the two
levels add. We share the 3% out as 0.5% inside the partition, measured from its
M6 pins, and 2.5% at the top, from the pads to the partitions' pins. At the
nominal 0.7 V these are 3.5 mV and 17.5 mV.

The drop analysis at the top sees a partition as one instance with its
signed-off power, and draws that current at the middle of each of its M6 pin
straps. Most of the top's drop is therefore along those straps, from the
nearest M7 via to the middle. With M7 straps at 10.8 um the worst partition
read 18.4 mV, over the 17.5 mV share, and the top's own grid in the channels and
the centre no more than 7.6 mV. Halving the M7 pitch doubles the vias on each
pin strap and shortens that stretch.

The macros draw 1.2 mW per 128x64 and 2.0 mW per 64x256 at 800 MHz, which is
11.6 mW for a partition and 92.8 mW for the block. These figures come from the
typical view and are estimates.

The sign-off power check counts each macro with its view's own internal and
leakage power and adds these figures to it, as its setting for macro power is
defined. The 128x64 view's clock pin alone draws about 2.2 mW at 800 MHz. In
run 09 a partition reads 38.3 mW, of which 32.2 mW are the macros: 20.6 mW
from the views and 11.6 mW from the specification. With the specification's
macro power alone, a partition draws its logic power and 11.6 mW,
6.2 + 11.6 = 17.8 mW, and the block 7.9 + 8 x 17.8 = 150.0 mW, against the
run's 314.4 mW. Both are estimates. The IR drop is computed at the run's
heavier macro load, which errs on the safe side. The logic power is taken from the sustained
workload's activity, and the partition's is measured as soon as it is placed,
because its share of the drop is the smaller one.

Timing
------

The period is 1,250 ps with 30 ps of setup uncertainty and the derates above.
The known long paths have these budgets.

.. list-table::
   :header-rows: 1

   * - Path
     - Cycles
     - Budget
   * - macro to read register
     - 1
     - 338 ps of derated clock-to-output, the buffer and depth mux and up to
       about 65 um of wire. Measured at +733.8 ps of slack at SS and
       +800.1 ps at FF on the routed partition, with the SRAMs' clock lead
       (``make sram-paths``, run 09, estimate)
   * - broadcast register to channel stage
     - 1
     - about 250 um of repeated wire (247.5 um along the channel), about 225 ps,
       and about 100 ps of flop delay and setup
   * - channel stage to partition port register, and back
     - 1
     - the port budgets above
   * - read register to product register
     - 2
     - product stage 1 and the product register (edges P + 4 and P + 5)
   * - product register to group partial
     - 1
     - column sums of four products added into the 24-bit partial
   * - rescale
     - 4
     - y, integer product, normalise and round, one column a cycle
   * - FP32 add
     - 4
     - four of the eight stages allowed, the accumulator written at H + 8 + c
   * - exponent search
     - 1
     - a running maximum of the beat's four exponents and the group's so far
   * - alignment
     - 1
     - one shifter stage at the line's exit, with the beat's sum

A flat timing run across both levels, with each level's parasitics, checks the
paths between them.

The partition's constraints hold no exception but the case analysis of its
mode. The top's hold eight path exceptions and the case analysis of each mode,
and each path exception covers the same endpoints in both modes:

.. list-table::
   :header-rows: 1

   * - Class
     - Exceptions
     - Endpoints covered
   * - crossing bound, ``clk`` to ``ring_clk``
     - ``set_max_delay`` 1,250 ps, ``-ignore_clock_latency``
     - 33: the ring stage's 32 data bits, which take the read data, and the
       first stage of the acknowledge synchroniser
   * - crossing bound, ``ring_clk`` to ``clk``
     - ``set_max_delay`` 1,250 ps, ``-ignore_clock_latency``
     - 73: the registers' read data (32), SCRATCH (32), CONFIG (4) and the
       sticky status bits (4), which take the transfer word, and the first
       stage of the request synchroniser
   * - hold on the asynchronous crossings
     - ``set_false_path -hold``, one each way
     - the same 33 and 73
   * - reset pins
     - ``set_max_delay`` 1,250 ps and ``set_false_path -hold`` on each of
       ``rst_n`` and ``ring_rst_n``
     - 1 each: the first stage of the pin's synchroniser
   * - mode
     - ``set_case_analysis`` on ``scan_en`` and ``scan_mode``, 0 in func and
       1 in shift
     - no path exception

Sign-off counts 12 exceptions at the top, the eight path exceptions and the
four case analyses, and 432 excepted endpoints: the eight path exceptions
cover 33 + 73 + 33 + 73 + 4 = 216 endpoints in each of the two modes (run 07).
Run 06 counted 10 and 892. Its func mode had no case analysis, so the free
``scan_en``, an input timed on ``clk``, reached 230 more ring-domain
endpoints (the ring flops' scan enables among them) through the crossing bound
and its hold exception, 676 endpoints in func and 216 in shift. A timing run of
the routed top of run 07 with ``scan_en`` free counts those 263 endpoints from
``clk`` to ``ring_clk`` again.

Release 1.2's ``nonfinite`` register is one more end of the ring-to-core
crossing, under its max delay and its hold exception in both modes. Sign-off
counts 436 excepted endpoints on the changed top, four more than on release
1.1's. The exceptions name the two clocks, not endpoints, so the constraints
did not change.

Vt mix
~~~~~~

Cells are LVT without limit. SLVT may take at most 35% of the cells of each
level and is kept for the paths that miss with LVT alone.

Scan
----

The design has full scan, and a chain holds at most 300 flops.

.. list-table::
   :header-rows: 1

   * - Chains
     - Count
     - ``scan_in`` and ``scan_out`` bits
     - Flops at most
   * - partition *p*
     - 16 in each partition
     - 16p+15:16p
     - 4,800 a partition
   * - top, core domain
     - 20
     - 147:128
     - 6,000
   * - top, ring domain
     - 1
     - 148
     - 300

- Flops are swapped to scan flops after the floorplan and stitched by location
  after a first global placement. Each chain then takes the flops of one gated
  clock net after each other, at both levels. Links between gated branches
  carry the branches' skew, and with plain location order nearly every link
  of the top needed hold delay (8,432 delay cells with a 20 ps margin, against
  4,647 with 12 ps in run 06). In the partition the same order took the scan
  links from 551 delay cells to 52 behind the tree.
- A partition's chains stay inside it. The top's core chains are separate from
  them, and ring flops have their own chain, on ``ring_clk``.
- A chain that mixes clock edges takes its falling-edge flops first. A
  rising-edge flop ahead of a falling-edge one would pass its bit on in the same
  shift cycle, and the chain would lose a position.
- The scan ports stand in the RTL, with the outputs tied low, and the layout
  connects them.

The ring domain is kept small because of hold in the shift mode. Each scan link
between two ring flops of the same edge needs about 270 ps of delay at FF to meet
the 300 ps hold uncertainty, about nine delay cells a flop. The ring node has
177 flops, not the 90 first planned, because every ring port has its own
register and the stage between them runs on the falling edge. That is up to
some 1,600 delay cells, counted in the top's size.

Hold repair
-----------

Hold is repaired with a margin of 10 ps in the partition and 12 ps at the top,
behind the clock tree on estimated wires and again on the extracted wires of
the routed level. Global route repairs setup only. There the estimates asked
for delay on paths that extraction then showed with over 50 ps of hold, such
as the scale SRAM's read paths, and a partition routed without hold repair at
global route held 1,575 delay cells against 1,926 with it.

Hold repair at both levels may use the kit's delay cells (HB1xp67 to
HB4xp67), which the platform's general dont-use list bars with every ``*xp*``
cell to ease congestion. Other repairs may not use them, since they would take
them as small buffers. The measure of congestion is routability and the
electrical limits, and run 09 shows both with the delay cells in place at both
levels: detailed routing and the sign-off DRC end with no violation, and the
sign-off electrical check meets every slew, capacitance and fanout limit.

``make delay-cells-part`` and ``make delay-cells-top`` count the delay cells
of each routed level by what they delay, and ``make hold-cells`` adds each
class's share of the level's logic power from the sign-off power report. A
delay cell is every HB cell and every buffer that hold repair inserted (named
``hold``). Its class comes from the loads it reaches through buffers and
inverters and from the start points of its fan-in: an SRAM input, an input
from one interface's ports, a scan link of the core or of the ring, another
functional path, or more than one of these. Release 1.0 (run 08) against
release 1.1 (run 09):

.. list-table::
   :header-rows: 1

   * - Class
     - Partition, 1.0
     - Partition, 1.1
     - Top, 1.0
     - Top, 1.1
   * - SRAM inputs
     - 1,530
     - 394
     -
     -
   * - partition inputs (``wl``, ``bc``, ``pr``, ``rst``)
     - 845
     - 363
     -
     -
   * - top inputs (``wt``, ``act``, ``res``)
     -
     -
     - 978
     - 703
   * - ring inputs
     -
     -
     - 223
     - 203
   * - test inputs
     - 1
     - 1
     - 8
     - 4
   * - core scan links
     - 955
     - 273
     - 931
     - 805
   * - ring scan links
     -
     -
     - 1,751
     - 1,626
   * - other functional paths
     - 723
     - 495
     - 888
     - 701
   * - more than one
     - 291
     - 49
     - 90
     - 117
   * - all
     - 4,345
     - 1,575
     - 4,869
     - 4,159

The block, eight partitions and the top, held 39,629 delay cells in release
1.0 and 16,759 (42.3%) in release 1.1. Causes and answers, class by class:

- SRAM inputs. The SRAMs' 77.5 ps hold time counts from their clock, which sat
  at the registers' mean. They are now clocked ahead of the registers
  (section "Memories").
- Partition inputs. Their minimum input delay was 0 against the registers'
  mean, and is now derived from flat timing (section "Port budgets").
- The top's weight and activation inputs. Their port registers were clocked
  about 50 ps after the reference of the budgets, and their gates are now fed
  earlier (section "Clocks, resets and modes"). The paths out of those
  registers lose the lead, and the delay cells on them rose from 33 to 141.
- Core scan links. Within one gated branch a link from a flop's QN to the
  next SI holds about 10 ps at FF before any delay: 31 ps of clock-to-output
  less 6.4 ps of hold time, the 8 ps uncertainty and about 7 ps of skew and
  derate between two leaf buffers of the branch after reconvergence. That is
  the 10 ps margin itself, so most remaining links take one HB1 cell. Links
  between branches carry the branches' skew too. Ordering the branches of
  each chain by their clock arrival behind the tree was tried and gave no
  fewer cells once routed (run 09's record).
- Ring scan links. Every link between two ring flops of the same edge needs
  about 270 ps at FF against the 300 ps hold uncertainty that the
  specification gives ``ring_clk``. The chain cannot alternate edges: a
  rising-edge flop ahead of a falling-edge one passes its bit on in the same
  shift cycle, so the falling flop could never be loaded on its own. A shift
  clock of its own for the ring flops in test mode leaves the SI checks of the
  functional mode on ``ring_clk``, unless each ring flop sits between two
  core flops in the chains, and the testbench drives ring accesses with
  ``scan_mode`` high, which a clock switch on ``scan_mode`` alone would break.
  This release keeps the ring chain as it was.
- Ring inputs. The ``ring_in_*`` ports have a minimum input delay of 0, and
  their registers must see the data 300 ps after the clock at the earliest,
  about four delay cells a bit. The ring's port registers could lead the
  mean by up to 500 ps under the sign-off's bound for ``ring_clk``, but the
  ring's clock reaches the centre at the end of a 450 um trunk, so no earlier
  tap lies near them; they keep their delay cells.
- The top's other functional delay cells. 322 delay paths between ring flops
  of one edge, most of them the hold loops of the enabled transfer word and
  address registers, which meet the same 300 ps uncertainty. 175 delay the
  ring's output registers to the ``ring_out`` ports, whose minimum output
  delay of 0 meets it too. 117 delay core paths between gated branches
  (``u_align`` to ``u_broadcast``, the activation skid buffer), whose skew
  reaches 50 ps at FF, 47 delay partition outputs into the south channel
  stages' ``return_data`` registers (212 in release 1.0), and 40 reach
  registers of both clocks. The partition's own functional delay cells are
  mostly copies between gated branches (``u_scale_store.scale_word`` to
  ``u_rescale.hold_scale``, 22 ps of skew at FF).

Sizing
------

Columns per partition (``COLUMNS`` in ``mxu_pkg``) are planned at 8, and 6 to 8
are accepted. Throughput scales with it, from 64 results a row at 8 to 48 at 6.

We estimated 26,000 cells for each partition and 15,000 at the top as placed,
about 223,000 in all. The sign-off ceilings are twice the estimates, 52,000
cells for the partition and 30,000 for the top.

The first synthesis corrected that plan. The lookup-table products need far
fewer cells than 32 multipliers, so the partition synthesizes to about 12,200
cells and, with scan, repair, its tree and about 3,000 to 4,000 hold buffers,
we plan it at about 18,000 routed. The top synthesizes to about 10,000 cells,
and its hold repair adds about 5,000 delay cells, most on the scan links, so
we plan it at about 20,000 routed. The block is then about 164,000 cells.

.. list-table::
   :header-rows: 1

   * - Level
     - First synthesis
     - Synthesis, run 07
     - Routed, run 07
     - Routed, run 09
   * - partition
     - 12,759
     - 12,226
     - 17,914 (4,345 delay cells)
     - 15,106 (1,575 delay cells)
   * - top
     - 9,706
     - 10,222
     - 20,272 (4,869 delay cells)
     - 19,884 (4,159 delay cells)
   * - block
     -
     -
     - 163,584
     - 140,732

Release 1.1 (run 09) recovers most of the partition's hold repair (section
"Hold repair"), so a partition now routes at about 15,100 cells and the block
at about 141,000.

At 8 columns, the most that the plan accepts, the partition is still the
nearest it can come to 26,000 cells, so ``COLUMNS`` stays at 8 and the block
gives 64 results a row. No logic was added to reach a size.

Release 1.2 change
------------------

Release 1.2 adds STATUS bit 8 (``nonfinite``) and reads ID as 0x4D585502. It is
made as an ECO on release 1.1's routed top. The partition, the top's ports,
pins, outline, placement and clock tree stay as they are, and only cells and
wires are added. The RTL change is ``eco/rtl.patch``.

The flag must not load ``res_ready``, which drives only the port register and
its registered copy. It is therefore formed one edge late, from the port
register and the registered handshake, the way ROWS is counted:

- ``held_nonfinite`` (new flop in ``u_result_port``, on ``clk``) takes at each
  edge whether the beat on the port has an exponent field of 255 in bits 62:55
  or 30:23. After the edge that takes a beat it holds that beat's test.
- ``nonfinite_taken = offered & ready_seen & held_nonfinite`` is high in the
  cycle after a beat was taken, the cycle in which ``row_done`` is high for a
  row's last beat.
- ``nonfinite`` (new flop in ``u_registers``) is
  ``reset ? 0 : (nonfinite & ~clear) | nonfinite_taken``, where ``clear`` is a
  ring write of STATUS with bit 8 set. A set in the clearing cycle wins.
- The read data register takes ``nonfinite`` as bit 8 of a STATUS read, and
  bits 1:0 of an ID read become 10.

Every flop of the layout has only QN, so each register's own net carries its
complement, and the logic is written for that:

.. list-table::
   :header-rows: 1

   * - Cells
     - Function
   * - 4 OR4x1, 1 OAI22x1
     - exponent test on the port register's QN nets, into ``held_nonfinite``
   * - 1 NOR3x1
     - ``nonfinite_taken`` from the three flops' complements
   * - 1 AO21x1, 1 AND3x1
     - not-reset (the synchroniser's second stage, or scan shifting) and the
       access strobe, rebuilt from their registers
   * - 2 AND4x1
     - STATUS and ID address decodes from the transfer word
   * - 1 AND4x1, 1 NOR2x1, 1 OA21x2
     - the clear, the kept value and the next value of ``nonfinite``
   * - 2 AND2x2, 1 AND3x1, 1 INVx1
     - the read strobe and the read terms of bit 8 and of ID
   * - 2 OR2x2, 1 AND2x2, 1 INVx1
     - in front of ``read_data[8]``, ``[1]`` and ``[0]``: each old data input is
       kept, and the new term is zero outside a read of STATUS or ID
   * - 1 INVx1
     - a positive copy of the reset synchroniser's second stage, which had
       none
   * - 2 SDFHx1
     - the two new flops

The script (``flow/eco``) finds every connection by register name, never by
the synthesized gates' names, and takes a signal of the polarity it needs
from the register's QN net or from the buffers and inverters behind it,
nearest the new logic. The 24 cells go to the middle of the cells they connect
to, found by averaging over the new cells, and each takes the nearest run of
fillers that is wide enough. Only the fillers under a new cell are removed.
``held_nonfinite`` takes the clock and scan enable nets of ``offered`` beside
it, and ``nonfinite`` those of ``sticky[3]``. Each new flop joins the core
chain of the nearest flop on ``clk`` right behind it, and takes over its
successor's scan input with the delay cells on it, so two chains grow from
229 to 230 flops. The 63 nets whose pins change are routed again.

The router's general repair, tried first, resized 29 cells and added 62 delay
cells for two endpoints under the margin. The script instead puts one delay
cell in front of each endpoint under the top's 12 ps hold margin at FF and
routes the split nets. The two scan inputs next to the new flops were the only
such endpoints.

The change's sign-off configuration compares the layout with release 1.1's
routed top under ``[frozen]``, with the two new flops as the only allowed new
clock sinks, and sets goals of no start cell moved, at most 20 resized, at
most 60 added and at most 300 nets rerouted. Equivalence is proved between
the changed netlist and the patched RTL, and the project's own checks run on
the changed top.

900 MHz grade
-------------

The grade is a second implementation of both levels at 1.111 ns (900 MHz) at
SS, for a product that needs a faster block in the same slot. Its function is
release 1.2's, from the patched sources that make already builds, and it keeps
release 1.2's outline, die sizes, channels, pins and pin order, so that it
drops in where release 1.2 stands. The port budgets keep their absolute
values, and the uncertainties, derates, shift mode, ``ring_clk``, SLVT share,
IR drop shares, scan rules, latencies and throughput are as for release 1.2.
The partition's minimum input delays are the one budget that changes (below).
The grade builds in ``build/g900`` (``make GRADE=900``) with its own
constraints (``constraints/mxu_part_900.sdc``, ``constraints/mxu_top_900.sdc``)
and level settings (``flow/mxu_part_900``, ``flow/mxu_top_900``), which take
release 1.2's and change only what this section names. Its sign-off
configurations, ``signoff/mxu_part_900.toml`` and ``signoff/mxu_top_900.toml``,
include the locked limits, whose 1.25 ns is the longest period allowed, and
add a goal that holds the period figure at 1.111 ns. Release 1.2 keeps its
own build and files.

First timing
~~~~~~~~~~~~

We timed release 1.2's routed layouts at 1.111 ns with the grade's
constraints, flat across both levels (``scripts/path_endpoints.tcl`` and
``scripts/path_classes.py``, both corners in one session, setup at SS and
hold at FF) and the partition alone. The classes that fail:

.. list-table::
   :header-rows: 1

   * - Class
     - Failing endpoints (flat, 8 partitions)
     - Worst slack
     - Cause
   * - ring-to-core crossing (``word_address`` to the read data)
     - 71
     - -82.5 ps
     - 847.5 ps of the ring's hold delay cells stand between the ring
       register and the register block's read decode, which hangs at the end
       of the chain
   * - delay line to alignment
     - 3
     - -79.8 ps
     - 310 ps of shift select from a launch flop of fanout 14, then a ripple
       chain of 14 full adders (620 ps), mapped for 1.25 ns, and 27 ps of
       clock skew against it
   * - partition rescale (stage-2 product)
     - 192
     - -61.7 ps
     - a carry chain of full adders and majority cells after a select net of
       fanout 37, mapped for 1.25 ns
   * - partition column sums (``table_entry`` and ``u_products.index`` to
       ``column_sum``, which overlap)
     - 152 and 88
     - -54.5 and -53.5 ps (-78.7 ps in the partition alone)
     - the LUT product's adder tree, mapped for 1.25 ns
   * - partition accumulators (stage-2 sum)
     - 64
     - -45.9 ps
     - the aligned add's carry chain, mapped for 1.25 ns
   * - top input ports (``res_ready`` to the collector's fill count)
     - 2
     - -24.6 ps
     - 186 ps of hold delay (the port buffer is itself a delay cell, for a
       minimum input delay of 0) in series with a four-adder count, and the
       port's reference clock 97 ps after the count register's clock
   * - partition inputs, hold at the grade's minimum input delay
     - (partition alone)
     - -5.9 ps at FF
     - the grade's minimum input delays are below release 1.2's 5 ps
       (below)

The SRAM paths pass: read setup +594.8 ps and write setup +522.7 ps at SS in
the partition alone. Two SRAM clock leads at SS are over the 75 ps bound
(81.3 and 75.5 ps), as on release 1.1. Flat hold at FF is positive in both
modes (worst +7.3 ps, a ring scan link). No path between the levels fails.

Fixes
~~~~~

Each class is fixed at its cause, cheapest first.

- Synthesis at the grade's clock. The adder chains were mapped to meet
  1.25 ns, and synthesis maps them for the clock that it is given, so both
  levels are synthesised from the grade's constraints. No RTL change is
  planned: an adder that still failed after repair would get a
  parallel-prefix form inside its stage, as the grade's own patch.
- The merged view of the flow. The flow times one view in which the scan
  enables are free, and there the enables' paths to the ring and to the far
  partitions missed their 100 ps budget by 240 ps at 1.111 ns. Setup repair
  then stalled on them and left the alignment adder and the reset pin's wire
  unrepaired. No sign-off mode times the enables, which are static in both, so
  the grade's merged view bounds their paths at the 6 ns of a shift cycle
  (``set_max_delay``, merged view only).
- Port hold. The flow times both corners in one session, where the port
  budgets' reference register sits up to 27 ps off the fast corner's mean
  arrival. Its hold repair then left the activation inputs at +2 ps against
  the one-corner reference that sign-off uses. The merged view gives the
  stream inputs 20 ps less minimum input delay, so that the flow repairs them
  with that margin. Flat timing of the grade runs one corner a session.
- SRAM clock leads. The tree chooses each SRAM's clock feed within 65 ps of
  lead at SS, 10 ps inside the 75 ps bound, because the two leads over it grew
  by up to 6 ps from the tree to the routed partition. ``make sram-paths``
  fails the grade on a lead over 75 ps, and reports read and write hold at
  SS and FF.
- The outline and the pins. The grade's own cell area would take one more
  row in the partition and so a taller top, so both levels keep release
  1.2's rows and core width by setting. The pin placer places the top's pins
  by connectivity inside their regions, so the grade's first top had every
  pin name and the outline of release 1.2 but 698 pin shapes elsewhere. The
  grade's top floorplan puts every signal pin back at release 1.2's place,
  from a table generated from release 1.2's routed top
  (``flow/mxu_top_900/pins_release_1.2.tsv``, by ``scripts/pin_table.py``).
  The partition's pins are the grade's own, since the grade brings both
  levels.
- SLVT, sizing and buffering stay with the flow's repair. The target checks
  fail a level over 35% SLVT.
- Useful skew is not used, since no class needs it.

The crossing class had a fix of its own at first: a step after hold repair
that moved every load with no hold check to the head of its hold chain. On
the grade's top it moved nothing, because the new netlist's read decode does
not hang behind the chains, and a review found that such a general rule could
strip hold delay that another mode or corner needs. It was removed.

The ring-to-core crossing stays bounded by one core period, now 1,111 ps, and
so does the core-to-ring direction (the read data and the acknowledge). The
ring node launches the transfer word and raises the request on the same
falling ``ring_clk`` edge and holds the word until the acknowledge returns.
The request reaches the core through a two-flop synchroniser, and the
register block takes the word only at the edge after the second stage rises,
at least two core periods after the request could first be captured. A word
that settles within one core period has therefore settled with a period in
hand, as at 800 MHz. The bound is not widened. Each two-flop synchroniser
keeps at least 966 ps of settling time at SS at 1.111 ns (1,095 ps at
1.25 ns), and with the first-stage flops' resolution constant from the kit's
transistor netlists (12.6 to 13.5 ps at SS) the worst MTBF is about 1e28 s
(``make sync-settling``, ``make mtbf``).

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The maximum budgets stay at 500 ps for inputs and 700 ps for outputs, in
absolute terms, since the channel stages' wire does not shrink with the period.
The partition then keeps 1,111 - 500 - 30 = 581 ps from an input pin to its
register and 381 ps from its register to an output pin, both counted from the
registers' mean clock arrival, less clock-to-output and setup. The minimum
input delay of release 1.2 (5 ps) was not met at the top's drivers there (-2.8
ps at ``pr_rd`` at FF, and -9.8 ps at a scan input at SS against the 0 that
release 1.2's scan inputs then had), so the grade takes -10 ps for the data
inputs. The scan inputs come straight from the top's scan ports, and on the
grade's layouts they reached the partitions 37.4 ps before the mean at SS (34.1
ps at FF), over the -20 ps first planned, and 51.8 ps before it on a later
build of the top, over the -45 ps taken next. They move with each build of the
top, so they take -80 ps, which costs the partition hold delay on its 16 chain
inputs alone. The partition repairs hold against both. ``make
part-input-arrivals`` measures the grade's layouts at both sides and fails on a
miss: the earliest arrival at each partition input against its minimum at FF
and SS, the latest at a data input against 500 ps at SS, and the latest data
output arrival that the top still takes against 1,111 - 700 = 411 ps. The scan
ports have no path in the functional mode, where the check runs, so their
latest arrivals are only listed, and flat timing in shift times the chains
across the edge.

Spare cells
~~~~~~~~~~~

Release 1.2's change took 24 cells at one place, and two delay cells: four
OR4, three AND4, three AND2, two OR2, two AND3, an AO21, an OA21, an OAI22, a
NOR2, a NOR3, three inverters and two scan flops. A spare group holds 21
gates and flops and two tie cells:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
   * - SDFHx1 (scan flop), OR4x1, AND4x1, AND2x2, INVx2
     - 2 each
   * - OR2x2, OAI22x1, NOR3x1, AO21x1, AND3x1, NOR2x1, OA21x2, NAND2x1,
       XOR2x1, BUFx2, TIEHIx1
     - 1 each
   * - TIELOx1 (the group's tie)
     - 1

Two neighbouring groups hold every cell of that change, with the buffers for
its hold delay and a tie-high for inputs held at one. The groups are LVT and
sit at the middle of tiles of about 21 um over each level's standard-cell
area, and every point of that area lies within 20 um of a group's centre in
a straight line (about 28 um along a route):

- the partition: 12 groups over the datapath between the SRAM columns, and
  four under each SRAM column beside the scale SRAM, 20 groups in each copy:
  420 spare gates and flops, and 40 tie cells
- the top: six groups in the centre fence and one in each channel stage's
  fence, 10 groups: 210 spare gates and flops, and 20 tie cells

A group takes the free stretch of three rows nearest its point after the first
placement, and stays FIRM there. Its tie cell drives every gate input and the
flops' D pins (49 pins, within the tie cell's load limits), the gate
outputs are open, and the gates, the tie cells and the tie net are kept from
every optimisation. The flops are not, because the tree builder must connect
them. They hang on the ungated core clock (at the top, on the tap of the fence
that they stand in), take ``scan_en`` and join the chains at stitching like
any other flop, so scan stays full, no chain grows past 300 and the shift test
reaches them. A flop for a gated or a ring-clock register cannot be made from
them in metal alone.

A metal-only change on the grade takes a group's inputs off the tie net and
its outputs onto their loads, routes those nets again, and keeps every cell
where it is. It follows release 1.2's ECO form: a patch in ``eco/``, a script
on the routed database, and its own sign-off configuration with the same
limits and a ``[frozen]`` table, then re-extraction and timing at 1.111 ns.
``scripts/spare_cells.py`` lists the groups of a routed layout by kind and
place and fails on a missing or broken group, a loaded output, an untied
input, a spare flop off the clock or a point of the area further than 20 um
from every group.

The testbench's ring reset timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench's ring run presented its first access after its own reset of
both domains eight core cycles after ``rst_n`` rose, which at 1.111 ns landed
on the second ``ring_clk`` edge after ``ring_rst_n`` rose, inside the window
that the specification drops. The bench was corrected for release 1.3: the
reset also waits for ring edge 2 after the rise, and the access that a core
reset must find open drops ``rst_n`` within two core cycles of the take. A
packet that a run means to be served and that is presented inside the lost
window fails with its own message. The grade's bench, coverage, mutants and
gate simulations run at 1.111 ns. One check of the locked release 1.2 patch
(the non-finite search of the specials run) assumes that the ring period is a
whole number of core periods and fails at 1.15, 1.2 and 1.3 ns at some ring
phases; it passes at 1.0, 1.05, 1.111 and 1.25 ns.

Repair on sign-off's extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router's own extraction reads some nets' coupling below OpenROAD's
extractor, which sign-off uses with the same rules: on the grade's top a
delay cell at the driver's end of a 126 um wire read 278 ps of slew at SS in
the flow and 367 ps (over the 320 ps limit) in sign-off, and hold at FF read
5.8 ps better in the flow. The grade's top therefore has a stage after the
repair on extracted wires (``5_4_repair``) that extracts with OpenROAD's
extractor and the platform's cut resistances, moves a delay cell whose
output breaks the slew limit next to its only load, gives each endpoint under
the 12 ps hold margin at FF a delay cell, routes only the nets it touched and
repeats on a new extraction until nothing is left. Release 1.2's levels do
not take the stage; their sign-off figures stand.

Checks the project writes
-------------------------

The sign-off command checks function, logic, timing, layout and the decks. Our
own scripts cover the rest:

- the floorplan and scan target check, on the placed design and the flow's
  settings, in CI after global placement: both utilisations, channel widths,
  keep-outs, pin sides, macro orientation, routing layers, the SLVT share and
  the chain lengths
- the broadcast's register stages, two from the broadcast register to every
  partition's input register
- a scan shift simulation through every chain of both levels, the ring chain
  included
- a four-state reset simulation, in which no control output is unknown after
  reset
- flat timing across both levels with each level's parasitics
- the IR split, each level within its share and the sum within 3%

The top testbench's sustained workload runs tiles of six rows. It prints
``FIGURE sweep_cycles N``, the steady-state cycles for a 1,024-deep row, which
must be 256 or fewer, and ``FIGURE row_outputs N``, the results a row, which
must be 48 or more.

Each check is seen to fail once on a bad input before it is trusted. A check
that cannot run fails, whether a tool, a file or a report section is missing or
a line cannot be parsed.
