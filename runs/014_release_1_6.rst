.. ============================================================================
.. 014_release_1_6.rst : release 1.6, fast command 011 in metal alone
.. ============================================================================

#########################################################
Run 014: Release 1.6, fast command 011 in metal alone
#########################################################

Release 1.6 makes fast command ``011`` a BCR and an ECR in one command, on
release 1.5's routed top, in Metal1 to Metal3 with spare cells. The head's
RTL, model, testbench and cases, the constraints and the layout flow are
those of release 1.5, so the run rebuilt release 1.5's layouts, held them to
release 1.5's fingerprint and made the change on them. The change is
``eco/nagara_top_command.patch`` (RTL, model, testbench, cases) and
``eco/nagara_top_command.eco`` (the metal change). The run started from a
clean clone of commit f1bf0db, with an empty build folder, by one command:

.. code-block:: text

   make signoff THREADS=5 SIGNOFF_FLAGS=--record

It took 123 minutes 36 seconds (7,416 s) and passed as it
stood, with no fix after it. Its verdict lines were:

.. code-block:: text

   PASS: clock trees of build/nagara_slice/4_cts.odb within their limits before routing, func mode
   PASS: clock trees of build/nagara_top/4_cts.odb within their limits before routing, func mode
   PASS: clock trees of build/nagara_slice/4_cts.odb within their limits before routing, shift mode
   PASS: clock trees of build/nagara_top/4_cts.odb within their limits before routing, shift mode
   PASS: nagara_slice nagara_top match eco/release_1_5_layout.fingerprint
   SIGNOFF PASS nagara_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS nagara_top: 32 passed; not applicable: frozen, record
   SIGNOFF PARTIAL nagara_chip (not signed off): 0 passed; open: drc; not run: (every other check)
   SIGNOFF PASS nagara_slice_eco: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS nagara_top_command_eco: 33 passed; not applicable: record
   SIGNOFF PASS nagara_top_eco: 32 passed; not applicable: faults, record
   SIGNOFF OPEN nagara_top_slice_eco (not signed off): 30 passed; open: frozen, goals; not applicable: faults, record
   PASS: the top's run on the changed slice left the released DEF unchanged
   SIGNOFF PARTIAL nagara_chip_command (not signed off): 0 passed; open: drc; not run: (every other check)
   CHECKS PASSED
   CHECKS OF nagara_top_command_eco PASSED
   PASS: nagara_slice: build/nagara_slice_eco/final.gds matches build/nagara_slice/final.gds on every base layer
   PASS: nagara_top: build/nagara_top_eco/final.gds matches build/nagara_top/final.gds on every base layer
   PASS: nagara_top: build/nagara_top_slice_eco/final.gds matches build/nagara_top/final.gds on every base layer
   PASS: nagara_top: build/nagara_top_command_eco/final.gds matches build/nagara_top/final.gds on every base layer
   PASS: nagara_top: only Metal1 Via1 Metal2 Via2 Metal3 differ
   PASS: the stage refused the change beyond the spares' reach and wrote no database
   PASS: eco-refused-top-test
   PASS: the unpatched copy synthesizes to release 1.5's netlist
   PASS: on release 1.5's RTL exactly the runs that send 011 fail (commands)
   PASS: the testbench fails on the ECR half of 011 one bclk late
   SIGN-OFF PASSED

The density runs of the released and the changed chip are open only on the
eight rules that the empty AFE cells bring down (AFil.g, AFil.g2, M2.j,
M1Fil.h to M5Fil.h, each with the same marker count on both chips), each
listed in ``signoff/pending``. The top's run on the slice test's views is
open only on its ``tool:`` rows, tried again with sign-off 1.6d. Then, on
the same build and each with its own ``--out``:

.. code-block:: text

   SIGNOFF PASS nagara_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults    (--release)
   SIGNOFF PASS nagara_top: 33 passed; not applicable: frozen                               (--release)
   SIGNOFF PASS nagara_top_command_eco: 34 passed                                           (--release)
   HANDOFF CHECK PASSED: 49 files
   core supply, total          40.267    33.042     49.996    (make power: typical, slow, fast, mW)

The three release-mode runs were started once the second wave had ended,
while the last two waves ran on the same build; they read only the
released slice and top and the command change, which no later wave
writes. ``make power`` times the released top on its workload.

Run 013, from commit 4a040f3, had failed on the slice test's report, which
its own stage had made stale (``runs/013_release_1_6_stale_slice_test.rst``).

1  The start
============

The ECO stages must start from release 1.5's layout, not from whatever a
rebuild gives. ``eco/release_1_5_layout.fingerprint`` holds, for both
levels, a shape count and a digest per GDS layer and datatype and a digest
of the DEF's component list, taken from run 012's build of commit 3ebd042,
which was still on the machine. Its cell count, cell area and die area of
both levels match run 012's record (slice 16,228 cells, 309,341 µm²; top
10,722 cells, 203,616 µm²). The release run compares the rebuild with it
after the layouts and before the first wave, and every ECO start waits for
the comparison:

.. code-block:: text

   nagara_slice: 40 layers, 64730 components, 0 layers differ
   nagara_top: 61 layers, 132691 components, 0 layers differ
   PASS: nagara_slice nagara_top match eco/release_1_5_layout.fingerprint

2  The change
=============

The decode as synthesis mapped it in release 1.5's routed netlist, and the
change, are given in the following table. The command's first, middle and last
bits are ``command_bits[1]``, ``command_bits[0]`` and ``command_pad``.

===================  ======================================  ======================================
Cell                 Release 1.5                             Release 1.6
===================  ======================================  ======================================
``_04311_`` nor2     A ``command_bits[0]``, B                A ``spare_27_low_1`` (tie low), so
                     ``command_bits[1]``                     the output is ``~command_bits[1]``
``_04312_`` nand4    ``bits_left[0]``, ``~bits_left[1]``,    unchanged; its output ``_01390_`` is
                     ``command_pad``, ``_01389_``            the inverted BCR strobe of 001, 011
``_04346_`` nor3     ``bits_left[1]``,                       unchanged; its output ``_01424_``
                     ``command_bits[1]``, ``command_pad``    now feeds the mux2
``_04347_`` and3     C ``_01424_``                           C ``eco_event_reset_term``, the
                                                             mux2's output
``spare_27_mux2``    S, A0, A1 on ties, X open               S ``_01390_``, A1 ``_01424_``, A0
                                                             ``spare_27_high``, X
                                                             ``eco_event_reset_term``
===================  ======================================  ======================================

The ECR term could not simply be tied: ``_04346_``'s C input sits on
``command_pad``, whose released wiring reaches Metal4, and ``bits_left[1]``
and its inverse reach Metal4 and Metal5, so the stage refuses any change
that routes them again (the planted ``nagara_top_refused_layers.eco`` is
exactly that move). The mux2 passes ``_01424_`` unless BCR is decoded, when
it passes 1, so the and3 gives ``command_bits[0] & bits_left[0] &
~bits_left[1] & ~command_bits[1]`` for every state and input, the patched
RTL's ECR. The spare lies 24 to 36 µm from the four decode cells (cell
origins, Manhattan), in group 27.

