.. ============================================================================
.. 015_release_2_0_stopped.rst : first release run of 2.0, stopped
.. ============================================================================

#########################################################
Run 015: Release 2.0, first release runs (stopped)
#########################################################

The first release runs of 2.0 started at 08:32 from two clean clones of
commit a4c94c1, each with an empty build folder:

.. code-block:: text

   make signoff THREADS=4 SIGNOFF_FLAGS=--record
   make signoff-long THREADS=4 SIGNOFF_FLAGS=--record

Both were stopped after 65 minutes, before their density runs ended,
because the long-latency chip's density run, ``nagara_chip_long``, had no
pending rows. Its eight AFE density rules would have ended it as SIGNOFF
FAIL, where the released chip's same rules end ``nagara_chip`` as SIGNOFF
OPEN, and with it ``make signoff-long``. Commit bf6d455 adds the rows, with
the figures of this run's finished derivative chip, and changes nothing
that the layouts or the sign-off checks read besides the pending list.
Run 016 is the release run from that commit.

1  What the runs had shown
==========================

The released chip's rebuild matched release 1.5's fingerprint:

.. code-block:: text

   nagara_slice: 40 layers, 64730 components, 0 layers differ
   nagara_top: 61 layers, 132691 components, 0 layers differ
   PASS: nagara_slice nagara_top match eco/release_1_5_layout.fingerprint

The derivative's clock trees passed before routing on both levels and in
both modes (CCLK skew 0.330 ns in the chip, SCK 0.156 ns in functional and
0.365 ns in shift mode). The following verdicts had been given when the
runs were stopped.

===========================  =================================================
Run                          Verdict
===========================  =================================================
``nagara_slice``             SIGNOFF PASS, 29 checks
``nagara_slice_eco``         SIGNOFF PASS, 31 checks
``nagara_top_command_eco``   SIGNOFF PASS, 33 checks
``nagara_chip``              SIGNOFF PARTIAL, open on its eight density rows
``nagara_slice_long``        SIGNOFF PASS, 29 checks
``nagara_top_long``          stopped in its DRC and fault groups; every group
                             before them passed (bench, gate simulation,
                             coverage, mutants, equivalence, slack at five
                             corners, IR, LVS)
``nagara_chip_long``         stopped in its density deck
===========================  =================================================

The kit's density deck was run on a copy of the derivative's finished GDS
beside the release run, with the same eight rules missed (``make
density-table-long``, Nagara-SRC-L Layer Density): Activ 29.18% and Metal2
31.38% over the sealed die, and 800 um windows below 25% where they lie
half over an AFE on the north edge.

2  Unchecked
============

The released top's sign-off, the released ECO tests of the third wave, the
own checks of both chips and the derivative's DRC and planted faults had not
ended when the runs were stopped. All of them ran again in run 016.
