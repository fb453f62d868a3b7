# Nagara-SRC

Nagara-SRC reads out 256 silicon strips at two thresholds in IHP SG13G2. Four
identical 64-strip slices, hardened once and placed four times under their
analog front ends, write every bunch crossing into SRAM latency rings and,
on a level-0 accept, find the clusters of a three-crossing window. The top
trades edge hits with the neighbor chips, builds events, buffers them in a
two-port SRAM pair and sends them over a four-bit link at 80.16 MHz. The core
clock is 120.24 MHz (8.316 ns).

![The routed chip](runs/images/nagara_top_final.png)

The routed chip of release 1.2, 6,974 x 1,696.54 um: the four front-end black
boxes on the north edge, the four slices under them, the top's logic and SRAMs
above the south pad row, and pads on the west, south and east sides (run 009).
Pictures of both routed levels with their spare groups marked are in
[runs/images](runs/images/nagara_top_spares.png).

## Status

Release 1.2 is signed off at its targets. One `make signoff THREADS=7` from
a clean clone of commit 3ba640a, with an empty build folder, rebuilt both
levels to GDS with their spare groups, ran the ECO stage's metal-only tests
on copies of the routed databases, and judged all five in 52 minutes:
SIGNOFF PASS for `nagara_slice` (29 checks), `nagara_top` (32),
`nagara_slice_eco` (31), `nagara_top_eco` (32) and `nagara_top_slice_eco`
(32). The project's own checks passed (`make checks`), and the run ended
SIGN-OFF PASSED (run 009). On that build, `make handoff` wrote the
integration views of both levels (33 files, hand-off check passed), and
sign-off's release mode gave SIGNOFF PASS for `nagara_slice` (30 checks)
and `nagara_top` (33 checks), each comparing its figures with the run's
record. The runs are recorded in
[runs/](runs/index.rst), and `runs/signoff.csv` holds the figures of run
009.

The following table names the commits of the three releases. A release's
commit carries the README of its run; its layouts and sign-off are those of
the commit that the run was built from, and the commits between the two
change only documents, pictures and the run table.

| Release | Commit | Layouts and sign-off |
|---|---|---|
| 1.0 | a5748a4 | built from 419da1a (run 007) |
| 1.1 | bfc4ad7 | built from bac808e (run 008); the chip is the ECO'd top |
| 1.2 | bc48ea9 | built from 3ba640a (run 009) |

An earlier release is rebuilt from its own commit: check out the commit of
its layouts (419da1a for 1.0, bac808e for 1.1) in a clean clone with an
empty build folder and run `make signoff`. Release 1.1's ECO, its patch and
its sign-off configuration exist only in its commits; the head holds the
change in the RTL.

`signoff/pending` holds one row, which applies only to CI's early check of the
synthesized top: there the scan outputs are tied low, so the false path to
them matches nothing until the chains are stitched.

## Release 1.2

Release 1.2 lays out both levels again with spare cells before tape-out,
holds release 1.1's ECO in the RTL, and gives each level an ECO stage that
is proved by a metal-only change. The reasons come from the review of the
plan for it (Nagara-SRC Design Review, F1 to F5).

- Frame guard: the RTL now holds release 1.1's change (the SPI frame guard's
  clock passes the project's test mux, SCK in test mode). The scan insertion
  traces a flop's clock through a test mux's test input, so the guard joins
  the falling-edge flops at the head of chain 7, and a flop with no chain
  clock stops the flow. The scan checks list no exception.
- Spare cells: 15 groups in the slice and 44 in the top, each with two
  inverters, two NAND2, two NOR2, an AOI21, a mux, a buffer, a hold delay
  cell, three tie cells and two reset scan flops at the smallest drive
  (239.5 um2). Every standard cell has a group within 260 um. The gates are
  tied within their group and dont_touch; the flops are clocked by their
  domain's tree, reset with the logic beside them and stitched into their
  own clock's chain, one pair each on BCLK, RCLK and SCK in the top
  (Nagara-SRC Specification, section 14).
