.. ============================================================================
.. 012_release_1_5.rst : release 1.5, timing across the fill's range
.. ============================================================================

##################################################
Run 012: Release 1.5, timing across the fill's range
##################################################

Release 1.5 times every check at both ends of the metal fill's range, gives
BCLK a trunk to the exchange registers, repairs the top's hold on both ends
read together, and measures the fill bound against the drawn fill. The RTL,
the pad frame and pads, the AFE, SRAM and slice places, the slice outline,
the spare groups, the bond pads, seal ring, fill rules and front-end fill
are those of release 1.4, and the frozen floorplan check holds them. The
run rebuilt everything from a clean clone of commit 3ebd042, with an empty
build folder, by one command:

.. code-block:: text

   make signoff THREADS=6 SIGNOFF_FLAGS=--record

It took 95 minutes 42 seconds (5,742 s) and passed as it stood, with no fix
after it. Its verdict lines were:

.. code-block:: text

   PASS: clock trees of build/nagara_slice/4_cts.odb within their limits before routing, func mode
   PASS: clock trees of build/nagara_top/4_cts.odb within their limits before routing, func mode
   PASS: clock trees of build/nagara_slice/4_cts.odb within their limits before routing, shift mode
   PASS: clock trees of build/nagara_top/4_cts.odb within their limits before routing, shift mode
   SIGNOFF PASS nagara_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS nagara_top: 32 passed; not applicable: frozen, record
   SIGNOFF PARTIAL nagara_chip (not signed off): 0 passed; open: drc; not run: (every other check)
   SIGNOFF PASS nagara_slice_eco: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS nagara_top_eco: 32 passed; not applicable: faults, record
   SIGNOFF OPEN nagara_top_slice_eco (not signed off): 30 passed; open: frozen, goals; not applicable: faults, record
   CHECKS PASSED
   PASS: the top's run on the changed slice left the released DEF unchanged
   PASS: nagara_slice: build/nagara_slice_eco/final.gds matches build/nagara_slice/final.gds on every base layer
   PASS: nagara_top: build/nagara_top_eco/final.gds matches build/nagara_top/final.gds on every base layer
   PASS: nagara_top: build/nagara_top_slice_eco/final.gds matches build/nagara_top/final.gds on every base layer
   PASS: the stage refused the change beyond the spares' reach and wrote no database
   SIGN-OFF PASSED

The chip's density run is open only on the eight rules that the empty AFE
cells bring down (AFil.g, AFil.g2, M2.j, M1Fil.h to M5Fil.h), each listed in
``signoff/pending``. The top's run on the slice test's views is open only on
its ``tool:`` rows. Then, on the same build and each with its own
``--out``:

.. code-block:: text

   SIGNOFF PASS nagara_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults    (--release)
   SIGNOFF PASS nagara_top: 33 passed; not applicable: frozen                               (--release)
   HANDOFF CHECK PASSED: 49 files
   core supply, total          40.267    33.042     49.996    (make power: typical, slow, fast, mW)

1  Both ends of the fill's range
================================

Every sign-off configuration, the three ECO tests included, carries five
corners: the fill bound at slow, typical and fast (the upper end), and the
kit's maximum and minimum RC without fill at slow and fast
(``slow_1p08V_125C_rcmax`` and ``fast_1p32V_m40C_rcmin``, the lower end).
The top's runs read the slice's Liberty view written at each corner's own
end, one corner a session. Sign-off's slack by corner, func mode:

========================  =================  =================
Corner                    Slice setup/hold   Top setup/hold
========================  =================  =================
slow_1p08V_125C           +0.260 / +0.264    +0.436 / +0.408
typ_1p20V_25C             +1.774 / +0.155    +1.262 / +0.241
fast_1p32V_m40C           +2.518 / +0.097    +1.261 / +0.142
slow_1p08V_125C_rcmax     +0.739 / +0.288    +0.809 / +0.415
fast_1p32V_m40C_rcmin     +2.600 / +0.084    +1.258 / +0.139
========================  =================  =================

