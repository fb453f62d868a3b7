.. ============================================================================
.. 011_release_1_4.rst : release 1.4, chip finishing
.. ============================================================================

##########################################
Run 011: Release 1.4, chip finishing
##########################################

Release 1.4 finishes the chip for the foundry: a bond pad on every pad cell,
the seal ring, metal fill in both levels' databases, front-end fill at chip
level, and the kit's density rules judged on the finished chip. The RTL, the
constraints, the pad frame, the pads, the AFE, SRAM and slice places and the
spare groups are those of release 1.3. The run rebuilt everything from a
clean clone of commit 6c5157c, with an empty build folder, by one command:

.. code-block:: text

   make signoff THREADS=5 SIGNOFF_FLAGS=--record

It took 87 minutes 38 seconds (5,258 s), within the three hours that the
release allows; the chip's density run went beside the top's. Its verdict
lines were:

.. code-block:: text

   PASS: clock trees of build/nagara_slice/4_cts.odb within their limits before routing
   FAIL: spi_sck: skew 0.710 ns over 0.600 ns
   FAIL: clock tree slew 0.525 ns over 0.500 ns at u_event_buffer.u_ram_even.u_sram/B_CLK
   SIGNOFF PASS nagara_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS nagara_top: 32 passed; not applicable: frozen, record
   SIGNOFF PARTIAL nagara_chip (not signed off): 0 passed; open: drc; not run: (every other check)
   SIGNOFF FAIL nagara_slice_eco (not signed off): 30 passed; failed: drc
   SIGNOFF FAIL nagara_top_eco (not signed off): 31 passed; failed: drc
   SIGNOFF FAIL nagara_top_slice_eco (not signed off): 27 passed; failed: drc, lvs, levels; open: frozen, goals
   CHECKS FAILED: check-flat-timing check-clock-tree check-clock-slew check-scan-shift check-four-state
   PASS: the stage refused the change beyond the spares' reach and wrote no database
   SIGN-OFF FAILED: check-clock-tree-cts signoff-nagara_slice_eco checks signoff-nagara_top_eco signoff-nagara_top_slice_eco

Both released levels are signed off, and sign-off's release mode passed on
both, each with its own ``--out``:

.. code-block:: text

   SIGNOFF PASS nagara_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS nagara_top: 33 passed; not applicable: frozen

The failures are of three kinds, each in section 6: faults in the ECO stage
and in two own checks, fixed after the run in commits that change neither
released layout, after which the ECO tests and the own checks ran again on
this build; and two open points of the released top, the pre-route clock
check and the exchange registers' insertion target, which stay open.

1  Bond pads and seal ring
==========================

The top's finish stage placed 69 bond pads (14 west, 41 south, 14 east),
each abutting its pad cell outward, centred on the bond pin and on its net.
Sign-off's layout checks took them outside the die without an item, and its
DRC noted 889 Pad.fR markers of a bond pad against its I/O cell and did not
count them. The kit's generator drew the seal ring in the top cell. The
sealed die, derived in Nagara-SRC Specification, section 17.1, is:

.. code-block:: text

   sealed_x0_um         -131.400
   sealed_y0_um         -131.400
   sealed_x1_um         7105.400
   sealed_y1_um         1758.700
   sealed_width_um      7236.800
   sealed_height_um     1890.100

The frozen floorplan check held the pad frame, every pad and the AFE and
slice places (PASS). Every other Pad and Seal rule passed in the top's DRC,
with the kit's extra rules (2,546 s), and LVS passed with the bond pads on
their nets (28 items).

2  Fill and density
===================

The density table before fill (Nagara-SRC Layer Density, from run 010's
layout on the sealed outline of this release) had 14 of the deck's 29 rules
broken. The fill went in three steps, each judged on the chip with the
deck's windows:

==========================================  ==========  ==========  ==========
Fill                                        Metal1 (%)  Metal2 (%)  Metal3 (%)
==========================================  ==========  ==========  ==========
none (release 1.3)                          21.5        8.8         21.2
platform pattern, 2 x 5 µm at 1.2 µm        32.5        25.0        35.1
5 µm shapes at 0.6 µm, Metal2 to Metal5     34.9        31.4        40.9
and 5 µm squares on Metal1 (released)       36.2        31.4        40.9
==========================================  ==========  ==========  ==========

The first step's figures come from the integration build of the same
layout, the later ones from the released chip. Activ fill went in once; the
rows, on which no front-end fill may lie, hold 33.5% and the AFEs none.
Sign-off's density run (``nagara_chip``, the decks alone, 1,165 s) gave:

.. code-block:: text

   rule/AFil.g    fail 1   (28.62% global, pending)
   rule/AFil.g2   fail 15  (windows, pending)
   rule/M1Fil.h   fail 15  (windows, pending)
   rule/M2.j      fail 1   (31.40% global, pending)
   rule/M2Fil.h   fail 25  (windows, pending)
   rule/M3Fil.h   fail 24  (windows, pending)
   rule/M4Fil.h   fail 10  (windows, pending)
   rule/M5Fil.h   fail 2   (windows, pending)
   not counted: 889 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_*)

Every failing window lies half over an AFE in the north row, and every
window clear of the AFEs passes; outside the AFEs the chip holds 35.2%
Activ and 38.6% Metal2. Each of these rules stands in ``signoff/pending``
with its figure, place and reason, and Nagara-SRC Integration Notes,
section 8.4, gives what the AFE's layout must bring. A fourth pending row,
for off-grid pins inside the kit's SRAM that an earlier density run on
release 1.3's chip reported, found nothing under it in this run and was
removed after it. The first front-end fill broke GFil.i, the kit's 400 µm
limit on a GatPoly no-fill shape, on the no-fill over the slices and AFEs;
the GatPoly no-fill is now cut into 399.4 µm squares (commit 6c5157c).

3  Timing with fill
===================

The extraction does not read the database's fill: a slice extracted with
and without it gave byte-identical parasitics (Nagara-SRC Fill
Parasitics). Every extraction that sign-off and the own checks read takes
the kit's rules raised by the fill as grounded metal, at the fill rules'
spacing to wires and as full planes above and below, and the slice's
timing views are extracted with them at each corner's RC. The SRAM input
hold endpoints, read first:

.. code-block:: text

   slice  +0.254 ns  u_rings.u_ring_west.u_macro/A_ADDR[0]      (release 1.3: +0.084 ns worst endpoint)
   top    +0.152 ns  u_event_buffer.u_ram_odd.u_sram/A_DIN[28]  (release 1.3: +0.092 ns at B_ADDR[3])

The bound took two pad nets of the top over their slew limits on release
1.3's layout (``scan_en`` 1.564 ns against 1.2, SCK 0.522 ns against 0.5);
each pad now drives a buffer or its loads beside it. The slacks that fell:

- Slice setup, +0.739 to +0.260 ns: the seed carry's path from the newest
  window row, on wires raised by the bound.
- Top setup, +0.500 to +0.169 ns: the exchange outputs' port budget
  (``west_out[0]``). BCLK reaches the exchange output registers at
  2.855 ns, against 2.280 ns in release 1.3, on the bound and the max RC.
  The port budget itself is met.
- Flat hold rose to +0.100 ns; slice and top hold rose to +0.097 and
  +0.128 ns.

4  ECO tests
============

The stage on the filled databases clears fill on the touched nets' guides,
2 µm around them, before routing, and within the fill rules' spacing of
every new wire after it, and draws fill again inside the cleared windows.
In this run it read the fill spacing wrongly (section 6), so fill stood
closer than 0.42 µm to new Metal4 and Metal5 wires, and both ECO tests
failed DRC on M4Fil.c and M5Fil.c (slice 5 markers, top 3 kinds); the
top's run on the slice test then lacked a clean slice. After the fix
(commit c6331cc) the three tests ran again on this build's released
databases:

.. code-block:: text

   nagara_slice_eco: fill Metal1 17/6, Metal2 27/13, Metal3 1/2, Metal4 17/7, Metal5 4/0 (removed/redrawn)
   SIGNOFF PASS nagara_slice_eco: 31 passed; not applicable: rebuilt, levels, record
   nagara_top_eco:   fill Metal1 9/5, Metal2 24/6, Metal3 59/43, Metal4 4/0, Metal5 14/0
   SIGNOFF PASS nagara_top_eco: 32 passed; not applicable: faults, record
   SIGNOFF OPEN nagara_top_slice_eco (not signed off): 30 passed; open: frozen, goals; not applicable: faults, record
   PASS: the top's run on the changed slice left the released DEF unchanged
   PASS: nagara_slice: build/nagara_slice_eco/final.gds matches build/nagara_slice/final.gds on every base layer
   PASS: nagara_top: build/nagara_top_eco/final.gds matches build/nagara_top/final.gds on every base layer
   PASS: nagara_top: build/nagara_top_slice_eco/final.gds matches build/nagara_top/final.gds on every base layer
   PASS: the stage refused the change beyond the spares' reach and wrote no database

