.. ============================================================================
.. integration.rst : notes for chip and hybrid integration
.. ============================================================================

################################
Nagara-SRC Integration Notes
################################

Nagara-SRC is delivered as a complete die with its pad ring, four AFE black
boxes and four hardened slices. The integrator supplies the AFE layout and
connects the die on a tracker hybrid, ten chips edge to edge, with shared
clocks, trigger and configuration lines and one readout link per chip. The
chip's function and budgets are given in Nagara-SRC Specification, and its
ports, registers and port timing in Nagara-SRC Interface. The pad order, the
pad positions and the supply currents are read from the final layout and the
power run by a script, and are listed in Nagara-SRC Pad Tables. The
derivative Nagara-SRC-L is integrated in the same way, and section 10 gives
what differs.


1  Pads
=======

1.1  Signal pads
----------------

Every top port is a pad cell instantiated in ``nagara_top``. The pad cells are
listed in the following table.

===========================================  ==========================  =====
Ports                                        Cell                        Count
===========================================  ==========================  =====
``cclk``, ``bclk``, ``rclk``, ``rst_n``      ``sg13g2_IOPadIn``          4
``trig_l0a``, ``trig_cmd``                   ``sg13g2_IOPadIn``          2
``west_in``, ``east_in``                     ``sg13g2_IOPadIn``          8
``spi_sck``, ``spi_csn``, ``spi_mosi``       ``sg13g2_IOPadIn``          3
``test_mode``, ``scan_en``, ``scan_in``      ``sg13g2_IOPadIn``          10
``west_out``, ``east_out``                   ``sg13g2_IOPadOut30mA``     8
``ro_data``, ``ro_clk``                      ``sg13g2_IOPadOut30mA``     5
``spi_miso``                                 ``sg13g2_IOPadOut16mA``     1
``scan_out``                                 ``sg13g2_IOPadOut16mA``     8
===========================================  ==========================  =====

The 13 outputs that drive the hybrid's 10 pF use the 30 mA pad. The exchange
pads sit on the west and east sides, next to their registers, and all other
signal pads on the south side. No pad stands on the north side, which faces
the sensor. The order of the pads on each side and the position of each bond
pin are given in Nagara-SRC Pad Tables, sections 1 to 4.

The layout holds no bond pad cells and no passivation openings. Each pad
cell ends in its bond pin, a metal strip along its outer edge on the die
boundary, and the pad tables give the centre of that strip. Bond pads must be
added before the die can be bonded, and the bonding positions then follow
from them.

1.2  Supplies
-------------

The digital core, the pad ring and the AFEs' analog circuits have separate
supplies. The supply pads are listed in the following table.

=====================  ==========================  =====  ===========================
Supply                 Cell                        Count  Feeds
=====================  ==========================  =====  ===========================
``VDD``                ``sg13g2_IOPadVdd``         4      core grid of the top, the
                                                          slices and the AFE latches
``VSS``                ``sg13g2_IOPadVss``         4      core ground
``IOVDD``              ``sg13g2_IOPadIOVdd``       4      pad ring drivers
``IOVSS``              ``sg13g2_IOPadIOVss``       4      pad ring ground
``AVDD``, ``AVSS``     ``sg13g2_IOPadAnalog``      2, 2   the AFEs' analog supply
=====================  ==========================  =====  ===========================

One pad of each digital supply stands on the west and east sides and two on
the south side. The analog supply pads sit at the north ends of the west and
east sides, next to the AFEs, and the analog supply never joins the digital
grid on the die. Its level and decoupling are set by the AFE design. Supply
pads have no logical connection in the RTL and are kept through synthesis.

The core runs at 1.2 V and is timed at 1.08 V at the slow corner. The pad ring
is timed with its I/O supply at 3.0 V at the slow corner. The static IR drop
of the core supply is held to 3% of its voltage, 2% in the top grid and 1%
inside each slice.

1.3  Supply currents
--------------------

The current of each supply is the mean over the ``workload`` run of the chip
testbench, which sends one accept per 40 crossings with 16 clusters per event
and runs RCLK 100 ppm slow (Nagara-SRC Specification, section 12.1). It is
listed per supply net and per pad, at the typical, slow and fast corners, in
Nagara-SRC Pad Tables, section 5, and split by clock domain in section 6. ``make power`` computes it and writes the
power of each supply, clock domain and kind of cell to ``build/power``.

The power is computed on the routed netlists of the top and the four slices,
linked flat, with the extracted parasitics of each corner and the switching
activity that the last sign-off run recorded while it simulated the workload
on the final netlists. Every pin of a clock gate's tree takes the workload's
activity of the gate's output, so a gated bank is charged at the rate at
which its gate opens, not at its clock's. A pad's current is split between the core supply and
the pad ring by the supply pin of each power table of its Liberty view. Every
other cell draws from ``VDD``. ``IOVDD`` is mostly the charge of the 10 pF
board loads of the 30 mA outputs. The figure leaves out the following:

* the AFEs' own current on ``AVDD`` and ``VDD``, since their views give
  leakage only,
* the analog supply pads, whose Liberty view gives their supply pin a switching
  power that no current corresponds to,
* glitches, since the activity comes from a simulation without cell delays,
* each slice's own hits, because the activity was recorded in slice 0 and is
  applied to all four. The other slices receive fewer hits in the workload,
  so their data-dependent share is slightly overstated.

Sign-off's own power check reports a higher total for the same run, since it
counts the analog supply pads and computes clock-pin power its own way. That
figure feeds its drop analysis and is not used for the currents here.


2  Analog Front End
===================

2.1  Views
----------

The AFE is a black box of 1,600 x 400 µm that the integrator places north of
each slice. The project supplies the views in the following table. The LEF and
Liberty views are generated by a script beside them and stand in for the real
design until the integrator replaces them, keeping the pins and timing arcs.

=======================================  =====================================
View                                     Use
=======================================  =====================================
``views/afe/nagara_afe.lef``             floorplan, pin positions, blockages
``views/afe/nagara_afe_slow.lib``,       timing of the hit outputs and the
``_typ.lib``, ``_fast.lib``              threshold inputs against ``afe_clk``
``views/afe/nagara_afe_model.sv``        behavioral model for the testbench
``rtl/top/nagara_afe.sv``                port-only stub for synthesis and
                                         equivalence
=======================================  =====================================

2.2  Pins and timing
--------------------

The AFE pins lie on its south edge, facing the slice. Strip ``k``'s two hit
pins sit about x = 12.5 + 25k µm from the AFE's west edge, so each strip's bits
run straight south to the slice. ``afe_clk`` comes from a clock gate inside the
slice and pulses once per crossing, rising at the CCLK edge that begins slot 2
(Nagara-SRC Specification, section 3.1). The AFE latches its comparators on
that edge and must present ``hit_high`` and ``hit_low`` within the same CCLK
cycle, since the slice captures them at the next CCLK edge. The Liberty views
give this as a clock-to-output arc from ``afe_clk``. The threshold codes
change only on a register write, and the Liberty views time them against
``afe_clk`` as well.

The chip's timing was closed against the figures of the stand-in views, which
the real AFE must meet. They are listed in the following table for the slow
corner, with a 0.1 ns clock transition and a 10 fF load on each hit output.

=====================================  ====================================
Item                                   Stand-in view, slow corner
=====================================  ====================================
``afe_clk`` to ``hit_*`` output        2.0 ns
threshold setup and hold to            0.40 ns and 0.20 ns
``afe_clk``
``afe_clk`` minimum pulse              1.0 ns
input capacitance                      12 fF ``afe_clk``, 4 fF per
                                       threshold bit
hit output load and transition         at most 0.1 pF and 1.0 ns
power                                  leakage only
=====================================  ====================================

2.3  Supplies
-------------

The AFE takes ``VDD`` and ``VSS`` for its latches and ``AVDD`` and ``AVSS`` for
its comparators. The LEF gives ``VDD`` and ``VSS`` as TopMetal1 stripes, on
which the top's grid lands, and ``AVDD`` and ``AVSS`` as TopMetal2 rails across
the block with Metal3 ports at both side edges. The top joins the rails of
adjacent AFEs across the channels and the outer Metal3 ports of AFE 0 and
AFE 3 to the analog supply pads.

2.4  Layout merge and checks
----------------------------

The chip's GDS holds a cell named ``nagara_afe`` with no content, placed four
times. The integrator merges the AFE layout into that cell, with its origin at
the lower left corner of the LEF outline, its pins where the LEF draws them and
nothing of its own in the layers and areas that the LEF leaves open to the
top's wiring. The following must then be repeated on the merged die, because
sign-off saw the AFE only as its views:

1. DRC with the kit's deck on the whole die, since sign-off left the empty
   AFE cells unchecked.
2. LVS with the AFE's netlist in place of the black box, since sign-off
   compared only the AFE's pins.
3. Timing with the AFE's characterized Liberty views, at the five corners of
   section 7 and in both modes.
4. Power and static drop with the AFE's current on ``VDD`` and ``AVDD``.


3  Clocks
=========

3.1  Rates and alignment
------------------------

The chip needs four clocks from the hybrid. Their rates and relations are
listed in the following table.

=========  ===========  ==================================================
Clock      Frequency    Requirement
=========  ===========  ==================================================
CCLK       120.24 MHz   three times the crossing rate
BCLK       40.08 MHz    from the same source as CCLK, each rising edge
                        within 0.5 ns of a CCLK rising edge