The slice's layout is that of release 1.4, and its hold is worst at the
lower end (+0.084 ns against +0.097 ns at the bound). On release 1.4's top
the lower end failed hold by 0.069 ns on three crossings from BCLK to CCLK
(``u_edge_exchange.east_in_pad[0]`` to ``east_in_row[0]``), a failure that
the bound alone had hidden.

The flat checks link the top and the four slice netlists and read each end
alone and both together, the lower end as the early set and the upper end
as the late set, for the top and every slice. Hold in each reading, SRAM
inputs first (func mode; shift gives the same figures):

=========  =======  ======================================  ======  ==========================================
Reading    Library  Worst SRAM input                        Other   Endpoint
=========  =======  ======================================  ======  ==========================================
upper      slow     +0.435 ``u_ram_odd`` A_DIN[20]          +0.281  ``u_slice_1/u_rings.u_ring_east.read_data[6]``
lower      slow     +0.415 ``u_edge_ram`` A_ADDR[6]         +0.317  ``u_slice_1/u_finder.lane_entry[16]``
mixed      slow     +0.311 ``u_ram_odd`` A_DIN[20]          +0.165  ``u_slice_1/u_rings.u_ring_east.read_data[6]``
upper      fast     +0.164 ``u_edge_ram`` A_ADDR[6]         +0.100  ``u_slice_1/u_rings.u_ring_east.read_data[6]``
lower      fast     +0.149 ``u_edge_ram`` A_ADDR[6]         +0.084  ``u_slice_1/u_capture.raw_low[13]``
mixed      fast     +0.126 ``u_ram_even`` B_MEN             +0.047  ``u_slice_1/u_capture.row_high[46]``
=========  =======  ======================================  ======  ==========================================

Setup read mixed at slow is reported, not judged: +0.097 ns at
``u_slice_1/u_seed_carry.first_seed`` (judged at the upper end: +0.259 ns
at the same endpoint). On release 1.4's layout the mixed reading failed
hold by 0.256 ns at fast and 0.209 ns at slow, every failure inside the top.

Skew and insertion at both slow ends (flat, ns):

=================================  ======================  ======================
Figure                             Upper end               Lower end
=================================  ======================  ======================
CCLK top flops / slice flops       3.116-3.304 /           2.482-2.832 /
                                   3.187-3.344             2.816-3.008
CCLK window (top flops)            2.744 to 3.500          2.408 to 3.500
skew cclk / bclk / rclk / spi_sck  0.228 / 0.107 /         0.526 / 0.201 /
                                   0.131 / 0.336           0.151 / 0.350
exchange output registers, latest  2.596                   2.243
worst clock-tree slew              0.407 (``ro_clk`` pad)  0.372
=================================  ======================  ======================

CCLK skew is worst at the lower end, 0.526 ns against the 0.6 ns limit, and
the earliest top CCLK flop lies 0.074 ns inside the window there. The top's
CCLK insertion is 3.304 ns, 0.196 ns inside the 3.5 ns limit (release 1.4:
3.409 ns); it is set by the top tree's reach to the far west exchange
registers, which balancing gives every other register, and the CCLK delay
loop added no cell. The slice flops reach 3.344 ns, 0.756 ns inside the
4.1 ns split of specification section 11.4 and 2.556 ns inside 5.9 ns; the
trunk to the slice pins (about 1.6 ns) and the slice's own tree (1.62 to
1.79 ns) set them.

Hold repair. The top's route stage extracts both ends at each corner and
reads them as the flat check does, then repairs hold and routes the new
cells, until no endpoint is short of 0.05 ns or three extractions are done.
The resizer times its first round on the global route's estimates, so the
second round carries the repair:

.. code-block:: text

   Hold round 1: worst -0.019 ns on both ends   (102 hold buffers)
   Hold round 2: worst -0.014 ns on both ends   (466 hold buffers)
   Hold round 3: worst 0.109 ns on both ends

The top holds 1,341 hold cells (release 1.4: 1,280) and 10,722 placed
cells (11,079).

