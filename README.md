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
channels (run 09). The routed partition is in
[runs/mxu_part.png](runs/mxu_part.png) (run 09).*

## Status

Release 1.1. The design is signed off: `make signoff` from a clean clone of
commit 0eec152 built both levels to GDS, passed every project check in the
recipe (targets of the placed and routed layouts, scan shift, four-state
reset, flat timing, IR split) and gave SIGNOFF PASS for the partition (28
checks) and the top (29 checks, DRC, LVS and the levels check among them) in
60 minutes ([runs/09_hold_recovery.rst](runs/09_hold_recovery.rst)).
`signoff/pending` is empty. The release run, `make signoff
SIGNOFF_FLAGS=--release` and then `make handoff` from a clean clone of the
release commit 0dee1f3, gave SIGNOFF PASS at both levels under the release
bars (29 and 30 checks), every figure equal to run 09's, and the hand-off set
in 74.3 minutes ([runs/10_release.rst](runs/10_release.rst)). Later commits
change only the documents and the run records.

Release 1.1 recovers most of the hold repair of release 1.0. The partition's
SRAMs are clocked ahead of its registers, its inputs take a minimum input
delay from flat timing, its chains follow the clock gates, the top's weight
and activation port registers are clocked ahead of the mean, and hold repair
uses the kit's delay cells at both levels. The block's delay cells fell from
39,629 to 16,759 (42.3%), the partition's cell area from 2,681.7 to
2,426.8 um2 and the top's from 3,264.8 to 3,196.7 um2, and the logic power
from 6.441 to 6.161 mW a partition and from 8.547 to 7.855 mW at the top
(estimates). The plan's section "Hold repair" gives the causes, class by
class. The ring's scan links, ports and hold loops keep their delay cells
against the 300 ps hold uncertainty that the specification gives `ring_clk`.

### Releases

A release is identified by its commit, named here and in its run record.

| Release | Commit | Run | What changed |
| --- | --- | --- | --- |
| 1.0 | 1ce5f47 | [08](runs/08_release.rst) | first signed-off release: both levels, both modes, hand-off set and integration notes |
| 1.1 | 0dee1f3 | [09](runs/09_hold_recovery.rst), [10](runs/10_release.rst) | hold repair recovered: SRAM clock lead, partition input budgets, chains by gate, port registers ahead of the mean, delay cells at both levels; RTL and testbench unchanged |

Release 1.1 holds the RTL and its testbench (unchanged from 1.0), the
constraints of both modes, the flow to GDS, the sign-off configurations, the
hand-off set of both levels (GDS, LEF, Liberty and SPEF at SS, TT and FF,
netlist, standalone SDC of each mode and corner), and the
[integration notes](doc/integration.rst) with the note on the rebanked
memories. It does not hold a confirmation of the weight stream's beat order
by the weight-fetch unit, SRAM views other than the kit's typical ones, or
test patterns.

