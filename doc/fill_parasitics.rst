.. ============================================================================
.. fill_parasitics.rst : metal fill in extraction and timing
.. ============================================================================

###########################
Nagara-SRC Fill Parasitics
###########################

Release 1.4 draws metal fill into each level's database after routing. The
extractor that the flow and sign-off use does not see that fill, so both
extract with the kit's rules raised by the capacitance that fill adds. This
document gives the finding, the model behind the raised rules, the timing
of release 1.3's layouts on them and the bound measured against the drawn
fill.

1  Fill in Extraction
=====================

The slice's final database of release 1.3 was filled with the platform's
fill rules (``density_fill``), which drew 77,079 shapes. It was written to
DEF with and without fill, and each DEF was extracted as sign-off extracts,
from the DEF with the kit's rules and the same via resistances. The two
parasitic files are identical byte for byte: 16,396 nets, 120,350 resistors
and 175,056 coupling capacitors, 213.73 pF of wire capacitance in total.
Fill is read into the database as fill shapes, which belong to no net, and
the extractor looks only at the wires of nets. Section 5 makes the fill into
wires of the ground net, which the extractor does read.

The fill shapes on each layer are listed in the following table.

=========  ======  =========  ======
Layer      Shapes  Layer      Shapes
=========  ======  =========  ======
Metal1        386  Metal5     25,479
Metal2      6,144  TopMetal1   7,425
Metal3      6,169  TopMetal2  10,980
Metal4     20,496
=========  ======  =========  ======

The longest nets of the slice read the same capacitance with and without
fill. The last two columns give the same nets with the raised rules of
section 2, with fill beside the wire only and with fill beside, above and
below it. Capacitances are in fF at nominal RC.

=================================  =======  ===========  ===========  ==========
Net                                No fill  Fill in DEF  Beside only  Full bound
=================================  =======  ===========  ===========  ==========
``scan_en_split1``                 263.6    263.6        280.3        335.5
``net399``                         202.8    202.8        212.6        250.2
``net2155``                        174.2    174.2        185.1        214.7
``u_registers.mask_low_word[55]``  143.4    143.4        150.6        178.3
``clknet_leaf_22_cclk``            126.7    126.7        133.8        163.5
All nets (pF)                      213.73   213.73       225.29       263.28
=================================  =======  ===========  ===========  ==========

2  Raised Rules
===============

2.1  Model
----------

The kit's rules hold, for each layer and each context of layers below and
above, a table of coupling and ground capacitance per µm against the distance
to the next wire on the same layer. ``scripts/fill_rcx.py`` raises these
tables and leaves the resistance and diagonal tables as they are.

Fill is taken as grounded metal. Beside a wire it stands at its spacing to
non-fill shapes (s), and above and below the wire it covers the whole of the
next layer. Every capacitance row of a filled layer, at neighbour distance d,
is raised so that its coupling plus ground capacitance reaches that of the
same layer's table between its nearest layers (Metal(n-1) below and
Metal(n+1) above), at distance d or at s, whichever is smaller. Metal1 takes
the table under Metal2 and TopMetal2 the table over TopMetal1. The rows are
read at or below s, never interpolated. The added capacitance goes to ground,
and coupling to the real neighbour is kept.

The values come from the rules file itself rather than from the kit's
capacitance data for other extractors, because the extractor reads these
tables. The added part is then solved for the same widths and stack as the
rest of the net, and none of the wire's own fringe is counted twice.

2.2  Spacing and Added Capacitance
----------------------------------

The spacing of each layer is a parameter table at the top of
``scripts/fill_rcx.py``, set to the project's fill rules (Nagara-SRC
Specification, section 17.4): 0.6 µm from fill to wires on Metal1 to Metal5
and 3.0 µm on TopMetal1 and TopMetal2. The following table gives it with the
row of a wire alone over the substrate (the last row of its ``OVER 0``
table), in aF per µm of coupling plus ground, before and after. The figures
of ``make rcx-rules`` are written to ``build/rcx/fill_rcx_summary.tsv``.

