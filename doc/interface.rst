Wavelet-MXU interface
=====================

Wavelet-MXU multiplies rows of activations (BF16, E4M3 or E5M2) by a tile of
int4 weights that carries an FP16 scale and a 4-bit zero-point for every group
of 32, 64 or 128 weights along K, and accumulates in FP32. One row of up to
1,024 activations gives 64 FP32 results, one for each output column. This note
gives everything that can be seen at the ports of ``mxu_top`` and of its
partition ``mxu_part``, and the arithmetic, to the bit. The testbench and the
reference model are written from it.

All streams use valid and ready. A transfer happens at a rising edge of
``clk`` at which both are high. Every data port of the top has one register
between the pin and the logic, and every ready and valid that the block drives
comes from a register.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous at the pin
   * - ``wt_valid``, ``wt_ready``
     - in, out
     - 1
     - weight stream handshake
   * - ``wt_data``
     - in
     - 256
     - one weight or scale beat
   * - ``wt_last``
     - in
     - 1
     - last beat of a tile load (beat 1,279)
   * - ``act_valid``, ``act_ready``
     - in, out
     - 1
     - activation stream handshake
   * - ``act_data``
     - in
     - 64
     - four activations, element *i* in bits 16i+15:16i
   * - ``act_last``
     - in
     - 1
     - last beat of a row
   * - ``act_tile_end``
     - in
     - 1
     - with ``act_last``: this row is the last one on the current tile
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1
     - result stream handshake
   * - ``res_data``
     - out
     - 64
     - two FP32 results, even column in bits 31:0
   * - ``res_last``
     - out
     - 1
     - last beat (beat 31) of a row's results
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asynchronous at the pin
   * - ``ring_in_valid``, ``ring_in_done``, ``ring_in_write``
     - in
     - 1 each
     - ring packet from the previous tile
   * - ``ring_in_hop``
     - in
     - 6
     - tiles still to pass before the target
   * - ``ring_in_addr``
     - in
     - 4
     - register address
   * - ``ring_in_data``
     - in
     - 32
     - write data, or read data of a returning packet
   * - ``ring_out_*``
     - out
     - as ``ring_in_*``
     - ring packet to the next tile
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - scan shift enable, scan test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 149 each
     - scan chains: bits 16p+15:16p are partition *p*, 147:128 the top's core
       chains, 148 the ring chain

In functional use ``scan_en`` and ``scan_mode`` are 0. The scan outputs are
tied low in the RTL and the chains are stitched in the layout. In functional
use their value is not specified, and after a reset it can be unknown, since a
chain may end on a register that has no reset.

Arithmetic
----------

Unpacking
~~~~~~~~~

Every element is unpacked to a sign *s*, an 8-bit significand *m* with its
leading bit, and an exponent *u* on the BF16 scale, so that its value is
(-1)^s * m * 2^(u - 134). FP8 elements sit in bits 7:0 of their 16-bit lane,
and bits 15:8 are ignored.

.. list-table::
   :header-rows: 1

   * - Format
     - Fields
     - Normal (e > 0)
     - Zero and subnormal (e = 0)
     - Special
   * - BF16
     - s = x[15], e = x[14:7], f = x[6:0]
     - u = e, m = {1, f}
     - u = 1, m = {0, f}
     - e = 255 (Inf or NaN)
   * - E4M3
     - s = x[7], e = x[6:3], f = x[2:0]
     - u = e + 120, m = {1, f, 0000}
     - u = 121, m = {0, f, 0000}
     - e = 15 and f = 7 (NaN)
   * - E5M2
     - s = x[7], e = x[6:2], f = x[1:0]
     - u = e + 112, m = {1, f, 00000}
     - u = 113, m = {0, f, 00000}
     - e = 31 (Inf or NaN)

A special element is unpacked as u = 0 and m = 0, and marks its group as
special. E4M3 has no infinity, so 0x7E (448) is its largest value.

Group exponent, alignment and group sum
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The group exponent *E* is the largest *u* over the group's elements (0 to
254). Each element is aligned to a 12-bit signed integer