The figures below come from run 09 unless a run is named. Power, IR drop, the
SRAM paths' timing and the macro area rest on the typical-only SRAM views and
are estimates.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, SS 0.63 V 100 C, 5% OCV | 1.25 ns, 30 ps setup and 8 ps hold uncertainty | partition: setup +84.8 ps, hold +10.3 ps (FF); top: setup +66.9 ps, hold +9.7 ps (FF) | 09 |
| Flat timing across both levels | met | func: setup +99.2 ps (SS), hold +10.4 ps (FF); shift: hold +10.4 ps (FF) | 09 |
| Ring clock | 10 ns, 300 ps uncertainty | setup +3,769.6 ps (func), hold +12.3 ps (FF) | 09 |
| Modes | func and shift signed off | `scan_en` and `scan_mode` 0 in func and 1 in shift by case analysis, at both levels | 09 |
| Throughput | 256 cycles a 1,024-deep row | 256 (`FIGURE sweep_cycles`) | bench, workload |
| Results a row | 48 or more | 64 | bench, workload |
| Read latency, last activation to first result | fixed, kept from the 256x128 design | 45, 53, 69 cycles at groups of 32, 64, 128, from an idle block | bench, workload |
| Ports in reset | no transfer while the logic behind a port is in reset | none taken, with beats offered at every edge of each reset | bench, core_reset, ring_reset |
| Outline | 6:1; at most 13,400 um2 partition, 140,700 um2 top | 918.54 x 153.09 um, 6.000:1, 140,619 um2; partition 103.46 x 129.33 um, 13,381 um2 | 09 |
| Utilisation | 52% partition, 58% top logic to start | partition 52.7% placed, 53.7% routed; centre 66.0% routed (band 50-70%) | 09 |
| Channels | at most 12 um | 11.86 and 11.90 um, gaps 6.17 um between partitions | check-top |
| Layers | partition M1-M6, top M1-M7, M8-M9 power | partition M1-M6; top signals M1-M7, M8 and M9 power only | 09 |
| Vt mix | SLVT at most 35% | partition 11.3%, top 5.3%, both levels 10.4% | check-top-routed, 09 |
| Scan | full scan, chains of at most 300 | 16 chains of 198 at most a partition, 21 at the top (longest 230); shift simulation of the routed netlists passes | 09 |
| Broadcast latency | at most 3 cycles | 2 cycles to every partition | check-top |
| Static IR drop | 3% a rail: 0.5% partition, 2.5% top | VDD 0.406% + 2.052%, VSS 0.472% + 2.074% (`make ir-split`); estimates | 09 |
| Power | | partition 38.3 mW and top with its partitions 314.4 mW as sign-off counts them, each macro with its view's own power and the specification's figure; with the specification's macro power alone 17.8 mW and 150.0 mW (estimates) | 09 |
| SRAM area per partition | 4,440 to 4,450 um2 | 4,445.3 um2 | 09 |
| SRAM read path | one cycle, macro to read register | +733.8 ps (SS), +800.1 ps (FF) under the derived derates, with the SRAMs' clock lead (estimates) | 09 |
| Cells | planned 26,000 a partition and 15,000 top; after the first synthesis about 18,000 and 20,000 routed | 15,106 a partition (1,575 delay cells) and 19,884 at the top (4,159 delay cells), routed; 140,732 in all | 09 |

The review of the signed-off block gave seven findings, entered in
`doc/design_review.rst` (C1 to C7), and the review of release 1.1's clock
change gave eight (K1 to K8), each answered with a run.

Known weaknesses, none of which fails a check: the top holds 4,159 delay
cells, 1,626 of them on the ring's scan links, which need about 270 ps each
against the ring's 300 ps hold uncertainty, and about 700 more on the ring's
ports and hold loops for the same reason; hold repair uses the HB delay cells
although the platform's general dont-use list bars them (the plan gives the
checks that show no harm); two SRAMs lead the registers by more than the
flow's 75 ps bound at SS once routed (81.3 and 75.5 ps), with read hold at
+52.6 ps or more; the partition's 5 ps minimum input delay is not met at the
top's drivers on these layouts (-2.8 ps at FF on `pr_rd`), which the top's
timing against the partition's views and flat hold (+18.8 ps at the boundary)
cover; the hand-off set reads the ring's output hold at FF as +1.6 ps against
sign-off's +17.9 ps, since it counts from the mean arrival; the top keeps
delay cells on partition outputs into the south channel
stages that the routed timing shows with over 60 ps of hold; five mutants
survive in the partition, argued unreachable
([runs/mutants.rst](runs/mutants.rst)); and the weight stream's beat order is
stated in the specification but has not been confirmed against the
weight-fetch unit, which lies outside this block.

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
  four-state reset, flat timing, SRAM paths, delay cells, partition input
  arrivals, the early port registers' paths), the sign-off command on each
  level, the IR split and the delay cells with their power. It takes about
  an hour on this machine, most of it in the top's DRC. `make signoff SIGNOFF_FLAGS=--release`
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
