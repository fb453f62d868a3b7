# Nagara-SRC

Nagara-SRC reads out 256 silicon strips at two thresholds in IHP SG13G2. Four
identical 64-strip slices, hardened once and placed under their analog front
ends, write every bunch crossing into SRAM latency rings and find the
clusters of a three-crossing window on a level-0 accept. The top decodes the
trigger, trades edge hits with the neighbor chips, builds and buffers events
and sends them over a four-bit link at 80.16 MHz. The core clock is
120.24 MHz (8.316 ns), and the chip is configured over SPI.

![The finished chip](runs/images/nagara_chip_finished.png)

The finished chip (run 018's layout), sealed at 7,236.80 x 1,890.10 um,
with the empty front-end cells on the north edge and the slices under them.

![The finished Nagara-SRC-L](runs/images/nagara_chip_long_finished.png)

The finished Nagara-SRC-L (run 018's layout), sealed at 7,236.80 x
2,166.10 um, with slices of 266 rows and their 1,024-row ring macros.

## Status

Release 2.0 holds two chips built from one RTL, and both are signed off
from commit 1725ff8 in run 018. Nagara-SRC is the released chip: release
1.5's slice, rebuilt equal to its fingerprint, under a top laid out again
from the RTL. Nagara-SRC-L is a derivative for a level-0 latency of up to
about 25 us, with rings of 1,024 crossings, latency 8 to 992 crossings and
base layers of its own (Nagara-SRC Specification, chapter 18). Each
derivative design sets the define `NAGARA_LONG`, which selects the ring
depth, the memories and the module names `nagara_slice_long` and
`nagara_top_long`; the released designs set none, and CI holds the
released slice's synthesis to release 1.5's byte for byte.

Both tops carry three mends (Nagara-SRC Design Review, W1 to W3): the
restart zone and the age of an accept's oldest row take the latency in
force when the accept arrives, the accept output registers stand on the
BCLK pad tree with no freeze, so that a BCLK reset hides 6 or 7 accepts,
and MISO bits 15:0 carry read data only while read-valid is set. The RTL
also decodes fast command `011` as a BCR and an ECR, release 1.6's
function, so release 1.6's metal change is no longer built.

Run 018 ([record](runs/018_release_2_0.rst)), from two clean clones of
1725ff8 with empty build folders:

- `make signoff THREADS=5 SIGNOFF_FLAGS=--record` ended SIGN-OFF PASSED as it stood after 83 minutes. It rebuilt the slice equal to release 1.5's fingerprint and laid the top out from the RTL, and both levels' clock trees passed before the top was routed: SIGNOFF PASS `nagara_slice` (29 checks), `nagara_top` (32), `nagara_slice_eco` (31) and `nagara_top_eco` (32); `nagara_top_slice_eco` open only on its `tool:` rows and `nagara_chip` only on eight AFE density rules; the own checks, the base-layer comparisons and the refused change passed.
- `make signoff-long THREADS=4 SIGNOFF_FLAGS=--release` ended SIGN-OFF OF NAGARA-SRC-L PASSED after 56 minutes: SIGNOFF PASS in release mode `nagara_slice_long` (30 checks) and `nagara_top_long` (33), `nagara_chip_long` open only on the same eight rules, and its own checks passed. Its layouts equal those of a first attempt from 42d9fad, whose recording run passed and whose figures it was held to.
- On the released chip's build: `signoff run --release` from commit 843962c, which holds the run's figures, gave SIGNOFF PASS for `nagara_slice` (30 checks) and `nagara_top` (33), each with its own `--out`; `make handoff` wrote 49 files and its check passed; `make power` gave the figures below.

Open points:

- The top's run on the slice test's views keeps its `tool:` rows: sign-off
  1.6d reads neither the router's database ("incompatible database schema
  revision 0.139 > 0.129") nor a start DEF with the final DEF's text
  ("frozen.start is the final layout itself"). A byte comparison of the
  DEFs and the base-layer comparison stand in.
- Eight density rules of both finished chips wait for the AFE's layout
  (Nagara-SRC Integration Notes, sections 8.4 and 10.2).
- Top mutant 7 (`scan_en` held low) survives sign-off's draw in both chips;
  the RTL-only scan enable test kills it. Top mutants 6 and 28 are proved
  equal to the RTL from reset. Control mutant 101 (bit 3 of the restart
  zone's age increment inverted) survives in both tops: the changed count
  first reaches the retire value after the same number of crossings, 500
  or 1,012, and the age is read only by that comparison, so the mutant
  acts as the RTL (argued, not proved by the equivalence checker). Slice
  mutant 7 changes only an SRAM read that no output reads. In release
  mode the slice's draw catches 27 of 30 in both chips, leaving mutant 7
  and run 006's two survivors on the high bits of the west neighbour
  window (argued in run 006's record). The early
  check's row in `signoff/pending` applies to CI.
- The mends' tests: the written-row age half of the first mend has no
  planted fault that fails alone; the 6-or-7 rule fails the reverted
  accept output in 4 of the 12 reset phases of `reset_sweep` and in
  `resets`; queue flags are checked more loosely next to a reset's window.
- Clock margins: the released top takes one of the derivative's tree
  fixes, the exchange window gate at the root of its CCLK tree; its SCK
  skew in shift mode before routing is 0.574 ns against 0.6 ns.
  The derivative's CCLK skew at the lower end is 0.549 ns, inside the
  0.6 ns limit but short of the 0.1 ns margin of its plan (U2).
- The top's clock gating is no longer proved against release 1.2: that
  proof covers the slice alone, since the top's function differs.
- Release 1.6's metal change (`eco/nagara_top_command.patch`,
  `eco/nagara_top_command.eco`, `flow/command.mk`,
  `flow/release_1_6_change.mk` and the refused top changes) stays in the
  tree, outside the build and CI, and runs at commit f4f0085; the
  configurations `signoff/nagara_top_command_eco.toml` and
  `signoff/nagara_chip_command.toml` and their pending rows stay with it.
- Nagara-SRC-L has no ECO test, and its testbench weaknesses are listed in
  run 017's record (the edge bank and wrap windows and one order of `011`
  across a BCLK reset have no fault of their own).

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
| 2.0 | 276b472 | both chips built from 1725ff8 (run 018): release 1.5's slice held to its fingerprint under a top laid out from the RTL, and Nagara-SRC-L | 4 (`LAYOUT_THREADS`) |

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
figures of Nagara-SRC come from run 018 (commit 1725ff8), except where a
testbench run is named. The second table gives Nagara-SRC-L's figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at the slow corner, 5% OCV | 8.316 ns (120.24 MHz), 3% uncertainty | setup slack +0.260 ns slice, +0.441 ns chip at the upper end (+0.739 and +0.783 ns at the lower end); flat +0.259 ns, +0.097 ns read mixed (reported) | 018 |
| Hold at every corner, both ends | 50 ps uncertainty | slice +0.084 ns (lower end, fast), chip +0.113 ns (shift mode, lower end, fast); flat +0.100 upper, +0.084 lower, +0.047 ns mixed; SRAM inputs +0.167, +0.155, +0.127 ns | 018 |
| Edge exchange, 10 pF | input and output delay 65% of BCLK | met (sign-off port budgets), outputs +0.441 ns; exchange registers at 2.578 ns (upper end) and 2.251 ns (lower end) against the 2.75 ns target | 018 |
| Trigger | 11 ns input delay, 2 ns hold | met | 018 |
| Readout, 10 pF | 4.5 ns setup, 1.5 ns hold | met | 018 |
| SPI | MOSI 20 ns, MISO 15 ns after falling SCK | met | 018 |
| Skew per domain, flat, both slow ends | 0.6 ns | upper: cclk 0.289, bclk 0.109, rclk 0.082, spi_sck 0.269 ns; lower: 0.405, 0.175, 0.083, 0.259 ns | 018 |
| Insertion, top flops | 3.5 ns | cclk 3.177, bclk 2.631, rclk 1.362, spi_sck 1.486 ns | 018 |
| Insertion, slice flops | 5.9 ns | 3.336 ns | 018 |
| Clock-tree slew, every corner and mode | 0.5 ns (specification, section 11.7) | 0.450 ns worst, at the input of the `ro_clk` output pad | 018 |
| Clock trees before routing | the same limits, fanout 8 behind every gate | both levels passed; worst skew spi_sck 0.574 ns in shift mode, CCLK 0.224 ns | 018 |
| Gate enables, both corners and modes | no negative slack | met (sign-off's gating checks at five corners) | 018 |
| Recovery and removal | every reset endpoint | met in every flat reading | 018 |
| Slice utilization | 52% +-0.5, and at most 52.45% with spares | 52.22%, spares counted, in 193 rows | 018 |
| Die area | slice 1,216,000 um2, chip 11,832,000 um2 | 1,167,264 and 11,831,670 um2 (pad frame); sealed die 7,236.80 x 1,890.10 um | 018 |
| Die, pads and AFEs of release 1.1 | kept | 69 pads, the AFEs and both die outlines unchanged; the slices at y = 563.22 um | 018 |
| Channels between slices | under 40 um | 30.08 um | 018 |
| Static IR drop | 3%: 2% chip, 1% slice | 0.527% + 0.055% = 0.582% | 018 |
| Exchange latency | within 5 crossings | 4.67 crossings (edge ring), 2.67 (slice rings) | 018 |
| Scan | every flop on its own clock's chain | 8 chains shift their full length; no exception | 018 |
| Spare groups | a group of each kind within 260 um of every cell | slice 15 groups, worst 248.8 um; top 50 groups, worst 248.1 um | 018 |
| Clock gating | banks by the rule | the slice proved against release 1.2 (`make equiv-release`, CI); every gate passes its clock with `scan_en` high (`check-scan-enable`) | 018 |
| Power, slice | sign-off at most 19.45 mW on the workload | 9.24 mW | 018 |
| Power, chip | core at most 66.9 mW typical | 39.86 mW typical, 32.69 mW slow; pad ring 30.01 and 24.11 mW; AFE not included | 018 |
| Bond pads and seal ring | a bond pad on every pad cell, one ring 25 um outside them | 69 bond pads; Pad and Seal rules clean, 889 Pad.fR markers where a bond pad meets its I/O cell noted | 018 |
| Density | every window in the project's own layout | all pass; 8 rules open, each only where the empty AFEs bring a window or global down | 018 |
| ECO tests | 0 cells added, removed, resized, moved, base layers unchanged | 0, 0, 0, 0 in the slice's and top's tests, 5 and 4 nets rerouted; base layers equal in all three; the top on the slice's views: DEF unchanged (own check) | 018 |
| Fast commands | `011` is a BCR and an ECR (release 1.6's function) | every code, chains of commands, `011` after a BCLK reset and inside a core reset | testbench `commands` |
| BCLK reset | 6 or 7 consecutive accepts not seen, no lost count | 7, 6, 6, 7, 6, 6, 7, 6, 6, 7, 6, 6 over the twelve reset phases | testbench `reset_sweep` |
| Expiry limit | slot-exact rule (specification, section 4.4) | every free point from limit - 3 to 513 - L met at L = 480 and 470 (bench) and at L = 8 and 200 (sweep) | testbench `expiry`, 018 |
| Throughput | 1 accept per 40 crossings, 16 clusters | 210 events delivered, 0 lost, RCLK 100 ppm slow | testbench `workload` |
| CCLK and BCLK stopped 2,000 crossings | zero mismatches after restart | 0, stops in each slot and restarts in another slot, with latency writes around the restarts | testbench `clock_stop` |
| RCLK stopped mid-event | zero mismatches | 0 | testbench `rclk_stop` |
| Coverage | 90% lines and branches | 99.7% lines, 98.8% branches | 018 |
| Mutants | 26 of 30 over all, 14 of 20 in control | slice 29/30 and 20/20, top 27/30 and 19/20 | 018 |
| DRC and LVS | clean | clean at both levels and in the three ECO tests, Pad.fR noted | 018 |


The following table gives Nagara-SRC-L's targets, where they differ from or
add to the released chip's, with the figures of run 018: its recording run
from 42d9fad and its release-mode run from 1725ff8, on the same layouts.
Targets that it shares with the released chip are judged by the same runs
and checks.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Rings and latency | 1,024 crossings, L from 8 to 992, writes clamped on the whole word | 1,024 rows in every ring; writes of 7, 993, 1,023, 1,024, 1,100 and 0xFFFF read back 8, 992, 992, 992, 992, 992 | testbench `spi` |
| Core clock at the slow corner, 5% OCV | 8.316 ns, 3% uncertainty | setup slack +0.402 ns slice, +0.393 ns chip at the upper end (+0.359 and +0.765 ns at the lower end); flat +0.392 ns, +0.251 ns read mixed (reported) | 018 |
| Ring read at the capture registers | within about 5% of the period | +0.402 ns (upper end), +0.359 ns (lower end) | 018 |
| Hold at every corner, both ends | 50 ps uncertainty | slice +0.082 ns, chip +0.137 ns; flat +0.097 upper, +0.082 lower, +0.045 ns mixed; SRAM inputs +0.167, +0.129, +0.120 ns | 018 |
| Skew per domain, flat, both slow ends | 0.6 ns, planned with 0.1 ns of margin | upper: cclk 0.345, bclk 0.100, rclk 0.074, spi_sck 0.331 ns; lower: 0.549, 0.077, 0.109, 0.312 ns (CCLK at the lower end short of the planned margin) | 018 |
| Insertion | 3.5 ns top flops, 5.9 ns slice flops | top cclk flops 2.891 to 3.063 ns, exchange output registers 2.597 ns (upper end); slice flops up to 3.237 ns | 018 |
| Slice utilization | 52% +-0.5 | 52.27% in 266 rows | 018 |
| Die area | slice 1,669,248 um2, chip 14,020,000 um2 | 1,608,768 and 13,756,076 um2; sealed die 7,236.80 x 2,166.10 um | 018 |
| Static IR drop | 3%: 2% chip, 1% slice | 0.619% + 0.078% | 018 |
| Memories | 12 SRAMs at full size | 8 x 1024x64 rings, 2 x 512x16 edge banks, 2 x 512x32 event buffer | 018 |
| Spare groups | a group of each kind within 260 um of every cell, one at the trigger decoder | slice 21 groups, worst 240.4 um; top 46 groups, worst 252.7 um, one 70.8 um from the trigger decoder | 018 |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.7% and 98.9%; slice 29/30 and 20/20, top 27/30 and 19/20 | 018 |
| Power, chip | core at most 66.9 mW typical | 46.52 mW typical, 37.65 mW slow; pad ring 29.82 and 23.95 mW; AFE not included (`make power-long`) | 018 |
| Density | every window in the project's own layout | all pass; the same 8 rules open through the empty AFEs | 018 |
| DRC and LVS | clean | clean at both levels, Pad.fR noted | 018 |
| ECO test | none (no change planned) | none | . |

## Using the repository

`make signoff` builds and judges a release. `make ci`, which `.ci/run`
calls, runs the fast checks of every landing: self-tests, sign-off's lock,
design, testbench, coverage and mutants, the early constraint checks, the
equivalence proofs, the released slice's synthesis against release 1.5's and
the derivative's testbench with its planted faults.

| Target | What it does |
|---|---|
| `make nagara_slice-finish`, `nagara_slice-views`, `nagara_top-finish` | the slice from RTL to GDS and its LEF and timing views; the chip from RTL to the finished GDS (bond pads, fill, seal ring) |
| `make signoff` | both levels rebuilt, their clock trees checked before the top routes and the slice held to release 1.5's fingerprint, both judged by whole sign-off runs beside the chip's density run, the three ECO tests judged by their own runs, then the own checks, the base-layer comparisons and the refused change |
| `make signoff-long` | Nagara-SRC-L's two levels rebuilt, their clock trees checked before the top routes, both judged by whole sign-off runs beside the finished chip's density run, then its own checks |
| `make checks-long`, `check-clock-tree-cts-long`, `power-long`, `handoff-long`, `density-table-long` | the own checks, pre-route clock check, power, hand-off views and density table of Nagara-SRC-L |
| `make long-bench`, `long-faults`, `check-release-synthesis` | the derivative's testbench in the simulator, its planted faults, and the released slice's synthesis against release 1.5's commit |
| `make signoff-nagara_chip` | the finished chip's DRC with the kit's density rules (the decks alone) |
| `make eco-tests` | the metal-only ECO tests (`nagara_slice_eco`, `nagara_top_eco`, `nagara_top_slice_eco`) and their sign-off runs alone |
| `make check-fingerprint` | the released slice's rebuild against release 1.5's fingerprint |
| `make checks` | the own checks: flat timing at both ends of the fill's range and mixed, insertion and skew at both slow ends, utilization and channels, exchange latency, TopMetal2 spacing, clock slew, scan shift, four-state simulation, IR split, expiry sweep, scan enable, spare groups, release 1.1's floorplan |
| `make checks-long`, `check-clock-tree-cts-long`, `power-long`, `handoff-long`, `checks-long-selftest` | the own checks on Nagara-SRC-L in `build/checks_long` (every check of `make checks` but the frozen floorplan, the slice held to the 52% band alone, the expiry sweep at L = 8, 500 and 992, a spare group at the trigger decoder, and the finished chip), its clock trees before routing, its power in `build/power_long` and its views in `build/handoff_long`; the self-test runs each derivative setting on a bad input |
| `make check-clock-tree-cts`, `check-scan-enable`, `check-base-layers` | the clock trees before routing, the clock gates with `scan_en` high, the base layers of the released and ECO'd GDS |
| `make equiv-release`, `equiv-mutants` | the slice's RTL proved equal to release 1.2's, and surviving mutants proved equal to the RTL from reset, each with a planted difference |
| `make rcx-rules`, `fill-case`, `fill-comparison` | the extraction rules of both ends of the fill's range, and the drawn fill against the kit's tables and the bound |
| `make handoff` | the integration views of both levels at both ends of the fill's range and their manifest, in `build/handoff` |
| `make power`, `power-banks` | power per supply, clock domain, kind and unit on the workload, in `build/power`, and the register banks' load duty |
| `make pad-table`, `density-table`, `density-table-finished`, `path-correlation`, `path-correlation-top`, `power-measurement`, `frozen-floorplan-table` | the generated documents and tables, written again from the layouts and runs |
| `make chip-pictures`, `chip-pictures-long`, `spare-pictures`, `clock-picture` | pictures of both finished chips, the spare groups and the clock trees |

The sign-off command `signoff` must be installed; only its SIGNOFF PASS
counts as signed off. The synthesis, layout, simulation and equivalence
tools and the step that each runs are listed in
[tools/README.rst](tools/README.rst), and the flow scripts use OpenROAD
commands. Every result is rebuilt from committed files, and `build/` may be
a link to a cache folder. The [documentation index](doc/index.rst) lists the
documents, and the [run table](runs/index.rst) the runs.
