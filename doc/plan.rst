Wavelet-MXU plan
================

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
