# Nagara-SRC

Nagara-SRC reads out 256 silicon strips at two thresholds in IHP SG13G2. Four
identical 64-strip slices, hardened once and placed under their analog front
ends, write every bunch crossing into SRAM latency rings and find the
clusters of a three-crossing window on a level-0 accept. The top decodes the
trigger, trades edge hits with the neighbor chips, builds and buffers events
and sends them over a four-bit link at 80.16 MHz. The core clock is
120.24 MHz (8.316 ns), and the chip is configured over SPI.

![The finished chip](runs/images/nagara_chip_finished.png)

The finished chip (release 1.5's masks), sealed at 7,236.80 x 1,890.10 um,
with the empty front-end cells on the north edge and the slices under them.

![The finished Nagara-SRC-L](runs/images/nagara_chip_long_finished.png)

The finished Nagara-SRC-L (run 017's layout), sealed at 7,236.80 x
2,166.10 um, with slices of 266 rows and their 1,024-row ring macros.

## Status

Release 2.0 holds two chips built from one RTL. Nagara-SRC is release 1.6's
chip, unchanged: release 1.5's layouts, rebuilt equal to their fingerprint,
with fast command `011` made a BCR and an ECR in metal alone on the top
([eco/nagara_top_command.patch](eco/nagara_top_command.patch),
[eco/nagara_top_command.eco](eco/nagara_top_command.eco)). Nagara-SRC-L is
a derivative for a level-0 latency of up to about 25 us, with rings of 1,024
crossings, latency 8 to 992 crossings, release 1.6's function in its RTL and
base layers of its own (Nagara-SRC Specification, chapter 18). Each
derivative design sets the define `NAGARA_LONG`, which selects the ring
depth, the memories, the `011` decode and the module names
`nagara_slice_long` and `nagara_top_long`; the released designs set none,
and CI holds their synthesis to release 1.5's byte for byte.

Release 2.0 is not yet signed off from one commit. Its runs so far:

- Nagara-SRC (release 1.6's chip) from commit bf6d455, run 016: one
  `make signoff THREADS=4 SIGNOFF_FLAGS=--record` from a clean clone with an
  empty build folder rebuilt both levels equal to release 1.5's
  fingerprint and ended SIGN-OFF PASSED as it stood after 125 minutes, with
  the verdicts and figures of run 014: SIGNOFF PASS `nagara_slice` (29),
  `nagara_top` (32), `nagara_slice_eco` (31), `nagara_top_eco` (32) and
  the command change `nagara_top_command_eco` (33); `nagara_top_slice_eco`
  open only on its `tool:` rows and both chips' density runs only on eight
  AFE density rules; own checks passed on the released and the changed
  chip. On that build `make handoff` wrote 49 files and `make power` ran.
- Nagara-SRC-L from commit 88831ff, run 017: one
  `make signoff-long THREADS=5 SIGNOFF_FLAGS=--record` from a clean clone
  with an empty build folder ended SIGN-OFF OF NAGARA-SRC-L PASSED as it
  stood after 101 minutes: SIGNOFF PASS `nagara_slice_long` (29) and
  `nagara_top_long` (32), `nagara_chip_long` open only on the same eight
  AFE density rules, and its own checks passed (flat timing at both ends
  and mixed, clock trees, utilization, exchange latency, scan, four-state,
  IR, expiry sweep at L = 8, 500 and 992, spares, chip finish). Its run from bf6d455 (run
  016) found the edge ring's two abutted banks breaking NW.b1, NBL.c and
  NBL.d at their seam; 88831ff sets them 10 um apart and changes nothing
  that the released chip reads.

The two chips' runs come from two commits, so the release run of both from
one commit stays open (the released chip's files are equal at both
commits). The runs are recorded as [run 015](runs/015_release_2_0_stopped.rst)
(stopped: no pending rows for the derivative's density run),
[run 016](runs/016_release_2_0.rst) and [run 017](runs/017_nagara_src_l.rst).

Open points:

- Release 2.0 from one commit: the released chip's run is from bf6d455
  and the derivative's from 88831ff, whose only change is the derivative's
  edge-bank gap. One `make signoff` and one `make signoff-long` from a
  single commit are still to be run.
- Release mode on the derivative passed on run 017's build:
  `nagara_slice_long` (30 checks) and, from commit 7a8cc7e with its first
  recorded figures, `nagara_top_long` (33 checks).
- The top's run on the slice test's views keeps its `tool:` rows: sign-off
  1.6d reads neither the router's database ("incompatible database schema
  revision 0.139 > 0.129") nor a start DEF with the final DEF's text
  ("frozen.start is the final layout itself"). A byte comparison of the
  DEFs and the base-layer comparison stand in.
- Eight density rules of all three finished chips wait for the AFE's layout
  (Nagara-SRC Integration Notes, sections 8.4 and 10.2).
- Top mutant 7 (`scan_en` held low) survives sign-off's draw in both chips;
  the RTL-only scan enable test kills it. Top mutants 6 and 28 are proved
  equal to the RTL from reset, and slice mutant 7 changes only an SRAM read
  that no output reads. The early check's row in `signoff/pending` applies
  to CI.
- Release 1.6's chip keeps its open points of run 014: the change's spent
  spare reach, the weaker points of its checks (listed in run 014's
  record), and the CCLK skew at the lower end (0.526 ns) and SCK skew in
  shift mode before routing (0.566 ns) on release 1.5's masks. Nagara-SRC-L
  carries the fixes (Nagara-SRC Design Review, U2, U3 and V1).
- Nagara-SRC-L has no ECO test, and its testbench weaknesses are listed in
  run 017's record (the edge bank and wrap windows and one order of `011`
  across a BCLK reset have no fault of their own).
- The hand-off takes the changed-mask list by file date (Nagara-SRC Design
  Review, V3).

## Releases

The following table names the commits of the releases and of the layouts
that each was signed off on.

| Release | Commit | Layouts and sign-off | Layout threads |
|---|---|---|---|
| 1.0 | a5748a4 | built from 419da1a (run 007) | 8 (`THREADS`) |
| 1.1 | bfc4ad7 | built from bac808e (run 008); the chip is the ECO'd top | 8 (`THREADS`) |
| 1.2 | bc48ea9 | built from 3ba640a (run 009) | 7 (`THREADS`) |
| 1.3 | 412e9fb | built from 46f9dc7 (run 010) | 4 (`LAYOUT_THREADS`) |
| 1.4 | f2b9ebe | built from 6c5157c (run 011); ECO tests and own checks run again at 2f027c4 | 4 (`LAYOUT_THREADS`) |
| 1.5 | ecfc6e1 | built from 3ebd042 (run 012) | 4 (`LAYOUT_THREADS`) |
| 1.6 | 5b86877 | release 1.5's layouts rebuilt from f1bf0db and held to their fingerprint; the top carries the command change in Metal1 to Metal3 (run 014) | 4 (`LAYOUT_THREADS`) |
| 2.0 | open | Nagara-SRC: release 1.6's chip rebuilt from bf6d455 equal to its fingerprint (run 016); Nagara-SRC-L: built from 88831ff (run 017); one run of both from one commit is open | 4 (`LAYOUT_THREADS`) |

What each release changed and left open, what the commits between a release
and its layouts change, and how an earlier release is rebuilt are given in
the [release notes](doc/release_notes.rst).

## Targets and results

The table gives each target of the specification with its measured figure
and the run that gave it. Sign-off figures are from five corners: the slow
(1.08 V, 125 C), typical and fast corners at the upper end of the metal
fill's range (the kit's rules raised for fill, Nagara-SRC Fill Parasitics)
and the slow and fast corners at the lower end (the kit's rules without
fill), with 5% derates and 3% setup uncertainty. The own checks read the
chip flat, with each slice's parasitics under its instance, at each end
alone and with the lower end early and the upper end late (mixed). All
figures of Nagara-SRC come from run 014, which rebuilt release 1.5's layouts
from commit f1bf0db equal to its fingerprint, except where a testbench run
is named; run 016 rebuilt them equal again from commit bf6d455 and gave the
same sign-off figures. The chip of release 1.6 carries the command change,
and its own checks and sign-off gave the released top's figures, the
change's paths aside. The second table gives Nagara-SRC-L's figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at the slow corner, 5% OCV | 8.316 ns (120.24 MHz), 3% uncertainty | setup slack +0.260 ns slice, +0.436 ns chip at the upper end (+0.739 and +0.809 ns at the lower end); flat +0.259 ns, +0.097 ns read mixed (reported) | 014 |
| Hold at every corner, both ends | 50 ps uncertainty | slice +0.084 ns, chip +0.139 ns (lower end, fast); flat +0.100 upper, +0.084 lower, +0.047 ns mixed; SRAM inputs +0.164, +0.149, +0.126 ns | 014 |
| Edge exchange, 10 pF | input and output delay 65% of BCLK | met (sign-off port budgets), outputs +0.436 ns; exchange registers at 2.596 ns (upper end) and 2.243 ns (lower end) against the 2.75 ns target | 014 |
| Trigger | 11 ns input delay, 2 ns hold | met | 014 |
| Readout, 10 pF | 4.5 ns setup, 1.5 ns hold | met | 014 |
| SPI | MOSI 20 ns, MISO 15 ns after falling SCK | met | 014 |
| Skew per domain, flat, both slow ends | 0.6 ns | upper: cclk 0.228, bclk 0.107, rclk 0.131, spi_sck 0.336 ns; lower: 0.526, 0.201, 0.151, 0.350 ns | 014 |
| Insertion, top flops | 3.5 ns | cclk 3.304, bclk 2.620, rclk 1.327, spi_sck 1.516 ns | 014 |
| Insertion, slice flops | 5.9 ns | 3.344 ns | 014 |
| Clock-tree slew, every corner and mode | 0.5 ns (specification, section 11.7) | 0.407 ns worst | 014 |
| Clock trees before routing | the same limits, fanout 8 behind every gate | both levels passed; worst skew spi_sck 0.566 ns in shift mode, worst slew 0.430 ns | 014 |
| Gate enables, both corners and modes | no negative slack | met (sign-off's gating checks at five corners) | 014 |
| Recovery and removal | every reset endpoint | met in every flat reading | 014 |
| Slice utilization | 52% +-0.5, and at most 52.45% with spares | 52.22%, spares counted, in 193 rows | 014 |
| Die area | slice 1,216,000 um2, chip 11,832,000 um2 | 1,167,264 and 11,831,670 um2 (pad frame); sealed die 7,236.80 x 1,890.10 um | 014 |
| Die, pads and AFEs of release 1.1 | kept | 69 pads, the AFEs and both die outlines unchanged; the slices at y = 563.22 um | 014 |
| Channels between slices | under 40 um | 30.08 um | 014 |
| Static IR drop | 3%: 2% chip, 1% slice | 0.528% + 0.055% = 0.583% | 014 |
| Exchange latency | within 5 crossings | 4.67 crossings (edge ring), 2.67 (slice rings) | 014 |
| Scan | every flop on its own clock's chain | 8 chains shift their full length; no exception | 014 |
| Spare groups | a group of each kind within 260 um of every cell | slice 15 groups, worst 248.8 um; top 50 groups, worst 247.6 um | 014 |
| Clock gating | banks by the rule, proved against release 1.2 | the RTL of release 1.3, unchanged; `make equiv-release` runs in CI; every gate passes its clock with `scan_en` high (`check-scan-enable`) | 014 |
| Power, slice | sign-off at most 19.45 mW on the workload | 9.24 mW | 014 |
| Power, chip | core at most 66.9 mW typical | 40.27 mW typical, 33.04 mW slow; pad ring 30.04 and 24.14 mW; AFE not included | 014 |
| Bond pads and seal ring | a bond pad on every pad cell, one ring 25 um outside them | 69 bond pads; Pad and Seal rules clean, 889 Pad.fR markers noted | 014 |
| Density | every window in the project's own layout | all pass; 8 rules open, each only where the empty AFEs bring a window or global down | 014 |
| ECO tests | 0 cells added, removed, resized, moved, base layers unchanged | 0, 0, 0, 0 in the slice's and top's tests, 5 and 5 nets rerouted; base layers equal in all four; the top on the slice's views: DEF unchanged (own check) | 014 |
| Change of function in metal alone | 0 cells added, removed, resized, moved; layers above the change's range and base layers unchanged; netlist equal to the patched RTL | 0, 0, 0, 0; 8 nets rerouted (sign-off); Metal1, Via1, Metal2, Via2, Metal3 changed, Via3 to TopMetal2 frozen; equivalence and patched testbench passed; decode paths at least +19.97 ns setup and +0.385 ns hold | 014 |
| Expiry limit | slot-exact rule (specification, section 4.4) | every free point from limit - 3 to 513 - L met at L = 480 and 470 (bench) and at L = 8 and 200 (sweep) | testbench `expiry`, 014 |
| Throughput | 1 accept per 40 crossings, 16 clusters | 210 events delivered, 0 lost, RCLK 100 ppm slow | testbench `workload` |
| CCLK and BCLK stopped 2,000 crossings | zero mismatches after restart | 0, stops in each slot and restarts in another slot | testbench `clock_stop` |
| RCLK stopped mid-event | zero mismatches | 0 | testbench `rclk_stop` |
| Coverage | 90% lines and branches | 99.7% lines, 98.8% branches | 014 |
| Mutants | 26 of 30 over all, 14 of 20 in control | slice 29/30 and 20/20, top 27/30 and 20/20 | 014 |
| DRC and LVS | clean | clean at both levels and in the four ECO tests, Pad.fR noted | 014 |


The following table gives Nagara-SRC-L's targets, where they differ from or
add to the released chip's, with the figures of run 017 (commit 88831ff).
Targets that it shares with the released chip are judged by the same runs
and checks.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Rings and latency | 1,024 crossings, L from 8 to 992, writes clamped on the whole word | 1,024 rows in every ring; writes of 7, 993, 1,023, 1,024, 1,100 and 0xFFFF read back 8, 992, 992, 992, 992, 992 | testbench `spi` |
| Core clock at the slow corner, 5% OCV | 8.316 ns, 3% uncertainty | setup slack +0.402 ns slice, +0.364 ns chip at the upper end (+0.359 and +0.673 ns at the lower end); flat +0.363 ns, +0.251 ns read mixed (reported) | 017 |
| Ring read at the capture registers | within about 5% of the period | +0.402 ns (upper end), +0.359 ns (lower end); macro clock 0.44 to 0.47 ns ahead of the earliest capture register | 017 |
| Hold at every corner, both ends | 50 ps uncertainty | slice +0.082 ns, chip +0.141 ns; flat +0.097 upper, +0.082 lower, +0.045 ns mixed; SRAM inputs +0.176, +0.129, +0.119 ns | 017 |
| Skew per domain, flat, both slow ends | 0.6 ns, planned with 0.1 ns of margin | upper: cclk 0.405, bclk 0.072, rclk 0.102, spi_sck 0.262 ns; lower: 0.454, 0.116, 0.060, 0.289 ns | 017 |
| Clock trees before routing | the same limits, 0.1 ns of margin | both levels passed; CCLK 0.336 ns, SCK 0.311 ns in shift mode | 017 |
| Insertion | 3.5 ns top flops, 5.9 ns slice flops | top cclk flops 2.841 to 3.013 ns, exchange output registers 2.644 ns (upper end); slice flops 3.247 ns; each slice's own tree 1.713 ns | 017 |
| Slice utilization | 52% +-0.5 | 52.28% in 266 rows | 017 |
| Die area | slice 1,669,248 um2, chip 14,020,000 um2 | 1,608,768 and 13,756,076 um2; sealed die 7,236.80 x 2,166.10 um | 017 |
| Static IR drop | 3%: 2% chip, 1% slice | 0.618% + 0.078% | 017 |
| Memories | 12 SRAMs at full size | 8 x 1024x64 rings, 2 x 512x16 edge banks, 2 x 512x32 event buffer | 017 |
| Spare groups | a group of each kind within 260 um of every cell, one at the trigger decoder | slice 21 groups, worst 240.4 um; top 49 groups, worst 253.2 um, one at the trigger decoder | 017 |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.7% and 98.9%; slice 29/30 and 20/20, top 27/30 and 19/20 | 017 |
| Power, chip | core at most 66.9 mW typical | 46.74 mW typical, 37.82 mW slow; pad ring 30.46 and 24.46 mW; AFE not included (`make power-long`) | 017 |
| Density | every window in the project's own layout | all pass; the same 8 rules open through the empty AFEs | 017 |
| DRC and LVS | clean | clean at both levels, Pad.fR noted | 017 |
| ECO test | none (no change planned) | none | . |

## Using the repository

`make signoff` builds and judges a release. `make ci`, which `.ci/run`
calls, runs the fast checks of every landing: self-tests, sign-off's lock,
design, testbench, coverage and mutants, the early constraint checks, the
equivalence proofs and the command change's tests.

| Target | What it does |
|---|---|
| `make nagara_slice-finish`, `nagara_slice-views`, `nagara_top-finish` | the slice from RTL to GDS and its LEF and timing views; the chip from RTL to the finished GDS (bond pads, fill, seal ring) |
| `make signoff` | both levels rebuilt, their clock trees checked before the top routes and their layouts held to release 1.5's fingerprint, both judged by whole sign-off runs beside the chips' density runs, the four ECO tests (the command change among them) judged by their own runs, then the own checks on the released and the changed chip, the base-layer and mask comparisons, the refused changes and the command tests |
| `make signoff-long` | Nagara-SRC-L's two levels rebuilt, their clock trees checked before the top routes, both judged by whole sign-off runs beside the finished chip's density run, then its own checks |
| `make checks-long`, `check-clock-tree-cts-long`, `power-long`, `handoff-long`, `density-table-long` | the own checks, pre-route clock check, power, hand-off views and density table of Nagara-SRC-L |
| `make long-bench`, `long-faults`, `check-release-synthesis` | the derivative's testbench in the simulator, its planted faults, and the released levels' synthesis against release 1.5's commit |
| `make signoff-nagara_chip`, `signoff-nagara_chip_command` | the released and the changed chip's DRC with the kit's density rules (the decks alone) |
| `make eco-tests` | the metal-only ECO tests (`nagara_slice_eco`, `nagara_top_eco`, `nagara_top_command_eco`, `nagara_top_slice_eco`) and their sign-off runs alone |
| `make command-source`, `command-bench`, `command-cases-release`, `command-fault` | the patched copy of release 1.5's sources, its testbench on the simulator, the new cases on release 1.5's RTL (must fail) and the late ECR decode (must fail) |
| `make check-fingerprint`, `check-mask-layers-nagara_top_command_eco`, `change-timing`, `checks-command` | the rebuild against release 1.5's fingerprint, the changed masks by layer, the decode paths before and after the change, the own checks on the changed chip |
| `make checks` | the own checks: flat timing at both ends of the fill's range and mixed, insertion and skew at both slow ends, utilization and channels, exchange latency, TopMetal2 spacing, clock slew, scan shift, four-state simulation, IR split, expiry sweep, scan enable, spare groups, release 1.1's floorplan |
| `make checks-long`, `check-clock-tree-cts-long`, `power-long`, `handoff-long`, `checks-long-selftest` | the own checks on Nagara-SRC-L in `build/checks_long` (every check of `make checks` but the frozen floorplan, the slice held to the 52% band alone, the expiry sweep at L = 8, 500 and 992, a spare group at the trigger decoder, and the finished chip), its clock trees before routing, its power in `build/power_long` and its views in `build/handoff_long`; the self-test runs each derivative setting on a bad input |
| `make check-clock-tree-cts`, `check-scan-enable`, `check-base-layers` | the clock trees before routing, the clock gates with `scan_en` high, the base layers of the released and ECO'd GDS |
| `make equiv-release`, `equiv-mutants` | both levels' RTL proved equal to release 1.2's, and surviving mutants proved equal to the RTL from reset, each with a planted difference |
| `make rcx-rules`, `fill-case`, `fill-comparison` | the extraction rules of both ends of the fill's range, and the drawn fill against the kit's tables and the bound |
| `make handoff` | the integration views of both levels at both ends of the fill's range and their manifest, in `build/handoff` |
| `make power`, `power-banks` | power per supply, clock domain, kind and unit on the workload, in `build/power`, and the register banks' load duty |
| `make pad-table`, `density-table`, `path-correlation`, `path-correlation-top`, `power-measurement`, `frozen-floorplan-table` | the generated documents and tables, written again from the layouts and runs |
| `make chip-pictures`, `spare-pictures`, `clock-picture`, `change-picture` | pictures of the finished chip, the spare groups, the clock trees and the command change |

The sign-off command `signoff` must be installed; only its SIGNOFF PASS
counts as signed off. The synthesis, layout, simulation and equivalence
tools and the step that each runs are listed in
[tools/README.rst](tools/README.rst), and the flow scripts use OpenROAD
commands. Every result is rebuilt from committed files, and `build/` may be
a link to a cache folder. The [documentation index](doc/index.rst) lists the
documents, and the [run table](runs/index.rst) the runs.
