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
[runs/mxu_part.png](runs/mxu_part.png) (run 18), and the 900 MHz grade's
levels, in the same outline, in [runs/mxu_top_900.png](runs/mxu_top_900.png)
and [runs/mxu_part_900.png](runs/mxu_part_900.png) (run 16).*

## Status

Since release 1.3, the 800 MHz partition's scan inputs have a minimum input
delay of -20 ps, where they had 0 on a false ground: the top drives them
straight from its own `scan_in` ports, and release 1.2's layouts show them
changing up to 9.8 ps before the partition registers' mean clock arrival at SS
(6.9 ps at FF). The routed partition is repaired to that budget on sign-off's
extraction (stage `5_4_repair`: 13 delay cells before the first flops of 12
chains, and nothing else), and the top keeps its layout: it is laid out
against the partition's views before the repair, which equal release 1.2's,
and its DEF came out byte-equal to release 1.2's. `make part-input-arrivals`
checks release 1.2's scan inputs against -20 ps; against the old 0 it fails.
Run 18, `make signoff SIGNOFF_FLAGS=--record` and `make handoff` from a clean
clone of commit d6b6e74, gave **SIGNOFF PASS** for all four configurations:
`mxu_part` (28), `mxu_top_eco` (30), `mxu_part_900` (28) and `mxu_top_900`
(29 checks), with the IR split and the grade's SRAM power check passing
([runs/16_scan_inputs.rst](runs/16_scan_inputs.rst)). Run 19, `make
signoff SIGNOFF_FLAGS=--release` and `make handoff` from a clean clone of
ae1afa8, which adds run 18's record, gave **SIGNOFF PASS** for all four
under the release bars (29, 31, 29 and 30 checks), every figure within run
18's record, and read back both hand-off sets; the commits after ae1afa8
change no input of a level. The interface
specification was corrected at the ports in seven places (the activation skid
buffer, `wt_ready` before beat 1,279, the ring reset's lost window, the ring's
response order and a write's response data, the order of the resets at
power-up, the lag example), with no change to the RTL. No release has been
made since 1.3; the figures below come from run 18.

Release 1.3 is commit 7e77d9c. It holds two grades of the block side by side:
release 1.2, the block at the specification's 800 MHz, and the 900 MHz
grade, both levels implemented again at 1.111 ns in release 1.2's outline and
with its top pins, with spare cells. The record run (run 16), `make signoff
SIGNOFF_FLAGS=--record` and `make handoff` from a clean clone of commit
58a6f2e, gave **SIGNOFF PASS** for all four configurations: `mxu_part` (28
checks), `mxu_top_eco` (30 checks), `mxu_part_900` (28) and `mxu_top_900`
(29), with the IR split and the grade's SRAM power check passing
([runs/15_release.rst](runs/15_release.rst)). The release run (run 17), `make signoff
SIGNOFF_FLAGS=--release` and `make handoff` from a clean clone of commit
7e77d9c, which adds run 16's record, gave **SIGNOFF PASS** for all four
under the release bars (29, 31, 29 and 30 checks), with every figure within the record's bounds, and
built and read back both hand-off sets; the grade's top LEF equals release
1.2's in outline and all 790 pins. The commit after it, b5d073d, adds the
release run's record and changes no input of a level.

What release 1.3 changed to get there:

- The testbench's reset of both domains now waits for ring edges counted
  from the rise of `ring_rst_n` (its first ring access after a reset had
  landed inside the lost window at core periods under about 1.25 ns), the
  access that a core reset must find open drops `rst_n` within two core
  cycles of the take, and a packet meant to be served that is presented
  inside the lost window fails with its own message (`make
  bench-lost-window`). The whole bench passes at 1.0 to 1.3 ns at three ring
  clock phases in release 1.1's form, and in release 1.2's form everywhere
  but the specials run at 1.15, 1.2 and 1.3 ns at some phases, a check of
  the locked release 1.2 patch that assumes a whole number of core periods in
  a ring period (a listed miss). The grade's `tb/pending` rows are gone.
