.. ============================================================================
.. release_notes.rst : what each release changed and left open
.. ============================================================================

#########################
Nagara-SRC Release Notes
#########################

Each release of Nagara-SRC is a pair of signed-off layouts, the slice and
the chip top, built from one commit. Release 2.0 adds a second chip,
Nagara-SRC-L, with a pair of its own, and both chips are signed off from one
commit. The sections of releases 1.0 to 1.6 give each release as it stood
when signed off, with the open points of that time.

1  Release 2.0
==============

Release 2.0 holds two chips built from one RTL. Nagara-SRC-L is a derivative
for a level-0 latency of up to about 25 us: rings of 1,024 crossings,
latency 8 to 992 crossings and base layers of its own (Nagara-SRC
Specification, chapter 18). Each derivative design sets the define
``NAGARA_LONG``, which sets the ring depth, the memories and the module names
``nagara_slice_long`` and ``nagara_top_long``, and the released designs set
none. Both chips carry three mends of the top (Nagara-SRC Design Review, W1
to W3), so Nagara-SRC's top is laid out again from the RTL, which also
decodes fast command ``011`` as a BCR and an ECR, release 1.6's function.
Nagara-SRC's slice is release 1.5's, rebuilt equal to its fingerprint. The
reasons come from the reading of release 1.6's run (V1 to V3), the review
of the derivative's plan (N1 to N7) and a simulation of both tops with
their pads as the only inputs (W1 to W3).

- The mends (W1 to W3): the restart zone and the age of an accept's oldest
  row take the latency in force when the accept arrives, the accept output
  registers stand on the BCLK pad tree and BCLK has no freeze, so a BCLK
  reset hides 6 or 7 accepts, and MISO bits 15:0 carry read data only
  while read-valid is set. Each has new traffic in the testbench that fails
  on the RTL without its mend and a planted fault in both chips' sign-off.
- Nagara-SRC's top is laid out again with release 1.5's floorplan, pads,
  AFE and slice places and flow settings, and with the exchange window
  gate at the root of its CCLK tree (U2), which keeps its CCLK flops
  inside the 3.5 ns insertion limit. The released slice is held to
  release 1.5's fingerprint, and its synthesis to release 1.5's byte for
  byte (``check-release-synthesis``); the proof against release 1.2's RTL
  covers the slice alone, since the top's function differs. Release 1.6's
  metal change on release 1.5's top (``eco/nagara_top_command.patch``,
  ``eco/nagara_top_command.eco``, the refused top changes,
  ``flow/command.mk`` and ``flow/release_1_6_change.mk``) stays in the tree,
  outside the build and CI, and runs at commit f4f0085.
- The testbench: the released chip gains the ``commands`` run; ``clock_stop``
  gains three restarts with latency writes around them, ``resets`` and
  ``reset_sweep`` a BCLK reset with an accept in every crossing of its
  window, and ``spi`` a read, a write and a frame after it.
- The derivative's RTL: one ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` per slice
  ring, the edge ring as two 512-row banks chosen by row bit 9 after their
  capture registers, 10-bit crossing, row, accept crossing and latency, an
  11-bit written count saturating at 1,024 and a restart zone retiring at
  1,012 crossings (N5, N6). Its testbench runs every run at 1,024 rows with
  the new cases of Nagara-SRC Specification, section 18.10, each seen to
  fail on a planted fault (``long-faults``).
- The derivative's layouts: the slice at 1,600 x 1,005.48 um (266 rows,
  52% utilization), wire estimates refitted to the upper end of the fill's
  range (U3), each ring macro's clock on a branch of its own 0.3 to 0.5 ns
  ahead of its capture registers (N7), a spare group at the trigger
  decoder (V1), the clock-tree fixes of U2, and the chip at 6,974 x
  1,972.48 um with the slices at y = 563.22 um and the edge ring's banks
  10 um apart. The derivative has no ECO test.
- Runs: run 015 was stopped, run 016 signed off release 1.6's chip again
  and found the edge-bank seam, and run 017 signed off the derivative
  before the mends. Run 018 signed off both chips with the mends from
  commit 1725ff8. The figures are in the README and the run records.
- The commits after 1725ff8 change the recorded sign-off figures, the
  pending rows' reasons, documents, pictures and a make target that writes
  a document; no file that a layout or a sign-off check reads besides the
  figures and the reasons.

2  Release 1.6
==============

