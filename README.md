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

![The routed partition](runs/mxu_part.png)

*The routed partition `mxu_part` (103.46 x 129.33 um): buffer 0's four
128x64 SRAMs on the west edge, buffer 1's on the east, the 64x256 scale SRAM
at the south centre. Run 02 made it.*

## Status

The partition is routed and its whole sign-off run is recorded in
`runs/`; the top is placed on the 6:1 outline and its routing is the open
work. Figures below come from commit FIGURES_COMMIT. The design is not signed
off: only a `signoff run` that ends in SIGNOFF PASS at both levels is.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, SS 0.63 V 100 C, 5% OCV | 1.25 ns, 30 ps setup and 8 ps hold uncertainty | partition: setup +74.8 ps, hold +11.6 ps (FF); top: placed only | 02, sign-off |
| Ring clock | 10 ns, 300 ps uncertainty | top only; open | - |
| Throughput | 256 cycles a 1,024-deep row | 256 (`FIGURE sweep_cycles`) | bench, workload |
| Results a row | 48 or more | 64 | bench, workload |
| Read latency, last activation to first result | fixed, kept from the 256x128 design | 45, 53, 69 cycles at groups of 32, 64, 128 | bench, workload |
| Outline | 6:1 | 918.54 x 153.09 um, 6.000:1 | 02 |
| Utilisation | 52% partition, 58% top logic | 52.4% placed, 55.0% routed; centre 59.3% placed | 02, check-top |
| Channels | at most 12 um | 11.86 and 11.90 um, gaps 6.17 um | check-top |
| Layers | partition M1-M6, top M1-M7, M8-M9 power | partition M1-M6 routed; top open | 02 |
| Vt mix | SLVT at most 35% | partition 8.0%, top 2.1% | check-top |
| Scan | full scan, chains of at most 300 | 16 chains of 198 a partition, 21 at the top (longest 230); shift simulation passes | 02 |
| Broadcast latency | at most 3 cycles | 2 cycles to every partition | check-top |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.406% (sign-off); top open (estimate: SRAM power is typical-only) | sign-off |
| SRAM area per partition | 4,440 to 4,450 um2 | 4,445.3 um2 | sign-off |
| Cells | 26,000 a partition, 15,000 top (planned) | 16,712 a partition routed, 15,063 top placed | 02 |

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
