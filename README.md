# Nagara-SRC

Nagara-SRC reads out 256 silicon strips at two thresholds in IHP SG13G2. Four
identical 64-strip slices, hardened once and placed four times under their
analog front ends, write every bunch crossing into SRAM latency rings and,
on a level-0 accept, find the clusters of a three-crossing window. The top
trades edge hits with the neighbor chips, builds events, buffers them in a
two-port SRAM pair and sends them over a four-bit link at 80.16 MHz. The core
clock is 120.24 MHz (8.316 ns).

![The routed chip](runs/images/nagara_top_final.png)

The routed chip, 6,974 x 1,715.44 um: the four front-end black boxes on the
north edge, the four slices under them, the top's logic and SRAMs above the
south pad row, and pads on the west, south and east sides (run 005).

## Status

Both levels are signed off at their targets. The last whole sign-off runs,
on layouts built from commit 5073daf, gave SIGNOFF PASS for `nagara_slice`
(28 checks) and for `nagara_top` (30 checks, the slice's run included through
its `levels` check), and `make checks`, the project's own checks of what
sign-off does not measure, passed on the same layouts. `signoff/pending`
holds one row, which applies only to CI's early check of the synthesized top:
there the scan outputs are tied low, so the false path to them matches
nothing until the chains are stitched. The runs are recorded in [runs/](runs/index.rst), and
`runs/signoff.csv` holds their figures.

The RTL is frozen at commit eed8b47, the last change under `rtl/`. At the
freeze the slice held 264,498 um2 of synthesized logic and 300,205 um2 of
SRAM, from which the specification derives the slice outline for 52%
utilization (Nagara-SRC Specification, section 9.1). Later RTL changes need a
reason from a report, a review or a failing test.

Open points, none of which sign-off fails:

- The finder extracts 4 clusters per cycle, not the planned 2: of the
  settings 1 to 4, 4 comes nearest the 16,000-cell estimate of a slice. The
  slice has 16,468 logic cells (3% over its estimate). The top's own logic is
  5,847 cells against an estimate of 10,000, and all levels together hold
  71,719 logic cells against about 74,000. Nothing was padded.
- The slice is 778.68 um tall, not the 640 um of the plan, so the die is
  6,974 x 1,715.44 um instead of about 6.9 x 1.6 mm.
- Five mutants survive the testbench, above sign-off's bars (slice 27 of 30
  and 20 of 20 control, chip 30 of 30 and 18 of 20 control). Each was traced
  to an output that no pad shows (unused SRAM bits, the high bits of slice 0's
  west neighbor window, the window timer of slice 0, the reset of a read
  strobe that is held low during reset). The reasoning is in run 006; no
  tool proved it.
- The clock-slew check measures every clock pin but judges no limit, since
  the constraints set no `set_max_transition -clock_path`; the worst clock
  pin slew is 0.654 ns at the slow corner, at the AFE clock pins.
- Seven top flops stay off the scan chains: six on the falling SCK edge and
  the SPI frame guard clocked by `spi_csn`.
- The AFE is a black box with views written by the project; chip power and
  drop leave out its current, and paths through the analog pads are timed
  with typical views only.

## Targets and results

The table gives each target of the specification with its measured figure
and the run that gave it. Sign-off figures are at the slow corner (1.08 V,
125 C) for setup and the fast corner for hold, with 5% derates, 3% setup
uncertainty and extracted parasitics. The own checks read the chip flat,
with each slice's parasitics under its instance. All figures come from the
layout built from commit 5073daf.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at the slow corner, 5% OCV | 8.316 ns (120.24 MHz), 3% uncertainty | setup slack +0.888 ns slice, +0.517 ns chip; flat +0.517 ns | 003, 005 |
| Hold at the fast corner | 50 ps uncertainty | +0.070 ns slice, +0.104 ns chip; flat +0.070 ns | 003, 005 |
| Edge exchange, 10 pF | input and output delay 65% of BCLK | met (sign-off port budgets) | 005 |
| Trigger | 11 ns input delay, 2 ns hold | met | 005 |
| Readout, 10 pF | 4.5 ns setup, 1.5 ns hold | met | 005 |
| SPI | MOSI 20 ns, MISO 15 ns after falling SCK | met | 005 |
| Skew per domain, flat | 0.6 ns | cclk 0.374, bclk 0.135, rclk 0.091, spi_sck 0.297 ns | 005 |
| Insertion, top flops | 3.5 ns | cclk 3.143, bclk 2.211, rclk 1.099, spi_sck 1.365 ns | 005 |
| Insertion, slice flops | 5.9 ns | 3.405 ns | 005 |
| BCLK to exchange output flops | 2.75 ns (plan) | 2.091 ns | 005 |
| Recovery and removal | every reset endpoint | met; CCLK reset release to 10,804 slice pins +2.145 ns | 005 |
| Slice utilization | 52% | 50.71% | 003, 005 |
| Channels between slices | under 40 um | 30.08 um | 005 |
| Static IR drop | 3%: 2% chip, 1% slice | 1.208% + 0.052% = 1.260% | 005 |
| Exchange latency | within 5 crossings | 4.67 crossings (edge ring), 2.67 (slice rings) | 005 |
| Throughput | 1 accept per 40 crossings, 16 clusters | 210 events delivered, 0 lost, RCLK 100 ppm slow | testbench `workload` |
| CCLK and BCLK stopped 2,000 crossings | zero mismatches after restart | 0, stops in each slot and restarts in another slot | testbench `clock_stop` |
| RCLK stopped mid-event | zero mismatches | 0 | testbench `rclk_stop` |
| Coverage | 90% lines and branches | 99.7% lines, 98.8% branches | 005 |
| DRC and LVS | clean | clean at both levels | 003, 005 |

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-tests, checks the generated cases against their generator, runs the
sign-off command's lock, design, testbench, coverage and mutant checks, takes
the slice through global placement, proves that netlist equal to the RTL,
runs the early constraint checks of both levels, the floorplan and scan
check and the self-tests of the own checks.

| Target | What it does |
|---|---|
| `make nagara_slice-finish` | the slice from RTL to GDS (stages synth, floorplan, place, cts, route, finish) |
| `make nagara_slice-views` | the slice's LEF and timing views for the top |
| `make nagara_top-finish` | the chip from RTL to the merged GDS |
| `make signoff` | both levels rebuilt, each judged by a whole sign-off run, then the own checks |
| `make checks` | the own checks: flat timing, insertion and skew, utilization and channels, exchange latency, TopMetal2 spacing, clock slew, scan shift, four-state simulation, IR split |
| `make ci` | the checks of every landing |

The sign-off command `signoff` is required: it is the project's sign-off,
and only its SIGNOFF PASS counts as signed off. The synthesis, layout,
simulation and equivalence tools, their versions and the step that each runs
are listed in [tools/README.rst](tools/README.rst). The flow scripts use
OpenROAD commands. `build/` may be a link to a cache folder; every result is
rebuilt from committed files, and a stage is redone when the content of its
inputs changes.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (`common`, `slice`, `top`) |
| `tb/`, `model/`, `tests/cases/` | chip testbench, reference model, generated cases |
| `views/afe/` | the front end's LEF, Liberty and behavioral model, with their generator |
| `constraints/` | SDC of both levels in the modes `func` and `shift` |
| `flow/` | the flow library, each level's stage scripts, the own checks |
| `scripts/` | content stamps, design-file fields and the own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, recorded sign-off figures, pictures |