=========  =======  ======  ==========  =========
Layer      s (µm)   Kit     Full bound  Full/kit
=========  =======  ======  ==========  =========
Metal1     0.6      42.8    72.0        1.68
Metal2     0.6      40.8    86.8        2.13
Metal3     0.6      39.0    86.9        2.23
Metal4     0.6      37.7    86.6        2.30
Metal5     0.6      37.2    80.0        2.15
TopMetal1  3.0      41.3    123.2       2.98
TopMetal2  3.0      30.8    96.0        3.12
=========  =======  ======  ==========  =========

2.3  Bound
----------

The raised rules are an upper bound on the capacitance that fill adds. They
assume fill beside every wire on both sides and a full layer of fill above
and below it, whereas fill is drawn in blocks of at most 5 x 5 µm with
0.6 µm between blocks, stays 0.6 µm away from every wire, and fits between
two wires only where they are at least 2.2 µm apart. Grounded fill also
loads a wire more than floating fill does. Most of the bound comes from
above and below: with the platform's spacing of 1.0 µm, fill beside the
wire only raised the slice's wire capacitance by 5.4%, and the full bound
by 23.2%.

2.4  Corners
------------

Sign-off makes its max and min RC from the kit's rules by scaling their
capacitance by 1.12 and 0.88, and takes a project's own rules as given. Each
generated file therefore carries its corner's scale, on coupling and ground
alike. The raised files are the upper end of the fill's range. The lower
end, as if no fill were drawn, is the kit's rules alone. Sign-off's corners
``slow_1p08V_125C_rcmax`` and ``fast_1p32V_m40C_rcmin`` extract it with the
kit's own file at max and min RC, and the slice's lower-end views read the
``kit_rcx`` files, which carry the same scales. The files are listed in the
following table.

=======================  =====================  =====  ==========================================
File                     Corner                 Scale  Read by
=======================  =====================  =====  ==========================================
``fill_rcx_max.rules``   slow_1p08V_125C        1.12   sign-off, slow slice view
``fill_rcx_nom.rules``   typ_1p20V_25C          1.00   sign-off, finish stages, typical slice view
``fill_rcx_min.rules``   fast_1p32V_m40C        0.88   sign-off, fast slice view
``kit_rcx_max.rules``    slow_1p08V_125C_rcmax  1.12   slow lower-end slice view
``kit_rcx_min.rules``    fast_1p32V_m40C_rcmin  0.88   fast lower-end slice view
=======================  =====================  =====  ==========================================

The finish stage of both levels writes ``6_final.spef`` with the nominal
file. The slice's timing view of each corner is extracted again with that
corner's file in the session that writes it, and the top's lower-end corners
read the slice's lower-end views. The hand-off parasitics and the flat checks
read the parasitics of the last sign-off run, so they take the raised files
once sign-off has run. ``make check-signoff-rcx`` fails unless every sign-off
run under ``build/signoff`` extracted each upper-end corner with its file and
each lower-end corner with the kit's file and its scale, and ``make
rcx-selftest`` shows the generator and that check refusing bad inputs.

2.5  Both Ends of the Range
---------------------------

The raised rules are the upper end of the fill's range, and the kit's rules
without fill are the lower end. Sign-off extracts the lower end as two more
corners, ``slow_1p08V_125C_rcmax`` and ``fast_1p32V_m40C_rcmin``, whose SPEF
files carry the kit's nominal extraction with ``C_UNIT`` set to 1.12 and
0.88 pF. The timer scales every capacitance of such a file by its
``C_UNIT``.

The slices' fill and the top's are drawn in separate databases, so a launch
branch and a capture branch can lie at opposite ends of the range. The flat
checks therefore time the linked chip in several readings, each a library
corner with a late (max) and an early (min) set of parasitics, as the
following table shows. A mixed reading reads the upper end as the late set
and the lower end as the early set, for the top and for every slice. It is
the worst case for hold, because the data takes the fast end and the capture
clock the slow one, and for setup in the same way.

