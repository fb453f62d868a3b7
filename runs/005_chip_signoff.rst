.. ============================================================================
.. 005_chip_signoff.rst : whole sign-off runs of the chip
.. ============================================================================

##################################
Run 005: Chip sign-off, three runs
##################################

The routed chip of run 004 was judged by three whole sign-off runs, each on
a layout rebuilt from committed scripts. The slice's own run passed before
each, as the chip's ``levels`` check requires.

The first run (sources of commit 66b1c1d) was stopped while the slowest DRC
decks ran, once the back-end deck had reported. It failed these items,
besides the open-item rows that no longer covered anything:

.. code-block:: text

   OPEN  gatesim   error final/build: flat.sv:9573: Wire inputs its own
                   output, creating circular logic (wire x=x)
   OPEN  power     error run: the bench does not build (the same line)
   OPEN  ir        error run: the bench does not build (the same line)
   OPEN  routing   fail top_layer: 49 nets above TopMetal1: bclk on
                   TopMetal2 at 3819.000 1.500 um, ...
   OPEN  exceptions fail reasons: 4 of 26 exceptions have no reason

The kit's analog pad model joins ``pad`` and ``padres`` by two assignments,
and with ``pad`` on the AVDD net and ``padres`` open the flattened netlist
assigned the net to itself. The chip's configuration now simulates that pad
with a model without function, since it carries only the front ends' supply.
The port terminals had landed on the pads' TopMetal2 pin shapes; they now sit
on the TopMetal1 shape of the same pin. The hold false paths of the crossings
had lost their comment when the ``spi_csn`` bound was added above them.

The second run (commit 4ecf73a) gave SIGNOFF OPEN with one item left.

.. code-block:: text

   OPEN  drc  fail rule/M4.b: 1 of 'M4.b: Min. Metal4 space or notch: 0.21 um'
              at (4290.24, 532.77) in nagara_top
   SIGNOFF OPEN nagara_top (not signed off): 29 passed; open: drc

The top's Via3 on the wiring to ``u_slice_2`` stood 0.13 um below a via stack
of the slice's bottom rail, which reaches 0.145 um below the slice's outline.
The router saw no violation because the open-pin copy of the slice abstract
had cut every signal-layer obstruction back to the outline. The copy now
keeps the obstruction's reach and opens a channel to each pin instead; the
kit's back-end deck on the rebuilt chip found no violation.

========================  ============  ============  ============
Figure                    Run 1         Run 2         Run 3
========================  ============  ============  ============
checks passed             see above     29            30
setup slack (ns)          .             +0.424        +0.517
hold slack (ns)           .             .             +0.104
DRC violations            1             1             0
verdict                   stopped       OPEN          PASS
========================  ============  ============  ============

The third run (commit 5073daf) passed every check. A dot marks a figure that
the run did not report or that was not kept.

.. code-block:: text

   PASS  drc          4 of 4 items passed, 1440 s
   PASS  ir           4 of 4 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS nagara_top: 30 passed; not applicable: frozen, rebuilt,
   faults, record
   figures: setup_slack_ns=0.51704 hold_slack_ns=0.10383 power_mw=162.06
            ir_drop_pct=1.208 clock_skew_ns=0.300 all_levels_cells=71719

The project's own checks (``make checks``) then passed on the same layout,
with the sign-off parasitics of both levels.

==================================  ==========================  =============
Check                               Figure                      Limit
==================================  ==========================  =============
flat setup and recovery, slow       +0.517 ns                   0
flat hold and removal, fast         +0.070 ns                   0
CCLK reset release, 10,804 pins     recovery +2.145 ns          0
cclk insertion, top flops           3.031 to 3.143 ns           3.5 ns
cclk insertion, slice flops         3.282 to 3.405 ns           5.9 ns
cclk skew over top and slices       0.374 ns                    0.6 ns
bclk insertion, skew                2.076 to 2.211, 0.135 ns    3.5, 0.6 ns
bclk to exchange output flops       2.091 ns                    2.75 ns
rclk insertion, skew                1.008 to 1.099, 0.091 ns    3.5, 0.6 ns
spi_sck insertion, skew             1.068 to 1.365, 0.297 ns    3.5, 0.6 ns
slice utilization                   50.71%                      52%
channels between slices             30.08 um                    40 um
exchange latency (edge ring)        4.67 crossings              5
TopMetal2 spacing faults            0                           0
scan chains shifted                 8 of 8                      8
four-state control outputs          no unknown after reset      .
static drop, chip and slice         1.208% + 0.052%             2% + 1%
==================================  ==========================  =============
