.. ============================================================================
.. 018_release_2_0.rst : release runs of 2.0 with the three top mends
.. ============================================================================

###########################################################
Run 018: Release 2.0, both chips from 1725ff8
###########################################################

Both chips carry the three mends of the top (Nagara-SRC Design Review, W1
to W3): the restart zone and the written-row age take the latency in force
when an accept arrives, the accept output registers stand on the BCLK pad
tree with no freeze, and MISO bits 15:0 carry read data only while
read-valid is set. The released top is laid out again from the RTL; the
released slice is release 1.5's, held to its fingerprint.

The release runs started at 23:39 from two clean clones of commit 1725ff8,
each with an empty build folder:

.. code-block:: text

   make signoff THREADS=5 SIGNOFF_FLAGS=--record
   make signoff-long THREADS=4 SIGNOFF_FLAGS=--release

The derivative's run is in release mode, against the figures recorded by
the first attempt of section 1, whose derivative layouts are the same.

1  First attempt, from 42d9fad
==============================

The first attempt started at 21:58 from two clean clones of commit 42d9fad
with empty build folders, ``make signoff THREADS=5 SIGNOFF_FLAGS=--record``
and ``make signoff-long THREADS=5 SIGNOFF_FLAGS=--record`` side by side
(peak 30 GB in use).

``make signoff-long`` ended after 85 minutes 38 seconds with SIGN-OFF OF
NAGARA-SRC-L PASSED: SIGNOFF PASS ``nagara_slice_long`` (29 checks) and
``nagara_top_long`` (32), ``nagara_chip_long`` open only on its eight
density rows, and its own checks passed. Its figures were committed in
1725ff8.

``make signoff`` passed every sign-off run (``nagara_slice`` 29,
``nagara_top`` 32, ``nagara_slice_eco`` 31, ``nagara_top_eco`` 32;
``nagara_top_slice_eco`` open only on its ``tool:`` rows, tried again with
sign-off 1.6d; ``nagara_chip`` open only on its density rows), but the own
clock tree check failed on the new top:

.. code-block:: text

   cclk         1245  10924   9638     3.606     3.781     3.200     3.364    0.580
   cclk window 2.764 to 3.500 ns, top flops 3.606 to 3.781 ns
   FAIL: slow reading, cclk: top insertion 3.781 ns over 3.500 ns
   FAIL: slow reading, cclk: top flop at 3.781 ns, after the window's 3.500 ns
   CHECKS FAILED: check-clock-tree

The run was stopped in its last wave. The top had been laid out with
release 1.5's settings, which leave the exchange window gate where the
tree builder hangs it. Its tree ran across the die to the window registers
in both side channels, and the builder held the rest of ``cclk_top`` back
to that branch (``cclk top_mean at 3.764 ns for a target of 3.157 ns``, no
delay cell). Commit ddc3eea sets the gate at the root of ``cclk_top``, as
the derivative does (U2): the estimated top mean is then 3.228 ns. The
derivative's own copy of the setting went, and its top, rebuilt from
1725ff8, is equal byte for byte to the first attempt's (final DEF and GDS;
the slice's DEF and netlist too).

Two attempts from 95f8f0b before this one were stopped before they ended,
the first when the machine ran out of memory beside other layout checks
and the second by a restart of the machine; none of their figures is used.

2  Verdicts
===========

``make signoff`` ended after 82 minutes 39 seconds with SIGN-OFF PASSED as it stood, and ``make
signoff-long`` after 55 minutes 41 seconds with SIGN-OFF OF NAGARA-SRC-L
PASSED. Their verdict lines are given in the following table.

===========================  ==================================================
Run or check                 Verdict
===========================  ==================================================
pre-route clock checks       PASS on both levels of both chips, func and shift
fingerprint                  PASS: ``nagara_slice`` matches release 1.5's
                             layout; the top is not compared
``nagara_slice``             SIGNOFF PASS, 29 checks
``nagara_top``               SIGNOFF PASS, 32 checks
``nagara_slice_eco``         SIGNOFF PASS, 31 checks
``nagara_top_eco``           SIGNOFF PASS, 32 checks
``nagara_top_slice_eco``     SIGNOFF OPEN, 30 passed, open only on its
                             ``tool:`` rows (frozen, goals); the DEF byte
                             comparison passed
``nagara_chip``              SIGNOFF PARTIAL, open only on its eight density
                             rows