- Area: the slice pays for its 3,592.5 um2 of spares by sizing down cells
  with setup slack to spare and by repairing setup on global-route wires
  only where it fails. It lands at 52.43% in the released outline (52.44% in
  release 1.1 without spares).
- ECO stage of each level (`flow/LEVEL/eco.tcl`): a change file in `eco/`
  connects spare pins and moves pins between nets; no cell is added,
  removed, moved or resized, only the touched nets are rerouted, antennas are
  repaired by jumpers, and a change that no group within reach can serve is
  refused. The tests splice a spare buffer into a held configuration net of
  each level, and the released top runs on the slice test's views with no
  edit. Each is judged by its own sign-off run with a frozen table (base
  layers, placement, outline, pins, pin order, ports), goals of 0 on cells
  added, removed, resized and moved, an equivalence proof against the
  unchanged RTL, timing, DRC and LVS. A planted fault, a new cell in place
  of the spare, fails frozen.
- Kept from release 1.1, and held by an own check against a table generated
  from its layout: the die and slice outlines, every pad's cell, side, order
  and position, every slice pin and the placement of the front ends and
  SRAMs.

Open points of release 1.2, none of which sign-off fails:

- Sizing down cells with setup slack to spare recovered 1,326 um2 by
  itself, not the 3,550 um2 that the plan asked of it. The slice lands at
  52.43% because setup is no longer repaired on global-route wires where it
  meets; its working cells hold 3,775 um2 less than in release 1.1.
- Slice setup fell from +0.875 to +0.378 ns (flat +0.377 ns): the recovery
  leaves minimum-size gates on the finder's long nets, which extract slower
  than their estimates. Slice hold is +0.057 ns, still the least margin.
- The top holds 44 groups, not about 20: every place of the band's 310 um
  of rows is held within 260 um, since repair buffers land anywhere along
  its long nets, and that takes at least about 31 groups.
- A group holds three tie cells, not two, for the kit's fanout limit of 8.
- The three ECO tests leave out the kit's extra DRC rules, which the
  released levels' whole runs ran. The top's run on the slice test's views
  makes no edit, and sign-off refuses a frozen start whose text equals the
  final DEF, so that start is the released DEF behind one comment line.