2  The drawn fill
=================

Each fill shape of a level, made a special wire of ``VSS`` in a copy of
sign-off's database that serves extraction only, is read by the extractor
as grounded metal: one Metal3 wire with fill beside, above and below it
extracts within 0.2% of the kit's tables, and the same shapes left as fill
change nothing (``make fill-case``, in CI). ``make fill-comparison`` then
extracted every net of this run's two layouts with the kit's nominal rules
(fill unread), the same rules with the drawn fill as ground, the bound, and
a candidate with 0.85 of the bound's raise:

============  ======  ======  ========  ========  ========  ===========  =============
Level         Nets    Kit pF  Drawn pF  Bound pF  0.85 pF   Bound/drawn  Share needed
============  ======  ======  ========  ========  ========  ===========  =============
nagara_slice  16,392  213.73  237.55    278.21    268.54    1.171        0.748
nagara_top    10,742  185.49  210.67    243.17    234.51    1.154        0.871
============  ======  ======  ========  ========  ========  ===========  =============

The bound lies at or above the drawn fill on all 27,134 nets; its closest
net is the top's ``net2860`` (201.6 µm of Metal3, 55.33 fF drawn, 55.68 fF
bound). The 0.85 candidate, which held on release 1.4's layouts, lies below
the drawn fill on that net, which needs 0.871 of the raise, so no tighter
upper end is used and the bound stays. The drawn fill nearly doubles single
Metal3 nets, BCLK's trunks among them (``bclk_trunk_east_1``, 988.6 µm:
78.50 fF kit, 149.65 fF drawn, 171.87 fF bound).

3  The BCLK delay
=================

Release 1.4's BCLK loop added no delay cell: the tree builder had run BCLK
3 to 3.6 mm out to the exchange registers through a dozen small buffers and
held it back towards the later CCLK tree, so the mean over the 87 BCLK
registers was already 2.798 ns on the estimates, past the 2.45 ns target.
The top's wire estimates are now fitted to the upper end (Nagara-SRC Path
Correlation, section 8), BCLK registers farther than 2 mm from the pad hang
on trunks of large buffers (west tap 3,596 µm from the pad with 4 trunk
buffers, east tap 2,938 µm with 3), and the loop stops on the latest
exchange output register. The picture ``runs/images/nagara_top_bclk_tree.png``
shows the tree with the exchange output registers and the delay cells
marked.

=====================================  ===================  ======================
BCLK                                   Release 1.4 (011)    Release 1.5 (012)
=====================================  ===================  ======================
loop measure, target                   mean, 2.45 ns        latest exchange output
                                                            register, 2.60 ns
delay cells                            0                    2
loop figure on estimates               2.798 ns             2.621 ns
exchange output registers, upper end   2.738-2.855 ns       2.513-2.596 ns
exchange output registers, lower end   .                    2.205-2.243 ns
every BCLK register, upper end         2.738-2.903 ns       2.513-2.620 ns
every BCLK register, lower end         .                    2.205-2.407 ns
BCLK skew, upper / lower end           0.165 / . ns         0.107 / 0.201 ns
exchange port budget (top setup)       +0.169 ns            +0.436 ns
=====================================  ===================  ======================

The exchange output registers meet the 2.75 ns target of specification
section 11.3 with 0.154 ns to spare at the upper end at slow, and the
crossings between BCLK and CCLK hold at both ends (section 1).

4  The pre-route clock check
============================

The check now measures each clock at each clock pin by that clock's own
path, in each mode, so the frame guard counts in ``spi_csn``'s figure in
func mode (1.755 ns) and in SCK's in shift mode, where SCK reaches it through
the frame clock mux at 1.766 ns. The tree stage sizes up a tree buffer whose
estimated slew comes within 0.08 ns of the 0.5 ns limit; with the fitted
wire values none came that close. Figures on the tree databases (ns):

