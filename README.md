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

Release 1.2. It adds STATUS bit 8 (`nonfinite`, set when a result beat with an
infinity or a NaN is taken) and reads ID as 0x4D585502. The change was made as
an ECO on release 1.1's routed top: `make signoff` builds release 1.1's
partition and top from the checkout, applies the change with `flow/eco`
(24 cells and 2 delay cells placed on fillers, no cell moved or resized, 66
nets routed again), proves the changed netlist equal to the patched RTL, runs
the project's checks on the changed top and gives SIGNOFF PASS for the
partition (28 checks) and for the changed top (30 checks, the frozen
comparison with release 1.1's routed top among them), from a clean clone of
commit dbbec8d in 61.8 minutes ([runs/11_eco.rst](runs/11_eco.rst)).
The release run, `make signoff SIGNOFF_FLAGS=--release` and then `make
handoff` from a clean clone of the release commit ae38a3b, gave SIGNOFF PASS
for the partition and the changed top under the release bars (29 and 31
checks), every figure equal to run 11's, and the hand-off set in 79.3 minutes
([runs/12_release.rst](runs/12_release.rst)). Against release 1.1's set, the
top's GDS, netlist, Liberty, SPEF and constraints changed, and its LEF and all
of the partition's files are the same. Later commits change the hand-off
comparison (which now leaves out the dates written into GDS and SPEF), the
documents and the run records. `signoff/pending` is empty. Release 1.1's RTL, model, testbench,
constraints and layout scripts are unchanged, and `make signoff-top-1.1`
signs off its top under its own configuration.

Release 1.1 recovered most of the hold repair of release 1.0: the block's
delay cells fell from 39,629 to 16,759, with the SRAMs clocked ahead of the
partition's registers, minimum input delays from flat timing, chains by clock
gate, early port registers at the top and the kit's delay cells at both
levels ([runs/09_hold_recovery.rst](runs/09_hold_recovery.rst)). The ring's
scan links, ports and hold loops keep their delay cells against the 300 ps
hold uncertainty that the specification gives `ring_clk`.

### Releases

A release is identified by its commit, named here and in its run record.

| Release | Commit | Run | What changed |
| --- | --- | --- | --- |
| 1.0 | 1ce5f47 | [08](runs/08_release.rst) | first signed-off release: both levels, both modes, hand-off set and integration notes |
| 1.1 | 0dee1f3 | [09](runs/09_hold_recovery.rst), [10](runs/10_release.rst) | hold repair recovered: SRAM clock lead, partition input budgets, chains by gate, port registers ahead of the mean, delay cells at both levels; RTL and testbench unchanged |
| 1.2 | ae38a3b | [11](runs/11_eco.rst), [12](runs/12_release.rst) | STATUS bit 8 (`nonfinite`) and ID 0x4D585502, as an ECO on release 1.1's routed top; the partition unchanged |

Release 1.2 holds release 1.1's RTL, model and testbench with the change as
patches in `eco/` and its own cases in `tests/cases/nonfinite`, the
constraints of both modes (unchanged), the flow to GDS with the ECO stages,
the sign-off configurations of the partition, of the changed top and of
release 1.1's top, the hand-off set of both levels (GDS, LEF, Liberty and
SPEF at SS, TT and FF, netlist, standalone SDC of each mode and corner) with
the files changed since release 1.1 listed by checksum, and the
[integration notes](doc/integration.rst). It does not hold a confirmation of
the weight stream's beat order by the weight-fetch unit, SRAM views other
than the kit's typical ones, or test patterns.

The figures below come from run 11 (release 1.2) unless a run is named. Power, IR drop, the
SRAM paths' timing and the macro area rest on the typical-only SRAM views and
are estimates.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, SS 0.63 V 100 C, 5% OCV | 1.25 ns, 30 ps setup and 8 ps hold uncertainty | partition: setup +84.8 ps, hold +10.3 ps (FF); top: setup +66.9 ps, hold +9.8 ps (FF) | 11 |
| Flat timing across both levels | met | func: setup +56.5 ps (SS, through the new ID read term; +99.2 in run 09), hold +10.4 ps (FF); shift: hold +10.4 ps (FF) | 11 |
| Ring clock | 10 ns, 300 ps uncertainty | output setup +3,769.6 ps (SS), output hold +17.9 ps (FF); inside the domain as the top's hold, +9.8 ps or more (FF) | 11 |
| Modes | func and shift signed off | `scan_en` and `scan_mode` 0 in func and 1 in shift by case analysis, at both levels | 11 |
| Throughput | 256 cycles a 1,024-deep row | 256 (`FIGURE sweep_cycles`) | bench, workload |
| Results a row | 48 or more | 64 | bench, workload |
| Read latency, last activation to first result | fixed, kept from the 256x128 design | 45, 53, 69 cycles at groups of 32, 64, 128, from an idle block | bench, workload |
| Ports in reset | no transfer while the logic behind a port is in reset | none taken, with beats offered at every edge of each reset | bench, core_reset, ring_reset |
| Outline | 6:1; at most 13,400 um2 partition, 140,700 um2 top | 918.54 x 153.09 um, 6.000:1, 140,619 um2; partition 103.46 x 129.33 um, 13,381 um2 | 11 |
| Utilisation | 52% partition, 58% top logic to start | partition 52.7% placed, 53.7% routed (09); centre 66.1% routed (band 50-70%) | 11 |
| Channels | at most 12 um | 11.86 and 11.90 um, gaps 6.17 um between partitions | check-top |
| Layers | partition M1-M6, top M1-M7, M8-M9 power | partition M1-M6; top signals M1-M7, M8 and M9 power only | 11 |
| Vt mix | SLVT at most 35% | partition 11.3%, top 5.3%, both levels 10.4% | check-top-routed, 11 |
| Scan | full scan, chains of at most 300 | 16 chains of 198 at most a partition, 21 at the top (longest 230, two chains 229 to 230 by the change); shift simulation of the routed netlists passes | 11 |
| Broadcast latency | at most 3 cycles | 2 cycles to every partition | check-top |
| Static IR drop | 3% a rail: 0.5% partition, 2.5% top | VDD 0.406% + 2.052%, VSS 0.472% + 2.074% (`make ir-split`); estimates | 11 |
| Power | | partition 38.3 mW and top with its partitions 314.4 mW as sign-off counts them, each macro with its view's own power and the specification's figure; with the specification's macro power alone 17.8 mW and 150.0 mW (estimates) | 11 |
| SRAM area per partition | 4,440 to 4,450 um2 | 4,445.3 um2 | 11 |
| SRAM read path | one cycle, macro to read register | +733.8 ps (SS), +800.1 ps (FF) under the derived derates, with the SRAMs' clock lead (estimates) | 11 |
| Cells | planned 26,000 a partition and 15,000 top; after the first synthesis about 18,000 and 20,000 routed | 15,106 a partition (1,575 delay cells) and 19,910 at the top (4,161 delay cells), routed; 140,758 in all | 11 |