RCLK       80.16 MHz    any phase, may drift from CCLK, never faster
SCK        20 MHz max.  idles low and toggles only while ``spi_csn`` is low
=========  ===========  ==================================================

Paths between BCLK and CCLK are timed as synchronous, with the 0.5 ns added to
their uncertainty, so a larger misalignment at the pads reduces the setup
and hold margins of those paths. BCLK reaches all ten chips of a hybrid, and
the exchange budget assumes that the BCLK edges of two adjacent chips differ
by no more than the 65% input and output delays allow (Nagara-SRC Interface,
section 3).

RCLK was timed at 80.16 MHz and must not run faster. It may run slower, at the
cost of link headroom. A record of 16 clusters takes 72 nibbles, so at one
accept per 40 crossings (997.9 ns) RCLK must stay above 72 / 997.9 ns =
72.2 MHz, or the event buffer fills and accepts are lost (Nagara-SRC
Specification, sections 12.1 and 12.2).

A frame holds exactly 24 rising SCK edges. A frame whose first rising edge
comes at least 100 ns after the previous frame's ``spi_csn`` rise is never
refused as busy while CCLK runs (Nagara-SRC Interface, section 7.2).

3.2  Stop and restart
---------------------

CCLK and BCLK may be stopped and restarted together, in any of the three
slots, provided that every BCLK rising edge falls on a CCLK rising edge before
and after the stop. A restart that continues the slot count loses nothing. A
restart in another slot makes the windows whose oldest row lies in crossings
``s-6`` to ``s+2`` header-only, where ``s`` is the first crossing after the
restart, and each such restart within 500 crossings of the one before marks
every earlier row as not written (Nagara-SRC Specification, section 2.3).

RCLK and SCK may stop and start on their own at any time. While RCLK is
stopped the event buffer fills, in about 113 µs at the specified accept rate,
after which accepts wait in the header queue and are then lost with a lost
count. While CCLK is stopped, one SPI request waits and every later frame is
refused as busy.


3.3  Clock gates
----------------

Register banks that load rarely are clocked through the PDK's clock gate
(Nagara-SRC Specification, section 15): 58 gates in each slice and 46 at the
top. A gated bank's clock stops between its loads, so its flops draw clock
power only when they load. The gates need nothing from the hybrid. Each is
open while ``scan_en`` is high, and each slice gate also while its bank's
reset is asserted, so the chip's reset clears every flop with or without
clocks, and a simulation of the netlist from random start states clears the
gated flops as soon as CCLK runs under reset.


4  Reset and Start-Up
=====================

4.1  Sequence
-------------

The chip is started as follows, with ``test_mode`` and ``scan_en`` tied low:

1. Hold ``rst_n`` low for its minimum length with CCLK, BCLK and RCLK
   running.
2. Release ``rst_n``. Each domain leaves reset within three edges of its own
   clock. An SPI frame in progress at that moment is ignored, and the next
   frame is taken.
3. Write the masks, thresholds and latency of every chip over SPI. All chips
   of a hybrid must use the same latency.
4. Send fast command ``011`` on ``trig_cmd`` to all chips in the same
   crossing, so that their BCID and L0ID start together and no accept falls
   between the two resets. Chips of release 1.5 and earlier ignore ``011``
   and take BCR and ECR as two commands sent to all chips in the same
   crossings.
5. Start sending accepts. An accept whose oldest window row precedes the
   reset is sent as a header-only event, so clusters appear from ``L + 5``
   crossings after the crossing in which ``rst_n`` rises.

A domain can later be reset alone through the ``reset_control`` register.
What each such reset clears is given in Nagara-SRC Specification, section 8.2.
A BCLK reset clears BCID and L0ID, so ``011`` (or BCR and ECR) must be sent
again to that chip, or to all chips together.

4.2  Minimum lengths
--------------------

The reset lengths and the release timing are listed in the following table
(Nagara-SRC Specification, section 8.3).

==============================  ==============================================
Reset                           Length or timing
==============================  ==============================================
``rst_n`` low                   at least 100 ns with CCLK, BCLK and RCLK
                                running, and until a late clock runs
release of ``rst_n``            pad tree on the second rising edge of the
                                domain's own clock, core tree one edge later
``reset_control`` bit           16 CCLK cycles (133 ns) from the write
CCLK core reset                 16 CCLK cycles
BCLK core reset                 5 or 6 BCLK cycles
RCLK core reset                 10 or 11 RCLK cycles
==============================  ==============================================

The clocks must run during ``rst_n`` because the latch in each ``afe_clk``
gate has no reset. The domain's clock must run while its reset bit is set, and
SCK need not run during any reset.


5  Hybrid Wiring
================

5.1  Neighbor exchange
----------------------

Adjacent chips exchange the hits of their two outermost strips every crossing.
The wiring between chip ``n`` and chip ``n+1`` (to its east) is listed in the
following table.

