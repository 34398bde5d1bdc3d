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

*The routed top `mxu_top` (918.54 x 153.09 um): eight partitions in one row
around the centre region, under the M7 to M9 grid (run 04). The routed
partition is in [runs/mxu_part.png](runs/mxu_part.png) (run 02).*

## Status

Both levels are routed on the 6:1 outline and have a GDS, and the RTL is
frozen. The partition signs off: `signoff run signoff/mxu_part.toml` ends in
SIGNOFF PASS (run 05). The top does not sign off yet: its whole run passes
28 checks, DRC, LVS and the levels check among them, and fails only the static
IR drop on VDD, 2.63% against its 2.5% share, which stands in
`signoff/pending` (run 05). The design as a whole is therefore not signed
off. Figures below come from the runs recorded in `runs/`, made at
commit eeb0fc6 with the databases of commit ec52910's flow; SRAM power, and
so power and IR drop, are estimates, because the SRAM views are typical-only.

Still open, each with its figure in `signoff/pending`: the top's IR drop;
the placement of the `act_*` and `res_*` pins, which `make check-top` finds
spread wider than the centre region; a script that sums both levels' drops
(3.04% today against 3%); and the top's own LEF and timing views for the
hand-off (the partition's are built by `make views-part`). `make signoff`
holds every step, but its pieces were run one by one here, not as one run
from a clean checkout.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, SS 0.63 V 100 C, 5% OCV | 1.25 ns, 30 ps setup and 8 ps hold uncertainty | partition: setup +74.8 ps, hold +11.6 ps (FF); top: setup +25.5 ps, hold +15.8 ps (FF) | 03, 04 |
| Ring clock | 10 ns, 300 ps uncertainty | met in both modes at every corner (top slack check) | 04 |
| Throughput | 256 cycles a 1,024-deep row | 256 (`FIGURE sweep_cycles`) | bench, workload |
| Results a row | 48 or more | 64 | bench, workload |
| Read latency, last activation to first result | fixed, kept from the 256x128 design | 45, 53, 69 cycles at groups of 32, 64, 128 | bench, workload |
| Outline | 6:1 | 918.54 x 153.09 um, 6.000:1 | 02 |
| Utilisation | 52% partition, 58% top logic | partition 52.4% placed, 55.0% routed; centre 59.3% placed | 02, check-top |
| Channels | at most 12 um | 11.86 and 11.90 um, gaps 6.17 um | check-top |
| Layers | partition M1-M6, top M1-M7, M8-M9 power | partition M1-M6; top signals M1-M7, M8 and M9 power only | 02, 04 |
| Vt mix | SLVT at most 35% | partition 8.0%, top 2.1% | check-top |
| Scan | full scan, chains of at most 300 | 16 chains of 198 a partition, 21 at the top (longest 230); shift simulation passes | 02 |
| Broadcast latency | at most 3 cycles | 2 cycles to every partition | check-top |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.406%, top 2.63% (miss); estimates, SRAM power is typical-only | 05 |
| SRAM area per partition | 4,440 to 4,450 um2 | 4,445.3 um2 | sign-off |
| Cells | 26,000 a partition, 15,000 top (planned) | 16,712 a partition and 24,043 at the top, routed; about 158,000 in all | 03, 04 |

## Using it

The project needs the installed `signoff` command (the sign-off), the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator and
Python 3 with pytest.

- `make test` is the test command that CI runs: the model's checks, the
  sign-off command's function checks at both levels (design, bench,
  mutants), the four-state reset simulation, the partition's flow through
  global placement with its equivalence and target checks, and the early
  sign-off checks of both levels.
- `make finish-part gds-part views-part` builds the routed partition, its GDS
  and its views; `make place-top` places the top.
- `make check-part check-top` hold both levels to the floorplan and scan
  targets.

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