The review of the signed-off block gave seven findings, entered in
`doc/design_review.rst` (C1 to C7), the review of release 1.1's clock change
gave eight (K1 to K8) and the review of release 1.2's change seventeen (E1 to
E17), each answered with a run or a check.

Known weaknesses, none of which fails a check: the top holds 4,161 delay
cells, 1,618 of them on the ring's scan links (eight more on those links now
count under more than one cause, since the change reads the transfer word), which need about 270 ps each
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
([runs/mutants.rst](runs/mutants.rst)); the weight stream's beat order is
stated in the specification but has not been confirmed against the
weight-fetch unit, which lies outside this block.

Release 1.2 adds these: the testbench places the flag's edge only against
ROWS's counting edge, not absolutely, and its same-cycle clear assumes that a
ring write lands one edge after the last edge a read sees; no mutant of the
sign-off draws (default seed and four more) fell on the exponent test or the
take condition, which the tests reach but no mutant has shown failing; beats
taken in the two edges after `rst_n` falls and before the internal reset
acts are not controlled by the bench, and `ring_rst_n` alone with the flag
set is not tested; the ID read term took flat timing's func setup from +99.2
to +56.5 ps on the ring-to-core crossing (bound 1.25 ns); the change's reset
term stands 14.6 um from its target, where the nearest fillers were; the
layout script's first version was written before the plan's section on the
change and its review, which the job asked to come first; and the extra
mutant draws (seeds 2 to 5) left 15 survivors in release 1.1's logic that
have no better test yet ([runs/mutants.rst](runs/mutants.rst)).

## Using it

The project needs the installed `signoff` command (the sign-off), the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step, OpenROAD and OpenSTA, KLayout, Verilator and Python 3 with pytest.

- `make test` is the test command that CI runs: the model's checks and the
  patched model's, the scale store's unit testbench, the IR split check on
  its bad inputs, the sign-off command's function checks (design, bench,
  coverage, mutants) at both levels and on the changed top, the four-state
  reset simulation of both releases' RTL, the partition's flow through
  global placement with its equivalence and target checks, the early
  sign-off checks of both levels, the 900 MHz grade's design records, the
  spare listing's and LEF comparison's bad inputs, and the tests that answer
  the mutant check's survivors (`make mutant-kills`).
- `make signoff` builds release 1.2 and the 900 MHz grade side by side. For
  release 1.2 it builds both levels of release 1.1 from the checkout to GDS,
  applies the change to the routed top (`flow/eco`), proves the changed
  netlist against the patched RTL, runs the project's checks on the changed
  top (targets of the placed and routed layouts, scan shift, four-state
  reset, flat timing, SRAM paths, delay cells, partition input arrivals, the
  early port registers' paths), the sign-off command on the partition and on
  the changed top, the IR split and the delay cells with their power. For the
  grade it does the same in `build/g900` on its own layouts of both levels,
  with the spare listing, the path classes and both levels' equivalence
  proofs, and signs off `mxu_part_900` and `mxu_top_900`. Sign-off runs go
  one at a time. `make signoff SIGNOFF_FLAGS=--release` applies the release
  bars, and `make signoff-top-1.1` signs off release 1.1's top alone.
- `make GRADE=900 TARGET` builds or checks the grade alone, for instance
  `make GRADE=900 finish-top spare-cells path-classes`.
- `make eco-sources` applies the patches in `eco/` to a copy of the RTL, model
  and testbench in `build/eco/sources`; `make function-eco`,
  `make cases-eco` and `make equivalence-eco` run the changed top's
  function checks, write its cases and prove its netlist.
- `make handoff`, after `make signoff`, collects the hand-off set of both
  levels of release 1.2 in `build/handoff` and of the grade in
  `build/g900/handoff`, reads each back in a plain timer session, and
  compares the grade's LEFs with release 1.2's. The
  [integration notes](doc/integration.rst) describe it.
- `make finish-part gds-part views-part` builds the routed partition, its GDS
  and its views; `make gds-top` builds release 1.1's top, and `make gds-eco
  views-top` the changed top and its views.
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
| `flow/` | the Tcl flow library, each level's setup, floorplan, clock and ECO files, release 1.2's change (`flow/eco`) and the 900 MHz grade's settings (`flow/grade_900.mk`, `flow/*_900`) |
| `eco/` | release 1.2's RTL, model and testbench changes as patches, with their make rules |
| `tools/` | everything that names a tool |
| `signoff/`, `designs/` | the sign-off configurations and the locked limits |
| `runs/` | the run table, run records and layout pictures |