==========================  ==========================
Driver                      Receiver
==========================  ==========================
chip n ``east_out[3:0]``    chip n+1 ``west_in[3:0]``
chip n+1 ``west_out[3:0]``  chip n ``east_in[3:0]``
==========================  ==========================

Bit ``i`` connects to bit ``i``. Each nibble is ``{high[s1], low[s1],
high[s0], low[s0]}``, where ``s0`` is the driving chip's strip nearest the
edge and ``s1`` the next one, so no bit reversal is needed between chips. At
the two ends of the hybrid the unused ``west_in`` and ``east_in`` are tied low,
so that the end chips see no hits beyond their edge. Each trace is loaded with
10 pF or less.

The edge ring stores only the nibbles received from the neighbors. Its bits
15:12 and 7:4, which would hold the chip's own outgoing nibbles, are written as
zero (Nagara-SRC Specification, section 3.3).

5.2  Shared lines
-----------------

``trig_l0a``, ``trig_cmd``, ``spi_sck``, ``spi_mosi`` and ``rst_n`` are fanned
out to all chips. Each chip has its own ``spi_csn``, its own readout link and,
if the chips share one MISO line, the off-chip buffer must select the chip
whose ``spi_csn`` is low, since ``spi_miso`` is not tri-stated.

5.3  Readout
------------

Each chip sends its events on ``ro_data[3:0]`` with ``ro_clk``. The receiver
samples on the rising edge of ``ro_clk`` and frames events by their sync nibble
and cluster count. Because a cluster that crosses a chip edge is sent in parts,
the receiver joins the words of adjacent chips by their continuation bits and
drops a joined run that holds no seed (Nagara-SRC Specification, section 5.2).


6  Test
=======

6.1  Scan chains
----------------

The chip has eight scan chains, each within one clock domain, with its own
``scan_in`` and ``scan_out`` pad. They are listed in the following table.

======  =======  ============================================================
Chain   Clock    Flops
======  =======  ============================================================
0 to 3  CCLK     slice 0 to slice 3, one chain of 2,731 flops through each
                 slice, 30 of them spare flops
4       CCLK     the top's CCLK flops, 1,245 with 94 spare flops
5       BCLK     the top's BCLK flops, 86 with 2 spare flops
6       RCLK     the top's RCLK flops, 280 with 2 spare flops
7       SCK      the seven falling-edge flops of the SPI port at the head,
                 then the rising-edge SCK flops, 67 with 2 spare flops
======  =======  ============================================================

The falling-edge flops of chain 7 (the MISO register, the five-bit
falling-edge count and the SPI frame guard) take their bit on the falling SCK
edge and hand it to the first rising-edge flop half a cycle later, so the
chain needs no lock-up latch. The frame guard is clocked by ``spi_csn`` in
normal operation and by SCK in test mode, through a test mux ahead of its
clock inverter. Every flop of the chip is on a chain, the spare flops
included. In release 1.0 the guard was the one flop off the chains, and in
release 1.1 it joined chain 7 by an ECO of the routed top. Release 1.2 holds
it in the RTL.

Leaving test mode switches the guard's clock from SCK to ``spi_csn``, which
can clock the guard once, and the guard keeps whatever the shift left in it,
like every other flop. A pad reset must follow the shift before normal
operation, and it clears the guard.

The chain lengths follow the final netlists. ``make check-scan-shift`` traces
every chain of the final netlists, prints its length in flops and shifts a
pseudo-random stream through all eight chains at once, which must come back
delayed by exactly that length.

6.2  Shift
----------

The chains shift with every clock pad at 20 MHz, the ``shift`` mode of the
constraints. The four clocks run together from one source with aligned rising
edges, as the shift constraints and the scan shift check assume. The tester
holds the inputs in the following table for the whole shift.

===============  =======  ===================================================
Input            Level    Reason
===============  =======  ===================================================
``test_mode``    1        opens the AFE clock gates, takes ``rst_n`` past
                          the reset synchronizers and gates the reset bits
                          off
``scan_en``      1        selects the scan input of every scan flop and
                          opens every register bank's clock gate
``rst_n``        1        reaches every flop directly in ``test_mode``
``spi_csn``      0        the SPI frame reset clears the SCK flops while
                          ``spi_csn`` is high
===============  =======  ===================================================

The other inputs do not affect the chains and are best held low. The AFE
clocks follow CCLK while ``test_mode`` is high, so the front ends see every
shift edge. The tester changes ``scan_in`` within the first 40% of the cycle
after the rising edge of the chain's clock and reads ``scan_out`` in the last
40% of the cycle, before the next rising edge, as the port budgets of
Nagara-SRC Interface, section 3 give. Chain 7 takes ``scan_in[7]`` on the
falling SCK edge, so its input must settle before the middle of the cycle.