==========  =========  =========  ==========  ==========  ==========
Level       Clock      Skew func  Skew shift  Worst slew  At
==========  =========  =========  ==========  ==========  ==========
slice       cclk       0.115      0.115       0.188       tree buffer
top         cclk       0.232      0.232       0.264       tree buffer
top         bclk       0.081      0.081       0.223       trunk buffer
top         rclk       0.109      0.109       0.430       ``ro_clk`` pad
top         spi_sck    0.087      0.566       0.217       tree buffer
==========  =========  =========  ==========  ==========  ==========

The event buffer SRAM's ``B_CLK``, at 0.525 ns in release 1.4, is no
longer the worst pin. SCK's skew in shift mode, 0.566 ns, leaves 0.034 ns
to the limit before routing; after routing the flat SCK skew is 0.336 ns.

5  Mutants
==========

Both draws ran again on the unchanged RTL and the same draw:

=====================  ==================  ==================
Draw                   Release 1.4 (011)   Release 1.5 (012)
=====================  ==================  ==================
slice, all             29 / 30             29 / 30
slice, control         20 / 20             20 / 20
top, all               27 / 30             27 / 30
top, control           20 / 20             20 / 20
=====================  ==================  ==================

The survivors and their answers:

- Top 7, the ``scan_en`` pad held low. ``check-scan-enable`` (in the own
  checks and CI) runs the chip's RTL idle with ``scan_en`` high and every
  gate's own enable low, and checks that each of the 278 clock gates on
  ``scan_en`` passes every edge of its clock. Its self-test holds ``scan_en``
  low and fails ("0 clock gates opened by scan_en, 278 expected"). The
  bench watches the gate cells inside the chip, which sign-off's benches
  may not reach, so it does not count in the draw and the mutant stays
  listed. On the netlists the scan shift simulation tests the pin.
- Top 28, lane 0's ``slot < current_count`` with ``current_count[3]`` held
  at 1. Lane 0's slot is the group base, which is below the group's count
  whenever the compare is read, so the mutated compare is true exactly when
  the original is. ``make equiv-mutants`` proves the finder with the mutant
  equal to the RTL from reset (every input free, 96 s); the same mutant in
  lane 1 is reported different and the testbench kills it.
- Top 6, the cluster FIFO's entry store without reset. While the reset is
  asserted every entry gate is open, and the entries load the finder's lane
  words, which the reset clears, so the store is cleared at the first clock
  edge of any reset. ``make equiv-mutants`` proves the FIFO equal to the RTL
  from reset with its lane inputs cleared in reset, as the finder's are, for
  resets that span a clock edge (every slice reset lasts 16 CCLK cycles or
  more). With free lane inputs it is not equivalent, and the whole-slice
  proof was undecided after 465 s.
- Slice 7, the ring read strobe without reset. At the slice's ports it is
  not equivalent: a ring read command during reset reaches the ring SRAM's
  ``A_REN``. In the chip the sequencer that issues it is reset with the
  slices, so the mutant adds one read of row 0 at the first edge of a core
  reset, whose data no output reads before the next read replaces it. No
  chip test can see it, and it stays listed.

6  Faults and open points
=========================

No fault of this run was fixed after it. Found on the way to it:

- The top's hold repair on extracted wires first read the upper end at slow
  and the lower end at fast alone. On that layout the flat mixed reading
  failed by 0.026 ns (slow) and 0.028 ns (fast), on scan paths into the
  exchange window and row registers, whose capture branch runs through a
  long gated trunk. The repair now reads both ends together.
- The pre-route check's self-test expected skews that moved with the top's
  fitted wire values (1.214 ns became 1.217 ns); its cases now take the
  platform's values unscaled (commit 4426f68, after this run; it changes
  no layout and no check that ``make signoff`` runs).

Open:

- The top's run on the slice test's views keeps its ``tool:`` rows. Both
  were tried again with sign-off 1.6d: the released top's routed database
  as the start still stops with "Error: incompatible database schema
  revision 0.139 > 0.129", and the DEF that the stage writes still stops
  with "frozen.start is the final layout itself". The byte comparison of
  the DEFs and the base-layer comparison stand in.
