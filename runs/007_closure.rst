.. ============================================================================
.. 007_closure.rst : closure at the 201-row outline, one make signoff
.. ============================================================================

################################################
Run 007: Closure at the frozen outline, one pass
################################################

The slice was re-closed at the outline that 52% utilization gives, the clock
slew limit and the scan exceptions were settled, and the edge ring's unread
bits lost their logic. The run then rebuilt both levels from a clean clone of
commit 419da1a, with an empty build folder, by one command:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_FLAGS=--record

It took 2,634 s (43.9 minutes) and ended ``SIGN-OFF PASSED``. Its verdict
lines were:

.. code-block:: text

   SIGNOFF PASS nagara_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS nagara_top: 31 passed; not applicable: lock, frozen, record
   CHECKS PASSED

``lock`` is not applicable in a clone outside the project folder, where no
locked copy lies beside it, and ``record`` wrote the figures to
``runs/signoff.csv`` instead of comparing them. The lock was compared in the
project folder (LOCK PASS). The layout pictures and the slice density maps in
``runs/images/`` are of this run.

1  Causes and fixes
===================

Outline. The first pass kept 14% of the synthesized area for scan, the clock
tree and repair, and the routed slice grew 9.2%. With the measured growth the
slice has 201 rows (759.78 µm) instead of 206, and the die 6,974 x 1,696.54 µm.
The utilization check had passed 50.71% against a bare 52% ceiling. It now
holds the routed slice within 51.5 to 52.5%, and its self-test has an
over-full and an under-full case.

Placement. A density map of the first pass's placed slice showed the logic
packed into the middle at the 0.60 target density, with 37.7% of the free
20 µm bins under 5% density and the corners under the north pins empty. The
target is now the logic's share of the free rows plus 0.05 (0.390 here). The
empty bins fell to 7.4%, and placed setup slack rose from +0.18 to +0.98 ns.

Clock slew. The limit of 0.5 ns is derived in Nagara-SRC Specification,
section 11.7, and set in all four SDC files. The first placement against it
showed the ``afe_clk`` port buffer, a ``sg13g2_buf_1``, driving about 550 µm
of wire to the north edge (0.654 ns at the AFE pins). A ``sg13g2_buf_16`` at
the pin moved the miss to the clock gate, which then drove 575 µm to it
(0.665 ns). Beside the gate, the worst AFE pin reads 0.075 ns.

Test mode net. The first rebuilt top failed sign-off's electrical check: one
inverter drove ``test_mode`` 5 mm across the top (4.9 ns of slew, 8 pins over
2.507 ns). The functional SDC holds ``test_mode`` at 0, and neither the wire
estimate nor repair treats a constant net. The case analysis is now lifted
for the placement repair.

Scan. The six falling-edge SCK flops lead chain 7 (64 flops). The SPI frame
guard is the one flop off the chains, listed in the specification, and the
scan shift check fails on any other flop without scan.

Edge ring. Bits 15:12 and 7:4 of each row are written as zero and their 16
registers are gone. The mutant that had survived on them no longer exists.
In this run the chip bench caught 30 of 30 mutants and 19 of 20 control
mutants. The control survivor is the window timer of slice 0
(``window_buffer`` line 151), as in run 006. A new control survivor of the
first draw after the change, the threshold write select of slice 0, was
answered by checking all four front ends' thresholds in the ``spi`` run. The
slice's own draw left the three survivors of run 006 (27 of 30, 20 of 20).

The chip's run reported these checks among its 31, in the order they ended:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  crossings    9 of 9 items passed, 16 s
   PASS  electrical   19 of 19 items passed, 53 s
   PASS  slack        42 of 42 items passed, 54 s
   PASS  clocks       28 of 28 items passed, 68 s
   PASS  power        6 of 6 items passed, 142 s
   PASS  ir           4 of 4 items passed, 252 s
   PASS  lvs          27 of 27 items passed, 397 s
   PASS  mutants      2 of 2 items passed, 421 s
   PASS  drc          3 of 3 items passed, 1578 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       8 of 8 items passed, 55 s

2  Before and after
===================

The figures of runs 003 and 005 and of this run are compared in the
following table.

=====================================  =====================  =====================
Figure                                 Runs 003 and 005       Run 007
=====================================  =====================  =====================
slice outline                          1,600 x 778.68 µm      1,600 x 759.78 µm
slice area (goal 1,216,000 µm²)        1,245,888 µm²          1,215,648 µm²
die                                    6,974 x 1,715.44 µm    6,974 x 1,696.54 µm
die area (goal 11,832,000 µm²)         11,963,479 µm²         11,831,670 µm²
slice utilization (51.5 to 52.5%)      50.71%                 52.44%
slice placement density target         0.60                   0.390
slice setup / hold                     +0.888 / +0.070 ns     +0.875 / +0.059 ns
chip setup / hold                      +0.517 / +0.104 ns     +0.501 / +0.102 ns
flat setup / hold                      +0.517 / +0.070 ns     +0.537 / +0.059 ns
cclk skew, flat (0.6 ns)               0.374 ns               0.479 ns
worst clock-tree slew (0.5 ns)         0.654 ns, no limit     0.368 ns
AFE clock pins, slow corner            0.654 ns               0.075 ns
static drop, chip + slice (3%)         1.208 + 0.052%         1.274 + 0.047%
flops off the scan chains              7                      1, listed
top logic cells                        5,847                  5,774
all levels, logic cells                71,719                 71,646
sign-off checks passed                 28 and 30              28 and 31
=====================================  =====================  =====================

The chip's extra check is ``faults``: eight planted hazards of the design
review, each caught by its bench run or by the crossing check, and the
``rebuilt`` comparison of the front end's views, which passed.

Flat CCLK insertion at the slow corner is 2.907 to 3.047 ns at the top's
flops and 3.280 to 3.386 ns at the slices'. The skew grew with the shorter
slice but stays within its limit. Slice hold is the least margin, +0.059 ns
at the fast corner on a capture register into an SRAM data pin, in both the
slice's run and the flat check.

3  Hand-off and power
=====================

``make handoff`` on the same build wrote and checked 33 files. Its manifest
reads ``419da1a...-dirty``, because the sign-off run had just rewritten
``runs/signoff.csv`` in the clone. ``make power`` on the workload activity of
the top's sign-off run gave these figures:

==================  ==============  ==============
Supply              typical         slow
==================  ==============  ==============
VDD, core           77.2 mW         62.3 mW
IOVDD, pad ring     29.9 mW         24.0 mW
==================  ==============  ==============

CCLK draws 75.5 mW of the core's 77.2 mW at the typical corner, and the
outputs of RCLK and BCLK draw the pad ring's power (Nagara-SRC Pad Tables,
section 6). The front ends' own current is not in these figures.

4  Not checked
==============

The chip has no bond pads and no seal ring. Each pad cell ends at the die edge,
where the platform's pad script places a 70 µm bond pad outside each pad cell.
Adding them moves the pad ring in and grows the die by about 70 µm on each side
with pads, beyond the area goal, so they are left to the integration step and
listed as open. At the expiry boundary of the header queue, the reference model
counts an accept in its own crossing and the RTL two crossings later. No bench
run probes that boundary, so a loosened expiry limit is not caught and has no
planted fault.