The chains are shifted only. The constraints time no capture cycle with
``scan_en`` low, and the project holds no test patterns, so the chains serve
as a flush test of the flops and their wiring.

6.3  SRAM test pins
-------------------

The eleven SRAM macros carry the kit's BIST and timing pins, which no pad
reaches. Each wrapper ties them as the following table lists.

================================  =========  ====================================
Pins                              Tie        Effect
================================  =========  ====================================
``*_DLY``                         1          the delay setting of Nagara-SRC
                                             Specification, section 1.4
``*_BM``                          all ones   every bit of a word is written
``*_BIST_EN``, ``*_BIST_CLK``,    0          the BIST port is unused
``*_BIST_MEN``, ``*_BIST_WEN``,
``*_BIST_REN``
``*_BIST_ADDR``, ``*_BIST_DIN``,  all zeros  the BIST port is unused
``*_BIST_BM``
``A_REN`` of the event buffer     0          port A only writes, and its
SRAMs                                        output is left open
``B_WEN`` and ``B_DIN`` of the    0          port B only reads
event buffer SRAMs
================================  =========  ====================================

The memory arrays are therefore tested only through the chip's own data path.
Their read capture registers are on the scan chains.


6.4  Spare cells and metal-only changes
---------------------------------------

Both levels hold spare cell groups (Nagara-SRC Specification, section 14):
15 in each slice and 50 in the top, each with inverters, NAND2, NOR2, an
AOI21, a mux, a buffer, a hold delay cell, tie cells and two reset scan
flops, tied off with open outputs. Every standard cell lies within 260 µm of
a group. The spare flops are clocked, reset by the pad reset through their
domain's reset tree and shift in their clock's chain, so their scan values
are part of every pattern, and a pattern set must expect them to capture 0
in functional capture.

A fix after tape-out is made in the metal and via layers alone, by a change
file in ``eco/`` that the level's ECO stage applies to its signed-off routed
database. The integrator asks for such a change by naming the level, the
nets and pins to be changed and the intended function. The change connects
pins of spare cells and moves pins of working cells between nets; it adds,
removes, moves or resizes no cell. A change that needs a cell that no group
within reach holds is a base-layer change and is refused. After a slice
change, the chip is not laid out again: the top's ECO stage runs on the
released top with the new slice views and GDS, so the top's masks stay as
released, and each result passes its own sign-off run with the frozen
check, an equivalence proof against the intended RTL, timing, DRC and LVS.

A change of function names its signal layers (Metal1 to Metal3 where they
reach its pins), and every layer above them keeps its released mask
(Nagara-SRC Specification, section 14.5). Cells around a spare that a change
takes lose that kind within reach. The released slice is rebuilt equal to
release 1.5's layout, and the released top is laid out from the RTL with
every spare free.

7  Hand-Off Views
=================

``make handoff`` writes the hand-off views of both levels from their
signed-off layouts into ``build/handoff``, with a manifest that names the
commit and the sign-off verdict of each level. The slice's views come from
the slice rebuilt equal to release 1.5's layout, and the top's from the top
laid out from the RTL, each with its own sign-off run. Neither level is built
by a metal-only change, so the manifest names no change file and lists no
changed mask. The views are listed in the following table.

==================  ======================================================
View                Content
==================  ======================================================
GDS                 merged layout of the top, the slices, the SRAMs and the
                    pad ring, with empty AFE cells, and the slice alone
LEF                 abstracts of ``nagara_top`` and ``nagara_slice``
netlist             routed Verilog netlists of both levels, with and
                    without supply connections
Liberty             timing models of both levels, per corner
SPEF                sign-off parasitics of both levels, per corner
SDC                 constraints of the ``func`` and ``shift`` modes, per
                    corner, as each view was timed
clock latency       earliest and latest clock arrival at the register
                    clock pins of each level, per mode and corner
pad tables          Nagara-SRC Pad Tables, committed with the documents
==================  ======================================================

Metal fill puts the wire capacitance of each level between two ends
(Nagara-SRC Fill Parasitics, section 2). The upper end, the fill bound, is
extracted with the kit's rules raised for fill, and the lower end with the
kit's rules alone, as if no fill were drawn. The Liberty, SPEF and SDC files
are given at both ends of the slow and fast corners and at the upper end's
typical corner, and carry the corner's name (``lib/LEVEL_CORNER.lib``,
``spef/LEVEL_CORNER.spef``, ``sdc/LEVEL_MODE_CORNER.sdc``). The top's views
at the lower end read the slice's lower-end views. Timing must be met at
both ends. The corners are listed in the following table, in which the
scale is the factor on the rules' capacitance.