Release 1.6 changes a function of release 1.5's routed top in the metal
layers alone. The fast command ``011``, which the trigger decoder ignored
before, becomes BCR and ECR in one command (Nagara-SRC Interface, section
4.2). From release 1.5 on, the base layers of both levels are the masks of
the first tape-out, so the change is made with the top's spare cells in
Metal1 to Metal3, and the base layers, every layer above Metal3 and every
cell stay as in release 1.5. The head's RTL, model, testbench and cases
remain those of release 1.5, so that make rebuilds its layouts. The change
is held in two files, ``eco/nagara_top_command.patch`` for the RTL, model,
testbench and cases, and ``eco/nagara_top_command.eco`` for the metal
change (Nagara-SRC Specification, section 14.5). The reasons come from the
reading of release 1.5's run (Nagara-SRC Design Review, U1 to U3) and the
review of the plan for this release (M1 to M5).

- The change: the BCR decode (``_04311_``) loses its middle-bit term to the
  tie net ``spare_27_low_1``. The ECR decode's last-bit term sits on
  ``command_pad``, whose released wiring reaches Metal4, so the and3 of the
  strobe (``_04347_``) takes its third input from group 27's mux2, which
  passes the old term unless BCR is decoded. The new decode equals the
  patched RTL for every state and input, and sign-off proves the changed
  netlist equal to the patched RTL's synthesis. Seven nets are routed again
  (sign-off counts 8), and fill is cleared and drawn again on Metal1 to
  Metal3 alone.
- Tests (M3): the patched cases place accepts in the last bit's crossing
  and the next one for every command, start commands in the crossing after
  another's last bit, and send ``011`` back to back, after a BCLK reset,
  inside a core reset and in random traffic, in a twelfth testbench run,
  ``commands``. On release 1.5's RTL exactly that run fails, and a decode
  that applies the ECR half one BCLK late fails it too (a planted fault of
  the change's sign-off and an own check).
- Masks (M1): a change names its signal layers. The ECO stage refuses a
  change whose nets have released wiring above them, holds its routing and
  fill to them and stops if a wire above them moved. The change's sign-off
  freezes Via3 to TopMetal2, and ``check-mask-layers-nagara_top_command_eco``
  lists the changed layers: Metal1, Via1, Metal2, Via2 and Metal3.
- The start (M2): a fingerprint of release 1.5's layouts of both levels,
  taken from run 012's build, is committed, and ``make signoff`` compares
  the rebuild with it before any ECO stage reads a database.
- Tie nets (M4): a pin joins a spare tie net only while the net stays within
  the kit's fanout of 8 and holds no other pin of its cell. Three planted
  changes (a full tie, two pins of one cell, wiring above the range) must be
  refused.
- README (U1, M5): the release sections moved into these notes.
- Own checks on the changed chip: flat timing at both ends and mixed, clock
  insertion, skew and slew, IR drop, scan shift, four-state simulation,
  spare groups and the chip finish, and the density run of the changed
  finished chip. The hand-off takes the top's views from the changed top and
  lists the changed masks.

Run 014 (``runs/014_release_1_6.rst``) rebuilt both levels from commit
f1bf0db with an empty build folder and passed as it stood. Run 013, from
commit 4a040f3, failed because the slice test's stage ran again after its
sign-off (``runs/013_release_1_6_stale_slice_test.rst``).

Open points of release 1.6 are those of the README's status. U2 (clock
margins near the skew limit) and U3 (the slice's wire estimates against the
upper end) need base-layer changes and are carried to the next respin.

3  Release 1.5
==============

Release 1.5 times every check at both ends of the metal fill's range and
ends with one release run that passes as it stands. The RTL, the pad frame
and pads, the AFE, SRAM and slice places, the slice outline, the spare
groups, the bond pads, seal ring, fill rules and front-end fill are those of
release 1.4, and the frozen floorplan check holds them. The reasons come
from the reading of release 1.4's run (Nagara-SRC Design Review, T1 to T6)
and the review of the plan for this release (L1 to L5).

- Two ends: the fill adds between nothing and the bound of release 1.4, and
  the bound is the wrong end for hold and skew. Every sign-off
  configuration, the three ECO tests included, carries the kit's maximum
  and minimum RC without fill (``slow_1p08V_125C_rcmax``,
  ``fast_1p32V_m40C_rcmin``) beside the bound's three corners; the slice's
  timing views are written at both ends, one corner a session, and the
  top's lower corners read the lower-end views (specification, section
  11.8). ``check-signoff-rcx`` holds each corner to its end.