``checks``                   CHECKS PASSED
base layers                  equal in all three tests (86 layers each)
refused changes              PASS: the change beyond the spares' reach
                             (nearest buf spare at 333.2 um) refused
``nagara_slice_long``        SIGNOFF PASS in release mode, 30 checks
``nagara_top_long``          SIGNOFF PASS in release mode, 33 checks
``nagara_chip_long``         SIGNOFF PARTIAL, open only on its eight density
                             rows
``checks-long``              CHECKS OF NAGARA-SRC-L PASSED
===========================  ==================================================

On the released chip's build, ``signoff run --release`` from commit
843962c, which holds this run's figures, each with its own ``--out``, gave
SIGNOFF PASS for ``nagara_slice`` (30 checks, ``record`` 17 of 17 items)
and ``nagara_top`` (33 checks, ``record`` 18 of 18). The derivative's
release-mode runs held its levels to the first attempt's figures in the
same way (17 of 17 and 18 of 18).

3  Figures
==========

The released chip's sign-off figures are given in the following table
(five corners; upper and lower end of the fill's range).

==========================  ======================  ======================
Figure                      ``nagara_slice``        ``nagara_top``
==========================  ======================  ======================
setup, slow, upper end      +0.260 ns               +0.441 ns
setup, slow, lower end      +0.739 ns               +0.783 ns
hold, worst of all          +0.084 ns (fast,        +0.113 ns (shift mode,
                            lower end)              fast, lower end)
hold, fast, lower, func     +0.084 ns               +0.144 ns
static IR drop              0.055%                  0.527%
power on the workload       9.24 mW                 109.96 mW (pads in)
cell area                   309,341 um2             199,742 um2
coverage                    .                       99.681% lines, 98.848%
                                                    branches
mutants                     29/30, 20/20            27/30, 19/20
==========================  ======================  ======================

The slice's figures equal run 014's, as its layout does. The top's worst
setup endpoint is the exchange output ``west_out[1]`` (+0.441 ns) and its
worst hold in the function mode ``u_event_buffer``'s read address
(+0.144 ns).

The own checks read the chip flat (``make checks``). Their clock tree
readings at the slow corner are given in the following table.

===========  ======================  ======================
Clock        Upper end               Lower end
===========  ======================  ======================
CCLK         top flops 3.047 to      top flops 2.563 to
             3.177 ns, slice flops   2.850 ns, slice flops
             3.187 to 3.336 ns,      2.772 to 2.968 ns,
             skew 0.289 ns           skew 0.405 ns
BCLK         2.522 to 2.631 ns,      2.229 to 2.404 ns,
             exchange outputs        exchange outputs
             2.578 ns                2.251 ns
RCLK         skew 0.082 ns           skew 0.083 ns
SPI SCK      skew 0.269 ns           skew 0.259 ns
===========  ======================  ======================

Flat setup is +0.259 ns at the upper end and +0.097 ns read mixed
(reported, not judged); flat hold +0.100 ns (upper end, fast), +0.084 ns (lower end)
and +0.047 ns (mixed), SRAM inputs +0.167, +0.155 and +0.127 ns. Before routing, the chip's
CCLK skew was 0.224 ns and SCK's in shift mode 0.574 ns.

Nagara-SRC-L's figures (first attempt, the same layouts): setup +0.402 ns
slice and +0.393 ns top at the upper end (+0.359 and +0.765 ns at the
lower end); hold +0.082 ns slice and +0.137 ns top; flat setup +0.392 ns,
+0.251 ns mixed; flat hold +0.097 upper, +0.082 lower, +0.045 ns mixed,
SRAM inputs +0.167, +0.129, +0.120 ns; CCLK skew 0.345 ns (upper end) and
0.549 ns (lower end), top CCLK flops 2.891 to 3.063 ns and exchange output
registers 2.597 ns; IR drop 0.619% + 0.078%; spare groups slice 21 (worst
240.4 um) and top 46 (worst 252.7 um, one at the trigger decoder at
70.8 um); sign-off power 10.93 mW slice and 116.59 mW top on the
workload. On the release-mode build ``make power-long`` gave 46.52 mW of
core power at the typical corner (37.65 mW slow) and 29.82 mW in the pad
ring, and ``make handoff-long`` wrote 49 files and its check passed.

4  The three mends
==================

Each mend has new traffic in the testbench that fails on the RTL without
it. The first lines, on the RTL before the mends (commit f4f0085's top with
the new cases) and from the planted faults of sign-off and of ``make
long-faults``, were:

.. code-block:: text

   restart zone, released chip, clock_stop:
     before   ERROR accept 96 (crossing 2427): flags 000, one of 001 expected / BENCH FAIL: 10 errors
     81->129  accept 96 (crossing 2406): flags 001, allowed 000
     78->82   accept 93 (crossing 2404): flags 001, allowed 000
     fault    restart_zone_latency_at_restart caught by bench:run/test=clock_stop:
              accept 96 (crossing 2427): flags 000, one of 001 expected
     long     accept 97 (crossing 4289): flags 000, one of 001 expected
   BCLK reset, resets:
     before   BCLK reset 1: accepts 53 to 60 (crossings 612 to 619) not seen, 8 of them
     fault    accept_output_frozen caught by bench:run/test=resets:
              BCLK reset 1 (accepts 49 to 63, crossings 608 to 622): 8 accepts not seen in 1 runs,
              expected one run of 6 to 7 inside
     long     the same in resets and reset_sweep (accepts 196 to 210, crossings 8103 to 8117)
   MISO, spi:
     before   ERROR SPI frame 000000: MISO 004e53, expected 000000 under mask ffffff / BENCH FAIL: 10 errors
     fault    miso_data_without_read_valid caught by bench:run/test=spi:
              SPI frame 000000: MISO 004e53, expected 000000 under mask ffffff
     long     the same in spi and clock_stop (SPI frame 520000)

After the mends ``clock_stop`` passes with 138 accepts on the released
chip and 139 on the derivative, the twelve resets of ``reset_sweep`` hide
7, 6, 6, 7, 6, 6, 7, 6, 6, 7, 6, 6 accepts, and ``spi`` passes its 11
frames. Every run of both testbenches passes on the RTL, and sign-off's
thirteen planted faults of the released top were each caught.

5  Hand-off, power and pictures
===============================

On the build of the run, ``make handoff`` wrote the views of both levels
at both ends of the fill's range, 49 files, and its check passed, and
``make power`` gave 39.86 mW of core power at the typical corner on the
workload (32.69 mW slow, 49.52 mW fast) and 30.01 mW in the pad ring
(24.11 mW slow), the AFEs not included (specification: 66.9 mW core).
Release 1.6's chip gave 40.27 mW (run 014).

The finished chip's picture (``runs/images/nagara_chip_finished.png``) and
corner, the derivative's picture, and Nagara-SRC Layer Density of the
Finished Chip were made on a development build whose final GDS and DEF of
both tops are equal byte for byte (md5) to this run's. Its global figures
move by at most 0.51 points in a region from run 011's, and the same eight
rules fail with the same marker counts. Nagara-SRC-L Layer Density was
written again on the derivative's build of this run (the same eight rules;
M2Fil.h 33 markers, 32 before), and Nagara-SRC Pad Tables on the released
chip's build, from its power run.