==========  =====================  =====  ===========  =====
Corner      Sign-off corner        End    Rules        Scale
==========  =====================  =====  ===========  =====
slow_upper  slow_1p08V_125C        upper  fill-raised  1.12
typ         typ_1p20V_25C          upper  fill-raised  1.00
fast_upper  fast_1p32V_m40C        upper  fill-raised  0.88
slow_lower  slow_1p08V_125C_rcmax  lower  kit          1.12
fast_lower  fast_1p32V_m40C_rcmin  lower  kit          0.88
==========  =====================  =====  ===========  =====


8  Chip Finishing
=================

The chip is delivered finished for the foundry, with bond pads, a seal ring
and fill (Nagara-SRC Specification, section 17). The figures of this
section come from run 018's layout (release 2.0, built from commit 1725ff8).

8.1  Sealed die and bond pads
-----------------------------

The database die, 6,974 x 1,696.54 µm, is the pad frame, and every pad
stands at its edge. Each pad cell carries the kit's 70 x 70 µm bond pad,
abutting it outside the frame and centred on its bond pin, and the seal ring
lies 25 µm outside the bond pads and 25 µm above the frame's north edge. The
sealed die, from the ring's outer edge, is 7,236.80 x 1,890.10 µm
(13.678 mm²), from (-131.40, -131.40) to (7,105.40, 1,758.70) in the
database's coordinates, and sets the chip pitch of the hybrid. The 69 bond
pads (14 west, 41 south, 14 east) and their centres are listed in Nagara-SRC
Pad Tables for the bonding diagram. Corner cells and I/O fillers carry none.

8.2  Fill
---------

Metal fill lies in each level's database and DEF, drawn by the router's
density fill with the project's rules of specification section 17.4. The
slice fills Metal1 to TopMetal1 inside its outline, and the top fills its
band, the bond pad band and the ring's separation on every metal layer and
TopMetal2 over the slices. Activ and GatPoly fill is drawn once by the kit's
fill script inside the ring, in the chip's GDS alone. The kit's Activ and
GatPoly no-fill layers cover every slice, SRAM, AFE, pad cell and row of the
top, and each bond pad by 11.2 µm. The GatPoly no-fill is cut into squares
of 399.4 µm, because the kit allows no GatPoly no-fill shape of 400 µm or
more (GFil.i); the 0.6 µm cuts hold no fill shape. The AFE cells are empty
on every layer, fill and no-fill aside, and the no-fill over them stays in
the hand-off GDS, so that a fill run after the AFE merge leaves the
project's area as it is.

8.3  Density
------------

The kit's density rules are judged over the sealed die, of which the AFEs
take 18.7%. The finished chip's density of each layer, over the whole
sealed die and over each region, with the lowest 800 µm window of the chip,
is given in the following table (Nagara-SRC Layer Density of the Finished
Chip holds the rest).

=========  ==========  ==========  ==========  ==========  ==============  =========
Layer      Chip (%)    Slices (%)  Band (%)    Pads (%)    Window low (%)  Limits
=========  ==========  ==========  ==========  ==========  ==============  =========
Activ      28.62       33.52       31.36       40.33       15.61           35 / 25
GatPoly    16.05       25.72       28.72       5.22        n/a             15
Metal1     36.29       39.35       47.91       48.90       18.78           35 / 25
Metal2     31.48       31.42       59.21       32.34       13.31           35 / 25
Metal3     40.89       33.07       55.63       68.26       14.23           35 / 25
Metal4     48.31       49.75       64.32       68.07       21.01           35 / 25
Metal5     50.14       55.86       62.79       68.27       24.82           35 / 25
TopMetal1  40.59       41.27       49.86       60.89       n/a             25
TopMetal2  46.87       58.66       58.10       52.55       n/a             25
=========  ==========  ==========  ==========  ==========  ==============  =========

With the AFEs empty, the chip breaks eight of the deck's 29 rules: the
global minima of Activ (AFil.g) and Metal2 (M2.j), and the window minima of
Activ and Metal1 to Metal5 (AFil.g2, M1Fil.h to M5Fil.h). Every window that
breaks a rule lies over an AFE, by half in the north row and by a fifth in
the row below it (10 of the Metal2 and 9 of the Metal3 windows), and every
window clear of the AFEs passes. Outside the AFEs the chip holds 35.2% Activ
and 38.7% Metal2.

8.4  AFE obligations
--------------------

The AFE's layout must bring, in each of its four cells, the density that the
following table gives, for the merged chip to meet the kit's density rules
with the rest of the chip as delivered. A global figure is over the AFEs'
2.56 mm², and a window figure is over the AFEs' part of the worst window,
whose south-west corner is given.

