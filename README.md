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
channels (run 07). The routed partition is in
[runs/mxu_part.png](runs/mxu_part.png) (run 07).*

## Status

Release 1.0. The design is signed off: the prerequisites of `make signoff`
and the sign-off command, run from a clean clone of commit c021471, built both
levels to GDS, passed every project check in the recipe (targets of the
placed and routed layouts, scan shift, four-state reset, flat timing, IR
split) and gave SIGNOFF PASS for the partition (28 checks) and the top
(29 checks, DRC, LVS and the levels check among them) in 58 minutes (run 07).
`signoff/pending` is empty. The hand-off set of both levels builds with
`make handoff` and reads back in a plain timer session. The release run,
`make signoff SIGNOFF_FLAGS=--release` and then `make handoff` from a clean
clone of the release commit 1ce5f47 (tag `v1.0`), gave SIGNOFF PASS at both
levels under the release bars (29 and 30 checks), every figure equal to run
07's, and the hand-off set in 64.5 minutes
([runs/08_release.rst](runs/08_release.rst)). Later commits change only the
documents, the run records and CI's package installation.

Release 1.0 holds the RTL and its testbench, the constraints of both modes,
the flow to GDS, the sign-off configurations, the hand-off set of both levels
(GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, standalone SDC of each
mode and corner), and the [integration notes](doc/integration.rst) with the
note on the rebanked memories. It does not hold a confirmation of the weight
stream's beat order by the weight-fetch unit, SRAM views other than the kit's
typical ones, or test patterns.

The figures below come from run 07 unless a run is named. Power, IR drop, the
SRAM paths' timing and the macro area rest on the typical-only SRAM views and
are estimates.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, SS 0.63 V 100 C, 5% OCV | 1.25 ns, 30 ps setup and 8 ps hold uncertainty | partition: setup +67.9 ps, hold +11.3 ps (FF); top: setup +54.8 ps, hold +9.8 ps (FF) | 07 |
| Flat timing across both levels | met | func: setup +41.0 ps (SS), hold +4.0 ps (FF); shift: hold +8.2 ps (FF) | 07 |
| Ring clock | 10 ns, 300 ps uncertainty | setup +3,777.8 ps (func), hold +10.7 ps (FF) | 07 |
| Modes | func and shift signed off | `scan_en` and `scan_mode` 0 in func and 1 in shift by case analysis, at both levels | 07 |
| Throughput | 256 cycles a 1,024-deep row | 256 (`FIGURE sweep_cycles`) | bench, workload |
| Results a row | 48 or more | 64 | bench, workload |
| Read latency, last activation to first result | fixed, kept from the 256x128 design | 45, 53, 69 cycles at groups of 32, 64, 128, from an idle block | bench, workload |
| Ports in reset | no transfer while the logic behind a port is in reset | none taken, with beats offered at every edge of each reset | bench, core_reset, ring_reset |
| Outline | 6:1; at most 13,400 um2 partition, 140,700 um2 top | 918.54 x 153.09 um, 6.000:1, 140,619 um2; partition 103.46 x 129.33 um, 13,381 um2 | 07 |
| Utilisation | 52% partition, 58% top logic to start | partition 52.7% placed, 55.7% routed; centre 67.2% routed (band 50-70%) | 07 |
| Channels | at most 12 um | 11.86 and 11.90 um, gaps 6.17 um between partitions | check-top |
| Layers | partition M1-M6, top M1-M7, M8-M9 power | partition M1-M6; top signals M1-M7, M8 and M9 power only | 07 |
| Vt mix | SLVT at most 35% | partition 9.8%, top 4.4%, both levels 9.1% | check-top-routed |
| Scan | full scan, chains of at most 300 | 16 chains of 198 at most a partition, 21 at the top (longest 230); shift simulation of the routed netlists passes | 07 |
| Broadcast latency | at most 3 cycles | 2 cycles to every partition | check-top |
| Static IR drop | 3% a rail: 0.5% partition, 2.5% top | VDD 0.406% + 2.066%, VSS 0.371% + 2.089% (`make ir-split`); estimates | 07 |
| Power | | partition 38.6 mW, top with its partitions 317.4 mW (estimates) | 07 |
| SRAM area per partition | 4,440 to 4,450 um2 | 4,445.3 um2 | 07 |
| SRAM read path | one cycle, macro to read register | +653.4 ps (SS), +764.1 ps (FF) under the derived derates (estimates) | 07 |
| Cells | planned 26,000 a partition and 15,000 top; after the first synthesis about 18,000 and 20,000 routed, since the lookup-table products are small and the top's hold repair adds about 5,000 delay cells | 17,914 a partition and 20,272 at the top (4,869 delay cells), routed; 163,584 in all | 07 |

The review of the signed-off block gave seven findings, entered in
`doc/design_review.rst` (C1 to C7): the functional mode now holds the test
enables at 0 at both levels, the SRAM derates come from the kit's corner
spread, the top's exceptions are accounted for in the plan, the delay cells
are counted by cause, the stream ports close as soon as a reset is asserted
(an RTL change), CI runs coverage, and the scan shift and the unit testbench
run in the team's simulator.

Known weaknesses, none of which fails a check: the top holds 4,869 delay
cells, 1,751 of them on the ring's scan links, which need about 270 ps each
against the ring's 300 ps hold uncertainty; its hold repair uses the HB
delay cells although the platform's general dont-use list bars them (the
plan gives the checks that show no harm); flat hold at FF is +4.0 ps; global
routing of the top leaves 833 tracks of overflow at the channel stages,
which detailed routing clears; five mutants survive in the partition, argued
unreachable ([runs/mutants.rst](runs/mutants.rst)); and the weight stream's
beat order is stated in the specification but has not been confirmed against
the weight-fetch unit, which lies outside this block.

## Using it

The project needs the installed `signoff` command (the sign-off), the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step, OpenROAD and OpenSTA, KLayout, Verilator and Python 3 with pytest.

- `make test` is the test command that CI runs: the model's checks, the
  scale store's unit testbench, the IR split check on its bad inputs, the
  sign-off command's function checks at both levels (design, bench,
  coverage, mutants), the four-state reset simulation, the partition's flow
  through global placement with its equivalence and target checks, and the
  early sign-off checks of both levels.
- `make signoff` builds both levels from the checkout to GDS, runs the
  project's checks (targets of the placed and routed layouts, scan shift,
  four-state reset, flat timing, SRAM paths, delay cells), the sign-off
  command on each level and the IR split. It takes about an hour on this
  machine, most of it in the top's DRC. `make signoff SIGNOFF_FLAGS=--release`
  applies the release bars.
- `make handoff`, after `make signoff`, collects the hand-off set of both
  levels in `build/handoff` and reads it back in a plain timer session. The
  [integration notes](doc/integration.rst) describe it.
- `make finish-part gds-part views-part` builds the routed partition, its GDS
  and its views; `make gds-top views-top` does the same for the top.
- `make check-part check-top check-top-routed` hold both levels to the
  floorplan and scan targets.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | the interface specification, the plan, the design review and the integration notes |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the SRAM models |
| `model/` | the bit-exact reference model and the case generator |
| `tb/`, `tests/` | the top-level testbench, its cases and the project's own checks |
| `constraints/` | the SDC of each level, by clock and interface |
| `flow/` | the Tcl flow library and each level's setup, floorplan, clock and ECO files |
| `tools/` | everything that names a tool |
| `signoff/`, `designs/` | the sign-off configurations and the locked limits |
| `runs/` | the run table, run records and layout pictures |
