.. ============================================================================
.. 017_nagara_src_l.rst : Nagara-SRC-L sign-off from 88831ff
.. ============================================================================

###########################################################
Run 017: Nagara-SRC-L, sign-off from 88831ff
###########################################################

The derivative's run started at 10:52 from a clean clone of commit
88831ff with an empty build folder:

.. code-block:: text

   make signoff-long THREADS=5 SIGNOFF_FLAGS=--record

It rebuilt both derivative levels from the RTL with ``NAGARA_LONG`` in 4
minutes, checked their clock trees before routing, and judged them by
whole sign-off runs beside the finished chip's density run, then ran the
own checks of section 3. It ended after 101 minutes 24 seconds (6,084 s)
with SIGN-OFF OF NAGARA-SRC-L PASSED as it stood:

.. code-block:: text

   SIGNOFF PASS nagara_slice_long: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS nagara_top_long: 32 passed; not applicable: frozen, record
   SIGNOFF PARTIAL nagara_chip_long (not signed off): 0 passed; open: drc; ...
   CHECKS OF NAGARA-SRC-L PASSED
   SIGN-OFF OF NAGARA-SRC-L PASSED

``nagara_chip_long`` was open only on the eight density rows of the
pending list (Nagara-SRC-L Layer Density); the edge banks' seam of run 016
was clean. Its first recorded figures are in ``runs/signoff.csv``.