Cells added, removed, resized and moved were 0, 0, 0, 0 in both tests, and
each rerouted 5 nets by sign-off's count (the stage counts 4 with new
wiring in each; sign-off also counts the spare buffer's input net, whose
connections changed). The top's test spliced spare_20_buf into
``u_config_registers.latency[8]``, 226.3 µm from the farthest of its pins.
The base-layer comparison covers 86 layer purposes of the kit, the
front-end fill, no-fill and seal ring included, and the top's tests carry
the released chip's ring and front-end fill by copy. Sign-off's frozen check
lists only the layers above each stage's routing, since any change on a
listed layer fails it, so the fill's changes by layer come from the stage's
report. The frozen start is the DEF that the stage writes of the released
database, because sign-off cannot read the router's database ("Error:
incompatible database schema revision 0.139 > 0.129"); on the top's run
with the slice test's views it stops as before ("frozen.start is the final
layout itself"), and the byte comparison of the DEFs and the base-layer
comparison stand in. The slice's refused test (mask bit 36) printed the
stage's refusal and wrote no database.

5  Mutants
==========

The ``spi`` run now writes every mask and threshold register of every
slice with its own value and reads each back twice, and a slice testbench
of the neighbor window outputs runs as an extra bench. The draws:

=====================  ==================  ==================
Draw                   Release 1.3 (010)   Release 1.4 (011)
=====================  ==================  ==================
slice, all             27 / 30             29 / 30
slice, control         18 / 20             20 / 20
top, all               27 / 30             27 / 30
top, control           19 / 20             20 / 20
=====================  ==================  ==================

Control mutants 102 and 107 (slice) and 103 (top) are caught by the ``spi``
run; all-draw mutants 21 and 25 by the slice's neighbor window bench. That
bench does not count at a release, and in the chip no slice reads the bits
that those two change in a way that reaches a pad. The survivors are the
never-reset read strobe (slice 7), the never-reset FIFO entry store (top 6),
the ``scan_en`` pad stuck low, which every functional run holds low (top 7),
and a finder compare that is true whenever it is read (top 28).

6  Faults and open points
=========================

Faults of this run, each fixed in its own commit after it; none changes a
released layout:

- ECO stage: the fill spacing was read from the rules file with one regular
  expression, which Tcl took as greedy as a whole, so Metal1 got TopMetal1's
  spacing and no other layer any; fill beside new wires on Metal2 to Metal5
  stayed (commit c6331cc).
- Flat checks: a port net on its pad's bond pin now also carries the bond
  pad, which the parasitics exemption did not allow, so 49 port nets read
  as unextracted (commit 80eedef).
- Netlist simulations (scan shift, four-state): no model of the bond pad
  (commits 80eedef, 4e5c9f1).

The own checks ran again on this build after those fixes:

.. code-block:: text

   PASS: flat setup/recovery at the slow corner, func mode            (+0.168 ns)
   PASS: flat hold/removal at the fast corner, func mode              (+0.100 ns)
   PASS: flat setup/recovery at the slow corner, shift mode           (+3.051 ns)
   PASS: flat hold/removal at the fast corner, shift mode             (+0.100 ns)
   FAIL: exchange output insertion 2.855 ns over 2.750 ns at u_edge_exchange.west_out[3]$_DFF_PN0_/CLK
   PASS: slice utilization and channels within the targets            (52.22%)
   PASS: every ring write within 5 crossings
   PASS: no wide TopMetal2 line within 5 um of another over 50 um
   PASS: clock tree slew within the SDC limit (both modes, three corners; worst 0.443 ns at u_pad_ro_clk/c2p)
   PASS: 8 chains shift their full length
   PASS: four-state runs from unknown, func and shift
   PASS: static drop within its share at both levels                  (0.527% + 0.055%)
   PASS: the expiry sweep passes at L = 8, 200
   PASS: nagara_slice and nagara_top spare groups reach every cell, are tied and sit on their clocks' chains
   PASS: frozen floorplan (die, pads, AFEs and slices of release 1.3)

The flat clock check gave:

.. code-block:: text

   Clock         Top  Block  Gated   Top min   Top max   Blk min   Blk max     Skew
   cclk         1263  10924   9638     3.183     3.409     3.223     3.374    0.225
   bclk           87      0      6     2.738     2.903         -         -    0.165
   rclk          280      0     20     1.459     1.614         -         -    0.155
   spi_sck        67      0     25     1.215     1.769         -         -    0.555
   exchange output registers 8, latest 2.855 ns at u_edge_exchange.west_out[3]$_DFF_PN0_/CLK

