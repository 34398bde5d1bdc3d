Hold-repair recovery at both levels
===================================

Run: a clean clone of commit 0eec152, with six layout threads, an empty
``HOME``, ``make signoff SIGNOFF_FLAGS=--record``: both levels from the
checkout to GDS, the project's checks, flat timing, the SRAM paths, the delay
cells, then ``signoff run`` on each level with ``--record`` and the IR split.
It took 59.6 minutes: 21.5 to the prerequisites, 8.8 for the partition's
sign-off and 29.1 for the top's. The reports of the clock change's review (``make sram-paths`` with
each macro's lead, ``make port-clock-paths``, ``make part-input-arrivals``) and
``make hold-cells`` were then run in the same clone with the scripts of
commit d666376, which changed no design file.

The baseline is release 1.0 as built by run 08 (a clean clone of 1ce5f47),
counted with ``scripts/delay_cells.py`` of this job and sign-off's power
report of run 08.

Verdicts
--------

::

    SIGNOFF PASS mxu_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mxu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    VDD        0.406%     2.052%   2.458%   3.0%  pass
    VSS        0.472%     2.074%   2.546%   3.0%  pass
    IR SPLIT PASS
    block: 8 x 1575 + 4159 = 16759 delay cells

Baseline and result
-------------------

Delay cells by class (``make hold-cells``), with their share of the level's
logic power from the sign-off power report (estimates):

.. list-table::
   :header-rows: 1

   * - Class
     - Partition, 1.0
     - Partition, 1.1
     - Top, 1.0
     - Top, 1.1
   * - SRAM inputs
     - 1,530 (126.6 um2, 3.73%)
     - 394 (28.7 um2, 1.15%)
     -
     -
   * - partition inputs
     - 845 (75.3 um2, 2.88%)
     - 363 (29.3 um2, 0.59%)
     -
     -
   * - top inputs (``wt``, ``act``, ``res``)
     -
     -
     - 978 (81.7 um2, 1.79%)
     - 703 (52.2 um2, 1.48%)
   * - ring inputs
     -
     -
     - 223 (21.1 um2, 0.00%)
     - 203 (19.3 um2, 0.00%)
   * - test inputs
     - 1
     - 1
     - 8
     - 4
   * - core scan links
     - 955 (72.3 um2, 0.54%)
     - 273 (16.2 um2, 0.11%)
     - 931 (64.3 um2, 0.05%)
     - 805 (52.9 um2, 0.11%)
   * - ring scan links
     -
     -
     - 1,751 (169.9 um2, 0.01%)
     - 1,626 (161.9 um2, 0.01%)
   * - other functional paths
     - 723 (54.9 um2, 0.58%)
     - 495 (29.0 um2, 0.30%)
     - 888 (76.4 um2, 0.15%)
     - 701 (64.4 um2, 0.37%)
   * - more than one
     - 291 (24.4 um2, 0.86%)
     - 49 (3.7 um2, 0.24%)
     - 90 (7.7 um2, 0.00%)
     - 117 (10.3 um2, 0.01%)
   * - all
     - 4,345 (353.6 um2, 8.59%)
     - 1,575 (106.9 um2, 2.39%)
     - 4,869 (421.7 um2, 2.00%)
     - 4,159 (361.2 um2, 1.97%)

The percentages are each class's share of the level's logic power (6.441 and
6.161 mW in the partition, 8.547 and 7.855 mW at the top), from sign-off's
power report of run 08 and run 09. The partition's delay cells were 553 uW in
release 1.0 and are 147 uW now.

Block: 8 x 4,345 + 4,869 = 39,629 delay cells in release 1.0, 8 x 1,575 + 4,159 = 16,759 in
release 1.1, 42.3% of the baseline.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Partition, 1.0
     - Partition, 1.1
     - Top, 1.0
     - Top, 1.1
   * - placed cells
     - 17,914
     - 15,106
     - 20,272
     - 19,884
   * - cell area (um2)
     - 2,681.7
     - 2,426.8
     - 3,264.8
     - 3,196.7
   * - logic power (mW, estimate)
     - 6.441
     - 6.161
     - 8.547
     - 7.855
   * - worst setup, SS (ps)
     - +67.9
     - +84.8
     - +54.8
     - +66.9
   * - worst hold, FF (ps)
     - +11.3
     - +10.3
     - +9.8
     - +9.7

The job's targets: the block's delay cells at most half the baseline
(met, 42.3%); cell area and logic power of each level below release 1.0's
(met at both levels); the hold repair margins of 10 ps and 12 ps kept, flat hold at FF
positive in both modes (met: flat hold at FF +10.4 ps in func and in shift), and every figure of the README's table
still meeting its target (met, see the README).

Causes
------

**SRAM inputs.** Run 08's partition at FF, a write-data path before this job::

    107.8 ^ load_data[37]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    151.7 v load_data[37]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    195.5 ^ hold1670/Y (BUFx2_ASAP7_75t_L)
    210.4 ^ hold1671/Y (BUFx2_ASAP7_75t_L)
    117.0 ^ ...g_depth[0].g_half[0].u_sram.u_macro/clk (fakeram7_128x64)
     77.5   library hold time
     21.0   slack (MET)

The SRAM was clocked 9 ps after the register that launched its data, and the
77.5 ps hold time counts from the SRAM's clock. The SRAMs now lead the
registers' mean (the plan's "SRAM clock"). Routed, with the lead (``w.`` for
``u_weight_store.``):