- Flat checks: the linked chip is read at each end alone and with the lower
  end as the early set and the upper end as the late set, since a launch
  and a capture branch can sit in fill of either end; hold and removal are
  judged in all six readings, with the worst SRAM input and other endpoint
  of each; the clock check and the top's CCLK window at both slow ends.
- Hold: the top's route stage extracts both ends at each corner, reads them
  as the flat check does and repairs until no endpoint is short of 0.05 ns.
  Release 1.4's top failed the lower end by 0.069 ns on three BCLK to CCLK
  crossings and the mixed reading by 0.256 ns; now +0.139 ns at the lower
  end and +0.047 ns flat mixed.
- BCLK: the top's wire estimates are fitted to the upper end (Nagara-SRC
  Path Correlation, section 8), BCLK registers beyond 2 mm of the pad hang
  on trunks of large buffers, and the delay loop stops on the latest
  exchange output register at 2.60 ns. The exchange output registers are at
  2.596 ns against the 2.75 ns target (release 1.4: 2.855 ns), and the
  exchange port budget at +0.436 ns (+0.169 ns).
- Pre-route clock check: each clock is measured at each pin by its own
  path, in each mode, and the tree stage sizes up a tree buffer whose
  estimated slew nears the limit. Both levels pass.
- Drawn fill: made into ground wires in an extraction-only copy, the
  drawn fill is read by the extractor (one wire within 0.2% of the kit's
  tables). On run 012's layouts the bound lies at or above it on every one
  of 27,134 nets, 17% above in total in the slice and 15% in the top, while
  a raise cut to 0.85 of the bound's falls below it on one net, so the bound
  stays the upper end (Nagara-SRC Fill Parasitics, section 5; ``make
  fill-case``, ``fill-comparison``, ``fill-selftest``).
- Mutants: ``check-scan-enable``, an RTL-only test, raises ``scan_en`` with
  every gate's own enable low and checks that each of the 278 gates passes
  its clock; ``make equiv-mutants`` proves two survivors equal from reset.
- Hand-off: Liberty, SPEF and SDC of each level at both ends, named
  ``_upper`` and ``_lower`` (49 files).
- Pictures: the top's BCLK tree with its exchange output registers and
  delay cells marked (``make clock-picture``), and the finished chip again.

What changed in the figures, and why:

- Top setup rises from +0.169 to +0.436 ns, since the exchange outputs'
  port budget gains what BCLK lost; slice setup stays +0.260 ns.
- Hold is worst at the lower end: slice +0.084 ns (+0.097 ns at the
  bound), top +0.139 ns, flat +0.084 ns at the lower end and +0.047 ns
  mixed. The top holds 1,341 hold cells (1,280).
- CCLK insertion to the top flops falls from 3.409 to 3.304 ns, and CCLK
  skew is 0.228 ns at the upper end and 0.526 ns at the lower end.
- The worst clock-tree slew falls from 0.443 to 0.407 ns.
- Core power moves from 40.09 to 40.27 mW at the typical corner (target
  66.9 mW), with the BCLK trunks and the hold cells; the slice's sign-off
  power stays 9.24 mW.

Open points of release 1.5, at its release:

- The top's run on the slice test's views keeps its ``tool:`` rows, tried
  again with sign-off 1.6d: sign-off reads neither the router's database
  ("incompatible database schema revision 0.139 > 0.129") nor a start DEF
  with the final DEF's text ("frozen.start is the final layout itself"), so
  the byte comparison of the DEFs and the base-layer comparison stand in.
- Eight density rules of the chip wait for the AFE's layout (Nagara-SRC
  Integration Notes, section 8.4).
- Top mutant 7 (the ``scan_en`` pad held low) survives sign-off's draw. The
  project's RTL-only scan enable test kills it, but it watches the clock
  gates inside the chip, which sign-off's benches may not do, so the draw
  cannot count it. Top mutants 6 and 28 are proved equal to the RTL from
  reset by the equivalence checker; slice mutant 7 changes one SRAM read
  during a core reset, which no output reads.
- CCLK skew at the lower end (0.526 ns) and SCK skew before routing in the
  shift mode (0.566 ns) lie within 0.08 ns of the 0.6 ns limit.
- The other row of ``signoff/pending`` applies only to CI's early check of
  the synthesized top, where the scan outputs are tied low.