- d = E - u
- mag = (m << 3) >> d, truncated, and 0 when d is 11 or more
- a = -mag if s = 1, else mag

so that the element stands for a * 2^(E - 137). The group sum *S* is the sum
of *a* over the group, a 19-bit signed value (at most 128 * 2,040 in
magnitude).

Products and partials
~~~~~~~~~~~~~~~~~~~~~

Weights *w* and zero-points *z* are unsigned 4-bit values. For column *n* and
group *g* the partition forms the integer partial P = sum of a_k * w_k,n over
the group's positions *k* (24-bit signed), and then

- y = P - z_g,n * S, which equals the sum of a_k * (w_k,n - z_g,n) exactly.

Rescale
~~~~~~~

The FP16 scale *h* of the group and column has sign *sh*, exponent field *eh*
and fraction *fh*. Its integer significand is q_h = 1024 + fh with exponent
eh - 25 when eh > 0, and q_h = fh with exponent -24 when eh = 0. A scale with
eh = 31 (Inf or NaN) makes that product a NaN, whatever *y* is.

The product of the group for the column is the exact value
y * q_h * 2^(eh' + E - 137), where eh' is the scale's exponent above, with
sign sign(y) xor sh. It is rounded once to an FP32 value:

- to 24 significant bits, to nearest with ties to even, as if the exponent
  were unbounded (the exponent path is signed and 10 bits or wider, so it
  never wraps)
- then a magnitude below 2^-126 becomes a zero of the same sign, and a
  magnitude of 2^128 or more becomes an infinity of the same sign
- a product whose integer y * q_h is 0 (y = 0 or a zero scale) is +0

Accumulation
~~~~~~~~~~~~

Each column's FP32 accumulator is +0 at the start of a row. The product of
every group is added to it in group order by an IEEE 754 binary32 addition
with rounding to nearest, ties to even, with these rules:

- a sum whose magnitude is below 2^-126 becomes a zero of the same sign
  (inputs are never subnormal, because products and sums are flushed)
- an overflow gives an infinity of the same sign
- Inf + (-Inf) and any NaN operand give NaN
- an exact zero sum of operands of opposite sign is +0

If any group of the row is special, every result of the row is a quiet NaN.
Every NaN result is 0x7FC00000.

Streams
-------

Tile load
~~~~~~~~~

A tile load is exactly 1,280 beats on the weight stream: 1,024 weight beats and
256 scale beats. Partition *q* (0 to 3) takes the low half of a beat and its
east twin *q* + 4 the high half.

.. list-table::
   :header-rows: 1

   * - Beats
     - Index
     - ``wt_data[127:0]``
     - ``wt_data[255:128]``
   * - 0 to 1,023
     - b: q = b[9:8], r = b[7:0]
     - weight row *r* of partition *q*
     - weight row *r* of partition *q* + 4
   * - 1,024 to 1,279
     - s = b - 1,024: q = s[7:6], g = s[5:1], h = s[0]
     - half *h* of scale word *g* of partition *q*
     - half *h* of scale word *g* of partition *q* + 4

Weight row *r* of partition *p* holds K positions 4r to 4r+3 for the
partition's eight columns. Column *n* = 8p + c, and the weight of K position
4r + i for that column is in bits 32i + 4c + 3 : 32i + 4c of the row. Scale word
*g* holds group *g* (0 to 31). Column *c* of the partition is in bits
32c + 31 : 32c of the word: the FP16 scale in 15:0, the zero-point in 19:16, and
bits 31:20 unused. Half 0 is bits 127:0 of the word.

A tile goes into the load buffer, which starts as buffer 0. The beat with index
1,279 completes the load: that buffer becomes loaded and the load buffer
changes to the other one. ``wt_ready`` is low while the load buffer is loaded,
and a load into the buffer that rows are reading waits for that buffer to be
freed. ``wt_ready`` is a register. Whenever the other buffer is loaded,
``wt_ready`` is low at the second edge after beat 1,278 is taken, and at every
second edge after that until beat 1,279 is taken. A released buffer becomes
free five edges after the broadcast register takes the tile-end row's last
beat, after the partitions' last reads of it.

Rows
~~~~

A row is a sequence of activation beats that ends with ``act_last``. Beat *j*
of a row carries K positions 4j to 4j+3. The row's length K must be a multiple
of the group size and at most 1,024. The format and group size are taken from
the configuration register as it stands in the cycle after the row's first
beat is taken at the port, and hold for the whole row.
Group *g* of the row is beats g*G/4 to (g+1)*G/4 - 1, beat *j* reads weight row
*j* of the compute buffer, and group *g* uses scale word *g*.

The activation port register is followed by a skid buffer of two beats, and
``act_ready`` is a register that is high only while the skid buffer has room
for the beat that the port register may hold and for the beat that may arrive
next, so at most two beats wait. No pin feeds any logic but its port register.
The compute buffer starts as buffer 0. A row's first beat leaves the skid
buffer for the unpacker only when the compute buffer is loaded and fewer than
two rows are in flight; the beats behind it wait in the skid buffer. A row is
in flight from the edge at which its first beat leaves the skid buffer until
its last result beat is taken on the result stream. With no wait the skid
buffer is passed in the same cycle, so a beat taken at edge 0 is in the unpack
register at edge 1. A row with ``act_tile_end`` set on its last beat releases
the compute buffer: the next row reads the other buffer, and the released one
becomes free for a load once the row's last weight and scale reads are done.

The delay line holds one group. A group starts to leave once its
last beat has entered, whatever gaps the input had, and it drains with no
further input. There are no stalls at group boundaries. With a loaded tile, a
free result slot and ``res_ready`` high, a row of 256 beats is accepted in 256
consecutive cycles, and rows follow with no gap.

Results
~~~~~~~

A row gives 32 result beats. Beat *b* carries column 2b in bits 31:0 and column
2b+1 in bits 63:32, and ``res_last`` is set on beat 31. Rows leave in the order
they arrived. ``res_valid``, ``res_data`` and ``res_last`` come from the result
port register, which holds its beat until it is taken. ``res_ready`` is that
register's enable and the read enable of the collector queue behind it, so it
is the one pin that reaches logic other than a port register; its registered
copy counts rows.

Latency
~~~~~~~

For a well-formed row from an idle block (no earlier row in flight,
``res_ready`` high), if the row's
last activation beat is taken at edge 0, ``res_valid`` of its first result beat
is first high after edge 37 + G/4: edge 45 for groups of 32, 53 for 64 and 69
for 128. This is the read latency of the 256x128 design seen at the ports, and
the rebanked buffer keeps it. The pipeline stages that give it are listed in
the plan.

The delay line passes one beat a cycle, so a row that follows another with no
idle cycle at the port keeps the lag of the largest group size since the line
last ran empty. After a row with groups of 128, a row with groups of 32 that
follows without a gap gives its first result 69 edges after its last beat, not
45, unless the earlier row's results still hold the port. Each cycle without an
activation beat takes one cycle off that lag, down to the row's own 37 + G/4.
Results and their order do not depend on it.

Malformed streams
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Input
     - Outcome
   * - ``wt_last`` on a beat other than 1,279
     - the beat is taken as its index says, and STATUS.wt_early is set
   * - no ``wt_last`` on beat 1,279
     - the load completes all the same, and STATUS.wt_missing is set
   * - a row longer than 256 beats
     - its 256th beat ends the row as if ``act_last`` were set, and
       STATUS.row_long is set; ``act_tile_end`` on that beat is ignored, and
       the next beat starts a new row, which takes CONFIG again
   * - ``act_last`` inside a group
     - that group ends with that beat and is computed from the beats it has
       (E, S and the partials over those beats, scale word *g* as usual), and
       STATUS.group_short is set
   * - ``act_tile_end`` without ``act_last``
     - ignored
   * - a row while no tile is loaded
     - its first beat waits (``act_ready`` low)
   * - a tile load while no buffer is free
     - its first beat waits (``wt_ready`` low)

Registers
---------

The registers live in the core domain, reset with ``rst_n``, and are reached
through the ring. Data is 32 bits and unused bits read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0x0
     - CONFIG
     - read, write
     - 1:0 format (0 BF16, 1 E4M3, 2 and 3 E5M2); 3:2 group size (0 is 32,
       1 is 64, 2 and 3 are 128)
     - 0
   * - 0x1
     - STATUS
     - read; write 1 to clear bits 3:0 and 8
     - 0 wt_early, 1 wt_missing, 2 row_long, 3 group_short (all sticky);
       4 buffer 0 loaded, 5 buffer 1 loaded, 6 compute buffer, 7 load buffer;
       8 nonfinite (sticky)
     - 0
   * - 0x2
     - ROWS
     - read
     - rows whose last result beat has been taken, modulo 2^32
     - 0
   * - 0x3
     - ID
     - read
     - 0x4D585502
     - 0x4D585502
   * - 0x4
     - SCRATCH
     - read, write
     - 31:0
     - 0

Any other address reads 0 and ignores writes. When a STATUS bit is set by an
event in the same cycle as a write clears it, the bit is set. ROWS counts a
row one edge after its last result beat is taken.

STATUS.nonfinite is set one edge after a result beat is taken if either FP32
value of that beat has an exponent field of 255 (an infinity or a NaN), at the
same edge at which ROWS would count a row. A beat that waits on the port with
``res_ready`` low sets nothing until it is taken. The bit tells software that
a row produced an infinity or a NaN without the row being read.

The table gives release 1.2. Release 1.1 differs only in two places: its ID
reads 0x4D585501, and STATUS bit 8 always reads 0 and ignores writes.

Short groups
------------

The rescale unit of a partition takes eight cycles for a group. A group that
``act_last`` cuts to fewer than eight beats is held at the delay line's exit,
so that group ends leave the broadcast register at least eight cycles apart.
Rows of well-formed streams (groups of 32 or more) never meet this hold.

The ring
--------

The ring connects the 48 tiles of the accelerator in a daisy chain on
``ring_clk``. A packet is the set of ``ring_*`` fields with ``valid`` high for
one ring cycle. The ring master sends one packet at a time and waits for it to
come back. Every tile passes a packet on one ring cycle after it takes it.

- A packet with ``done`` = 1, or with ``hop`` other than 0, is passed on, with
  ``hop`` reduced by one when ``done`` = 0.
- A packet with ``done`` = 0 and ``hop`` = 0 is for this tile. The tile takes
  it off the ring and makes the access in the core domain. When the access is
  done, the tile sends the packet on with ``done`` = 1, ``hop`` = 0 and
  ``data`` holding the register's contents (for a read) or the write's own 32
  data bits (for a write, at any address), within eight ring cycles of taking
  it when the core is out of reset. An access held open by a core reset is
  answered within eight ring cycles of the reset's end. A passing packet never
  waits. A response due in the same ring cycle goes out in the next ring cycle
  with no packet to pass, and its bound grows by the cycles it waited.
- A packet for this tile that arrives while an earlier access is still open is
  passed on unchanged, so it comes back with ``done`` = 0.

Each access crosses to the core as a four-phase request and acknowledge, with
the request low at rest. The ring domain holds only the ring stage and the
transfer word.

Resets
------

Both resets are active low and asynchronous at the pins, and each is
synchronised in its own domain by two flip-flops. Edges are counted from the
first rising edge of the domain's clock after the pin falls, which is edge 1.
The internal reset is asserted just after edge 2 and released just after the
second edge after the pin rises, so the logic is in reset at edge 3 and every
later edge up to and including that one, and runs from the next. ``rst_n`` must
stay low for at least eight ``clk`` cycles, and ``ring_rst_n`` for at least
four ``ring_clk`` cycles. At power-up the ring's reset must act, with
``ring_clk`` running, before the core's reset ends. Until then the ring's
power-up state can make one register access. With ``scan_mode`` and ``scan_en``
both 1 (shift) both internal resets are inactive. With ``scan_mode`` 1 and
``scan_en`` 0 (capture) each internal reset follows its synchroniser's second
stage, as in functional use: a reset pin held low in capture resets the domain,
and a pattern that loads the synchroniser's second stage with 0 asserts the
reset for the capture edge.

The stream handshakes close as soon as the internal reset is asserted, so no
port takes a transfer at an edge at which the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Edge after ``rst_n`` falls
     - Weight or activation beat offered
     - Result beat on the port
   * - 1, 2
     - taken by the port register, then cleared by the reset with the rest of
       its tile or row
     - taken, and complete; the rest of its row is not sent
   * - 3 up to the second edge after ``rst_n`` rises
     - not taken: ``wt_ready`` and ``act_ready`` are 0
     - none: ``res_valid`` is 0
   * - from the third edge after the rise
     - not taken until the port's ready rises, at least five edges after the
       rise
     - none until a new row's first result

The source must therefore send again every tile and row that was not complete
before edge 3, and rows that had not been sent whole are lost.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` alone
     - The streams, the delay line, both weight buffers (free), the result
       buffers, the status bits and CONFIG, ROWS and SCRATCH are cleared.
       ``wt_ready``, ``act_ready`` and ``res_valid`` are 0 from edge 3 until
       at least five edges after ``rst_n`` rises, as in the table above. The
       ring keeps running. A ring access that is open is made after the reset
       ends, on the reset registers, and its response is sent then. An access
       that the core had already made before the reset keeps its answer,
       because the acknowledge and the read data are held through the reset.
   * - ``ring_rst_n`` alone
     - The ring stage and the transfer word are cleared, and an open access is
       dropped with no response. A write whose request had already reached the
       core has been made, and one that had not is never made. The core keeps
       its registers and its traffic. ``ring_out_valid`` is 0 from edge 3
       (of ``ring_clk``) to the second edge after the rise, and a packet
       presented at a ring edge from the first after the fall to the second
       after the rise is lost, since the ring has no ready. A packet presented
       at the third edge after the rise is served.
   * - both
     - as each alone

Partition ports
---------------

``mxu_part`` is hardened once and placed eight times. The top drives every
partition input from the channel stage of its half, and every partition output
goes to that stage. Each port below has the partition's own register behind
it, except the clock, reset and scan ports.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - the partition's scan chains
   * - ``wl_valid``
     - in
     - 1
     - a weight row or scale half for this partition
   * - ``wl_scale``
     - in
     - 1
     - 0: weight row; 1: scale half
   * - ``wl_buf``
     - in
     - 1
     - buffer written
   * - ``wl_addr``
     - in
     - 8
     - weight row *r*, or {00, g[4:0], h} for a scale half
   * - ``wl_data``
     - in
     - 128
     - the row or the half
   * - ``bc_valid``
     - in
     - 1
     - a broadcast beat
   * - ``bc_act``
     - in
     - 48
     - four aligned activations, element *i* in bits 12i+11:12i
   * - ``bc_exp``
     - in
     - 8
     - group exponent *E*
   * - ``bc_gsum``
     - in
     - 19
     - group sum *S*, valid on the group's last beat
   * - ``bc_group_last``, ``bc_row_last``, ``bc_tile_end``, ``bc_special``
     - in
     - 1 each
     - last beat of a group, of a row, of a tile's last row; the group is
       special (valid on the group's last beat)
   * - ``pr_valid``
     - out
     - 1
     - the result buffer holds a complete row
   * - ``pr_rd``, ``pr_pair``, ``pr_release``
     - in
     - 1, 2, 1
     - read columns 2*pair and 2*pair+1 of the oldest row; with
       ``pr_release``, free that row after this read
   * - ``pr_data``
     - out
     - 64
     - the columns read, even column in bits 31:0

The partition counts beats and groups itself, reads buffer 0 first and changes
buffer after the last beat of a row with ``bc_tile_end``. Its timing at the
ports, with P the edge at which its input register takes the row's last beat:

- ``pr_valid`` rises at edge P + 23.
- A read taken by the port register at edge Q shows ``pr_data`` from edge Q + 1,
  and a release with it lowers ``pr_valid`` at edge Q + 1 unless the second row
  is also complete.
- The result buffer holds two rows. A third row must not finish before one is
  released, and the top's issue rule sees to that.
