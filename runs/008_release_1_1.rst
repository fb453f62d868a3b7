.. ============================================================================
.. 008_release_1_1.rst : release 1.1, the first ECO of the chip
.. ============================================================================

###############################################
Run 008: Release 1.1, the frame guard by ECO
###############################################

Release 1.1 puts the SPI frame guard, the one flop that release 1.0 left off
the scan chains, on chain 7 as an ECO of the signed-off routed top, and pins
the header queue's expiry limit with exact bench runs. The released RTL,
constraints and flow scripts are unchanged, so make still rebuilds the
databases of release 1.0. The run rebuilt everything from a clean clone of
commit bac808e, with an empty build folder, by one command:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_FLAGS=--record

It took 4,036 s (67.3 minutes) on eight threads and ended ``SIGN-OFF
PASSED``. Its verdict lines were:

.. code-block:: text

   SIGNOFF PASS nagara_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS nagara_top: 32 passed; not applicable: frozen, record
   SIGNOFF PASS nagara_top_eco: 33 passed; not applicable: record
   CHECKS PASSED     (make checks, the released top)
   CHECKS PASSED     (make checks-eco, the ECO'd top)
   SIGN-OFF PASSED

The clone lay beside the project folder, so ``lock`` compared the locked
limits in each run. ``record`` wrote the figures of the three runs to
``runs/signoff.csv`` instead of comparing them; the clone committed that
file as 5229518, and the hand-off, power and release runs below ran at that
commit on the same build. An earlier run of the same command, from a clean
clone of commit e7df59d, had passed every sign-off run with the same figures
and failed only the ECO set's IR split check, which read the released top's
run by its fixed name; commit 4eab069 names the run in that check.

1  The ECO
==========

The RTL change is ``eco/frame_guard_scan.patch``, which make applies to a copy
of ``rtl/`` under ``build/nagara_top_eco``. It gives the SPI port a
``test_mode`` input and puts the guard's clock through the project's test mux
(``spi_csn`` in normal operation, SCK in test mode) ahead of the inverter that
makes it a falling-edge flop. make synthesizes the patched copy for the
equivalence proof only.

``flow/nagara_top/eco.tcl`` reads the signed-off routed top and makes the
change on it. It traces the guard's clock back through its buffers to the one
inverter on ``spi_csn``, rebuilds the guard under its own name on the scan
flop, adds the mux and a clock inverter of the guard's own, and links the
guard into chain 7 where it adds the least wire among the falling-edge flops
and the first rising-edge flop. The old inverter and its buffer keep their
other load, the first stage of the ``spi_csn`` synchronizer. Fill is taken out
within 12 µm of the guard only, every start cell is locked while the new
cells are legalized, and only the nets of the changed pins are rerouted. A
repair round on the extracted wires runs only when setup or hold misses; it
did not run. The script's report of its changes:

.. code-block:: text

   chain 7: u_spi_port.frame_clean$_DFF_NN0_ goes ahead of u_spi_port.u_acknowledge_sync.stage1$_DFF_PN0_, 151.42 um of added wire
   39 fill cells taken out within 12.0 um of the guard
   u_spi_port.frame_clean$_DFF_NN0_ from sg13g2_dfrbpq_1 to sg13g2_sdfrbpq_1
   added u_spi_port.u_frame_clock_mux.u_mux (sg13g2_mux2_1)
   added u_spi_port.frame_clock_inverter (sg13g2_inv_2)
   u_spi_port.u_frame_clock_mux.u_mux/A0 to net5286
   u_spi_port.u_frame_clock_mux.u_mux/A1 to _01044_
   u_spi_port.u_frame_clock_mux.u_mux/S to net4197
   u_spi_port.u_frame_clock_mux.u_mux/X to u_spi_port.frame_clock
   u_spi_port.frame_clock_inverter/A to u_spi_port.frame_clock
   u_spi_port.frame_clock_inverter/Y to u_spi_port.frame_clock_fall
   u_spi_port.frame_clean$_DFF_NN0_/CLK to u_spi_port.frame_clock_fall
   u_spi_port.frame_clean$_DFF_NN0_/SCD to net4276
   u_spi_port.frame_clean$_DFF_NN0_/SCE to net4663
   u_spi_port.u_acknowledge_sync.stage1$_DFF_PN0_/SCD to u_spi_port.frame_clean
   u_spi_port.frame_clean$_DFF_NN0_ placed at (2165.28, 396.90)
   u_spi_port.u_frame_clock_mux.u_mux placed at (2167.68, 381.78)
   u_spi_port.frame_clock_inverter placed at (2167.68, 385.56)
   11 nets rerouted: _01044_ clknet_0__05534_ net4197 net4276 net4663 net5286 net808 net849 u_spi_port.frame_clean u_spi_port.frame_clock u_spi_port.frame_clock_fall
   extracted slack: setup 0.502 ns, hold 0.119 ns

``net5286`` is the buffered ``spi_csn``, ``_01044_`` the falling-edge SCK
clock that the other falling-edge flops share, ``net4197`` the buffered
``test_mode``, and ``net4276`` and ``net4663`` the chain's scan data and
enable. The script ran in 3 seconds; its extracted slack is from its own
parasitics, not sign-off's.

Sign-off's ``frozen`` check compares the final layout with the released
one (``build/nagara_top/final.def``) and passed 6 of 6 items: outline, pins,
pin order, ports and placement unchanged, and the one listed exception, the
guard, matching a change. Its figures, against the goals of the ECO's
configuration:

==================  ======  =====
Figure              Value   Goal
==================  ======  =====
cells added         2       <= 2
cells removed       0       <= 0
cells resized       1       <= 1
cells moved         1       <= 1
nets rerouted       12      <= 12
==================  ======  =====

Sign-off counts the guard as resized and moved, where the script counts it
as rebuilt, and counts twelve rerouted nets where the script lists eleven;
the table quotes sign-off. The guard moved from (2167.68, 385.56) R0 to
(2165.28, 396.90) MX. The equivalence check proved the routed netlist equal
to the synthesis of the patched copy (6 of 6 items), and the ECO's planted
faults failed their checks (10 of 10).

2  Exact expiry runs
====================

The review of the ECO found that the expiry limit of the header queue was
pinned by no run (Nagara-SRC Design Review, E1 and E2). The oldest window row
is read first, in the start crossing, and overwritten in slot 0 of crossing
a-L+513, so the exact bound is c - a <= 512 - L. The RTL starts a window up
to 510 - L in slot 0 and 509 - L in the other slots. Nagara-SRC
Specification, section 4.4, and the model now state that slot-exact rule.

The bench run ``expiry`` frees the head of the window queue at every crossing
and slot from three crossings before the limit to 513 - L and checks each
record exactly: a window, or a header-only record with flag bit 2. From the
pins the slices hold the queue for about 45 crossings at most, so that run
reaches the limit at L = 480 and L = 470 (366 accepts, 24 expired). An
assertion reports any window row delivered from a crossing after its own, in
every run. At L = 8 and L = 200 the queue must be held for about 500
crossings, which the pins cannot time to the slot, so a wrapper of the
testbench holds the sequencer's all-free term from inside the chip. Sign-off's
benches may not reach inside the chip, and its mutant runs build the benches
on a flattened netlist, so that sweep is a project check, ``make
check-expiry-sweep`` (24 accepts at each latency, 13 windows and 11 expired).
No run read an overwritten row, so the RTL is unchanged.

Two planted faults fail the ``expiry`` run in both chip configurations: the
limit loosened by two crossings (the record check) and by four (the overwrite
assertion). The sweep's self-test plants the two-crossing fault, which fails
both latencies.

3  The ECO'd top's sign-off
===========================

The run of ``signoff/nagara_top_eco.toml`` reported these checks among its
33, in the order they ended:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 27 s
   PASS  crossings    9 of 9 items passed, 32 s
   PASS  bench        17 of 17 items passed, 60 s
   PASS  electrical   19 of 19 items passed, 69 s
   PASS  slack        42 of 42 items passed, 70 s
   PASS  frozen       6 of 6 items passed, 77 s
   PASS  clocks       28 of 28 items passed, 83 s
   PASS  gatesim      22 of 22 items passed, 146 s
   PASS  ir           4 of 4 items passed, 261 s
   PASS  lvs          27 of 27 items passed, 378 s
   PASS  mutants      2 of 2 items passed, 460 s
   PASS  drc          3 of 3 items passed, 1372 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       10 of 10 items passed, 85 s

The mutant run of the patched copy caught 30 of 30 mutants and 19 of 20
control mutants; the control survivor is the window timer of slice 0
(``window_buffer`` line 151), as in runs 006 and 007.

The ECO set of the project's checks (``make checks-eco``) read the ECO'd
top's own netlist, DEF, GDS and sign-off folder, with no scan exception:

- scan shift: 8 chains shifted their full length; chain 7 has 65 flops, the
  guard among them (chains 0 to 3: 2,701 each, chain 4: 1,169, chain 5: 85,
  chain 6: 278);
- flat timing: setup +0.537 ns (func) and +3.239 ns (shift) at the slow
  corner, hold +0.059 ns at the fast corner in both modes, slice recovery
  +1.619 ns;
- clock insertion and skew at the slow corner: cclk 0.480 ns, bclk 0.082,
  rclk 0.046, spi_sck 0.371 (insertion 1.027 to 1.398 ns over 65 flops),
  spi_csn one flop (the guard in normal operation);
- clock-tree slew: worst 0.368 ns (rclk at the core-side pin of the
  ``ro_clk`` pad, slow corner) in
  both modes, spi_sck 0.341 ns at its pad over 105 pins in shift mode and
  101 in normal mode, AFE clock pins 0.075 ns;
- four-state run: no unknown control output after reset, in both modes;
- static drop 1.274% at the top and 0.047% in the slice (1.321% of 3%);
- slice utilization 52.44%, channels 30.08 µm, exchange latency 4.67
  crossings, TopMetal2 spacing clean, expiry sweep passed at L = 8 and 200.

4  Before and after the ECO
===========================

The released top and the ECO'd top were built and judged in the same run.
Sign-off figures are at the slow corner for setup and the fast corner for
hold; the flat figures come from ``make checks`` and ``make checks-eco``;
the power of ``make power`` and ``make power-eco`` comes from the workload
activity of each top's own sign-off run, at the typical corner.

==========================================  ==================  ==================
Figure                                      Released top        ECO'd top
==========================================  ==================  ==================
setup slack, func (sign-off)                +0.501298 ns        +0.501298 ns
hold slack, func (sign-off)                 +0.102233 ns        +0.102233 ns
setup slack, shift, slow corner             +3.221 ns           +3.239 ns
setup slack, shift, fast corner             +3.378 ns           +3.388 ns
flat setup / hold (func)                    +0.537 / +0.059 ns  +0.537 / +0.059 ns
timed endpoints                             11,545              11,547
sign-off clock skew                         0.366 ns            0.374 ns
spi_sck skew / insertion, flat              0.364 / 1.381 ns    0.371 / 1.398 ns
cclk skew, flat                             0.479 ns            0.480 ns
worst clock-tree slew                       0.368 ns            0.368 ns
placed cells                                10,270              10,272
cell area                                   183,535.6 µm²       183,575.5 µm²
wire length                                 1,219,732 µm        1,220,244 µm
vias                                        77,348              77,394
logic cells of the configuration's          5,774               5,762
synthesis
all levels, logic cells                     71,646              71,634
flops on scan chains (top)                  1,596 of 1,597      1,597 of 1,597
chain 7                                     64 flops            65 flops
static drop at the top                      1.274%              1.274%
sign-off power (typical)                    165.481 mW          165.481 mW
core VDD, make power (typ / slow / fast)    77.184 / 62.257 /   77.184 / 62.257 /
                                            95.581 mW           95.580 mW
pad ring IOVDD (typ / slow / fast)          29.894 / 24.013 /   29.894 / 24.013 /
                                            36.728 mW           36.728 mW
==========================================  ==================  ==================

The ECO changed no functional path: setup and hold in normal operation are
the same to the picosecond, and the two new cells and the guard's scan flop
add 40 µm² and 0.5 mm of wire. The SCK tree gains one sink (the guard, in
test mode) and up to 17 ps of insertion. The worst shift path, from
``scan_in[7]`` to the first flop of chain 7 (``fall_count[3]``), gains
18 ps at the slow corner because its capture clock comes later; the path
from the ``spi_miso`` flop to its port loses 19 ps for the same reason
(+8.163 to +8.144 ns). The logic
cells of the synthesis fall by 12 because the patched copy is synthesized
anew for the equivalence proof; the layout kept every released cell, as the
``frozen`` check shows. The power script now counts the guard among the
cells clocked from several domains, since its clock comes through a mux of
``spi_csn`` and SCK.

5  Hand-off and release runs
============================

After the sign-off record was committed in the clone (5229518), the
following ran there on the same build, each sign-off run with its own
output folder:

.. code-block:: text

   make handoff THREADS=4
   make power power-eco THREADS=4
   make pad-table-eco THREADS=4
   signoff run signoff/nagara_slice.toml   --release -j 4 --out build/signoff-release/nagara_slice
   signoff run signoff/nagara_top_eco.toml --release -j 4 --out build/signoff-release/nagara_top_eco
   signoff run signoff/nagara_top.toml     --release -j 4 --out build/signoff-release/nagara_top

``make handoff`` wrote the views of the slice and of the ECO'd top:
``HANDOFF CHECK PASSED: 33 files``, with a manifest that names commit 5229518,
a clean working tree, and SIGNOFF PASS for the slice's run and the ECO'd
top's run. ``make pad-table-eco`` wrote ``doc/pads.rst`` from the ECO'd
layout and its power report.

The release runs gave:

.. code-block:: text

   SIGNOFF PASS nagara_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults      (7.9 minutes)
   SIGNOFF PASS nagara_top_eco: 34 passed                                                      (13.5 minutes)
   SIGNOFF PASS nagara_top: 33 passed; not applicable: frozen                                  (12.9 minutes)

In release mode ``record`` compares the figures with ``runs/signoff.csv``
(17 of 17 for the slice, 18 of 18 for the ECO'd top), and ``drc`` leaves out
the kit's extra rules, since each level has over 10,000 cells. The slice
and the ECO'd top are the layouts of release 1.1. The released top is the
design of release 1.0, rebuilt from the same sources: an earlier release
check of release 1.0, on a build of commit a5748a4 that took 48.6 minutes,
had given SIGNOFF PASS for ``nagara_slice`` (30 checks) and ``nagara_top``
(33 checks); its logs are not kept here, and this run repeats that check on
the rebuilt design with the same result.

6  What was not checked
=======================

- ``make signoff`` runs sign-off's whole runs, not its release mode; the
  release runs of section 5 were started by hand on the same build.
- In the release runs sign-off leaves out the kit's extra DRC rules, since
  each level has over 10,000 cells; the whole runs of ``make signoff`` ran
  them (862 rules at the top) and found nothing. Neither mode checks metal
  density, and the layout has no seal ring, bond pads or fill of its own
  beyond the filler cells; these are left to integration.
- The expiry sweep at L = 8 and L = 200 is a project check in ``make checks``
  and CI; sign-off's bench, mutant and fault checks do not run it. Only the
  two-crossing fault is planted against the sweep, in its self-test.
- The ECO script's repair round did not run in this run, because nothing
  missed on its extracted wires. It was run once by force on a scratch copy
  of an earlier build (``ECO_FORCE_REPAIR=1``), where it added one hold
  buffer and routed clean; that forced run is not part of ``make``.
- A stricter copy of the kit's antenna deck, which counts no diode that only
  a higher metal joins, was run by hand on the ECO'd top's merged GDS (about
  12 minutes) and reported no violation. It is not part of ``make``, and it
  was not seen to fail on a bad input here.
- The front ends are black boxes with project-written views; their current
  is not in the power or drop figures, and paths through the analog pads are
  timed with typical views only.