===========  ===============  ===========  ===========  ========================
Reading      Library          Late set     Early set    Judged
===========  ===============  ===========  ===========  ========================
slow         slow_1p08V_125C  upper        upper        setup, hold, clock tree
slow_lower   slow_1p08V_125C  lower        lower        hold, clock tree
slow_mixed   slow_1p08V_125C  upper        lower        hold (setup shown)
fast         fast_1p32V_m40C  upper        upper        hold
fast_lower   fast_1p32V_m40C  lower        lower        hold
fast_mixed   fast_1p32V_m40C  upper        lower        hold
===========  ===============  ===========  ===========  ========================

Setup includes recovery, and hold includes removal. Clock slew is checked at
every corner and at both lower-end corners. Insertion and skew are late
arrivals, so the clock tree is judged at each end alone. ``make
check-flat-timing`` writes ``hold_summary.txt`` and ``setup_summary.txt`` to
its report folder, with the worst SRAM input and the worst other endpoint of
every reading.

3  Timing of Release 1.3
========================

Release 1.3's routed layouts carry no fill, so timing on the raised rules is
the bound for release 1.4. These figures were taken with the platform's
fill spacing of 1.0 µm in the table of section 2.2, before the project's
fill rules brought it to 0.6 µm, and with the slice's views read from the
nominal extraction at every corner; run 011 of the run records gives release
1.4's. The slice was extracted again in its finish stage
and its timing views were written again from that extraction before the top
was timed. Sign-off ran its timing group on both levels, and the flat checks
read sign-off's parasitics. Slacks are in ns.

The sign-off figures of both levels are given in the following table.

=========================================  ===============  ================
Figure                                     Kit rules        Raised rules
=========================================  ===============  ================
slice wire capacitance, slow / fast (pF)   239.4 / 188.1    294.9 / 231.7
slice setup, slow, func                    +0.739           +0.423
slice setup, typical / fast, func          +1.959 / +2.600  +1.831 / +2.545
slice hold, fast, func and shift           +0.084           +0.0995
slice hold, slow / typical                 +0.288 / +0.170  +0.271 / +0.159
slice SRAM input hold, fast                +0.209           +0.249
slice clock latency, slow                  1.605            1.720
slice clock skew / port skew               0.178 / 0.104    0.137 / 0.082
slice worst slew, slow (SRAM ``A_WEN``)    0.240            0.293
top wire capacitance, slow / fast (pF)     215.5 / 169.3    261.6 / 205.5
top setup, slow, func / shift              +0.500 / +3.283  +0.377 / +3.375
top hold, fast                             +0.092           +0.134
top SRAM input hold, fast (``B_ADDR[3]``)  +0.092           +0.148
top clock latency, slow                    2.730            3.073
top clock skew / port skew                 0.574 / 0.169    0.543 / 0.137
top slew at ``u_pad_scan_en/p2c``, slow    1.15             1.56 (limit 1.2)
=========================================  ===============  ================

The flat checks on the linked chip are given in the following table.

=========================================  ===============  =================
Figure                                     Kit rules        Raised rules
=========================================  ===============  =================
flat setup, slow, func / shift             +0.524 / +3.283  +0.378 / +3.374
flat hold, fast, func and shift            +0.084           +0.100
cclk insertion, top max / slice max        2.862 / 3.000    3.178 / 3.277
cclk / bclk skew                           0.469 / 0.158    0.274 / 0.078
rclk / sck skew                            0.100 / 0.193    0.120 / 0.155
exchange register insertion (limit 2.75)   2.280            2.651
clock slew, slow, cclk / rclk              0.276 / 0.368    0.316 / 0.400
clock slew at ``u_pad_spi_sck/p2c``, slow  0.362            0.522 (limit 0.5)
=========================================  ===============  =================

Every slack stays positive. Hold at the fast corner, which sets the margin,
improves, because the data paths gain more delay than the clock paths that
capture them. In the slice the worst hold endpoint of release 1.3 is a scan
input (``u_capture.raw_low[13]``), and its SRAM inputs have more margin.

Two slews fail at the slow corner, both at a pad's core output that drives
a long net alone:

- ``u_pad_scan_en/p2c`` drives four buffers across 2.8 mm of the top, with
  0.42 pF of wire on the kit's rules and 0.58 pF on the raised ones. Its
  slew rises from 1.15 to 1.56 ns against the pad's 1.2 ns (sign-off's
  electrical check).