On the same build, ``signoff run --release`` gave SIGNOFF PASS for
``nagara_slice_long`` (30 checks). ``nagara_top_long`` in release mode
passed 32 checks and failed ``record`` alone ("runs/signoff.csv has no row
for nagara_top_long: run once with --record, and commit it"), because it
was started beside the recording run. Run again on the same build from
commit 7a8cc7e, which holds those figures, it gave SIGNOFF PASS for
``nagara_top_long`` in release mode (33 checks, ``record`` 18 of 18).

1  Outline, utilization and the ring read
=========================================

The slice's outline follows from its own synthesis: 219,751 um2 of logic
with 2,702 flops, grown by 14.5 um2 a flop and 18.6% for the tree and
repair, with the two rings' 527,892 um2, gives 266 rows at 52%.

==============================  ====================  ======================
Figure                          Target                Run 017
==============================  ====================  ======================
slice outline                   1,600 um wide, 52%    1,600 x 1,005.48 um,
                                                      266 rows
slice die area (locked goal)    <= 1,669,248 um2      1,608,768 um2
utilization, cells and SRAMs    52% +- 0.5            52.28% (313,028 um2 of
                                                      cells, 527,892 um2 of
                                                      SRAM)
chip die (locked goal)          <= 14,020,000 um2     6,974 x 1,972.48 um,
                                                      13,756,076 um2
sealed die                      slice height + 967 +  7,236.80 x 2,166.10 um
                                193.62 um             (15.676 mm2)
slices' y origin                563.22 um             563.22 um
==============================  ====================  ======================

Each ring macro's clock pin is driven by a branch of its own, hung higher
in the slice's tree. The clock stage placed the east ring 0.416 ns and the
west ring 0.446 ns ahead of their capture registers on estimated wires.
Sign-off's extraction gives the following advances and the setup slack of
the ring read at the capture registers (5% derates and 0.25 ns of
uncertainty in).

========================  =====================  =====================  ==========
Corner                    West ring advance      East ring advance      Ring read
                          (earliest to latest    (earliest to latest    setup
                          capture register)      capture register)      slack
========================  =====================  =====================  ==========
slow, upper end           0.472 to 0.517 ns      0.442 to 0.517 ns      +0.402 ns
slow, lower end           0.409 to 0.472 ns      0.390 to 0.474 ns      +0.359 ns
fast, upper end           0.184 to 0.211 ns      0.165 to 0.219 ns      .
========================  =====================  =====================  ==========

The worst ring read is ``u_rings.u_ring_west.read_data[13]``: the macro's
clock-to-output of 7.679 ns at the slow corner leaves +0.402 ns. On the first
placed slice, before the advance, the same endpoints had +0.079 ns. The
latest capture registers lie up to 0.017 ns beyond the 0.5 ns of the plan
at the upper end; the clock stage holds the earliest to the window.

2  Clock trees
==============

The trees passed before routing on both levels and in both modes. The
flat readings after routing are given in the following table (slow corner,
each end of the fill's range, skew across all flops of a clock).

===========  ===========  ===========  =================================
Clock        Upper end    Lower end    Insertion (upper end)
===========  ===========  ===========  =================================
CCLK         0.405 ns     0.454 ns     top flops 2.841 to 3.013 ns,
                                       slice flops up to 3.247 ns
BCLK         0.072 ns     0.116 ns     exchange output registers 2.644 ns
RCLK         0.102 ns     0.060 ns     1.464 to 1.565 ns
SPI SCK      0.262 ns     0.289 ns     1.235 to 1.497 ns
===========  ===========  ===========  =================================

Every skew keeps more than 0.1 ns to the 0.6 ns limit (Nagara-SRC Design
Review, U2). Before routing the chip's CCLK skew was 0.336 ns and SCK's in
shift mode 0.311 ns. The slice's own tree reaches its flops 1.713 ns after
its pin at the slow corner (2.166 ns before its tree was rebuilt with
buf_8 and buf_16 every 450 um and a target mean of 1.75 ns), with 0.185 ns
of skew.

3  Own checks
=============

Every own check of the derivative passed (``make checks-long``):

- flat timing in six readings and both modes: setup +0.363 ns (upper end),
  +0.251 ns read mixed; hold +0.097 ns (upper, fast), +0.082 ns (lower),
  +0.045 ns (mixed), SRAM inputs +0.176, +0.129 and +0.119 ns;
- clock insertion, skew and slew at every corner and mode;
- slice utilization 52.28% and channels of 30.08 um;
- exchange latency within 5 crossings; TopMetal2 spacing;
- scan shift through the slice's chain and the top's eight chains;
- four-state simulation; scan enable on every gate;
- static IR drop 0.618% at the top and 0.078% in the slice (3% in all);
- the expiry sweep at L = 8, 500 and 992;
- spare groups: slice 21, worst 240.4 um; top 49, worst 253.2 um, one at
  the trigger decoder (Nagara-SRC Design Review, V1);
- the finished chip's seal ring, bond pads and fill.

On the same build ``make power-long`` gave 46.74 mW of core power at the
typical corner on the workload (37.82 mW slow, 58.55 mW fast) and 30.46 mW
in the pad ring, the AFEs not included (specification: 66.9 mW core). ``make
handoff-long`` stopped first for want of a rule for the derivative's
constraint copies; with commit 76bf953 it wrote the derivative's views at
both ends of the fill's range, 49 files, and its check passed.

4  Counter widths in the testbench
==================================

The derivative's testbench (twelve runs at 1,024 rows, 15.9 s in sign-off's
simulator) passed on the RTL, both netlists of both levels and from four
start states. Each new case was seen to fail on a planted fault
(``make long-faults``, in CI), with the following first lines:

.. code-block:: text

   written_count_ten_bits   resets     accept 167 (crossing 4011): flags 001, allowed 000
   edge_bank_early          edges      accept 25 (crossing 570): 0 clusters, expected 1
   slice_ring_nine_bits     bursts     accept 10 (crossing 1880): window row of crossing 888 read after crossing 1912 overwrote it
   zone_retire_500          clock_stop accept 85 (crossing 1998): flags 000, one of 001 expected
   latency_clamp_480        spi        SPI frame 820007: MISO 1001e0, expected 1001ff under mask ffffff
   latency_clamp_low_bits   spi        SPI frame 82044c: MISO 100008, expected 1003e0 under mask ffffff
   expiry_base_512          expiry     accept 8 (crossing 1126, L 992): head freed 33 crossings later in slot 1, expected flag bit 2 alone, got flags 000
   command_011_ignored      commands   event a0860040 with 1 clusters matches no accept; next accept 9 (crossing 178) expects l0id 0 bcid 0
   command_pad_on_pad_tree  commands   event a00040c0 ... next accept 201 (crossing 1903) expects l0id 4 bcid 181

A 10-bit written count, a 9-bit slice ring row, a zone retiring at 500
crossings and an expiry base of 512 rows each fail a run at 1,024 rows, so
the widths of section 18.4 of the specification are each seen by a case.
Sign-off's planted faults of the derivative (the released chip's ten and
``zone_retire_500``, ``latency_clamp_low_bits`` and
``command_pad_on_pad_tree``) were all caught.

5  Unchecked and weak points
============================

- The derivative has no ECO test of its own; no metal-only change has been
  planned on its masks.
- ``edge_bank_early`` fails at an ordinary window (crossing 570), so the
  windows across the edge ring's bank boundary and the wrap of the slice
  rings are run but no fault of their own shows them needed.
- ``011`` with its start bit before a BCLK reset and its later bits after
  the release has no fault that it alone catches; the other order is caught
  by ``command_pad_on_pad_tree``.
- The derivative slice's power goal is the released slice's 19.45 mW, whose
  comment in the configuration gives the released slice's derivation.
- Release 1.6's command testbench is built from release 1.5's and keeps its
  power-on sequence, in which an accept before the first ECR can report a
  random L0ID from some start states of the simulator. The head's testbench
  now holds ``test_mode`` high at the first reset edge, so that every core
  reset tree falls; release 1.6's copy is kept as signed off in run 014.