=========  =======  =====================  ============================
Layer      Rule     AFE density            Window (µm)
=========  =======  =====================  ============================
Activ      AFil.g   at least 34.08%        whole chip
Activ      AFil.g2  at least 18.78%        (1869, 959)
Metal1     M1Fil.h  at least 12.44%        (5869, 959)
Metal2     M2.j     at least 18.83%        whole chip
Metal2     M2Fil.h  at least 23.39%        (5869, 959)
Metal3     M3Fil.h  at least 21.54%        (669, 959)
Metal4     M4Fil.h  at least 7.98%         (2269, 959)
Metal4     M4.k     at most 62.45%         whole chip
Metal5     M5Fil.h  at least 0.37%         (2269, 959)
Metal5     M5.k     at most 52.71%         whole chip
=========  =======  =====================  ============================

Every other rule is met by the rest of the chip whatever the AFEs hold, up
to the maxima of Nagara-SRC Layer Density of the Finished Chip, section 6.
The AFE's own layout must also keep its pad openings at least 25 µm
(Pad.dR) and its Activ at least 4.9 µm (Seal.b) from the seal ring. The
no-fill over the AFE cells stays, so front-end fill that the AFE needs is
drawn in its own layout, and the chip's fill stays as delivered.


9  What Was Not Checked
=======================


The points in the following table were not checked by sign-off or by the
project's own checks, and are left to the integrator or to a later run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Point
     - Reason
   * - AFE current in power and static drop
     - The AFE is a black box whose views give leakage only. The supply
       currents and the drop on ``VDD`` and ``AVDD`` hold no AFE current
       beyond that leakage.
   * - Paths through the analog supply pads
     - The kit gives ``sg13g2_IOPadAnalog`` one timing view for every corner,
       so those paths are timed with typical views, derated by 10% each way.
       The pads carry only the AFE supply, and their power is left out.
   * - AFE layout in DRC and LVS
     - The AFE cells are empty in the chip's GDS, so sign-off checked neither
       their content nor its joins to the top (section 2.4).
   * - Bond pads against the board
     - The bond pads and the seal ring pass the kit's Pad and Seal rules, and
       the Pad.fR markers of a bond pad against its I/O cell are noted by
       sign-off and not counted; the bonding diagram against the hybrid's
       wire bond rules is the integrator's.
   * - Drop on ``IOVDD`` and ``IOVSS``
     - No logic cell or macro draws from them, so sign-off does not analyse
       them, and the pads' own current is left out of every drop figure.
   * - Mutant survivors
     - Top mutants 6 (a FIFO entry store without reset) and 28 (a finder
       compare held true) are proved equal to the RTL from reset by the
       equivalence checker, outside sign-off's draw. Top mutant 7 (the
       ``scan_en`` pad held low) is caught by the project's RTL-only scan
       enable test, which watches the clock gates inside the chip and so
       cannot count in sign-off's draw. Slice mutant 7 (a read strobe
       without reset) changes one SRAM read during a core reset, which no
       output of the chip reads. The two on the high bits of the west
       neighbor window reach no pad of the chip, and the slice testbench of
       the neighbor window outputs catches them, but an extra bench does not
       count at a release.
   * - Drawn fill in timing
     - Timing is judged between the kit's rules without fill and a bound
       that lies at or above the drawn fill on every net of release 1.4's
       layouts (Nagara-SRC Fill Parasitics, section 5). The drawn fill was
       measured as grounded metal, although it floats, and the lower end's
       SPEF scales only capacitance, not wire resistance, from the kit's
       nominal rules.
   * - SRAM arrays
     - Their BIST pins are tied off (section 6.3), and no test writes and
       reads every word.
   * - Scan capture
     - No capture cycle is timed and no test pattern exists (section 6.2).
   * - Density with the AFEs
     - The chip's density rules were run with the AFE cells empty (section
       8.3); the merged chip must be judged again with the AFE's layout in
       place.


10  Nagara-SRC-L
================

Nagara-SRC-L is the derivative of Nagara-SRC for a trigger whose level-0
latency reaches about 25 µs (Nagara-SRC Specification, section 18). It reads
out the same sensor, and it is integrated as sections 1 to 9 give for
Nagara-SRC. Its ports, pad cells, pad sides and order, supplies, clocks,
reset sequence, hybrid wiring, scan chains by clock domain and AFE views are
those of Nagara-SRC.

10.1  Differences
-----------------

The items in which the two chips differ are listed in the following table.
The derivative's outline is that of the specification's derivation for a
slice of 266 rows (Nagara-SRC Specification, sections 18.6 to 18.8), because
its layout has not been built yet. Each row that the slice grows beyond 266
moves the AFEs, the analog supply pads and the north edge up by 3.78 µm, up
to the locked goal of a 6,974 x 2,010.28 µm die.

