# Nagara-SRC

Nagara-SRC reads out 256 silicon strips at two thresholds in IHP SG13G2. Four
identical 64-strip slices, hardened once and placed four times under their
analog front ends, write every bunch crossing into SRAM latency rings and,
on a level-0 accept, find the clusters of a three-crossing window. The top
trades edge hits with the neighbor chips, builds events, buffers them in a
two-port SRAM pair and sends them over a four-bit link at 80.16 MHz. The core
clock is 120.24 MHz (8.316 ns).

![The routed chip](runs/images/nagara_top_final.png)

The routed chip, 6,974 x 1,696.54 um: the four front-end black boxes on the
north edge, the four slices under them, the top's logic and SRAMs above the
south pad row, and pads on the west, south and east sides (run 007).

## Status

Both levels are signed off at their targets. One `make signoff THREADS=8`
from a clean clone of commit 419da1a, with an empty build folder, rebuilt
both levels to GDS in 44 minutes and gave SIGNOFF PASS for `nagara_slice`
(28 checks) and for `nagara_top` (31 checks, the slice's run included through
its `levels` check), and `make checks`, the project's own checks of what
sign-off does not measure, passed on the same layouts (run 007). The
commits after 419da1a change only documents, pictures and the run table.
`signoff/pending` holds one row, which applies only to CI's early check of
the synthesized top: there the scan outputs are tied low, so the false path
to them matches nothing until the chains are stitched. The runs are recorded
in [runs/](runs/index.rst), and `runs/signoff.csv` holds the figures of run
007.

Release 1.0 is the commit that carries this README, tagged `v1.0`. Its
layouts and sign-off are those of run 007. `make handoff` writes the views
for chip integration (GDS, LEF, Liberty at three corners, netlists with and
without supplies, SPEF, SDC and clock latencies, with a manifest) and was run
on the build of run 007; the integration notes are in
[doc/integration.rst](doc/integration.rst).

The RTL was frozen at commit eed8b47. One change followed, with its reason
from the review of the first full pass: the edge ring's own-nibble bits
(15:12 and 7:4) were written every crossing and never read, so their 16
registers were removed and the bits are written as zero (Nagara-SRC Design
Review, R12). The slice outline is derived for 52% utilization from the
measured growth of the first routed slice (Nagara-SRC Specification,
section 9.1).

Open points, none of which sign-off fails:

- The chip has no bond pads and no seal ring: each pad cell ends at the die
  edge. The platform's pad script places a 70 um bond pad outside each pad
  cell, which would grow the die by about 70 um on each side with pads,
  beyond the area goal. They are left to integration.
- The finder extracts 4 clusters per cycle, not the planned 2: of the
  settings 1 to 4, 4 comes nearest the 16,000-cell estimate of a slice. The
  slice has 16,468 logic cells (3% over its estimate). The top's own logic is
  5,774 cells against an estimate of 10,000, and all levels together hold
  71,646 logic cells against about 74,000. Nothing was padded.
- The slice is 759.78 um tall, not the 640 um of the plan's estimate, so the
  die is 6,974 x 1,696.54 um instead of about 6.9 x 1.6 mm. Both are within
  the area goals (1,215,648 and 11,831,670 um2).
- Four mutants survive the testbench, above sign-off's bars (slice 27 of 30
  and 20 of 20 control, chip 30 of 30 and 19 of 20 control). Each was traced
  to an output that no pad shows (the high bits of slice 0's west neighbor
  window, the window timer of slice 0, the reset of a read strobe that is
  held low during reset). The reasoning is in run 006; no tool proved it.
- At the expiry boundary of the header queue the reference model counts an
  accept in its own crossing and the RTL two crossings later. No bench run
  probes that boundary, so an expiry limit loosened by two crossings passes
  the testbench.
- The hazard of a pointer captured before its request synchronizer is
  caught only by sign-off's crossing check (a planted fault), since no
  zero-delay simulation can show it.
- The SPI frame guard, clocked by `spi_csn`, is the one flop off the scan
  chains, as the specification lists.
- The AFE is a black box with views written by the project. Its LEF and
  Liberty are rebuilt by their generator and compared by sign-off; its
  behavioral model is written by hand. Chip power and drop leave out its
  current, and paths through the analog pads are timed with typical views
  only.
- Slice hold has the least margin, +0.059 ns at the fast corner, and the
  routed slice utilization (52.44%) is near the top of its band.

