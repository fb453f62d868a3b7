.. ============================================================================
.. 013_release_1_6_stale_slice_test.rst : first release run of 1.6, failed
.. ============================================================================

###########################################################
Run 013: Release 1.6, first release run (failed)
###########################################################

The first release run of 1.6 started from a clean clone of commit 4a040f3
with an empty build folder:

.. code-block:: text

   make signoff THREADS=5 SIGNOFF_FLAGS=--record

Both levels were rebuilt to the finished GDS in 3 minutes, the pre-route
clock checks passed on both levels and modes, and the rebuild matched
release 1.5's fingerprint:

.. code-block:: text

   nagara_slice: 40 layers, 64730 components, 0 layers differ
   nagara_top: 61 layers, 132691 components, 0 layers differ
   PASS: nagara_slice nagara_top match eco/release_1_5_layout.fingerprint

The second wave passed ``nagara_top`` (32), ``nagara_slice_eco`` (31) and
the command change ``nagara_top_command_eco`` (33: 0 cells added, removed,
resized or moved, 8 nets rerouted, equivalence with the patched RTL, the
patched testbench on both netlists, the planted late decode caught), and
left ``nagara_chip`` open on its eight AFE density rules. The third wave
passed ``nagara_top_eco`` (32), the own checks on the released chip and on
the changed chip, and left ``nagara_chip_command`` open on the same eight
rules. The top's run on the slice test's views then stopped on an item that
is not one of its ``tool:`` rows:

.. code-block:: text

   ERROR lvs          28 of 29 items passed, 730 s
           error inside/nagara_slice: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

Every other step of the run passed, the base-layer and mask comparisons,
the refused changes and the command tests of the last wave included, and
the run ended after 111 minutes (6,671 s) with:

.. code-block:: text

   SIGN-OFF FAILED: signoff-nagara_top_slice_eco

1  Cause
========

The slice test's GDS was written again at 03:08:37, after its own sign-off
report (02:27:40), so that report no longer vouched for the GDS that the
top's run read. Every ECO test's start database waits for the
fingerprint's pass stamp. In the second wave two sign-off runs,
``nagara_slice_eco`` and ``nagara_top_command_eco``, each found the stamp
missing and each wrote it; the second write made the stamp newer than the
slice test's start database, which the first run had already copied. In the
third wave the top's run on the slice test's views needs the slice test's
views, so make found that start older than the stamp, copied it again and
ran the slice test's stage a second time after its sign-off. The command
change's start had been copied in the same second as the stamp and was not
remade, so its report stayed valid.

2  Fix
======

The release run now writes the fingerprint's pass stamp once, after the
layouts and before the first wave (commit f1bf0db), so no run of a wave
writes it. Run 014 started from that commit. The figures of this run are
not released.
