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

## Status

Release 1.6 is signed off, with the points below open. It is release 1.5's
slice and top with one change of function made in metal alone: fast command
`011` becomes a BCR and an ECR in one command (Nagara-SRC Interface, section
4.2). The change was made on release 1.5's routed top with spare group 27, in
Metal1 to Metal3, and no cell was added, removed, moved or resized. The
head's RTL, model, testbench and cases stay those of release 1.5, so make
rebuilds release 1.5's layouts; the change is
[eco/nagara_top_command.patch](eco/nagara_top_command.patch) and
[eco/nagara_top_command.eco](eco/nagara_top_command.eco).

The figures come from commit f1bf0db (run 014). One
`make signoff THREADS=5 SIGNOFF_FLAGS=--record` from a clean clone of that
commit, with an empty build folder, rebuilt both levels, found them equal to
release 1.5's fingerprint, and ended SIGN-OFF PASSED as it stood after 124
minutes. Sign-off passed `nagara_slice` (29 checks), `nagara_top` (32),
`nagara_slice_eco` (31), `nagara_top_eco` (32) and the change,
`nagara_top_command_eco` (33), and in release mode `nagara_slice` (30), `nagara_top` (33) and
`nagara_top_command_eco` (34). The
change's netlist is proved equal to the patched RTL, its testbench passes on
it, and every layer above Metal3 is frozen to release 1.5's. The masks that
change are Metal1, Via1, Metal2, Via2 and Metal3. The top's run on the slice
test's views (`nagara_top_slice_eco`) is open only on its `tool:` rows, and
the density runs of the released and the changed chip (`nagara_chip`,
`nagara_chip_command`) only on eight density rules. The own checks passed on
the released and the changed chip, `make handoff` wrote 49 files
and `make power` gave 40.27 mW of core power at the typical corner. The
run is recorded as [run 014](runs/014_release_1_6.rst). Run 013, from
commit 4a040f3, failed on the slice test's stale report and is recorded as
[run 013](runs/013_release_1_6_stale_slice_test.rst).

Open points:

- The top's run on the slice test's views keeps its `tool:` rows: sign-off
  1.6d reads neither the router's database ("incompatible database schema
  revision 0.139 > 0.129") nor a start DEF with the final DEF's text
  ("frozen.start is the final layout itself"). A byte comparison of the
  DEFs and the base-layer comparison stand in.
- Eight density rules of both chips wait for the AFE's layout (Nagara-SRC
  Integration Notes, section 8.4).
- Top mutant 7 (`scan_en` held low) survives sign-off's draw; the RTL-only
  scan enable test kills it. Top mutants 6 and 28 are proved equal to the
  RTL from reset, and slice mutant 7 changes only an SRAM read that no
  output reads. The early check's row in `signoff/pending` applies to CI.
- Spares spent by the change: 1,012 cells of the top near the trigger
  decoder have no free mux2 within the 260 um reach.
- Weaker points of the change's checks, listed in run 014's record: the
  stage holds routing to the layer range through the router's own per-net
  command, sign-off counts 8 rerouted nets where the DEFs differ on 7,
  `011` is not sent inside a BCLK reset, the fingerprint compares the GDS
  cell by cell, and the older picture targets do not notice a failed script.
- Carried to the next base-layer respin (Nagara-SRC Design Review, U2 and
  U3): CCLK skew at the lower end (0.526 ns) and SCK skew before routing in
  shift mode (0.566 ns) lie within 0.08 ns of the 0.6 ns limit, and the
  slice's wire estimates read optimistic against the upper end of the
  fill's range (+0.412 ns at placement, +0.143 ns at global route).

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
figures come from run 014, which rebuilt release 1.5's layouts from commit
f1bf0db equal to its fingerprint, except where a testbench run is named. The
chip of release 1.6 carries the command change, and its own checks and
sign-off gave the released top's figures, the change's paths aside.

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

## Using the repository

`make signoff` builds and judges a release. `make ci`, which `.ci/run`
calls, runs the fast checks of every landing: self-tests, sign-off's lock,
design, testbench, coverage and mutants, the early constraint checks, the
equivalence proofs and the command change's tests.

| Target | What it does |
|---|---|
| `make nagara_slice-finish`, `nagara_slice-views`, `nagara_top-finish` | the slice from RTL to GDS and its LEF and timing views; the chip from RTL to the finished GDS (bond pads, fill, seal ring) |
| `make signoff` | both levels rebuilt, their clock trees checked before the top routes and their layouts held to release 1.5's fingerprint, both judged by whole sign-off runs beside the chips' density runs, the four ECO tests (the command change among them) judged by their own runs, then the own checks on the released and the changed chip, the base-layer and mask comparisons, the refused changes and the command tests |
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