## Targets and results

The table gives each target of the specification with its measured figure
and the run that gave it. Sign-off figures are at the slow corner (1.08 V,
125 C) for setup and the fast corner for hold, with 5% derates, 3% setup
uncertainty and extracted parasitics. The own checks read the chip flat,
with each slice's parasitics under its instance. All figures come from the
layout built from commit 419da1a (run 007), except where a testbench run is
named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at the slow corner, 5% OCV | 8.316 ns (120.24 MHz), 3% uncertainty | setup slack +0.875 ns slice, +0.501 ns chip; flat +0.537 ns | 007 |
| Hold at the fast corner | 50 ps uncertainty | +0.059 ns slice, +0.102 ns chip; flat +0.059 ns | 007 |
| Edge exchange, 10 pF | input and output delay 65% of BCLK | met (sign-off port budgets) | 007 |
| Trigger | 11 ns input delay, 2 ns hold | met | 007 |
| Readout, 10 pF | 4.5 ns setup, 1.5 ns hold | met | 007 |
| SPI | MOSI 20 ns, MISO 15 ns after falling SCK | met | 007 |
| Skew per domain, flat | 0.6 ns | cclk 0.479, bclk 0.083, rclk 0.046, spi_sck 0.364 ns | 007 |
| Insertion, top flops | 3.5 ns | cclk 3.047, bclk 2.103, rclk 1.121, spi_sck 1.381 ns | 007 |
| Insertion, slice flops | 5.9 ns | 3.386 ns | 007 |
| BCLK to exchange output flops | 2.75 ns (plan) | 2.069 ns | 007 |
| Clock-tree slew, every corner and mode | 0.5 ns (specification, section 11.7) | 0.368 ns worst; AFE clock pins 0.075 ns | 007 |
| Recovery and removal | every reset endpoint | met; CCLK reset release to 10,804 slice pins +1.619 ns | 007 |
| Slice utilization | 52% +-0.5 | 52.44% | 007 |
| Die area | slice 1,216,000 um2, chip 11,832,000 um2 | 1,215,648 and 11,831,670 um2 | 007 |
| Channels between slices | under 40 um | 30.08 um | 007 |
| Static IR drop | 3%: 2% chip, 1% slice | 1.274% + 0.047% = 1.321% | 007 |
| Exchange latency | within 5 crossings | 4.67 crossings (edge ring), 2.67 (slice rings) | 007 |
| Scan | every flop on a chain or listed | 8 chains shift their full length; 1 listed flop off | 007 |
| Throughput | 1 accept per 40 crossings, 16 clusters | 210 events delivered, 0 lost, RCLK 100 ppm slow | testbench `workload` |
| CCLK and BCLK stopped 2,000 crossings | zero mismatches after restart | 0, stops in each slot and restarts in another slot | testbench `clock_stop` |
| RCLK stopped mid-event | zero mismatches | 0 | testbench `rclk_stop` |
| Coverage | 90% lines and branches | 99.7% lines, 98.8% branches | 007 |
| Power, workload | (stated) | core 77.2 mW typical, 62.3 mW slow; pad ring 29.9 and 24.0 mW; AFE not included | 007 |
| DRC and LVS | clean | clean at both levels | 007 |

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-tests, checks the generated cases against their generator, runs the
sign-off command's lock, design, testbench, coverage and mutant checks, takes
the slice through global placement, proves that netlist equal to the RTL,
runs the early constraint checks of both levels, the floorplan and scan
check and the self-tests of the own checks, the hand-off check and the pad
table script.

| Target | What it does |
|---|---|
| `make nagara_slice-finish` | the slice from RTL to GDS (stages synth, floorplan, place, cts, route, finish) |
| `make nagara_slice-views` | the slice's LEF and timing views for the top |
| `make nagara_top-finish` | the chip from RTL to the merged GDS |
| `make signoff` | both levels rebuilt, each judged by a whole sign-off run, then the own checks |
| `make checks` | the own checks: flat timing, insertion and skew, utilization and channels, exchange latency, TopMetal2 spacing, clock slew, scan shift, four-state simulation, IR split |
| `make handoff` | the integration views of both levels and their manifest, in `build/handoff` |
| `make power` | power per supply and clock domain from the sign-off run's workload activity, in `build/power` |
| `make pad-table` | `doc/pads.rst` from the final layout and the power report |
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