- The ECO stage's jumper repair met no antenna violation in the tests, and
  no test changed a function, so the path of a functional fix (a patched
  RTL's synthesis for the equivalence proof) has not been run.
- Release 1.0's points below still stand: no bond pads, seal ring or fill;
  the finder at 4 clusters a cycle; the 759.78 um slice; the AFE a black
  box whose current is in no drop figure; the control mutant survivor in
  slice 0's window timer.

## Release 1.1

This section is kept as it stood for release 1.1; the files that it names
under `eco/` and `signoff/nagara_top_eco.toml` are in commit bfc4ad7.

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
layouts of release 1.2 built from commit 3ba640a (run 009), except where a
testbench run is named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at the slow corner, 5% OCV | 8.316 ns (120.24 MHz), 3% uncertainty | setup slack +0.378 ns slice, +0.598 ns chip; flat +0.377 ns | 009 |
| Hold at the fast corner | 50 ps uncertainty | +0.057 ns slice, +0.097 ns chip; flat +0.057 ns | 009 |
| Edge exchange, 10 pF | input and output delay 65% of BCLK | met (sign-off port budgets) | 009 |
| Trigger | 11 ns input delay, 2 ns hold | met | 009 |
| Readout, 10 pF | 4.5 ns setup, 1.5 ns hold | met | 009 |
| SPI | MOSI 20 ns, MISO 15 ns after falling SCK | met | 009 |
| Skew per domain, flat | 0.6 ns | cclk 0.481, bclk 0.061, rclk 0.077, spi_sck 0.438 ns | 009 |
| Insertion, top flops | 3.5 ns | cclk 3.234, bclk 2.031, rclk 1.144, spi_sck 1.590 ns | 009 |
| Insertion, slice flops | 5.9 ns | 3.474 ns | 009 |
| BCLK to exchange output flops | 2.75 ns (plan) | 2.008 ns | 009 |
| Clock-tree slew, every corner and mode | 0.5 ns (specification, section 11.7) | 0.372 ns worst | 009 |
| Recovery and removal | every reset endpoint | met; CCLK reset release to the slice pins +1.526 ns | 009 |
| Slice utilization | 52% +-0.5, and at most 52.45% with spares | 52.43%, spares counted | 009 |
| Die area | slice 1,216,000 um2, chip 11,832,000 um2 | 1,215,648 and 11,831,670 um2, the outlines of release 1.1 | 009 |
| Channels between slices | under 40 um | 30.08 um | 009 |
| Static IR drop | 3%: 2% chip, 1% slice | 1.288% + 0.052% = 1.340% | 009 |
| Exchange latency | within 5 crossings | 4.67 crossings (edge ring), 2.67 (slice rings) | 009 |
| Scan | every flop on its own clock's chain | 8 chains shift their full length (slices 2,731, top 1,251, 87, 280 and 67 flops, spares included); no exception | 009 |
| Spare groups | a group of each kind within 260 um of every cell | slice 15 groups, worst 252.2 um; top 44 groups, worst 248.7 um | 009 |
| Release 1.1's floorplan | outlines, pads, slice pins, macros kept | 69 pads, 292 slice pins, 13 macros, both outlines unchanged | 009 |
| ECO tests | 0 cells added, removed, resized, moved | 0, 0, 0, 0 in each of the three; 4, 3 and 0 nets rerouted | 009 |
| Expiry limit | slot-exact rule (specification, section 4.4) | every free point from limit - 3 to 513 - L met at L = 480 and 470 (bench) and at L = 8 and 200 (sweep) | testbench `expiry`, 009 |
| Throughput | 1 accept per 40 crossings, 16 clusters | 210 events delivered, 0 lost, RCLK 100 ppm slow | testbench `workload` |
| CCLK and BCLK stopped 2,000 crossings | zero mismatches after restart | 0, stops in each slot and restarts in another slot | testbench `clock_stop` |
| RCLK stopped mid-event | zero mismatches | 0 | testbench `rclk_stop` |
| Coverage | 90% lines and branches | 99.7% lines, 98.8% branches | 009 |
| Power, workload | (stated) | core 78.8 mW typical, 63.5 mW slow; pad ring 29.8 and 23.9 mW; AFE not included | 009 |
| DRC and LVS | clean | clean at both levels and in the three ECO tests | 009 |

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-tests, checks the generated cases against their generator, runs the
sign-off command's lock, design, testbench, coverage and mutant checks,
takes the slice through global placement, proves that netlist equal to the
RTL, runs
the early constraint checks of both levels, the floorplan and scan check,
the expiry sweep and the self-tests of the own checks, the hand-off check
and the pad table script.

| Target | What it does |
|---|---|
| `make nagara_slice-finish` | the slice from RTL to GDS (stages synth, floorplan, place, cts, route, finish) |
| `make nagara_slice-views` | the slice's LEF and timing views for the top |
| `make nagara_top-finish` | the chip from RTL to the merged GDS |
| `make nagara_slice_eco-finish`, `nagara_top_eco-finish`, `nagara_top_slice_eco-finish` | the metal-only ECO tests: a spare buffer spliced into a net of the routed slice and of the routed top, and the released top run with the slice test's views |
| `make signoff` | both levels rebuilt and judged by whole sign-off runs, the three ECO tests judged by their own runs, then the own checks |
| `make eco-tests` | the three ECO tests and their sign-off runs alone |
| `make checks` | the own checks: flat timing, insertion and skew, utilization and channels, exchange latency, TopMetal2 spacing, clock slew, scan shift, four-state simulation, IR split, expiry sweep, spare groups, release 1.1's floorplan |
| `make spare-pictures` | pictures of both routed levels with the spare groups marked |
| `make handoff` | the integration views of both levels and their manifest, in `build/handoff` |
| `make power` | power per supply and clock domain from the sign-off run's workload activity, in `build/power` |
| `make pad-table` | `doc/pads.rst` from the final layout and its power report |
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
| `signoff/` | sign-off configurations (slice, top and the three ECO tests), locked limits and open items |
| `eco/` | change files of the metal-only ECO stages: the tests of both levels |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, recorded sign-off figures, pictures |