=========================  ==========================  ==========================
Item                       Nagara-SRC                  Nagara-SRC-L
=========================  ==========================  ==========================
die (pad frame)            6,974 x 1,696.54 µm         6,974 x 1,972.48 µm
sealed die                 7,236.80 x 1,890.10 µm      7,236.80 x 2,166.10 µm
sealed area                13.678 mm²                  15.676 mm²
seal ring's north edge     y = 1,758.70 µm             y = 2,034.70 µm
slice outline              1,600 x 729.54 µm           1,600 x 1,005.48 µm
AFE origin                 y = 1,296.54 µm             y = 1,572.48 µm
``AVDD``, ``AVSS`` pins    y = 1,571 and 1,656 µm      y = 1,847 and 1,932 µm
SRAM macros                11                          12
latency ``L``              8 to 480 crossings          8 to 992 crossings
ring span                  12.77 µs                    25.55 µs
second restart window      500 crossings               1,012 crossings
level names                ``nagara_slice``,           ``nagara_slice_long``,
                           ``nagara_top``              ``nagara_top_long``
ECO test                   yes (section 6.4)           none
=========================  ==========================  ==========================

10.2  Floorplan and AFE
-----------------------

The die keeps its width, so the sealed die keeps the chip pitch of the
hybrid, and the chip grows to the north. The slices stand at y = 563.22 µm
and the AFEs at their Nagara-SRC x positions, so only the AFE's y origin
changes in the layout merge of section 2.4. The south pads and the exchange
and digital supply pads of the west and east sides keep their positions in
Nagara-SRC Pad Tables. The analog supply pads stay at the north ends of the
west and east sides and move up with the north edge.

The AFE obligations of section 8.4 were derived on the finished Nagara-SRC.
On the finished derivative the four AFEs cover 16.3% of the sealed die
(2.56 of 15.68 mm²), and the same eight density rules are missed only
through them (Nagara-SRC-L Layer Density, section 6). The AFE layout must
bring the densities in the following table for the merged derivative to
meet the kit's rules.

=======  =========  =========  ==================================  ==============
Rule     Layer      Limit (%)  AFE density needed (%)              Worst window
=======  =========  =========  ==================================  ==============
AFil.g   Activ      >= 35      35.69 over the AFEs                 chip
AFil.g2  Activ      >= 25      19.69 in the AFE's part             (1869, 1235)
M2.j     Metal2     >= 35      22.06 over the AFEs                 chip
M1Fil.h  Metal1     >= 25      17.11 in the AFE's part             (669, 1235)
M2Fil.h  Metal2     >= 25      26.04 in the AFE's part             (669, 1235)
M3Fil.h  Metal3     >= 25      27.81 in the AFE's part             (669, 1235)
M4Fil.h  Metal4     >= 25      11.88 in the AFE's part             (669, 1235)
M5Fil.h  Metal5     >= 25      2.23 in the AFE's part              (2269, 1235)
=======  =========  =========  ==================================  ==============

10.3  Start-up
--------------

The start-up sequence of section 4.1 applies with a latency of 8 to 992
crossings. A hybrid should hold chips of one kind. All chips of a hybrid must
use the same latency, and Nagara-SRC stores 480 for any larger value, so a
hybrid that mixes the two works only up to ``L = 480``. At
``L = 992`` the first events with clusters come about 25 µs after the
release of the reset, and the accepts before them are sent header-only.

10.4  Telling the chips apart
-----------------------------

Both chips read ``16'h4E53`` from ``chip_id``. They are told apart by writing
``0xFFFF`` to ``latency`` (address ``0x02``) and reading it back, which gives
480 in Nagara-SRC and 992 in Nagara-SRC-L (Nagara-SRC Interface, section
8.1). The frames are given in the following table, with MOSI as a 24-bit
word.

=====  ============  =====================================================
Frame  MOSI          Effect
=====  ============  =====================================================
1      ``0x82FFFF``  writes ``0xFFFF`` to ``latency``
2      ``0x020000``  requests a read of ``latency``
3      ``0x020000``  returns read-valid (bit 20) and ``0x01E0`` (480) in
                     bits 15:0 from Nagara-SRC, or ``0x03E0`` (992) from
                     Nagara-SRC-L
=====  ============  =====================================================

Frame 3 also requests a read, whose data the next frame returns. The latency
of the hybrid is written after the test.

10.5  Hand-off and tests
------------------------

The hand-off of Nagara-SRC-L holds the views of section 7 under its own level
names, ``nagara_slice_long`` and ``nagara_top_long`` (for example
``lib/nagara_slice_long_slow_upper.lib``), and its GDS holds the cells
``nagara_top_long``, ``nagara_slice_long`` and the empty ``nagara_afe``. The
AFE views of section 2.1 serve both chips.

Nagara-SRC-L has no ECO test, because no metal-only change has been planned
on it, so the ECO stages of section 6.4 have not been run on its layouts. Its
utilization, slack, skew, density and power come from layout and sign-off
runs that have not been made yet. The figures of sections 1.3, 8.1 and 8.3
and the supply currents of Nagara-SRC Pad Tables do not hold for it.
