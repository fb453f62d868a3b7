.. ============================================================================
.. index.rst : table of layout and sign-off runs
.. ============================================================================

#####################
Nagara-SRC Runs
#####################

Each run that decided something has a record in this folder. The table
gives the furthest stage that each reached, slow-corner setup WNS and TNS,
fast-corner hold slack, global-route overflow, DRC count and cell area.
A dot marks a figure that the run did not produce. ``runs/signoff.csv``
holds the figures of the last recorded sign-off run of each level, which
sign-off's ``record`` check compares.

=====  ===========  ============  ==========  =========  =========  ========  =====  ============
Run    Level        Stage         WNS (ns)    TNS (ns)   Hold (ns)  Overflow  DRC    Area (um2)
=====  ===========  ============  ==========  =========  =========  ========  =====  ============
001    slice        synthesis     +0.06       0          .          .         .      .
002    top          synthesis     .           .          .          .         .      .
003    slice        sign-off      0           0          +0.070     0         0      331,556
004    top          final         0           0          +0.146     0         0      180,074
005    top          sign-off      0           0          +0.104     0         0      188,144
006    both         testbench     .           .          .          .         .      .
007    slice        sign-off      0           0          +0.059     826       0      337,315
007    top          sign-off      0           0          +0.102     0         0      183,536
008    slice        sign-off      0           0          +0.059     826       0      337,315
008    top          sign-off      0           0          +0.102     0         0      183,536
008    top, ECO     sign-off      0           0          +0.102     .         0      183,576
009    slice        sign-off      0           0          +0.057     850       0      337,132
009    top          sign-off      0           0          +0.097     0         0      199,312
009    slice, ECO   sign-off      0           0          +0.057     .         0      337,132
009    top, ECO     sign-off      0           0          +0.097     .         0      199,312
009    top, slice   sign-off      0           0          +0.097     .         0      199,312
010    slice        sign-off      0           0          +0.084     909       0      309,341
010    top          sign-off      0           0          +0.092     0         0      201,395
010    slice, ECO   sign-off      0           0          +0.084     .         0      309,341
010    top, ECO     sign-off      0           0          +0.092     .         0      201,395
010    top, slice   sign-off      0           0          +0.092     .         0      201,395
011    slice        sign-off      0           0          +0.097     909       0      309,341
011    top          sign-off      0           0          +0.128     0         0      206,397
011    chip         density       .           .          .          .         8      .
011    slice, ECO   sign-off      0           0          +0.097     .         0      309,341
011    top, ECO     sign-off      0           0          +0.128     .         0      206,397
011    top, slice   sign-off      0           0          +0.128     .         0      206,397
012    slice        sign-off      0           0          +0.084     909       0      309,341
012    top          sign-off      0           0          +0.139     0         0      203,616
012    chip         density       .           .          .          .         8      .
012    slice, ECO   sign-off      0           0          +0.084     .         0      309,341
012    top, ECO     sign-off      0           0          +0.139     .         0      203,616
012    top, slice   sign-off      0           0          +0.139     .         0      203,616
013    top, cmd     sign-off      0           0          +0.139     .         0      203,616
013    top, slice   failed        .           .          .          .         .      .
014    slice        sign-off      0           0          +0.084     909       0      309,341
014    top          sign-off      0           0          +0.139     0         0      203,616
014    chip         density       .           .          .          .         8      .
014    slice, ECO   sign-off      0           0          +0.084     .         0      309,341
014    top, ECO     sign-off      0           0          +0.139     .         0      203,616
014    top, cmd     sign-off      0           0          +0.139     .         0      203,616
014    chip, cmd    density       .           .          .          .         8      .
014    top, slice   sign-off      0           0          +0.139     .         0      203,616
015    both chips   stopped       .           .          .          .         .      .
016    slice        sign-off      0           0          +0.084     909       0      309,341
016    top          sign-off      0           0          +0.139     0         0      203,616
016    chip         density       .           .          .          .         8      .
016    long slice   sign-off      0           0          +0.082     .         0      313,028
016    long chip    density       .           .          .          .         11     .
017    long slice   sign-off      0           0          +0.082     .         0      313,028
017    long top     sign-off      0           0          +0.141     0         0      208,297
017    long chip    density       .           .          .          .         8      .
018    slice        sign-off      0           0          +0.084     909       0      309,341
018    top          sign-off      0           0          +0.113     0         0      199,742
018    chip         density       .           .          .          .         8      .
018    slice, ECO   sign-off      0           0          +0.084     .         0      309,341
018    top, ECO     sign-off      0           0          +0.113     .         0      199,742
018    top, slice   sign-off      0           0          +0.113     .         0      199,742
018    long slice   sign-off      0           0          +0.082     .         0      313,028
018    long top     sign-off      0           0          +0.137     0         0      204,405
018    long chip    density       .           .          .          .         8      .
=====  ===========  ============  ==========  =========  =========  ========  =====  ============