The spare check now also counts the nets that no free spare buffer reaches
within the stage's 260 µm: 1,864 of 16,392 in the slice and 2,726 of 11,103
at the top (run 010's layouts: 1,864 and 2,664), a figure that is reported,
not judged. On the same build, ``make handoff`` wrote 33 files (HANDOFF
CHECK PASSED) and ``make power`` passed at three corners.

Open points of the released top:

- The pre-route clock check failed. SCK's skew of 0.710 ns counts the frame
  guard, whose clock pin both SCK (through the frame clock mux in test
  mode) and ``spi_csn`` reach, at the later of the two arrivals, which is
  ``spi_csn``'s on estimated wires (1.896 ns); the SCK tree itself arrives
  at 1.19 to 1.22 ns after its pad fix. Routed and extracted, the flat
  check reads 0.555 ns (limit 0.6). The event buffer SRAM's B_CLK read
  0.525 ns of slew on estimates, after the SRAM clock loop moved it up a
  level of the RCLK tree; routed, the worst clock-tree slew is 0.443 ns.
  A flow change that sizes up such tree buffers was tried on the
  integration build and passes the slew, but it was not in this run.
- The exchange output registers' insertion, 2.855 ns, misses the 2.75 ns
  target of specification section 11.3 on the bound, which leaves the
  exchange outputs +0.169 ns of their port budget; the 2.92 ns that the
  budget allows holds.
- The fill bound assumes full planes above and below every wire, so every
  timing figure of this run is pessimistic by an amount not measured.

7  Release 1.3 and release 1.4
==============================

The following table compares the figures of run 010 with those of this
run, on every figure of the README's targets table.

==================================  ===================  ===================
Figure                              Release 1.3 (010)    Release 1.4 (011)
==================================  ===================  ===================
parasitics                          kit rules            fill bound
setup, slice / top / flat           +0.739 / +0.500 /    +0.260 / +0.169 /
                                    +0.524 ns            +0.168 ns
hold, slice / top / flat            +0.084 / +0.092 /    +0.097 / +0.128 /
                                    +0.084 ns            +0.100 ns
exchange outputs, setup             +0.785 ns            +0.169 ns
flat skew, cclk/bclk/rclk/sck       0.469 / 0.158 /      0.225 / 0.165 /
                                    0.100 / 0.193 ns     0.155 / 0.555 ns
top insertion, cclk/bclk/rclk/sck   2.862 / 2.358 /      3.409 / 2.903 /
                                    1.363 / 1.386 ns     1.614 / 1.769 ns
insertion, slice flops              3.000 ns             3.374 ns
exchange output registers           2.280 ns             2.855 ns (2.75)
clock-tree slew, worst              0.368 ns             0.443 ns
slice utilization                   52.22%               52.22%
slice cells / top cells             16,228 / 10,504      16,228 / 11,079
die (pad frame) / sealed die        11,831,670 µm² /     11,831,670 µm² /
                                    none                 13,678,276 µm²
static drop, top + slice            0.507% + 0.053%      0.527% + 0.055%
exchange latency                    4.67 crossings       4.67 crossings
scan chains                         8 shift in full      8 shift in full
spare reach, slice / top            248.8 / 248.2 µm     248.8 / 246.1 µm
sign-off power, slice               8.90 mW              9.24 mW
core power, typical                 37.84 mW             40.09 mW
pad ring power, typical             30.25 mW             30.01 mW
coverage, lines / branches          99.68 / 98.85%       99.68 / 98.85%
DRC and LVS                         clean                clean, 889 Pad.fR
                                                         noted
ECO tests, cells changed            0 / 0 / 0 / 0        0 / 0 / 0 / 0
==================================  ===================  ===================

8  Not checked
==============

- Sign-off's release mode leaves out the kit's extra rules and the density
  rules, as for a release of over 10,000 cells; the whole runs ran the
  extra rules, and the density rules ran in ``nagara_chip``.
- The chip's density rules ran with the AFE cells empty; the merged chip
  must be judged again.
- The bound's pessimism was not measured, since the extraction reads no
  fill shape.
- The front-end fill was made once, by the kit's script; no other Activ
  fill was tried, since the rule's miss lies in the AFEs and the rows.