::

    corner slow
    read_setup      733.8 ps  w.g_buffer[0].g_depth[0].g_half[1].u_sram.u_macro/rd_out[0] -> u_weight_store.read_data[64]$_DFF_P_/D
    read_hold        52.6 ps  u_scale_store.u_sram.u_macro/rd_out[239] -> u_scale_store.scale_word[155]$_DFF_P_/D
    write_setup     661.7 ps  read_valid$_SDFF_PP0_/QN -> w.g_buffer[1].g_depth[1].g_half[0].u_sram.u_macro/addr_in[6]
    write_hold       91.6 ps  load_data[100]$_DFF_P_/QN -> w.g_buffer[1].g_depth[1].g_half[1].u_sram.u_macro/wd_in[36]
    registers' mean clock arrival 195.0 ps
    macro                                                   clock     lead  read_hold write_hold
    u_scale_store.u_sram.u_macro                            131.7     63.4       52.6       91.8
    w.g_buffer[0].g_depth[0].g_half[0].u_sram.u_macro       139.9     55.1      142.1      133.7
    w.g_buffer[0].g_depth[0].g_half[1].u_sram.u_macro       126.3     68.8      134.5      119.3
    w.g_buffer[0].g_depth[1].g_half[0].u_sram.u_macro       132.2     62.8      131.1      139.3
    w.g_buffer[0].g_depth[1].g_half[1].u_sram.u_macro       113.7     81.3      120.6      136.1
    w.g_buffer[1].g_depth[0].g_half[0].u_sram.u_macro       144.9     50.1       92.9      139.1
    w.g_buffer[1].g_depth[0].g_half[1].u_sram.u_macro       121.6     73.4       80.7       97.6
    w.g_buffer[1].g_depth[1].g_half[0].u_sram.u_macro       144.4     50.6       88.1      124.0
    w.g_buffer[1].g_depth[1].g_half[1].u_sram.u_macro       119.5     75.5       77.7       91.6

    corner fast
    read_setup      800.1 ps  w.g_buffer[0].g_depth[0].g_half[1].u_sram.u_macro/rd_out[0] -> u_weight_store.read_data[64]$_DFF_P_/D
    read_hold        82.7 ps  u_scale_store.u_sram.u_macro/rd_out[110] -> u_scale_store.scale_word[74]$_DFF_P_/D
    write_setup     897.8 ps  load_data[97]$_DFF_P_/QN -> w.g_buffer[0].g_depth[1].g_half[1].u_sram.u_macro/wd_in[33]
    write_hold       19.5 ps  u_scale_store.word_data[128]$_DFF_P_/QN -> u_scale_store.u_sram.u_macro/wd_in[200]
    registers' mean clock arrival 117.3 ps
    macro                                                   clock     lead  read_hold write_hold
    u_scale_store.u_sram.u_macro                             74.5     42.8       82.7       19.5
    w.g_buffer[0].g_depth[0].g_half[0].u_sram.u_macro        92.6     24.7      143.9       26.6
    w.g_buffer[0].g_depth[0].g_half[1].u_sram.u_macro        83.0     34.3      137.8       24.9
    w.g_buffer[0].g_depth[1].g_half[0].u_sram.u_macro        85.9     31.4      136.4       29.9
    w.g_buffer[0].g_depth[1].g_half[1].u_sram.u_macro        70.0     47.3      125.9       42.4
    w.g_buffer[1].g_depth[0].g_half[0].u_sram.u_macro        95.9     21.4      118.7       26.9
    w.g_buffer[1].g_depth[0].g_half[1].u_sram.u_macro        77.7     39.6      105.9       21.0
    w.g_buffer[1].g_depth[1].g_half[0].u_sram.u_macro        95.7     21.5      115.7       20.0
    w.g_buffer[1].g_depth[1].g_half[1].u_sram.u_macro        74.6     42.7      103.8       20.0