- ``u_pad_spi_sck/p2c`` drives the first net of the SPI clock. Its slew
  rises from 0.362 to 0.522 ns against the SDC's 0.5 ns
  (``make check-clock-slew``).

Both had little margin in release 1.3. The proposed fix is a buffer placed
next to each of the two pads, taking the long wire off the pad's core
output, in the top's layout. Neither constraints nor limits change. The
exchange registers now reach 2.651 ns of their 2.75 ns insertion limit.

4  Pad Nets of the Top
======================

Both failing nets are now driven by a cell beside the pad, so the pad's
core output sees a short net. The constraints and limits are unchanged.

- The scan enable tree ends in one ``sg13g2_buf_16``
  (``scan_enable_root_buffer``) in the row nearest the ``scan_en`` pad. It
  drives the 2.8 mm wire to the four top-level buffers of the tree, and the
  pad drives only the wire up to that row.
- The falling-edge registers' inverter on the SCK pad's net is placed
  beside the pad, together with the rising tree's root buffer, once the
  inverter is back on the pad's net after the tree is built. The inverter is
  sized up to ``sg13g2_inv_8``, because it now drives the wire to its own
  tree's root. It stays ahead of the tree, so the falling-edge registers
  keep their early clock.

The top was rebuilt from synthesis with the slice's views of section 3, and
sign-off's timing group was run on it with the raised rules. Every item of
that group passes. The figures before and after the change are given in the
following table (slow corner unless noted, slacks in ns).

===============================================  ===============  ===============
Figure                                           Release 1.3      Rebuilt
===============================================  ===============  ===============
slew at ``u_pad_scan_en/p2c`` (limit 1.2)        1.564            0.302
clock slew at ``u_pad_spi_sck/p2c`` (limit 0.5)  0.522            0.244
worst other input pad slew (limit 1.2)           0.509            0.575
setup, func / shift                              +0.377 / +3.375  +0.628 / +3.034
hold, fast, func and shift                       +0.134           +0.113
removal, shift, fast (``spi_csn``)               +0.633           +0.276
recovery, func                                   +2.568           +1.140
clock latency (cclk mean)                        3.073            3.047
clock skew / port skew                           0.543 / 0.137    0.522 / 0.130
SCK insertion, registers of the SCK tree         1.403 to 1.557   1.167 to 1.243
exchange register insertion (limit 2.75)         2.651            2.362
===============================================  ===============  ===============

The worst other input pad is ``u_pad_scan_in_2`` before and
``u_pad_east_in_3`` after, both far below the limit, and no clock pad's net
comes within 10% of the clock slew limit (``u_pad_cclk/p2c`` at 0.317 ns is
the highest). The flat clock check now counts a skew of 0.265 ns in the SCK
domain against 0.155 ns before. Its latest register is ``frame_clean``, which
spi_csn clocks at 1.432 ns, while the SCK tree itself now spreads over
0.076 ns. The worst clock slew left in the top is 0.430 ns at
``u_pad_ro_clk/c2p``, a core-driven output pad of rclk.

5  Drawn Fill as Ground
=======================

The extractor reads the special wires of the supply nets as well as the
wires of signal nets, and takes those of a ground net as grounded metal
beside, above and below a signal wire. Each fill shape of a level is
therefore made a special wire of ``VSS`` (``scripts/fill_ground.tcl``) in a
copy of sign-off's database that serves extraction only. ``make fill-case``
and ``make fill-comparison`` run the steps below with OpenROAD on one thread,
as sign-off extracts, and ``make fill-selftest`` shows each step refusing a
bad input.

5.1  One Wire
-------------

A Metal3 wire 100 µm long and 0.2 µm wide was drawn alone, with fill 5 µm
tall at 0.6 µm from both edges, with fill covering it on Metal4 or on
Metal2, and with all three. Each case was extracted with the kit's nominal
rules after its fill was made ground. The expected figure is twice the row
of the kit's table for the case's context (once for each edge), read at the
fill's distance between rows, or at the last row where no shape stands
beside the wire. The results are given in the following table, in fF.

