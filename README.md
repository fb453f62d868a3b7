# Nagara-SRC

Nagara-SRC reads out 256 silicon strips at two thresholds in IHP SG13G2. Four
identical 64-strip slices, hardened once and placed four times under their
analog front ends, write every bunch crossing into SRAM latency rings and,
on a level-0 accept, find the clusters of a three-crossing window. The top
trades edge hits with the neighbor chips, builds events, buffers them in a
two-port SRAM pair and sends them over a four-bit link at 80.16 MHz. The core
clock is 120.24 MHz (8.316 ns).

![The routed chip](runs/images/nagara_top_final.png)

The routed chip of release 1.1, 6,974 x 1,696.54 um: the four front-end black
boxes on the north edge, the four slices under them, the top's logic and SRAMs
above the south pad row, and pads on the west, south and east sides (run 008).

## Status

Release 1.1 is signed off at its targets. One `make signoff THREADS=8` from a
clean clone of commit bac808e, with an empty build folder, rebuilt both levels
to GDS, made the ECO of release 1.1 on the routed top, and judged all three
in 67 minutes: SIGNOFF PASS for `nagara_slice` (29 checks), for the released
top `nagara_top` (32 checks) and for the ECO'd top `nagara_top_eco` (33
checks). Both sets of the
project's own checks passed, on the released top (`make checks`) and on the
ECO'd one (`make checks-eco`) (run 008). On that build, `make handoff` wrote
the integration views from the slice and the ECO'd top (33 files, hand-off
check passed), and sign-off's release mode gave SIGNOFF PASS for
`nagara_slice` (30 checks) and `nagara_top_eco` (34 checks), and for the
released top of release 1.0 (33 checks). The runs are
recorded in [runs/](runs/index.rst), and `runs/signoff.csv` holds the figures
of run 008.

The following table names the commits of the two releases. A release's
commit carries the README of its run; its layouts and sign-off are those of
the commit that the run was built from, and the commits between the two
change only documents, pictures and the run table.

| Release | Commit | Layouts and sign-off |
|---|---|---|
| 1.0 | a5748a4 | built from 419da1a (run 007) |
| 1.1 | bfc4ad7 | built from bac808e (run 008); the chip is the ECO'd top |

`signoff/pending` holds one row, which applies only to CI's early check of the
synthesized top: there the scan outputs are tied low, so the false path to
them matches nothing until the chains are stitched.

## Release 1.1

Release 1.1 changes the chip by ECO and adds exact runs of the header queue's
expiry limit. The reasons come from the review of the first ECO (Nagara-SRC
Design Review, E1 to E5).

- Scan: the SPI frame guard, clocked by the falling edge of `spi_csn`, was
  the one flop that release 1.0 left off the scan chains. It now has a scan
  flop and a test mux ahead of its clock inverter, which selects `spi_sck` in
  test mode, so it shifts on the falling SCK edge among the falling-edge
  flops at the head of chain 7 (65 flops). Every flop of the chip is on a
  chain, and the scan check lists no exception for the ECO'd top.
- The change is an ECO of the signed-off routed top. The released RTL,
  constraints and flow scripts are unchanged, so make still rebuilds release
  1.0's databases. The RTL change is the patch `eco/frame_guard_scan.patch`,
  which make applies to a copy under `build/`; `flow/nagara_top/eco.tcl`
  makes the layout change on the routed database: 2 cells added, the guard
  resized and moved, 12 nets rerouted, every other cell in place (sign-off's
  `frozen` figures). `signoff/nagara_top_eco.toml` judges the result with the
  chip's locked limits, a `[frozen]` table against the released layout,
  goals on those ECO figures, an equivalence proof against a synthesis of the
  patched copy, and its planted faults in the patched copy. The hand-off
  views come from the ECO'd top.
- Expiry: the oldest window row is read first, in the start crossing, and
  overwritten in slot 0 of crossing a-L+513, so the exact bound is
  c - a <= 512 - L. The RTL starts a window up to 510 - L in slot 0 and
  509 - L in the other slots, two crossings inside it. The specification
  (section 4.4) and the model now state that slot-exact rule; the RTL is
  unchanged, since no run read an overwritten row. The bench run `expiry`
  frees the queue's head at every crossing and slot from three crossings
  before the limit to 513 - L at L = 480 and 470, and an assertion reports a
  window row delivered from a crossing after its own. L = 8 and L = 200 are
  covered by `make check-expiry-sweep`, a project check in which a wrapper of
  the testbench holds the queue from inside the chip. Two planted faults, the
  limit loosened by two and by four crossings, fail the `expiry` run.
- The specification's SPI and scan sections, the integration notes and the
  design review (E1 to E5) describe release 1.1.

Open points of release 1.1, none of which sign-off fails:

- The expiry runs at L = 8 and L = 200 reach inside the chip, which
  sign-off's benches may not, so they run as a project check (in `make
  checks` and CI) and not in sign-off's bench, mutant or fault checks. The
  two loosened-limit faults are planted against the `expiry` run at L = 480
  and 470; the sweep's self-test plants the two-crossing fault only.
- The ECO script's repair round (setup or hold misses on the extracted
  wires) did not run, because nothing missed; it was run once by force on a
  scratch copy, where it added one hold buffer and routed clean.
- The release runs were started by hand after `make signoff`, which runs
  sign-off's whole runs only. In release mode sign-off leaves out the kit's
  extra DRC rules at both levels (over 10,000 cells); the whole runs ran
  them. Metal density is checked by neither.
- A stricter copy of the kit's antenna deck was run by hand on the ECO'd
  top's GDS and reported no violation; it is not part of `make` and was not
  seen to fail on a bad input.
- The points of release 1.0 below still stand, except the frame guard, which
  is now on chain 7, and the expiry boundary, which is now pinned.

## Release 1.0

This section is kept as it stood for release 1.0.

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

Release 1.0 is commit a5748a4, which carried this section as its README's
status. Its layouts and sign-off are those of run 007. `make handoff` writes the views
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
layouts of release 1.1 built from commit bac808e (run 008), the chip's from
the ECO'd top, except where a testbench run is named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at the slow corner, 5% OCV | 8.316 ns (120.24 MHz), 3% uncertainty | setup slack +0.875 ns slice, +0.501 ns chip; flat +0.537 ns | 008 |
| Hold at the fast corner | 50 ps uncertainty | +0.059 ns slice, +0.102 ns chip; flat +0.059 ns | 008 |
| Edge exchange, 10 pF | input and output delay 65% of BCLK | met (sign-off port budgets) | 008 |
| Trigger | 11 ns input delay, 2 ns hold | met | 008 |
| Readout, 10 pF | 4.5 ns setup, 1.5 ns hold | met | 008 |
| SPI | MOSI 20 ns, MISO 15 ns after falling SCK | met | 008 |
| Skew per domain, flat | 0.6 ns | cclk 0.480, bclk 0.082, rclk 0.046, spi_sck 0.371 ns | 008 |
| Insertion, top flops | 3.5 ns | cclk 3.047, bclk 2.103, rclk 1.121, spi_sck 1.398 ns | 008 |
| Insertion, slice flops | 5.9 ns | 3.386 ns | 008 |
| BCLK to exchange output flops | 2.75 ns (plan) | 2.069 ns | 008 |
| Clock-tree slew, every corner and mode | 0.5 ns (specification, section 11.7) | 0.368 ns worst; AFE clock pins 0.075 ns | 008 |
| Recovery and removal | every reset endpoint | met; CCLK reset release to 10,804 slice pins +1.619 ns | 008 |
| Slice utilization | 52% +-0.5 | 52.44% | 008 |
| Die area | slice 1,216,000 um2, chip 11,832,000 um2 | 1,215,648 and 11,831,670 um2 | 008 |
| Channels between slices | under 40 um | 30.08 um | 008 |
| Static IR drop | 3%: 2% chip, 1% slice | 1.274% + 0.047% = 1.321% | 008 |
| Exchange latency | within 5 crossings | 4.67 crossings (edge ring), 2.67 (slice rings) | 008 |
| Scan | every flop on a chain | 8 chains shift their full length, chain 7 at 65 flops; no flop off a chain | 008 |
| Expiry limit | slot-exact rule (specification, section 4.4) | every free point from limit - 3 to 513 - L met at L = 480 and 470 (bench) and at L = 8 and 200 (sweep) | testbench `expiry`, 008 |
| ECO of release 1.1 | goals: 2 cells added, 0 removed, 1 resized, 1 moved, 12 nets rerouted | 2, 0, 1, 1, 12; every other cell in place | 008 |
| Throughput | 1 accept per 40 crossings, 16 clusters | 210 events delivered, 0 lost, RCLK 100 ppm slow | testbench `workload` |
| CCLK and BCLK stopped 2,000 crossings | zero mismatches after restart | 0, stops in each slot and restarts in another slot | testbench `clock_stop` |
| RCLK stopped mid-event | zero mismatches | 0 | testbench `rclk_stop` |
| Coverage | 90% lines and branches | 99.7% lines, 98.8% branches | 008 |
| Power, workload | (stated) | core 77.2 mW typical, 62.3 mW slow; pad ring 29.9 and 24.0 mW; AFE not included | 008 |
| DRC and LVS | clean | clean at both levels, released and ECO'd top | 008 |

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-tests, checks the generated cases against their generator, runs the
sign-off command's lock, design, testbench, coverage and mutant checks,
applies the ECO's patch and runs its copy through the testbench, takes the
slice through global placement, proves that netlist equal to the RTL, runs
the early constraint checks of both levels, the floorplan and scan check,
the expiry sweep and the self-tests of the own checks, the hand-off check
and the pad table script.

| Target | What it does |
|---|---|
| `make nagara_slice-finish` | the slice from RTL to GDS (stages synth, floorplan, place, cts, route, finish) |
| `make nagara_slice-views` | the slice's LEF and timing views for the top |
| `make nagara_top-finish` | the chip from RTL to the merged GDS |
| `make nagara_top_eco-finish` | the ECO of release 1.1 on the routed top, its GDS, and the synthesis of the patched RTL for the equivalence proof |
| `make signoff` | both levels and the ECO rebuilt, each judged by a whole sign-off run, then both sets of the own checks |
| `make checks` | the own checks: flat timing, insertion and skew, utilization and channels, exchange latency, TopMetal2 spacing, clock slew, scan shift, four-state simulation, IR split, expiry sweep |
| `make checks-eco` | the same checks on the ECO'd top, with no scan exception |
| `make handoff` | the integration views of the slice and the ECO'd top and their manifest, in `build/handoff` |
| `make power`, `make power-eco` | power per supply and clock domain from the sign-off run's workload activity, in `build/power` and `build/power_eco` |
| `make pad-table-eco` | `doc/pads.rst` from the ECO'd layout and its power report |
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
| `signoff/` | sign-off configurations (slice, released top, ECO'd top), locked limits and open items |
| `eco/` | the RTL patch of the ECO of release 1.1, applied by make to a copy under `build/` |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, recorded sign-off figures, pictures |