Run 001 is the synthesis estimate of the finder setting that was built (4). Run
002 is the crossing search that found the reset bypass fault. Runs 003 and 004
are the first full passes of the slice and the chip, and run 005 the chip's
whole sign-off runs, of which the third passed. Run 006 is the record of the
mutant survivors and the tests that answered them; the chip's area is its own
standard cells, without the slices and SRAMs. Run 007 is the closure at the
201-row outline, both levels rebuilt and signed off by one ``make signoff``.
Its slice overflow is the global router's count against the capacity that the
layer adjustments leave; every edge over it still had free tracks, and detailed
routing ended with no violation. Run 008 is release 1.1: the same two levels
rebuilt by one ``make signoff``, and the ECO of the routed top that puts the
SPI frame guard on chain 7; the ECO rerouted only the nets that it touched, and
its incremental global route reports no overflow figure. Run 009 is release
1.2: both levels laid out again with spare cell groups and judged by one ``make
signoff``, with the metal-only tests of the ECO stages (a spare buffer spliced
into a net of the slice and of the top, and the released top on the slice
test's views), each judged by its own sign-off run. The ECO tests reroute only
the nets that they touch, and their areas are those of the levels that they
start from. Run 010 is release 1.3: the register banks of both levels gated,
the slice shortened to 193 rows, both levels judged by one ``make signoff``
with the same three ECO tests; the top's run on the slice test's views ended
open on its frozen check, which sign-off cannot judge for a top that its stage
leaves unchanged, and an own comparison of the two DEFs passed in its place.
Run 011 is release 1.4: bond pads, the seal ring and fill on both levels,
judged by one ``make signoff`` on parasitics raised for the fill, with the
chip's density rules in a run of their own; its eight density items, each half
over an empty AFE, stand open. Its ECO tests and two own checks failed on
faults of the ECO stage and the checks, which were fixed and run again on the
same build. Run 012 is release
1.5: sign-off at five corners, the lower end of the fill's range beside the
upper, the BCLK trunk and the top's hold repaired on both ends read together,
judged by one ``make signoff`` that passed as it stood. From run 012 the hold
column gives the worst of all five corners, which is the lower end's fast
corner in the slice. Run 013 is the first release run of 1.6, the
fast command ``011`` made a BCR and an ECR on release 1.5's routed top in
Metal1 to Metal3: it failed because the slice test's stage ran again after
its sign-off; its command change and the failed run on the slice test's
views are listed. Run 014 is release
1.6, judged by one ``make signoff`` that passed as it stood; its layouts are
release 1.5's, held to their fingerprint, and the command change and the
changed chip's density run have rows of their own. Run 015 was the first
release run of 2.0, stopped because the long-latency chip's density run had
no pending rows. Run 016 signed off release 1.6's chip again from bf6d455
and found the edge ring's abutted banks breaking three well rules in the
derivative; its ECO tests passed as in run 014 and have no rows here. Run
017 signed off the derivative, Nagara-SRC-L, from 88831ff. Run 018 is release 2.0: both chips with
the three mends of the top from 1725ff8, the released top laid out again
from the RTL on release 1.5's slice; its first attempt, from 42d9fad, failed
the released top's clock insertion in the own checks, and the derivative's
levels were judged in release mode against that attempt's figures.