- The chip's eight density rules wait for the AFE's layout.
- Lower-end CCLK skew (0.526 ns) and pre-route SCK skew in shift mode
  (0.566 ns) sit within 0.08 ns of the 0.6 ns limit.
- The slice's fitted wire estimates (release 1.3) now read optimistic
  against the upper end: +0.143 ns at global route and +0.412 ns at
  placement on the 20 worst paths, measured on release 1.4's layout. The
  slice was not laid out again in this release.

7  Release 1.4 and release 1.5
==============================

The following table compares the figures of run 011 with those of this
run, on every figure of the README's targets table.

==================================  ===================  ===================
Figure                              Release 1.4 (011)    Release 1.5 (012)
==================================  ===================  ===================
parasitics                          fill bound           fill bound and kit
                                                         rules, five corners
setup, slice / top / flat           +0.260 / +0.169 /    +0.260 / +0.436 /
                                    +0.168 ns            +0.259 ns
hold, slice / top (worst corner)    +0.097 / +0.128 ns   +0.084 / +0.139 ns
hold, flat upper / lower / mixed    +0.100 / . / . ns    +0.100 / +0.084 /
                                                         +0.047 ns
SRAM input hold, flat, fast         +0.152 ns (top)      +0.164 / +0.149 /
upper / lower / mixed                                    +0.126 ns
exchange outputs, setup             +0.169 ns            +0.436 ns
flat skew, cclk/bclk/rclk/sck       0.225 / 0.165 /      0.228 / 0.107 /
(upper end)                         0.155 / 0.555 ns     0.131 / 0.336 ns
flat skew, lower end                .                    0.526 / 0.201 /
                                                         0.151 / 0.350 ns
top insertion, cclk/bclk/rclk/sck   3.409 / 2.903 /      3.304 / 2.620 /
                                    1.614 / 1.769 ns     1.327 / 1.516 ns
insertion, slice flops              3.374 ns             3.344 ns
exchange output registers           2.855 ns (2.75)      2.596 ns (2.75)
clock-tree slew, worst              0.443 ns             0.407 ns
clock trees before routing          top failed           both passed
slice utilization                   52.22%               52.22%
slice cells / top cells             16,228 / 11,079      16,228 / 10,722
die (pad frame) / sealed die        11,831,670 µm² /     unchanged
                                    13,678,276 µm²
static drop, top + slice            0.527% + 0.055%      0.528% + 0.055%
exchange latency                    4.67 crossings       4.67 crossings
scan chains                         8 shift in full      8 shift in full
spare reach, slice / top            248.8 / 246.1 µm     248.8 / 247.6 µm
sign-off power, slice               9.24 mW              9.24 mW
core power, typical                 40.09 mW             40.27 mW
pad ring power, typical             30.01 mW             30.04 mW
coverage, lines / branches          99.68 / 98.85%       99.68 / 98.85%
mutants, slice / top (all)          29/30 / 27/30        29/30 / 27/30
DRC and LVS                         clean, 889 Pad.fR    clean, 889 Pad.fR
                                    noted                noted
ECO tests, cells changed            0 / 0 / 0 / 0        0 / 0 / 0 / 0
hand-off files                      33                   49 (both ends)
==================================  ===================  ===================

8  Not checked
==============

- Sign-off's release mode leaves out the kit's extra rules and the density
  rules, as for a release of over 10,000 cells; the whole runs ran the
  extra rules, and the density rules ran in ``nagara_chip``.
- The chip's density rules ran with the AFE cells empty.
- The lower end's SPEF scales the kit's nominal capacitance by 1.12 and
  0.88 and keeps its resistance, as sign-off makes its max and min RC.
- The drawn fill was compared as grounded metal, although it floats, so the
  drawn figures are themselves an upper end of the drawn fill's effect.
- The ``scan_en`` test runs on the RTL only, and sign-off's draw does not
  count it.
- The slice's own hold repair was not changed; its hold at the lower end
  (+0.084 ns) and in the mixed reading (+0.047 ns) passed without it.
