.. ============================================================================
.. 010_release_1_3.rst : release 1.3, clock gating and power recovery
.. ============================================================================

#####################################################
Run 010: Release 1.3, clock gating and power recovery
#####################################################

Release 1.3 gates the register banks' clocks in the RTL of both levels and
recovers power, with the function of release 1.2 unchanged cycle for cycle.
The gated slice is shorter (193 rows); the die, the pads and the front ends
stay where release 1.1 put them. The run rebuilt everything from a clean
clone of commit 46f9dc7, with an empty build folder, by one command:

.. code-block:: text

   make signoff THREADS=7 SIGNOFF_FLAGS=--record

It took 2,990 s (49.8 minutes). Every router run took four threads
(``LAYOUT_THREADS``); ``THREADS`` set sign-off's threads and how many runs
went side by side. The clock trees of both levels passed the pre-route
check before the top was routed, and the sign-off runs then went in waves.
Their verdict lines were:

.. code-block:: text

   PASS: clock trees of build/nagara_slice/4_cts.odb within their limits before routing
   PASS: clock trees of build/nagara_top/4_cts.odb within their limits before routing
   SIGNOFF PASS nagara_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS nagara_top: 32 passed; not applicable: frozen, record
   SIGNOFF PASS nagara_slice_eco: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS nagara_top_eco: 32 passed; not applicable: faults, record
   SIGNOFF OPEN nagara_top_slice_eco (not signed off): 30 passed; open: frozen, goals; not applicable: faults, record
   PASS: the top's run on the changed slice left the released DEF unchanged
   CHECKS PASSED
   SIGN-OFF PASSED

``record`` wrote the figures of the five runs to ``runs/signoff.csv``
(commit fe35743). An earlier end-to-end attempt from commit bfa8a7d was
stopped after its slice test failed (section 5). On the build of this run,
``make handoff`` wrote 33 files (HANDOFF CHECK PASSED, manifest at
fe35743), ``make power`` wrote the power tables below, ``make
equiv-release`` proved both levels again, and sign-off's release mode ran
on the slice and the top, each with its own ``--out``:

.. code-block:: text

   HANDOFF CHECK PASSED: 33 files
   PASS: power of the run workload at typ, slow, fast
   SIGNOFF PASS nagara_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS nagara_top: 33 passed; not applicable: frozen

The release runs leave out the kit's extra DRC rules and density, as
sign-off does for a release of over 10,000 cells.

1  Measurement and gating
=========================

The power of release 1.2 by kind and unit, and every register bank with
its load duty on the workload, are tabled in Nagara-SRC Power Measurement
from run 009's layouts. The clock tree and the register clock pins drew
65.1 of the 78.75 mW of core power. The rule (Nagara-SRC Specification,
section 15) gated 58 banks of each slice (2,234 of 2,731 flops) and 46 at
the top (929 of 1,597 flops).

The power session now sets every pin of a clock gate's tree to the
workload's activity of the gate's output and reads it back. On release
1.2's build the four AFE gates came out at 40.05 MHz, a third of CCLK, as
the design review expected, but the timer had already charged those pins
at the workload's rate, so release 1.2's figures did not change (78.753 mW
before and after). Two gates of release 1.3, the configuration read data
and the restart zone, never open in the workload; the first power run
stopped on them, and they are now charged at zero (commit 108de74, which
the tables below were run with).

The proof against release 1.2's RTL (``make equiv-release``) on this build:

.. code-block:: text

   proof_fault: exit 1, NOT-EQUIVALENT (planted fault: `selected` dropped from the threshold gate's enable)
   nagara_slice proof_new: exit 0, EQUIVALENT, register by register, scan_en=0, rst_n=1, cfg_rst_n=1, clock_gates: as_enables
   nagara_top proof_new: exit 0, EQUIVALENT, register by register, scan_en=0, rst_n=1, control_rule: off, clock_gates: as_enables

2  Power
========

The chip's core power at the typical corner, from ``make power`` on this
build, is given by kind in the following table beside release 1.2's.

==========================  ==================  ==================
Kind                        Release 1.2 (mW)    Release 1.3 (mW)
==========================  ==================  ==================
SRAM accesses               10.376              10.376
clock tree cells and wires  26.760              15.510
register clock pins         38.360              9.805
register internal and data  0.775               0.885
combinational logic         2.429               1.208
front-end pins              0.006               0.009
pads, core supply           0.048               0.048
core supply, total          78.753              37.841
pads, I/O supply            29.813              30.245
==========================  ==================  ==================

One slice, the mean of four, and the top's units are given in the following
table.

====================  ==================  ==================
Unit                  Release 1.2 (mW)    Release 1.3 (mW)
====================  ==================  ==================
slice u_capture       1.624               0.803
slice u_fifo          2.978               0.458
slice u_finder        4.827               1.687
slice u_registers     0.942               0.282
slice u_rings         3.212               3.419
slice u_seed_carry    0.064               0.112
slice u_windows       3.182               0.316
slice input regs      0.106               0.118
slice spares          0.154               0.262
one slice, total      17.089              7.457
u_clock_reset         0.101               0.103
u_config_registers    0.674               0.432
u_edge_exchange       1.205               1.168
u_event_buffer        1.712               1.422
u_event_builder       0.843               0.386
u_readout_link        0.180               0.200
u_ring_sequencer      3.917               2.268
u_spi_port            0.002               0.002
u_trigger_decoder     0.218               0.240
front ends            0.006               0.009
pad ring, core side   0.069               0.071
slice connections     0.532               0.567
top spares            0.937               1.148
four slices           68.358              29.826
chip, total           78.753              37.841
====================  ==================  ==================

The chip's core power is 37.84 mW against the target of 66.9 mW, and the
slice's sign-off power 8.90 mW against 19.45 mW. The units' clock trees are
counted where their loads lie, so a unit whose tree gained buffers in the
new layout (the rings' capture registers, the seed carry) draws a little
more. Sign-off's flop power is higher than the power tables' for the same
flop (release 1.2: 22.89 against 17.09 mW a slice), so the two targets are
measured differently.

3  Clock trees and timing
=========================

The slice's repeaters stand every 300 µm, and the balance after the tree
added 62 buffer stages and made 97 leaf buffers smaller. The slice's flops
arrive 1.70 to 1.80 ns after its clock pin at the tree, and 147 delay cells
stand in front of SRAM inputs that were short of 0.3 ns of hold on
placement wires. The top named 46 gated nets to its tree builder; its CCLK
balance added 78 stages. The own flat clock check on the routed chip:

.. code-block:: text

   Clock         Top  Block  Gated   Top min   Top max   Blk min   Blk max     Skew
   cclk         1263  10924   9638     2.532     2.862     2.805     3.000    0.469
   bclk           87      0      6     2.200     2.358         -         -    0.158
   rclk          280      0     20     1.263     1.363         -         -    0.100
   spi_sck        67      0     25     1.193     1.386         -         -    0.193
   PASS: clock insertion and skew within their limits at the slow corner

The gates' enable setup and hold were timed at both corners in both modes
by sign-off (slack check, 42 of 42 items in each level). The flow's final
stage reports the worst gate enable at +0.878 ns setup and +0.270 ns hold in
the slice, where the enables also take the reset port, and +3.412 ns and
+0.297 ns at the top.

The slice's wire estimates are fitted to sign-off's extraction
(Nagara-SRC Path Correlation, from run 009's slice). Sizing down on paths
with more than 0.45 ns of estimated slack recovered 1,000 to 1,500 µm² at
each stage. Slice setup at sign-off is +0.739 ns, against +0.378 ns in
release 1.2.

4  Release 1.2 and release 1.3
==============================

The following table compares the figures of run 009 (release 1.2) with
those of this run. Sign-off figures are at the slow corner for setup and
the fast corner for hold; flat figures come from the own checks.

==================================  ===================  ===================
Figure                              Release 1.2 (009)    Release 1.3 (010)
==================================  ===================  ===================
clock gates, slice / top            1 (AFE) / 0          59 (58 + AFE) / 46
gated flops, slice / top            0 / 0                2,234 / 929
slice outline                       1,600 x 759.78 µm,   1,600 x 729.54 µm,
                                    201 rows             193 rows
slice cell area                     337,132 µm²          309,341 µm²
slice utilization                   52.43%               52.22%
slice placed cells                  20,970               16,228
top cell area                       199,312 µm²          201,395 µm²
top placed cells                    11,328               10,504
spare groups, slice / top           15 / 44              15 / 50
setup, slice / top / flat           +0.378 / +0.598 /    +0.739 / +0.500 /
                                    +0.377 ns            +0.524 ns
hold, slice / top / flat            +0.057 / +0.097 /    +0.084 / +0.092 /
                                    +0.057 ns            +0.084 ns
flat skew, cclk/bclk/rclk/sck       0.481 / 0.061 /      0.469 / 0.158 /
                                    0.077 / 0.438 ns     0.100 / 0.193 ns
top insertion, cclk/bclk/rclk/sck   3.234 / 2.031 /      2.862 / 2.358 /
                                    1.144 / 1.590 ns     1.363 / 1.386 ns
insertion, slice flops              3.474 ns             3.000 ns
clock-tree slew, worst              0.372 ns             0.368 ns
chains 0-3 / 4 / 5 / 6 / 7          2,731 / 1,251 / 87   2,731 / 1,263 / 87
                                    / 280 / 67           / 280 / 67
sign-off power, slice               22.89 mW             8.90 mW
core power, typical (make power)    78.75 mW             37.84 mW
pad ring power, typical             29.81 mW             30.25 mW
static drop, top + slice            1.288% + 0.052%      0.507% + 0.053%
ECO tests, cells added/removed/     0 / 0 / 0 / 0        0 / 0 / 0 / 0
resized/moved
ECO tests, nets rerouted            4, 3, 0              4, 3, (frozen open)
==================================  ===================  ===================

Each slack that fell:

- Top setup, +0.598 to +0.500 ns, and the flat figure's endpoint: the worst
  path is now the port budget from ``scan_in[1]`` to slice 1's first chain
  flop (``cfg_read_data[8]``, its scan input). The gated slice's flops
  arrive about 0.47 ns earlier behind its clock pin, so the capturing edge
  at that flop comes earlier. It is a functional-mode timing of a scan
  input and stays well inside the limit.
- Top hold, +0.097 to +0.092 ns: an event buffer SRAM address pin in RCLK
  (``ram_read_row[3]``), whose register is now behind a gate.
- Flat skew rises for BCLK (0.061 to 0.158 ns) and RCLK (0.077 to
  0.100 ns): the L0ID's gate in BCLK and the event buffer's gates in RCLK
  put a gate's delay ahead of their banks, which their small trees balance
  only in part. SCK skew falls (0.438 to 0.193 ns).
- BCLK insertion at the top rises from 2.031 to 2.358 ns for the same gate;
  the exchange outputs meet their budget with +0.785 ns.

5  Faults found on the way
==========================

Each fault below was found by a check and fixed in its own commit before
this run.

- With the platform's wire estimates at 100 µm repeater spacing, the trees
  behind the slice's gates were 8 to 13 levels deep and the slice flops
  0.76 ns later than in release 1.2; at 300 µm they arrive 0.41 ns earlier.
- On the fitted wires, the ring address pins' hold missed at sign-off by
  0.009 ns: the fast corner's estimate read 0.18 ns better than extraction.
  SRAM inputs now take a 0.3 ns margin of their own at the tree.
- Sign-off's gate-level runs, which start from random states with the reset
  already low, failed on the first gated RTL: the link sent garbage, since
  a bank behind a closed gate never took its clear in simulation. Each
  slice gate is now open while its bank's reset is asserted, and the
  top's eleven banks whose reset values are read before their first load
  went back on their enables. 880 runs of the locked bench from random
  starts then passed on the RTL.
- The pre-route clock check read 0.692 ns of slew at the SCK pad's
  inverter on estimates, where the routed top extracts 0.264 ns; the clock
  pads' own wires are now reported before routing and judged after it.
- The first end-to-end attempt failed the slice's ECO test: its release
  1.2 net (mask bit 36) now spans 334 µm from the nearest spare buffer, and
  the stage refused it as a base-layer change. The test now splices mask
  bit 62 (85 µm).

6  ECO tests
============

The tests, on copies of the routed databases:

.. code-block:: text

   nagara_slice_eco: splice buf into u_registers.mask_high_word\[62\]: spare_01_buf, 85.0 um from the farthest of its 4 pins
                     4 nets with new wiring, 1 of them moved by the router: spare_01_low_0
   nagara_top_eco:   splice buf into u_config_registers.latency\[8\]: spare_20_buf, 186.2 um from the farthest of its 4 pins
                     3 nets with new wiring, 0 of them moved by the router
   nagara_top_slice_eco: no changes in nagara_top_slice_views.eco

The stage now counts every net whose wiring changed, and its counts equal
sign-off's (4 and 3). The slice test's planted fault failed ``frozen`` as
it must (``new_cell_for_spare caught by frozen:base_layers``). The top's
run on the slice test's views is held to the released top's own DEF;
sign-off stops that frozen check ("frozen.start is the final layout
itself"), which ``signoff/pending`` lists with its reason, and the byte
comparison of the two DEFs passed.

7  Not checked
==============

- The top's spare groups are 50, not 44: the logic band is 30.24 µm taller,
  and the west-to-east cover on a 20 µm sample grid took 46 groups in the
  band. Their mix and the 260 µm reach (248.2 µm worst) hold.
- The proof against release 1.2 holds the reset ports inactive, so it
  covers operation after reset; the reset itself is covered by the bench
  and the random-start gate-level runs.
- The locked bench leaves mutants alive that the gating exposed: the
  slice's mask write strobes (control mutants 102 and 107) and the west
  neighbor window's mux (21, 25) in the slice's draw, and slice 1's mask
  write select in the top's. Both draws pass their thresholds; the bench
  is locked, so no test was added.
- Sign-off's release mode leaves out the kit's extra rules and density.
- Routing was not compared across thread counts; the slice's placement and
  tree were identical at 4 and 7 threads.
