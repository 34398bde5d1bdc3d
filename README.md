# Wavelet-MXU

Wavelet-MXU is a weight-only-quantized GEMM tile for ASAP7 at 800 MHz. It
multiplies rows of BF16, E4M3 or E5M2 activations by int4 weights with an FP16
scale and a 4-bit zero-point per group of 32, 64 or 128, and accumulates in
FP32: 64 results for every row of up to 1,024 activations, one row every 256
cycles. The top, `mxu_top`, holds the activation unpacker, the one-group delay
line with its exponent search and alignment, the broadcast, the weight
distributor, the result collector and the register ring. It places eight
hardened copies of one partition, `mxu_part`, each with its own rebanked
weight buffers (eight 128x64 SRAMs) and a 64x256 scale SRAM.

![The routed top](runs/mxu_top.png)

*The routed top `mxu_top` (918.54 x 153.09 um, wires left out): eight
partitions in one row around the centre region, with the north and south
channels (run 06). The routed partition is in
[runs/mxu_part.png](runs/mxu_part.png) (run 06).*

## Status

The design is signed off. `make signoff`, run unchanged from a clean clone
of commit 560c465, built both levels to GDS, passed every project check in
its recipe (targets of the placed and routed layouts, scan shift, four-state
reset, flat timing, IR split) and gave SIGNOFF PASS for the partition
(29 checks) and the top (30 checks, DRC, LVS and the levels check among them)
in 86 minutes (run 06). The partition was rebuilt byte-equal to its earlier
database; the top was rebuilt for the reset fix of the second design review.
`signoff/pending` is empty.

The figures below come from run 06 unless a run is named. Power and IR drop,
and the SRAM paths' timing, rest on the typical-only SRAM views and are
estimates.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, SS 0.63 V 100 C, 5% OCV | 1.25 ns, 30 ps setup and 8 ps hold uncertainty | partition: setup +74.8 ps, hold +11.6 ps (FF); top: setup +48.8 ps, hold +9.3 ps (FF) | 06 |
| Flat timing across both levels | met | func: setup +88.5 ps (SS), hold +9.4 ps (FF); shift: hold +9.4 ps (FF) | 06 |
| Ring clock | 10 ns, 300 ps uncertainty | met in both modes at every corner (sign-off slack check) | 06 |
| Throughput | 256 cycles a 1,024-deep row | 256 (`FIGURE sweep_cycles`) | bench, workload |
| Results a row | 48 or more | 64 | bench, workload |
| Read latency, last activation to first result | fixed, kept from the 256x128 design | 45, 53, 69 cycles at groups of 32, 64, 128, from an idle block | bench, workload |
| Outline | 6:1 | 918.54 x 153.09 um, 6.000:1 | 06 |
| Utilisation | 52% partition, 58% top logic to start | partition 52.4% placed, 55.0% routed; centre 66.4% routed (band 50-70%) | 02, 06 |
| Channels | at most 12 um | 11.86 and 11.90 um, gaps 6.17 um | check-top |
| Layers | partition M1-M6, top M1-M7, M8-M9 power | partition M1-M6; top signals M1-M7, M8 and M9 power only | 02, 06 |
| Vt mix | SLVT at most 35% | partition 8.0%, top 4.3%, both levels 7.5% | check-top-routed |
| Scan | full scan, chains of at most 300 | 16 chains of 198 a partition, 21 at the top (longest 230); shift simulation of the routed netlists passes | 06 |
| Broadcast latency | at most 3 cycles | 2 cycles to every partition | check-top |
| Static IR drop | 3% a rail: 0.5% partition, 2.5% top | VDD 0.406% + 2.06%, VSS 0.371% + 2.08% (`make ir-split`); estimates | 05, 06 |
| Power | | partition 38.5 mW, top with its partitions 315.8 mW (estimates) | 06 |
| SRAM area per partition | 4,440 to 4,450 um2 | 4,445.3 um2 | sign-off |
| Cells | 26,000 a partition, 15,000 top (planned) | 16,712 a partition and 19,667 at the top, routed; 153,363 in all | 03, 06 |

The second review of the plan gave five cases, entered in
`doc/design_review.rst`: one was fixed (the resets in scan capture), and the
other four were already handled and now have directed tests.

Known weaknesses, none of which fails a check: the top still holds 4,647
delay cells, most on the ring's scan links, which need about 270 ps each
against the ring's 300 ps hold uncertainty; its hold repair uses the HB
delay cells although the platform's general dont-use list bars them; its
worst setup path runs from `scan_en`, whose 100 ps input budget is the
project's own choice; and the weight stream's beat order is stated in the
specification but has not been confirmed against the weight-fetch unit,
which lies outside this block.

## Using it

The project needs the installed `signoff` command (the sign-off), the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator and
Python 3 with pytest.

- `make test` is the test command that CI runs: the model's checks, the
  scale store's unit testbench, the IR split check on its bad inputs, the
  sign-off command's function checks at both levels (design, bench,
  mutants), the four-state reset simulation, the partition's flow through
  global placement with its equivalence and target checks, and the early
  sign-off checks of both levels.
- `make signoff` builds both levels from the checkout to GDS, runs the
  project's checks (targets of the placed and routed layouts, scan shift,
  four-state reset, flat timing), the sign-off command on each level and the
  IR split. It takes about 90 minutes on this machine, most of it in the
  top's DRC.
- `make handoff` collects GDS, LEF, Liberty (three corners), netlist, SPEF and
  constraints of both levels in `build/handoff`.
- `make finish-part gds-part views-part` builds the routed partition, its GDS
  and its views; `make gds-top views-top` does the same for the top.
- `make check-part check-top check-top-routed` hold both levels to the
  floorplan and scan targets.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | the interface specification, the plan and the design review |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the SRAM models |
| `model/` | the bit-exact reference model and the case generator |
| `tb/`, `tests/` | the top-level testbench, its cases and the project's own checks |
| `constraints/` | the SDC of each level, by clock and interface |
| `flow/` | the Tcl flow library and each level's setup, floorplan, clock and ECO files |
| `tools/` | everything that names a tool |
| `signoff/`, `designs/` | the sign-off configurations and the locked limits |
| `runs/` | the run table, run records and layout pictures |