4  Release 1.4
==============

Release 1.4 finishes the chip for the foundry: bond pads, a seal ring, metal
and front-end fill, and the kit's density rules judged on the finished chip,
with the metal-only ECO flow shown to work on the filled layouts. The RTL,
the constraints, the pad frame and pads, the AFE, SRAM and slice places and
the spare groups are those of release 1.3. The reasons come from the review
of the plan for it (Nagara-SRC Design Review, K1 to K5).

- Bond pads: the kit's 70 x 70 um bond pad abuts every pad cell on its outer
  side, centred on its bond pin and on its net (69: 14 west, 41 south, 14
  east), placed by the top's finish stage from a query of the pad cells.
  Nagara-SRC Pad Tables give each one's centre.
- Seal ring: the kit's generator draws the one ring in the chip's top cell,
  25 um outside the bond pads and clear of the analog pads at the north
  corners. The sealed die is 7,236.80 x 1,890.10 um (13.678 mm2); the
  database's die stays the 6,974 x 1,696.54 um pad frame (specification,
  section 17.1).
- Metal fill: the router's density fill in each level's database after
  routing, so that the DEF holds it, with the project's own rules within
  the kit's (5 um shapes at 0.6 um on Metal2 to Metal5, 5 um squares and
  1.6 um strips between the rails on Metal1); the top fills its band, the
  bond pad band and the ring's separation, and TopMetal2 over the slices,
  and keeps the AFE outlines empty.
- Front-end fill: the kit's fill script draws Activ and GatPoly once at chip
  level inside the ring, under the kit's no-fill layers over every slice,
  SRAM, AFE, pad cell and row, which stay in the GDS; the slices carry none.
- Density: ``make density-table`` tables every layer by region with the kit's
  deck (`Nagara-SRC Layer Density <density.rst>`__ before fill,
  `Nagara-SRC Layer Density of the Finished Chip <density_filled.rst>`__
  after), and ``signoff/nagara_chip.toml`` judges the finished chip with the
  density rules.
- Timing with fill: the extraction reads no fill, so every extraction that
  sign-off and the project's checks read takes the kit's rules raised by the
  fill as grounded metal
  (`Nagara-SRC Fill Parasitics <fill_parasitics.rst>`__), and the slice's
  views are extracted with them at each corner's RC.
- ECO on filled layouts: the stage clears fill only where the change routes
  and draws it again by the level's rules; the top's tests carry the
  released ring and front-end fill by copy; ``make check-base-layers`` compares
  every base layer of the released and changed GDS, and fails on a moved
  fill origin in its self-test.
- Tests: the ``spi`` run now writes every slice register with its own value and
  reads each back twice, and a slice testbench of the neighbor window outputs
  runs as an extra bench.

- S1 and S2 of release 1.3: the top's run on the slice test's views is held
  to the DEF that its stage writes of the released routed database, since
  sign-off cannot read that database (its ``tool:`` rows quote both
  messages); the slice's old test net (mask bit 36) is kept as a test that
  expects the stage's refusal and no database, and the spare check reports
  how many nets no free spare buffer reaches within 260 um (slice 1,864 of
  16,392, top 2,726 of 11,103), reported, not judged.

What changed in the figures, and why:

- Timing falls on the fill bound: slice setup +0.739 to +0.260 ns (the seed
  carry's path), top setup +0.500 to +0.169 ns (the exchange outputs' port
  budget), with hold up to +0.097 and +0.128 ns. The SRAM input hold
  endpoints, read first, are at +0.254 ns (slice) and +0.152 ns (top).
- The bound took the ``scan_en`` and SCK pad nets over their slew limits on
  release 1.3's layout; each pad now drives a buffer or its loads beside it.
- Core power rises from 37.84 to 40.09 mW at the typical corner with the
  raised wire capacitance (target 66.9 mW); the slice's sign-off power
  from 8.90 to 9.24 mW (target 19.45 mW).
- The mutant draws: slice 29/30 and 20/20 (control), top 27/30 and 20/20;
  the five mutants that release 1.3's bench left alive are caught, two of
  them only by the slice testbench, which does not count at a release.

Open points of release 1.4, at its release:

- The pre-route clock check failed on the top's tree (SCK skew counted at
  the frame guard's ``spi_csn`` arrival, and one SRAM clock pin's estimated
  slew); the routed chip meets both limits. The check takes the later of
  two clocks at a pin, and a flow change that sizes up such tree buffers
  was tried but not released.