**SRAM check arcs.** Sign-off names the corner to the constraints, so a
factor for each corner could be applied. The kit's DFFHQNx1 hold tables give
FF/TT ratios from -20.9 to 124.2 on the rising data edge and 0.539 to 1.363
on the falling one, so no factor below 1 follows for FF, and the bound of
1.55 stands at every corner.

**Partition inputs.** Run 08's partition at FF::

    102.5   input external delay (reference register u_accumulate.stage1_small[21])
    113.9 v input195/Y (BUFx2_ASAP7_75t_L)
    ...   four more hold buffers
    126.8 ^ load_data[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     25.7   slack (MET)

The port register was clocked 24 ps after the reference, and the input was
assumed to change right at it. ``make part-input-arrivals`` on run 08's
layouts measured the earliest change at 17.7 ps (``bc_gsum[7]`` of
``u_part3``), and the budget is now 5 ps (the plan's "Port budgets"). On this
run's layouts it reads:

::

    partition inputs: earliest data arrival at the top's driver less the partition registers' mean clock arrival, ps
    partition  corner   port     earliest  pin
    u_part6    slow     bc           13.8  u_part6/bc_gsum[15]
    u_part6    slow     pr           16.5  u_part6/pr_rd
    u_part2    slow     rst          47.1  u_part2/rst_n
    u_part6    slow     wl           29.2  u_part6/wl_valid
    u_part3    slow     scan         -9.8  u_part3/scan_in[3]
    u_part6    fast     bc            0.3  u_part6/bc_gsum[15]
    u_part6    fast     pr           -2.8  u_part6/pr_rd
    u_part2    fast     rst          15.9  u_part2/rst_n
    u_part6    fast     wl           10.7  u_part6/wl_valid
    u_part4    fast     scan         -6.9  u_part4/scan_in[3]

The earliest change now lies below the 5 ps budget at two interfaces, at the
top's driver. The top's hold repair against the partition's views covers it,
and flat hold across the boundary reads +19.4 ps (func) and +18.8 ps (shift)
at FF; the plan's "Port budgets" takes this up.

**Core scan links.** In the partition, with chains by location, links crossed
gated branches. Grouping the chains by gate took the partition's scan links
from 551 delay cells to 52 behind the tree. The remaining links sit at the
margin, a link inside one branch at FF::

    101.7 ^ u_results.g_entry[0].entry_data[200]$_DFF_P_/CLK
    132.8 v u_results.g_entry[0].entry_data[200]$_DFF_P_/QN
    125.1 ^ u_results.g_entry[0].entry_data[197]$_DFF_P_/CLK
      8.0   clock uncertainty
    -16.6   clock reconvergence pessimism
      6.4   library hold time
    146.3   data arrival time, after one HB1xp67 of 13.4 ps
     23.4   slack (MET)

Without the HB1 the link holds 10.0 ps, the margin itself.

**The top's input ports.** Run 08's top at FF::

    352.4   input external delay (reference register)
    446.6 v u_wt_port.beat_data[7]$_DFF_P_/D, after HB1, HB4 and HB3
    406.4 ^ u_wt_port.beat_data[7]$_DFF_P_/CLK
     26.1   slack (MET)

The port registers are now clocked ahead of the mean (the plan's "Clocks,
resets and modes"). ``make port-clock-paths`` on this run:

::

    func slow, registers' mean clock arrival 597.5 ps
    gate                              flops earliest   latest     mean   hold_in  hold_out    enable
    u_wt_port.u_data_gate.u_icg         256    550.0    555.8    553.2      36.4      36.4     590.5
    u_act_port.u_data_gate.u_icg         64    560.2    561.7    561.2      45.0      44.5     696.5
    func fast, registers' mean clock arrival 359.9 ps
    gate                              flops earliest   latest     mean   hold_in  hold_out    enable
    u_wt_port.u_data_gate.u_icg         256    330.8    336.8    334.0      12.0      12.6     869.4
    u_act_port.u_data_gate.u_icg         64    342.0    343.4    342.9      16.3      16.3     939.4

Sign-off's port-register check of the top: at most 48.3 ps from the mean at
SS (``u_wt_port.beat_data[145]``), against 62.5 ps.

**Ring.** The ring's scan links, its input and output ports and its enabled
registers' hold loops all meet the 300 ps hold uncertainty of ``ring_clk``,
which the specification sets. A loop of run 08's top at FF::

    5186.3 v u_ring_node.word_address[0]$_DFFE_NP_/CLK (SDFLx1_ASAP7_75t_SL)
    5213.2 v u_ring_node.word_address[0]$_DFFE_NP_/CLK, capture
      30.0   slack (MET), after seven delay cells

The plan's section "Hold repair" gives why the chain's structure stays.

Both levels route clean: the sign-off DRC and the router report no violation,
the electrical check meets every limit (worst slew in the partition 270 ps on
a hold buffer, against 320 ps), global routing leaves 1 track of overflow in
the partition and 695 tracks on 588 gcell edges at the top's channel stages,
all of them with free tracks, and detailed routing clears them. The mutants
of both levels gave the same result as in run 07, since the RTL and the
testbench did not change. The layout pictures were made again from this run.

What failed or was dropped
--------------------------

Each of these was judged on working builds of this job, through the flow's
own reports at the tree, at global route and on the routed level; none was
run through sign-off.


- SRAM clocks fed from the clock port's net or the root's output with the
  SRAM's buffer beside the SRAM: the long wire loaded the root, every
  register's clock moved about 40 ps later at FF, and the lead was apparent
  only. The driver now stands beside the tree's buffer.
- Estimates that follow the extraction rules in the partition, as at the top:
  2,198 delay cells against 1,891, and setup 10 ps worse. Dropped.
- Chains ordered by their branches' clock arrival behind the tree, at both
  levels: 37 scan-link cells instead of 50 behind the partition's tree, but
  278 against 273 once routed, and the top's setup fell from +54.2 to
  +33.4 ps. Dropped.
- Hold repaired on the extracted wires only, not behind the tree: 1,425
  delay cells in the partition against 1,575, but the top's weight inputs
  rose from 563 to 723 and its setup fell to +39.3 ps, and the routed ECO
  takes the bulk of the repair. Not taken.
- A lead of 50 ps at FF with a bound of 100 ps at SS: read hold at SS fell to
  53.5 ps on the scale SRAM. The bound is now 75 ps.

Not done: the ring's scan chain and registers keep their structure (the
plan's "Hold repair"), and the top's partition-output paths into the south
channel stages keep delay cells that the routed timing shows with over 60 ps
of hold at FF, inserted behind the tree on estimates.