The tie nets after the change, against the kit's fanout of 8, are
``spare_27_high`` 5 loads (the mux2's select left it before its A0 joined),
``spare_27_low_0`` 7 and ``spare_27_low_1`` 7. The stage read the limit from
the Liberty's ``default_max_fanout``, since the tie cells give none of their
own. Its lines were:

.. code-block:: text

   ECO: signal layers Metal1-Metal3 (the change's range)
   ECO: spare_27_mux2 (sg13g2_mux2_1) taken into use, dont_touch lifted
   ECO: spare_27_mux2/S: spare_27_high -> _01390_
   ECO: spare_27_mux2/A1: spare_27_low_1 -> _01424_
   ECO: spare_27_mux2/A0: spare_27_low_0 -> spare_27_high
   ECO: new net eco_event_reset_term
   ECO: spare_27_mux2/X: open -> eco_event_reset_term
   ECO: _04347_/C: _01424_ -> eco_event_reset_term
   ECO: _04311_/A: u_trigger_decoder.command_bits\[0\] -> spare_27_low_1
   ECO: released wiring of the 7 touched nets lies within Metal1-Metal3
   ECO: 7 nets touched by the change: _01390_ _01424_ eco_event_reset_term spare_27_high spare_27_low_0 spare_27_low_1 {u_trigger_decoder.command_bits\[0\]}
   ECO: 7 touched nets held to Metal1-Metal3
   ECO: 50 fill shapes removed on the guides of the touched nets
   ECO: 7 nets with new wiring, 0 of them moved by the router: 
   ECO: new wiring of the 7 rerouted nets lies within Metal1-Metal3
   ECO: 0 fill shapes removed beside the new wires
   ECO: fill Layer       Removed  Redrawn
   ECO: fill Metal1            9        5
   ECO: fill Metal2           38       16
   ECO: fill Metal3            3        1
   ECO: extracted slack: setup 0.515 ns (slow), hold 0.138 ns (fast)

Seven nets were routed again, none moved by the router. Sign-off counts the
change as 8 rerouted nets (its goal is set at 8); a comparison of the start
and final DEFs finds exactly the seven nets and the fill changed.

3  Masks
========

The change's layer range is Metal1 to Metal3. The stage found the released
wiring of the seven nets inside it, held their routing to it with the
router's per-net layer range, and cleared and drew fill on those layers
alone. Sign-off's frozen check held Via3, Metal4, Via4, Metal5, TopVia1,
TopMetal1, TopVia2 and TopMetal2, with base layers, outline, pins, pin
order, ports and placement, to release 1.5's routed top (0 changes each).
``check-mask-layers-nagara_top_command_eco`` compared release 1.5's and the
changed GDS on all 121 purposes of the metal and via layers; the masks that
change, with the number of shapes in one GDS and not the other, are:

==========  ========  ======
Layer       Purpose   Shapes
==========  ========  ======
Metal1      drawing   18
Metal1      filler    14
Via1        drawing   15
Metal2      drawing   129
Metal2      filler    54
Via2        drawing   42
Metal3      drawing   80
Metal3      filler    4
==========  ========  ======

Every other metal and via purpose is equal. The base-layer comparison found
the changed GDS equal to release 1.5's on every base layer. The picture
shows Metal1 to Metal3 around the decode (make change-picture), with what
the change removed in blue and added in red; inside the window the layout
viewer counts Metal1 -0/+5, Via1 -6/+9, Metal2 -27/+31, Via2 -18/+24 and
Metal3 -8/+7 merged polygons.

.. image:: images/nagara_top_command_change.png
   :width: 100%

The planted refusals all stopped the stage with their own message and
left no database:

.. code-block:: text

   FLOW ERROR: nagara_top_refused_fanout.eco line 8: tie net spare_27_low_0 would drive 9 loads with _04311_/A, above the tie cell's fanout limit of 8
   PASS: the stage refused nagara_top_refused_fanout.eco (fanout) and wrote no database
   FLOW ERROR: nagara_top_refused_same_cell.eco line 10: tie net spare_27_high holds _04311_/A already, another pin of _04311_
   PASS: the stage refused nagara_top_refused_same_cell.eco (same-cell) and wrote no database
   FLOW ERROR: nagara_top_refused_layers.eco line 10: mask change: net u_trigger_decoder.command_pad has released wiring on Metal4, above the change's layer range Metal1-Metal3
   PASS: the stage refused nagara_top_refused_layers.eco (layers) and wrote no database

4  Timing of the changed paths
==============================

``make change-timing`` times the worst path through each decode pin on
release 1.5's top and on the changed top, at the five sign-off corners,
on the top's functional constraints and each run's own sign-off
parasitics. The paths are BCLK paths (24.948 ns) into the BCID registers
and the L0ID clock gate's enable. Slack in ns, setup / hold:

=====================  =====================  ====================  ====================
Corner                 Pin                    Release 1.5           Release 1.6
=====================  =====================  ====================  ====================
slow_1p08V_125C        ``_04311_/Y``          +22.009 / +1.042      +20.398 / +1.077
slow_1p08V_125C        ``_04312_/Y``          +21.611 / +1.036      +19.972 / +1.072
slow_1p08V_125C        ``_04346_/Y``          +20.960 / +1.584      +20.667 / +1.810
slow_1p08V_125C        ``_04347_/X``          +20.960 / +1.499      +19.972 / +1.476
slow_1p08V_125C        ``spare_27_mux2/X``    -                     +19.972 / +1.810
typ_1p20V_25C          ``_04311_/Y``          +22.889 / +0.620      +21.909 / +0.643
typ_1p20V_25C          ``_04312_/Y``          +22.675 / +0.614      +21.678 / +0.637
typ_1p20V_25C          ``_04346_/Y``          +22.253 / +0.908      +22.084 / +1.045
typ_1p20V_25C          ``_04347_/X``          +22.253 / +0.857      +21.678 / +0.842
typ_1p20V_25C          ``spare_27_mux2/X``    -                     +21.678 / +1.045
fast_1p32V_m40C        ``_04311_/Y``          +23.365 / +0.386      +22.741 / +0.402
fast_1p32V_m40C        ``_04312_/Y``          +23.241 / +0.383      +22.606 / +0.400
fast_1p32V_m40C        ``_04346_/Y``          +22.985 / +0.558      +22.879 / +0.644
fast_1p32V_m40C        ``_04347_/X``          +22.985 / +0.526      +22.606 / +0.516
fast_1p32V_m40C        ``spare_27_mux2/X``    -                     +22.606 / +0.644
slow_1p08V_125C_rcmax  ``_04311_/Y``          +22.132 / +1.005      +20.756 / +1.034
slow_1p08V_125C_rcmax  ``_04312_/Y``          +21.829 / +1.002      +20.421 / +1.033
slow_1p08V_125C_rcmax  ``_04346_/Y``          +21.309 / +1.397      +21.065 / +1.604
slow_1p08V_125C_rcmax  ``_04347_/X``          +21.309 / +1.319      +20.421 / +1.294
slow_1p08V_125C_rcmax  ``spare_27_mux2/X``    -                     +20.421 / +1.604
fast_1p32V_m40C_rcmin  ``_04311_/Y``          +23.404 / +0.372      +22.868 / +0.386
fast_1p32V_m40C_rcmin  ``_04312_/Y``          +23.308 / +0.369      +22.759 / +0.385
fast_1p32V_m40C_rcmin  ``_04346_/Y``          +23.106 / +0.492      +23.015 / +0.572
fast_1p32V_m40C_rcmin  ``_04347_/X``          +23.106 / +0.462      +22.759 / +0.452
fast_1p32V_m40C_rcmin  ``spare_27_mux2/X``    -                     +22.759 / +0.572
=====================  =====================  ====================  ====================

The change takes up to 1.64 ns of setup slack through the decode (the
mux2 and its wires, at the slow corner) and leaves at least +19.97 ns;
hold stays at +0.385 ns or more. Sign-off's worst
slacks of the changed top are those of the released top at every corner
(setup +0.436 ns, hold +0.139 ns).

5  Tests of the change
======================

The patched testbench has a twelfth run, ``commands``, with every code
alone, chains of commands each starting in the crossing after the last
bit of the one before, five ``011`` back to back, ``011`` after a BCLK
reset and inside a core reset, and random traffic in which 31 of 65
commands are ``011``; every command's cases place accepts in its last
bit's crossing and the next. On release 1.5's RTL exactly that run fails,
and the decode with the ECR half one BCLK late fails it too:

.. code-block:: text

   command-cases-release, release 1.5's RTL:
   commands     fail  [5610613] crossing 224 ERROR event a0860040 with 1 clusters matches no accept; next accept 9 (crossing 178) expects l0id 0 bcid 0, 1 clusters
   PASS: on release 1.5's RTL exactly the runs that send 011 fail (commands)
   command-fault, the ECR half of 011 one BCLK late:
   commands     fail  [5610613] crossing 224 ERROR event a0800040 with 1 clusters matches no accept; next accept 9 (crossing 178) expects l0id 0 bcid 0, 1 clusters
   PASS: the testbench fails on the ECR half of 011 one bclk late
   sign-off of nagara_top_command_eco, faults:
   command_event_reset_late: caught by bench:run/test=commands,cases=cases: BENCH FAIL: 10 errors, first: event a0800040 with 1 clusters ma...

Sign-off of the change proved the changed netlist equal to the patched RTL
and to its synthesis (1,597 registers, 14 outputs), ran the twelve runs on
the RTL and on both netlists from four starts each, and caught the planted
late decode in the ``commands`` run. Coverage was 99.7% of lines and 98.8%
of branches of the patched RTL; mutants 27 of 30 and 20 of 20. An unpatched
copy synthesizes to release 1.5's netlist byte for byte
(``check-command-baseline``).

6  The changed chip
===================

The own checks ran on the changed chip with its own sign-off parasitics
and passed (``checks-command``): flat hold +0.100 ns (upper end), +0.084 ns (lower end) and +0.047 ns
(mixed) at the fast corner, SRAM inputs +0.164, +0.149 and +0.126 ns; flat setup +0.259
ns; insertion and skew at both slow ends, clock slew at five corners, IR
0.528% + 0.055%, eight scan chains, four-state simulation in both modes,
the spare groups, the frozen floorplan and the chip finish. Every figure
equals the released chip's. The spare check counts the reach that the
change spent:

.. code-block:: text

   reach spent by the change: 1012 of 10722 cells have no free spare mux2 within 260 um, all within reach of the mux2 that the change took

The density run of the changed finished chip is open on the same eight
AFE rules as the released chip's, with the same marker counts. The
hand-off takes the top's views from the changed top and its sign-off run,
and its manifest names the change file and lists the changed masks.

7  Open points and not checked
==============================

- The fingerprint compares GDS cell by cell; an equal layout written with
  another cell structure would fail it. The hand-off takes the mask list by
  file date.
- The ECO stage holds detailed routing to the range through the router's
  per-net layer command; with another router only the check after routing
  and sign-off's frozen layers would stop a wire above it.
- ``011`` is sent 18 crossings after a BCLK reset, not inside one.
- In the planted late decode the testbench's first message on the other runs
  is a link framing error rather than an L0ID mismatch; it fails, but the
  message points elsewhere.
- The layout viewer's scripts do not pass a stop to make, so each picture
  target must test that its file was written; the change picture does, the
  older picture targets do not.
- U2 and U3 of the design review (clock margins near the skew limit, the
  slice's wire estimates) need base-layer changes and stay open.
- The AFE density rows, the ``tool:`` rows of the top's run on the slice
  test's views and the mutant survivors of release 1.5 stand as before.