- The exchange output registers' BCLK insertion, 2.855 ns on the fill bound,
  misses the 2.75 ns target; the port budget is met.
- The fill bound assumes full planes of fill above and below every wire,
  so every timing figure is pessimistic by an amount that the extraction
  cannot show.
- Eight density rules depend on the AFE's layout; the integration notes
  give what it must bring. GatPoly's no-fill is cut into 399.4 um squares to
  meet the kit's 400 um limit on one no-fill shape.
- Sign-off's frozen check lists only layers above each ECO stage's routing,
  since a listed layer fails on any change; the stage's own report gives
  the fill that it removed and drew again by layer.
- Release 1.0's points that still stand: the finder at 4 clusters a cycle;
  the AFE a black box whose current is in no drop figure.

5  Release 1.3
==============

This section is kept as it stood for release 1.3.

Release 1.3 gates the register banks' clocks in the RTL and recovers power
before tape-out, with the function of release 1.2 unchanged cycle for cycle.
Release 1.2 gated only the AFE clocks, so about 12,600 flops were clocked in
every cycle, and the clock tree and register clock pins drew 65.1 of its
78.75 mW of core power (Nagara-SRC Power Measurement, from release 1.2's
layouts). The reasons come from the review of the plan for it (Nagara-SRC
Design Review, G1 to G5).

- Measurement: ``make power`` now charges every pin behind a clock gate at the
  workload's rate of the gate's output, read back pin by pin, and tables the
  power by kind and by unit of each level; ``make power-banks`` lists every
  register bank of the RTL with its load condition and its load duty on the
  workload. The tables of release 1.2 are committed in
  `Nagara-SRC Power Measurement <power_measurement.rst>`__ with their
  generator, and are the reason for the RTL change.