- The grade's top is timed again on the extraction that sign-off uses, after
  the repair on extracted wires: the router's extraction had read a delay
  cell's 126 um wire at 14.2 fF against sign-off's 18.6 fF, which hid a slew
  miss (367 ps against 320 ps at SS) and 5.8 ps of hold. The new stage moved
  that delay cell next to its load and gave 42 endpoints a delay cell, and
  sign-off's hold at FF is now the flow's 12.0 ps margin.
- The flat timing report's summary gives the worst path over every endpoint
  (it gave the first path group's alone), checked against the timer's worst
  slack (`make flat-summary-bad-input`).
- The grade's top takes each partition with its SRAMs' power scaled to
  1.111 ns, and the partition's drop is bounded by the same ratio (`make
  GRADE=900 grade-power`, an estimate).
- Each synchroniser's settling time at SS and MTBF are given (`make
  sync-settling`, `make mtbf`): at 1.111 ns at least 966.0 ps, worst MTBF
  about 1e28 s.

Release 1.2 adds STATUS bit 8 (`nonfinite`) and reads ID as 0x4D585502, as an
ECO on release 1.1's routed top (24 cells and 2 delay cells placed on fillers,
no cell moved or resized, 66 nets routed again), with the changed netlist
proved equal to the patched RTL ([runs/11_eco.rst](runs/11_eco.rst),
[runs/12_release.rst](runs/12_release.rst)). Release 1.1's RTL and model
are unchanged, its layouts are rebuilt as they were (the partition then
repaired at its scan inputs), and `make signoff-top-1.1` signs off its top
under its own configuration. Release 1.1 recovered most of
the hold repair of release 1.0
([runs/09_hold_recovery.rst](runs/09_hold_recovery.rst)). The ring's scan
links, ports and hold loops keep their delay cells against the 300 ps hold
uncertainty that the specification gives `ring_clk`.

### Releases

A release is identified by its commit, named here and in its run record, and
is named only once its release run has passed.

| Release | Commit | Run | What changed |
| --- | --- | --- | --- |
| 1.0 | 1ce5f47 | [08](runs/08_release.rst) | first signed-off release: both levels, both modes, hand-off set and integration notes |
| 1.1 | 0dee1f3 | [09](runs/09_hold_recovery.rst), [10](runs/10_release.rst) | hold repair recovered: SRAM clock lead, partition input budgets, chains by gate, port registers ahead of the mean, delay cells at both levels; RTL and testbench unchanged |
| 1.2 | ae38a3b | [11](runs/11_eco.rst), [12](runs/12_release.rst) | STATUS bit 8 (`nonfinite`) and ID 0x4D585502, as an ECO on release 1.1's routed top; the partition unchanged |
| 1.3 | 7e77d9c | [13](runs/13_grade.rst), [15](runs/15_release.rst) | a 900 MHz grade of both levels beside release 1.2, same function, outline and top pins, with spare cells; the corrected testbench; the grade's top repaired on sign-off's extraction; all four configurations signed off (runs 16 and 17) |

Commit 2361131 is not release 1.3: its grade was never signed off (run 15:
the ring run failed on the testbench's own timing and the rebuilt top broke
the slew limit). Release 1.3 holds release 1.2 as it was, the 900 MHz
grade's constraints, level settings and sign-off configurations, the spare
cell and LEF comparison scripts, the tests that answer the survivors of the
extra mutant draws (`make mutant-kills`), the hand-off set of both grades,
and the [integration notes](doc/integration.rst). It does not hold a
confirmation of the weight stream's beat order by the weight-fetch unit, SRAM
views other than the kit's typical ones, or test patterns.

The figures below come from run 18 (the record run, a clean clone of
d6b6e74).
Power, IR drop, the SRAM paths' timing and the macro area rest on the
typical-only SRAM views and are estimates; the grade's SRAM power is the
specification's figure at 800 MHz scaled to 1.111 ns.

| Target | Specification | Release 1.2, 800 MHz | 900 MHz grade | Run |
| --- | --- | --- | --- | --- |
| Core clock, SS 0.63 V 100 C, 5% OCV | 1.25 ns (grade 1.111 ns), 30 ps setup and 8 ps hold uncertainty | partition: setup +84.7 ps, hold +8.7 ps (FF, a scan input); top: setup +66.9 ps, hold +9.8 ps (FF) | partition: setup +118.8 ps, hold +11.0 ps (FF); top: setup +85.1 ps (func), +111.4 ps (shift), hold +12.0 ps (FF) | 18 |
| Flat timing across both levels, worst over every endpoint | met | func: setup +56.5 ps (SS), +431.2 ps (FF), hold +7.3 ps (FF, a ring scan link; the first path group's figure was +10.4 ps); shift: setup +56.5 ps (SS), hold +7.3 ps (FF) | one corner a session; func: setup +62.6 ps (SS), hold +11.2 ps (FF); shift: setup +102.6 ps (SS), hold +12.5 ps (FF) | 18 |
| Ring clock | 10 ns, 300 ps uncertainty | output setup +3,769.6 ps (SS), output hold +17.9 ps (FF) | within the top's sign-off slack | 11, 18 |
| Ring-to-core crossing | one core period | +56.5 ps against 1.25 ns (flat) | +102.6 ps against 1.111 ns (flat) | 18 |
| Modes | func and shift signed off | `scan_en` and `scan_mode` 0 in func and 1 in shift by case analysis | the same | 18 |
| Throughput | 256 cycles a 1,024-deep row | 256 (`FIGURE sweep_cycles`) | 256 | bench, workload |
| Results a row | 48 or more | 64 | 64 | bench, workload |
| Read latency, last activation to first result | fixed | 45, 53, 69 cycles at groups of 32, 64, 128 | the same cycles | bench, workload |
| Testbench runs | all pass | 12 of 12 at 1.25 ns | 12 of 12 at 1.111 ns | 18 |
| Outline | 6:1; at most 13,400 um2 partition, 140,700 um2 top | 918.54 x 153.09 um, 6.000:1, 140,619 um2; partition 103.46 x 129.33 um, 13,381 um2 | the same; the top's LEF outline and pins equal to release 1.2's | 18 |
| Utilisation | 52% partition, 58% top logic to start | partition 53.7% routed, centre 66.1% | partition 54.6% routed, centre 65.8% placed | 18 |
| Channels | at most 12 um | 11.86 and 11.90 um | the same | check-top |
| Layers | partition M1-M6, top M1-M7, M8-M9 power | partition M1-M6; top signals M1-M7 | the same | 18 |
| Vt mix | SLVT at most 35% | partition 11.3%, top 5.3%, both levels 10.4% | partition 13.4%, top 3.3%, both levels 12.0% | 18 |
| Scan | full scan, chains of at most 300 | 16 chains of 198 at most a partition, 21 at the top (longest 230) | 16 chains of 200 a partition, 21 at the top (longest 231), spare flops included; shift simulation passes | 18 |
| Spare cells | groups within a stated reach (plan) | none | 20 groups a partition (420 gates and flops, 40 tie cells), 10 at the top (210 and 20) | 18 |
| Broadcast latency | at most 3 cycles | 2 cycles to every partition | the same | check-top |
| Static IR drop | 3% a rail: 0.5% partition, 2.5% top | VDD 0.406% + 2.052%, VSS 0.472% + 2.074% | VDD 0.492% + 2.338% = 2.829%, VSS 0.449% + 2.379% = 2.828%; the partition's drop is its run's (0.437%, 0.399%) times 1.25 / 1.111 for the SRAMs at 1.111 ns; estimates | 18 |
| Power | | partition 38.3 mW, top with partitions 314.4 mW | partition 41.7 mW with the SRAMs at the 800 MHz figure, 43.2 mW scaled; top with partitions 357.6 mW, each partition taken at 43.5 mW (estimates) | 18 |
| Synchronisers, settling at SS | | at least 1,095.0 ps (core reset), worst MTBF about 1e33 s | at least 966.0 ps (core reset), worst MTBF about 1e28 s (the ring request) | 18, mtbf |
| SRAM area per partition | 4,440 to 4,450 um2 | 4,445.3 um2 | 4,445.3 um2 | 18 |
| SRAM clock leads | at most 75 ps at SS | two over (81.3 and 75.5 ps) | all within: 48.4 to 68.1 ps (estimates) | 18 |
| Partition minimum input delay at the top's drivers | the partition's budget | 5 ps data, not met (-2.8 ps at `pr_rd`, FF); -20 ps scan, met (-9.8 ps SS, -6.9 ps FF) | -10 ps data, -80 ps scan, both met | 18 |

The grade's cost against release 1.2 (run 18):

| Figure | Partition, 1.2 | Partition, grade | Top, 1.2 | Top, grade |
| --- | --- | --- | --- | --- |
| Cells, routed | 15,119 | 16,130 (+6.7%) | 19,910 | 21,042 (+5.7%) |
| Cell area | 2,427.6 um2 | 2,536.5 um2 (+4.5%) | 3,199.6 um2 | 3,333.8 um2 (+4.2%) |
| SLVT share | 11.3% | 13.4% | 5.3% | 3.3% |
| Delay cells | 1,588 | 2,076 | 4,161 | 4,928 |
| Spare gates and flops (tie cells) | none | 420 (40) | none | 210 (20) |
| Power | 38.3 mW | 41.7 mW (43.2 mW with the SRAMs scaled) | 314.4 mW | 357.6 mW (+13.7%) |
| IR drop, worse rail | 0.472% (VSS) | 0.492% (VDD, bound) | 2.074% (VSS) | 2.379% (VSS) |

The review of the signed-off block gave seven findings, entered in
`doc/design_review.rst` (C1 to C7), the review of release 1.1's clock change
gave eight (K1 to K8), the review of release 1.2's change seventeen (E1 to
E17), the review of the grade's plan seventeen (G1 to G17) and the review of
the testbench's correction nine (T1 to T9), each answered with a run or a
check, or listed.

Known weaknesses of release 1.2, none of which fails a check: the top holds
4,161 delay cells, 1,618 of them on the ring's scan links, which need about
270 ps each against the ring's 300 ps hold uncertainty, and about 700 more on
the ring's ports and hold loops; hold repair uses the HB delay cells although
the platform's general dont-use list bars them; two SRAMs lead the registers
by more than 75 ps at SS once routed (81.3 and 75.5 ps); the 5 ps minimum
input delay of the partition's data inputs is not met at the top's drivers
(-2.8 ps at FF on `pr_rd`), which the top's timing against the partition's
views and flat hold cover; three of the partition's scan inputs hold +8.7 to
+9.7 ps at FF in sign-off, under the flow's 10 ps margin, since the repair
counted their -20 ps from a clock reference 1.5 ps later than sign-off's
register nearest the mean (flat timing reads them at +22.7 ps or more, the
inputs changing 10 ps or more after the budget); `scan_en` keeps a minimum
delay of 0 that only the flow's merged view reads, since both signed-off modes
hold it constant, so hold on the scan enable is judged at neither level; the
hand-off set reads the ring's output hold at FF as +1.6 ps against sign-off's
+17.9 ps; release 1.2's flat timing times both corners in one session, where
the port budgets' reference register lies off the fast corner's mean (the
grade times one corner a session); its flat hold at FF is +7.3 ps on a ring
scan link, under the flow's 12 ps margin; the flow's own extraction, which
release 1.2's levels were repaired on, reads some nets' coupling below
sign-off's (release 1.2's sign-off figures stand); the weight stream's beat
order has not been confirmed against the weight-fetch unit. Of release 1.2's
change: the testbench places the flag's edge only against ROWS's counting
edge, and its same-cycle clear assumes a one-cycle access; beats in the two
edges after `rst_n` falls are not controlled by the bench, and `ring_rst_n`
alone with the flag set is not tested; the change's reset term stands 14.6 um
from its target.

The testbench, as corrected: release 1.2's form fails its specials run at
1.15 ns (two of three ring phases), 1.2 ns (one) and 1.3 ns (all three) in
the locked patch's non-finite search, which assumes a whole number of core
periods in a ring period; the access open during a core reset relies on a
core period under 2 ns; the ring clock's offset is not range-checked; a
packet presented other than through the bench's drive tasks would inherit
a stale "meant to be served" mark (design review, T3, T6 and T7).

The mutant check's extra draws (seeds 2 to 5) left 17 survivors, not the 15
counted before: eight are now killed by unit testbenches and nine shown by
proofs to change nothing at the partition's ports (`make mutant-kills`,
[runs/mutants.rst](runs/mutants.rst)). The proofs stop at the partition's
ports, start some copies from zero and leave three steps argued. Two of the
killed mutants show real misses of the locked testbench (a tile end landing
on delay line entry 16, and a sum cancelling below 2^11). Seven mutants
planted by hand on release 1.2's exponent test and take condition are each
caught by the locked testbench. The sign-off command's own mutant check still
counts the 17 as survivors, since it reads benches of the top alone.

Known weaknesses of the 900 MHz grade, none of which fails a check: the SRAMs'
power is the specification's figure at 800 MHz scaled with frequency, and the
partition's run itself adds it at 800 MHz (the locked limits set it, and the
grade's configuration cannot set it again), so the partition's drop at
1.111 ns is a bound, 0.492% of 0.5%; the flow's merged view bounds the scan
enables at a shift cycle and repairs the stream and scan inputs with 20 ps of
hold margin, both in the flow alone; the partition's scan inputs take -80 ps,
since the top drives them straight from its scan ports; the spare flops hang
on the ungated core clock, so a gated or ring-clock flop cannot be made from
them in metal alone, each channel stage holds one group whose next group is
up to 148 um away, no trial metal-only change was run and a 40 um spare
route was not timed; the MTBF figures are long extrapolations of the flops'
resolution constant, with the data rates stated in `make mtbf`.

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
  spare listing's, LEF comparison's and grade power check's bad inputs, the
  testbench's lost-window message on the reset's old wait, the flat
  summary's selection on a two-clock netlist, and the tests that answer the
  mutant check's survivors (`make mutant-kills`).
- `make signoff` builds release 1.2 and the 900 MHz grade side by side. For
  release 1.2 it builds both levels of release 1.1 from the checkout to GDS,
  applies the change to the routed top (`flow/eco`), proves the changed
  netlist against the patched RTL, runs the project's checks on the changed
  top (targets of the placed and routed layouts, scan shift, four-state
  reset, flat timing, SRAM paths, delay cells, partition input arrivals, the
  early port registers' paths, the synchronisers' settling), the sign-off
  command on the partition and on the changed top, the IR split and the
  delay cells with their power. For the grade it does the same in
  `build/g900` on its own layouts of both levels (the top with its repair on
  sign-off's extraction), with the spare listing, the path classes, both
  levels' equivalence proofs and the SRAM power at the grade's clock, and
  signs off `mxu_part_900` and `mxu_top_900`. Sign-off runs go one at a time
  unless `SIGNOFF_ONE=` is given. `make signoff SIGNOFF_FLAGS=--release` applies the release
  bars, and `make signoff-top-1.1` signs off release 1.1's top alone.
- `make mtbf` gives each synchroniser's MTBF from both tops' settling times
  and the flops' constants in `runs/metastability`, which `make
  metastability` finds in the circuit simulator (about 20 minutes).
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