=========================  ======================  ========  =========
Case                       Table, distance         Expected  Extracted
=========================  ======================  ========  =========
No fill                    OVER 0                  7.805     7.821
Fill beside                OVER 0, 0.6 µm          13.647    13.649
Fill above                 UNDER 4                 11.360    11.383
Fill below                 OVER 2                  9.734     9.753
Fill beside, above, below  OVER 2 UNDER 4, 0.6 µm  17.237    17.266
No fill, raised rules      OVER 0                  17.375    17.410
=========================  ======================  ========  =========

Every figure is within 0.2% of its table, and the check allows 2%. The last
filled case, extracted with its shapes left as fill, gives 7.821 fF like the
wire alone, and the check refuses it.

5.2  Both Levels
----------------

Release 1.4's layouts of run 011, built from commit 6c5157c, were extracted
three ways from sign-off's database: with the kit's nominal rules and the
fill unread (kit), with the kit's nominal rules and the fill as ground
(drawn), and with ``fill_rcx_nom.rules`` (bound). The slice holds 107,143
fill shapes and the top 556,727. The bound's extraction is identical to
sign-off's typical SPEF of run 011 apart from its date. Each net's figure
is its total capacitance in the SPEF (ground and coupling), and the ratios
of the worst net are taken over every net of the group. The totals of each
level are given in the following table.

============  ======  ======  ======  ======  =========  ===========  =========  ===========
Level         Nets    Kit     Drawn   Bound   Drawn/kit  Bound/drawn  Worst      Worst
                      (pF)    (pF)    (pF)                            drawn/kit  drawn/bound
============  ======  ======  ======  ======  =========  ===========  =========  ===========
nagara_slice  16,392  213.73  237.55  278.21  1.111      1.171        1.875      0.990
nagara_top    11,103  188.65  212.90  243.90  1.129      1.146        1.938      0.997
============  ======  ======  ======  ======  =========  ===========  =========  ===========

Nets of both levels are grouped by the layer that carries most of their
length, and by routed length, in the following table.

===============  ======  =========  ===========  =========  ===========  ============
Group            Nets    Drawn/kit  Bound/drawn  Worst      Worst        Share
                                                 drawn/kit  drawn/bound  needed
===============  ======  =========  ===========  =========  ===========  ============
Metal1           976     1.071      1.117        1.538      0.988        0.704
Metal2           11,182  1.097      1.226        1.779      0.977        0.775
Metal3           12,480  1.127      1.154        1.938      0.990        0.840
Metal4           1,297   1.193      1.179        1.875      0.976        0.778
Metal5           1,550   1.105      1.124        1.618      0.997        0.741
TopMetal1        10      1.369      1.287        1.751      0.795        0.625
under 20 µm      8,752   1.063      1.210        1.701      0.990        0.737
20 to 100 µm     11,883  1.086      1.191        1.895      0.986        0.840
100 to 500 µm    5,894   1.126      1.164        1.938      0.997        0.781
500 µm and over  966     1.141      1.125        1.899      0.988        0.775
===============  ======  =========  ===========  =========  ===========  ============

The share needed is the largest part of the bound's raise over the kit that
the drawn fill takes up on a net of the group. The per-net figures and the
full summary are written to ``build/fill_compare``.

5.3  Findings
-------------

The bound lies at or above the drawn fill on every one of the 27,495 nets.
Its closest net is ``net3039`` of the top, with 37.61 fF drawn and 37.73 fF
bound. In total the bound stands 17.1% above the drawn fill in the slice and
14.6% in the top. The drawn fill raises single nets far more than the
totals suggest. The top's ``net4479`` (105 µm of Metal3) goes from 8.31 to
16.11 fF, against 18.30 fF on the bound.

A tighter upper end can only take part of the raise away. The drawn fill
takes up 0.840 of the raise on the top's worst nets (``_00226_`` and its
neighbours, 31 µm of Metal3) and 0.748 in the slice. Rules with 0.85 of the
raise (``scripts/fill_rcx_share.py``, ``FILL_SHARE``) were extracted as well
and lie at or above the drawn fill on every net, as the following table
shows.