- Clock gates: 58 in each slice on 2,234 of its 2,731 flops (mask and
  threshold words, hit rows, window buffer rows, neighbor samples and
  windows, the finder's word store, the 32 FIFO entries), and 46 at the top
  on 929 of its 1,597 flops (header and window queue entries, the incoming
  capture, row registers, event builder and buffer words, configuration and
  SPI words, L0ID, exchange rows and windows). Each is an instance of
  ``clock_gate`` named for its bank, enabled by the bank's load condition,
  with ``scan_en`` as its test enable (Nagara-SRC Specification, section 15).
- Proof: ``make equiv-release`` proves each level's synthesis equal to that of
  release 1.2's RTL, taken from commit 3ba640a, register by register with
  the gates taken as enables and ``scan_en`` held low; a planted fault, one
  term dropped from a gate's enable, is reported as a difference. The
  locked bench passes on the RTL, and 880 runs of it from random start
  states pass too.
- Trees: each level builds a tree behind every gate (the top names its
  gated nets by query), gated and ungated leaves are balanced after the
  tree, and ``make check-clock-tree-cts`` holds skew, insertion, slew and
  fanout on both tree databases before the top is routed. The slice's
  repeaters stand every 300 um. The top's scan insertion traces a clock
  through a gate; every flop stays on its own clock's chain.
- Wire estimates: the slice's wire values are fitted to sign-off's
  extraction (the 20 worst paths at global route read +1.53 ns optimistic on
  average with the platform's values, +0.004 ns with the fitted ones,
  `Nagara-SRC Path Correlation <path_correlation.rst>`__), and cells are sized
  down only on those estimates, at 0.45 ns of slack. SRAM inputs take a hold
  margin of 0.3 ns at the tree.
- Outline: the gated slice needs 193 rows (729.54 um) for 52%; its north
  edge stays under its AFE and the top's logic band takes the 30.24 um. The
  die, every pad and the AFEs are those of release 1.1, held by the frozen
  floorplan check, whose table holds the new slice and slice places.
- R1: the top's run on the changed slice is held to the released top's own
  DEF. Sign-off stops that frozen check ("frozen.start is the final layout
  itself"), so the check and the goals that it measures stand in
  ``signoff/pending`` with a ``tool:`` reason, and
  ``check-top-slice-eco-unchanged`` compares the two DEFs byte for byte.
- R2: the ECO stage counts every net whose wiring changed, those that the
  router moves included, and reports 4 where sign-off counts 4.
- R4: every router run takes ``LAYOUT_THREADS`` (4, in the Makefile);
  ``THREADS`` sets only how many runs go side by side and the threads of
  synthesis, sign-off, the simulator and the checks. Releases 1.0, 1.1 and
  1.2 were laid out at 8, 8 and 7 threads.

Open points of release 1.3:

- The top holds 50 spare groups, not release 1.2's 44. The logic band is
  30.24 um taller, and the cover from west to east on a 20 um sample grid
  took 46 groups in the band. The mix of a group and the 260 um reach
  (248.2 um worst) hold.
- The gating departs from the plain rule in two ways, both for the
  gate-level runs that start from random states with the reset already low,
  in which a bank behind a closed gate never takes its clear: each slice
  gate is also open while its bank's reset is asserted, and eleven top
  banks whose reset values are read before their first load (156 flops)
  stay on their enables, as do the latency and zone age (non-zero resets),
  the link word, words-left count and exchange rows (which turned two
  equivalent RAM mutants into survivors) and the header entries' flags.
- The proof against release 1.2 holds the reset ports inactive, since the
  checker counts a release of a reset port through an open gate as a load;
  it covers operation after reset.
- Finding G2 overstated release 1.2's error: the timer already charged the
  pins behind the AFE gates at the workload's rate, so release 1.2's tables
  did not change. Sign-off's flop power is higher than the power tables'
  (22.89 against 17.09 mW a slice in release 1.2), so the two targets are
  measured differently; both are met.
- Top setup fell from +0.598 to +0.500 ns, on the scan input port budget
  into slice 1, whose flops now arrive 0.47 ns earlier behind its clock
  pin. BCLK and RCLK skew rose to 0.158 and 0.100 ns behind their gates.
- The fitted wire values match sign-off on the 20 worst slice paths on
  average, but single paths differ by -0.48 to +0.20 ns at global route;
  the top keeps the platform's values with its capacitance factor of 1.35,
  since the fit covers no TopMetal1.
- The locked bench leaves mutants alive that the gating exposed (the
  slice's mask write strobes, the west neighbor window's mux, slice 1's
  mask write select); both draws pass their thresholds, and the bench is
  locked, so no test was added.
- Release 1.0's points still stand: no bond pads, seal ring or fill; the
  finder at 4 clusters a cycle; the AFE a black box whose current is in no
  drop figure.

6  Release 1.2
==============

This section is kept as it stood for release 1.2.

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
- ECO stage of each level (``flow/LEVEL/eco.tcl``): a change file in ``eco/``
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

7  Release 1.1
==============

This section is kept as it stood for release 1.1; the files that it names
under ``eco/`` and ``signoff/nagara_top_eco.toml`` are in commit bfc4ad7.

Release 1.1 changes the chip by ECO and adds exact runs of the header queue's
expiry limit. The reasons come from the review of the first ECO (Nagara-SRC
Design Review, E1 to E5).

- Scan: the SPI frame guard, clocked by the falling edge of ``spi_csn``, was
  the one flop that release 1.0 left off the scan chains. It now has a scan
  flop and a test mux ahead of its clock inverter, which selects ``spi_sck`` in
  test mode, so it shifts on the falling SCK edge among the falling-edge
  flops at the head of chain 7 (65 flops). Every flop of the chip is on a
  chain, and the scan check lists no exception for the ECO'd top.
- The change is an ECO of the signed-off routed top. The released RTL,
  constraints and flow scripts are unchanged, so make still rebuilds release
  1.0's databases. The RTL change is the patch ``eco/frame_guard_scan.patch``,
  which make applies to a copy under ``build/``; ``flow/nagara_top/eco.tcl``
  makes the layout change on the routed database: 2 cells added, the guard
  resized and moved, 12 nets rerouted, every other cell in place (sign-off's
  ``frozen`` figures). ``signoff/nagara_top_eco.toml`` judges the result with
  the chip's locked limits, a ``[frozen]`` table against the released layout,
  goals on those ECO figures, an equivalence proof against a synthesis of the
  patched copy, and its planted faults in the patched copy. The hand-off
  views come from the ECO'd top.
- Expiry: the oldest window row is read first, in the start crossing, and
  overwritten in slot 0 of crossing a-L+513, so the exact bound is
  c - a <= 512 - L. The RTL starts a window up to 510 - L in slot 0 and
  509 - L in the other slots, two crossings inside it. The specification
  (section 4.4) and the model now state that slot-exact rule; the RTL is
  unchanged, since no run read an overwritten row. The bench run ``expiry``
  frees the queue's head at every crossing and slot from three crossings
  before the limit to 513 - L at L = 480 and 470, and an assertion reports a
  window row delivered from a crossing after its own. L = 8 and L = 200 are
  covered by ``make check-expiry-sweep``, a project check in which a wrapper of
  the testbench holds the queue from inside the chip. Two planted faults, the
  limit loosened by two and by four crossings, fail the ``expiry`` run.
- The specification's SPI and scan sections, the integration notes and the
  design review (E1 to E5) describe release 1.1.

Open points of release 1.1, none of which sign-off fails:

- The expiry runs at L = 8 and L = 200 reach inside the chip, which
  sign-off's benches may not, so they run as a project check (in ``make
  checks`` and CI) and not in sign-off's bench, mutant or fault checks. The
  two loosened-limit faults are planted against the ``expiry`` run at L = 480
  and 470; the sweep's self-test plants the two-crossing fault only.
- The ECO script's repair round (setup or hold misses on the extracted
  wires) did not run, because nothing missed; it was run once by force on a
  scratch copy, where it added one hold buffer and routed clean.
