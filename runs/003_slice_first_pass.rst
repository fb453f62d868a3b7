.. ============================================================================
.. 003_slice_first_pass.rst : slice from synthesis to GDS and sign-off
.. ============================================================================

#####################################
Run 003: Slice first pass to sign-off
#####################################

The slice was taken from synthesis to GDS with the project's flow (four
threads) and judged by a whole sign-off run. The layout's figures come from
the stage reports, the rest from sign-off's report.

==========  =======  ===========  ======  ============  ===========  =========
Stage       Cells    Area (um2)   Util.   Setup (ns)    Hold (ns)    Time (s)
==========  =======  ===========  ======  ============  ===========  =========
synthesis   17,486   264,498      .       .             .            5
floorplan   17,484   303,703      48.5%   .             .            1
placement   19,580   318,346      49.7%   +0.18         -0.10        4
clock tree  20,412   330,996      50.7%   +0.90         +0.10        14
routing     20,473   331,556      50.7%   +0.89         +0.10        12
final       20,473   331,556      50.7%   +0.88         +0.078       2
==========  =======  ===========  ======  ============  ===========  =========

Setup is at the slow corner and hold at the fast corner, both with 5% derates
and 3% setup uncertainty. Hold at placement is before repair. Placement's
density overflow was 0.034, and the router left 0 violations and 0 antenna
violations. The clock tree reaches the registers 2.01 to 2.11 ns after the
``cclk`` pin, and both SRAM clock pins 0.055 ns before their capture registers.

The slice is 1,600 x 778.68 um, not the 640 um estimated in the plan, because
52% utilization of the synthesized area with its scan flops, taps and tree
needs 206 rows. Metal5 straps over the core rows blocked the rail vias to
TopMetal1 in whole bands of rows, so the core grid is Metal1 rails with
TopMetal1 straps, and Metal5 stripes cross only the SRAMs' supply pins.

The whole sign-off run (log ``build/signoff/nagara_slice``) passed 28 checks.
Its one failure was ``record``, since no figures had been recorded yet.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   ERROR record       runs/signoff.csv has no row for nagara_slice
   figures: setup_slack_ns=0.88809 hold_slack_ns=0.069847 power_mw=21.775
            utilisation_pct=50.71 ir_drop_pct=0.0515 clock_skew_ns=0.103

Five mutants of the slice survived the chip testbench (86.7% caught, 95% of
the control mutants), above the bars but each to be answered by a better test:
``read_q`` never reset (nagara_slice line 70), a width bit of one finder lane,
two selects of the west neighbor window and the seed-carry latch timer of the
window buffer.

A second whole run with ``--record`` (run 004, sources of commit 3797efd with
the testbench's edits of commit e59832d in progress) gave the verdict below and
wrote the slice's figures to ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS nagara_slice: 28 passed; not applicable: frozen, rebuilt,
   levels, goals, faults, record
