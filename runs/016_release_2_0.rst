.. ============================================================================
.. 016_release_2_0.rst : release runs of 2.0 from bf6d455
.. ============================================================================

###########################################################
Run 016: Release 2.0, release runs from bf6d455
###########################################################

The second release runs of 2.0 started at 09:37 from two clean clones of
commit bf6d455, each with an empty build folder:

.. code-block:: text

   make signoff THREADS=4 SIGNOFF_FLAGS=--record
   make signoff-long THREADS=4 SIGNOFF_FLAGS=--record

1  Nagara-SRC
=============

``make signoff`` rebuilt both released levels from the head's RTL and flow,
found them equal to release 1.5's fingerprint and judged release 1.6's
chip as run 014 did:

.. code-block:: text

   nagara_slice: 40 layers, 64730 components, 0 layers differ
   nagara_top: 61 layers, 132691 components, 0 layers differ
   PASS: nagara_slice nagara_top match eco/release_1_5_layout.fingerprint

The run ended after 124 minutes 43 seconds (7,483 s) with SIGN-OFF PASSED
as it stood. Its verdict lines are given in the following table.

===========================  ==================================================
Run or check                 Verdict
===========================  ==================================================
pre-route clock checks       PASS on both levels, func and shift
``nagara_slice``             SIGNOFF PASS, 29 checks
``nagara_top``               SIGNOFF PASS, 32 checks
``nagara_slice_eco``         SIGNOFF PASS, 31 checks
``nagara_top_eco``           SIGNOFF PASS, 32 checks
``nagara_top_command_eco``   SIGNOFF PASS, 33 checks
``nagara_top_slice_eco``     SIGNOFF OPEN, 30 passed, open only on its
                             ``tool:`` rows (frozen, goals); the DEF byte
                             comparison passed
``nagara_chip``              SIGNOFF PARTIAL, open only on its eight density
                             rows
``nagara_chip_command``      SIGNOFF PARTIAL, open only on the same rows
``checks``                   CHECKS PASSED
``checks-command``           CHECKS OF nagara_top_command_eco PASSED
base layers, masks           equal in all four tests; only Metal1, Via1,
                             Metal2, Via2 and Metal3 differ in the change
refused changes              PASS (slice reach, top fanout, same cell, layers)
command tests                baseline synthesis, release-RTL runs and late
                             decode PASS
===========================  ==================================================

The command change's copy was taken from release 1.5's commit, and
``check-release-synthesis`` in CI held both released levels' synthesis to
that commit's byte for byte. On the same build, ``make handoff`` and
``make power`` were run after the sign-off (section 3).

The figures equal run 014's: setup slack +0.260 ns in the slice and
+0.436 ns in the top, hold +0.084 and +0.139 ns, the top's IR drop 0.528%
and clock skew 0.587 ns, coverage 99.7% of lines and 98.8% of branches. The
top's power on the workload reads 110.448 mW against run 014's 110.448 mW
(the testbench's new start of ``test_mode`` at the first reset edge moves
it in the fourth decimal).

2  Nagara-SRC-L
===============

The derivative's layouts were built in 4 minutes, and its clock trees
passed before routing on both levels and in both modes (CCLK skew 0.336 ns
across the chip, SCK 0.311 ns in shift mode). ``nagara_slice_long`` passed
(29 checks), as in run 015. The chip's density run then failed on three
rules that are not density rules, at the seam of the edge ring's two
banks, and the top's own run was stopped in its DRC:

.. code-block:: text

   FAIL  drc          3 of 14 items passed, 2758 s
           fail rule/NBL.c: 4 of '5.3.NBL.c : Min. PWell width between nBuLay regions (different net) is 3.2 um' at (3486.56, 394.32) in nagara_top_long, ...
           fail rule/NBL.d: 4 of '5.3.NBL.d : Min. PWell width between nBuLay and NWell (different net) is 2.2 um' at (3486.56, 394.32) in nagara_top_long, ...
           fail rule/NW.b1: 2 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (3486.56, 284.63) in nagara_top_long, ...

The eight AFE density rules were reported open on their new pending rows.

2.1  Cause and fix
------------------

Each ``RM_IHPSG13_1P_512x16_c2_bm_bist`` draws its NWell to its outline,
and the edge ring's two banks were placed abutted at the chip's centre
(x = 3,486.56 um), which left no PWell between the two macros' wells. Commit
88831ff sets the banks 10 um apart, the row halo around a macro. It changes
no file that the released chip reads. Run 017 is the derivative's run from
that commit.

3  Hand-off and power
=====================

On the released chip's build, ``make handoff`` wrote 49 files and its check
passed, with the changed top's views and the command change in the
manifest, and ``make power`` gave 40.27 mW of core power at the typical
corner (33.04 mW slow), the figures of run 014.