6  Unchecked and weak points
============================

- The written-row age half of the first mend has no planted fault that
  fails alone.
- The 6-or-7 rule catches the reverted accept output in 4 of the 12 reset
  phases of ``reset_sweep``, and in ``resets``.
- Queue flags are checked more loosely next to a BCLK reset's window, since
  the model lets the accepts after it find the queue full.
- Control mutant 101 (bit 3 of ``zone_age + 1`` inverted) survives in both
  tops. From 0, the changed count first reaches the retire value after the
  same number of crossings (500, or 1,012 in the derivative), and
  ``zone_age`` is read only by that comparison, so the mutant acts as the
  RTL. This is argued from the count's sequence; the equivalence checker
  was not run on it.
- In release mode the slice's draw catches 27 of 30 mutants in both chips
  (29 of 30 in the recording runs): survivors 7 and run 006's two on the
  high bits of ``nbr_west_window`` (``window_buffer.sv`` line 279), argued
  in run 006's record and not answered by a new test here.
- The released top's SCK skew in shift mode before routing is 0.574 ns
  against 0.6 ns (0.269 ns after routing); the derivative's SCK tap was not
  carried over. The derivative's CCLK skew at the lower end is 0.549 ns,
  inside the limit but short of its plan's 0.1 ns margin.
- The top's clock gating is no longer proved against release 1.2; the
  proof covers the slice alone.
- The comments of ``eco/nagara_top_spare_test.eco`` (6 ns of setup,
  0.18 ns of hold, group 16) were written for release 1.5's top and were
  not checked on this one; its test passed.
- Release 1.6's metal change and its checks run at commit f4f0085 and were
  not run here.