- The release runs were started by hand after ``make signoff``, which runs
  sign-off's whole runs only. In release mode sign-off leaves out the kit's
  extra DRC rules at both levels (over 10,000 cells); the whole runs ran
  them. Metal density is checked by neither.
- A stricter copy of the kit's antenna deck was run by hand on the ECO'd
  top's GDS and reported no violation; it is not part of ``make`` and was not
  seen to fail on a bad input.
- The points of release 1.0 below still stand, except the frame guard, which
  is now on chain 7, and the expiry boundary, which is now pinned.

8  Release 1.0
==============

This section is kept as it stood for release 1.0.

Both levels are signed off at their targets. One ``make signoff THREADS=8``
from a clean clone of commit 419da1a, with an empty build folder, rebuilt
both levels to GDS in 44 minutes and gave SIGNOFF PASS for ``nagara_slice``
(28 checks) and for ``nagara_top`` (31 checks, the slice's run included through
its ``levels`` check), and ``make checks``, the project's own checks of what
sign-off does not measure, passed on the same layouts (run 007). The
commits after 419da1a change only documents, pictures and the run table.
``signoff/pending`` holds one row, which applies only to CI's early check of
the synthesized top: there the scan outputs are tied low, so the false path
to them matches nothing until the chains are stitched. The runs are recorded
in `Nagara-SRC Runs <../runs/index.rst>`__, and ``runs/signoff.csv`` holds
the figures of run 007.

Release 1.0 is commit a5748a4, which carried this section as its README's
status. Its layouts and sign-off are those of run 007. ``make handoff``
writes the views for chip integration (GDS, LEF, Liberty at three corners,
netlists with and without supplies, SPEF, SDC and clock latencies, with a
manifest) and was run on the build of run 007; the integration notes are in
`Nagara-SRC Integration Notes <integration.rst>`__.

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
- The SPI frame guard, clocked by ``spi_csn``, is the one flop off the scan
  chains, as the specification lists.
- The AFE is a black box with views written by the project. Its LEF and
  Liberty are rebuilt by their generator and compared by sign-off; its
  behavioral model is written by hand. Chip power and drop leave out its
  current, and paths through the analog pads are timed with typical views
  only.
- Slice hold has the least margin, +0.059 ns at the fast corner, and the
  routed slice utilization (52.44%) is near the top of its band.

9  Release Commits
==================

The commits of the releases, with the thread counts that their layouts were
built at, are listed in the release table of the repository's README. A
release's commit carries the README of its run; its layouts and sign-off are
those of the commit that the run was built from, and the commits between the
two change only documents, pictures, the power scripts' handling of a gate
that never opens (release 1.3, used for its power tables) and the run table,
and for release 1.4 the ECO stage, the own checks and the power scripts,
which were fixed after its run and leave its layouts unchanged, and for
release 1.5 the pre-route clock check's self-test cases and CI's step list.

An earlier release is rebuilt from its own commit: check out the commit of
its layouts (419da1a for 1.0, bac808e for 1.1, 3ba640a for 1.2) in a clean
clone with an empty build folder and run ``make signoff THREADS=N`` with the
thread count of the table, since releases before 1.3 laid out at
``THREADS``. Release 1.1's ECO, its patch and its sign-off configuration
exist only in its commits; the head holds the change in the RTL.