============  ==========  ==========  ============
Level         Bound (pF)  0.85 (pF)   Worst
                                      drawn/0.85
============  ==========  ==========  ============
nagara_slice  278.21      268.54      0.992
nagara_top    243.90      235.61      0.999
============  ==========  ==========  ============

That saves 3.4% to 3.5% of the wire capacitance. The share is taken from
these two layouts, whereas the bound follows from the fill rules alone, so
the bound stays in sign-off. Note also that the fill is extracted here as
grounded, while the drawn fill floats, so the drawn figures are themselves
an upper end.


5.4  Release 1.5
----------------

The comparison ran again on the layouts of run 012 (release 1.5, built from
commit 3ebd042). The bound lies at or above the drawn fill on all 27,134
nets, 17.1% above it in total in the slice and 15.4% in the top. The top's
``net2860`` (201.6 µm of Metal3) needs 0.871 of the raise, so the 0.85
candidate of section 5.3 lies below the drawn fill there, which confirms
that no tighter upper end can be taken from one layout's figures.

6  Both Ends on Release 1.4
===========================

Release 1.4's layouts (run 011) were extracted at the five corners of section
2.5 by sign-off's timing group, and the flat checks were run on those
parasitics. The func and shift modes give the same hold figures. Slacks are
in ns.

Hold in each reading is given in the following table.

=======================  ===============  ==================================  ==========  ==========
Reading                  SRAM inputs      SRAM pin                            Elsewhere   Failing
=======================  ===============  ==================================  ==========  ==========
slow, upper              +0.361           ``u_ram_odd`` ``A_DIN[28]``         +0.281      0
slow, lower              +0.349           ``u_ram_odd`` ``A_DIN[28]``         +0.317      0
slow, mixed              -0.081           ``u_ram_even`` ``A_DIN[29]``        -0.209      9
fast, upper              +0.152           ``u_ram_odd`` ``A_DIN[28]``         +0.100      0
fast, lower              +0.095           ``u_ram_odd`` ``B_ADDR[1]``         -0.068      3
fast, mixed              -0.049           ``u_ram_even`` ``A_DIN[29]``        -0.256      62
=======================  ===============  ==================================  ==========  ==========

The SRAM pins are those of the event buffer in the top. The lower end fails
on the three BCLK to CCLK crossings ``u_edge_exchange.east_in_pad[0]`` to
``east_in_row[0]`` and its neighbors, as sign-off's own lower-end corner does.
Every failing endpoint of the mixed readings is launched and captured in the
top: 52 flops and 10 SRAM inputs at the fast corner, 5 flops and 4 SRAM
inputs at the slow one. No path between a slice and the top, and none inside a
slice, fails in any reading. With each database at one end throughout, the
top at the lower end and the slices at the upper end give -0.068 ns, and the
reverse gives +0.084 ns. The mixed reading is thus the stricter one, because
it also puts the launch and capture branches of one database at opposite
ends.

Setup at the slow corner is +0.168 ns at the upper end (``west_out[0]``) and
+0.097 ns in the mixed reading (``u_slice_1/u_seed_carry.first_seed``), which
is shown but not judged.

The clock tree at both ends of the slow corner is given in the following
table.

==========================================  ===============  ===============
Figure                                      Upper end        Lower end
==========================================  ===============  ===============
cclk, top flops                             3.183 to 3.409   2.489 to 2.949
cclk, slice flops                           3.223 to 3.374   2.831 to 3.026
cclk window for the top flops               2.774 to 3.500   2.426 to 3.500
skew, cclk / bclk                           0.225 / 0.165    0.537 / 0.195
skew, rclk / spi_sck                        0.155 / 0.555    0.106 / 0.501
exchange output registers (limit 2.75)      2.855            2.308
worst clock slew, slow, cclk / rclk         0.367 / 0.443    0.320 / 0.393
==========================================  ===============  ===============

The exchange output registers miss their limit at the upper end only, as in
run 011. At the lower end the top's tree loses more delay than the slices',
so CCLK skew rises to 0.537 ns and the earliest top flop stands 0.063 ns
inside its window. Clock slew passes at all five corners.
