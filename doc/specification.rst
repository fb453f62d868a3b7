.. ============================================================================
.. specification.rst : Nagara-SRC design specification
.. ============================================================================

########################
Nagara-SRC Specification
########################

Nagara-SRC is a 256-strip binary readout chip for silicon strip sensors, built
in IHP SG13G2. Each strip has a high-threshold and a low-threshold comparator in
the analog front end (AFE). Every bunch crossing (40.08 MHz) the chip stores
both hit maps in latency rings. On a level-0 accept it reads a window of three
crossings, finds the clusters of adjacent low-threshold hits that hold a
high-threshold seed, and sends them in an event record over a four-bit link.

Ten chips sit edge to edge on a tracker hybrid. Each chip trades the hits of its
two outermost strips with both neighbor chips every crossing, so that a cluster
that crosses a chip edge is reported by one chip only.

The ports, registers, word formats and the outcome of every collision of
requests are given in Nagara-SRC Interface. Pads, supplies and the hand-off
views are described in Nagara-SRC Integration Notes. Nagara-SRC-L, a
derivative for a level-0 latency of up to about 25 µs, is described in
section 18.


1  Organization
===============

1.1  Levels
-----------

The chip is built in two levels. The slice is hardened once and placed four
times. The top holds the slices, the four AFE black boxes, the pad ring and the
units shared by the whole chip. The levels are listed in the following table.

=============  ================  ================================  ===============
Level          Module            Instances                         Cell estimate
=============  ================  ================================  ===============
slice          ``nagara_slice``  ``u_slice_0`` to ``u_slice_3``    16,000
top            ``nagara_top``    1                                 10,000
black box      ``nagara_afe``    ``u_afe_0`` to ``u_afe_3``        none
=============  ================  ================================  ===============

Slice ``k`` holds chip strips ``64k`` to ``64k+63``, and its local strip ``j``
is chip strip ``64k + j``. AFE ``k`` lies directly north of slice ``k``.
The levels of Nagara-SRC-L are given in section 18.1.

1.2  Slice units
----------------

The slice units are listed below in the order in which data flows through them.
All run on CCLK.

====================  ==========================================================
Unit                  Function
====================  ==========================================================
``hit_capture``       registers the 128 AFE hit bits once per crossing and
                      applies the high and low masks
``latency_ring``      two 512 x 64 single-port SRAMs, one write slot and two
                      read slots per crossing
``window_buffer``     two three-row windows used in turn, each with two
                      neighbor strips on either side, and the free flag
``seed_carry``        decides the seed of runs that cross a slice edge, with
                      its neighbors
``cluster_finder``    finds ``CLUSTERS_PER_CYCLE`` clusters per cycle (4, range
                      1 to 4, section 12.5)
``cluster_fifo``      32 entries of cluster words and end-of-event markers
``slice_registers``   masks, AFE threshold codes and slice status
====================  ==========================================================

1.3  Top units
--------------

The top units are listed below.

====================  ===========  ===========================================
Unit                  Clock        Function
====================  ===========  ===========================================
``clock_reset``       all          reset synchronizers, reset trees and the
                                   one-domain reset sequence
``trigger_decoder``   BCLK         accept and command decoding, crossing
                                   count, BCID and L0ID
``ring_sequencer``    CCLK         slot schedule, ring row count, header
                                   queue and window schedule
``edge_exchange``     BCLK, CCLK   exchange pad registers, 512 x 16 edge
                                   ring, neighbor window bits of slices 0
                                   and 3
``event_builder``     CCLK         reads the slice FIFOs in order, joins
                                   parts of runs at slice edges, packs words
``event_buffer``      CCLK, RCLK   1,024-word event FIFO in two 512 x 32
                                   two-port SRAMs, pointer handshakes
``readout_link``      RCLK         nibble serializer, idle words, forwarded
                                   clock
``spi_port``          SCK          SPI mode 0 slave and its handshake into
                                   CCLK
``config_registers``  CCLK         chip registers, reset bits and the
                                   configuration bus to the slices
====================  ===========  ===========================================

1.4  Memories
-------------

All eleven memories are SRAM macros of the PDK, each behind a wrapper that ties
the delay inputs high and the BIST inputs inactive. Read data is captured by a
register placed at the macro's output pins with no logic in between, and the
macro's clock pin is not later than that register's (section 11.2).

===============  ======================================  =====  ================  =====================
Memory           Macro                                   Count  Size (µm)         Clock
===============  ======================================  =====  ================  =====================
latency ring     ``RM_IHPSG13_1P_512x64_c2_bm_bist``     8      784.48 x 191.34   CCLK
edge ring        ``RM_IHPSG13_1P_512x16_c2_bm_bist``     1      236.8 x 191.34    CCLK
event buffer     ``RM_IHPSG13_2P_512x32_c2_bm_bist``     2      685.49 x 219.77   CCLK write, RCLK read
===============  ======================================  =====  ================  =====================

The two latency rings of a slice are split by strip half. The west ring holds
strips 0 to 31 and the east ring strips 32 to 63, each strip's high and low bits
side by side, so that every strip's two bits run straight south from the AFE pin
to the SRAM pin. Thirty-two strips span 800 µm and one ring is 784.48 µm wide.
Nagara-SRC-L holds twelve memories, listed in section 18.2.


2  Clocks and Crossing Phase
============================

2.1  Clocks
-----------

Every clock enters through a pad. The constraint files name each clock after its
port. The clocks are listed in the following table.

=========  ===========  ===========  ==========================================
Clock      Port         Period       Relation
=========  ===========  ===========  ==========================================
CCLK       ``cclk``     8.316 ns     core clock, three cycles per crossing
BCLK       ``bclk``     24.948 ns    synchronous to CCLK at 3:1, rising edges
                                     within 0.5 ns of a CCLK rising edge
RCLK       ``rclk``     12.475 ns    asynchronous
SCK        ``spi_sck``  50 ns min.   asynchronous, toggles only within frames
forwarded  ``ro_clk``   RCLK         inverted RCLK, sent with ``ro_data``
=========  ===========  ===========  ==========================================

Paths between BCLK and CCLK are timed as synchronous, with the 0.5 ns alignment
added to the uncertainty in both directions. RCLK and SCK cross only through
synchronizers and held words, bounded by a maximum delay.

2.2  Slots
----------

Each crossing is three CCLK cycles, called slots 0, 1 and 2. Slot 0 is the CCLK
cycle that begins at a BCLK rising edge. Slot 0 carries the ring write and the
sampling strobe of every crossing, and slots 1 and 2 carry window reads.

BCLK keeps a free-running 9-bit crossing count on its pad reset tree. The ring
sequencer samples that count in CCLK every cycle. It sees the count change in
slot 1 and takes slot and crossing from that cycle, so both are derived again
in every crossing. The ring row of crossing ``t`` is ``t mod 512``, taken from
the same count. In Nagara-SRC-L the count has 10 bits and the row is
``t mod 1024`` (section 18.4).

2.3  Clock stop
---------------

The hybrid controller may stop CCLK and BCLK and restart them later, and may
stop RCLK and SCK on their own. CCLK and BCLK stop and restart together, and
every BCLK rising edge falls on a CCLK rising edge before and after the stop.
The stop may fall in any of the three slots. Crossings are counted in BCLK
cycles, so a stopped interval contains no crossing, and BCID, the ring rows and
the latency ``L`` count only crossings that were clocked.

When the restart continues the slot count, so that the first CCLK edges after
it begin the slots that would have followed, nothing is lost. The restart may
instead begin a crossing in another slot, which leaves one crossing around the
stop with fewer or more than three CCLK cycles. The ring sequencer then finds
the BCLK count changing in a cycle other than the one it predicted, and takes
slot and crossing from BCLK again within one cycle. The rows of the crossings
around such a restart may have been sampled or written in the wrong slot. Let
``s`` be the first crossing begun after the restart. Windows whose oldest row,
taken with the latency in force when the accept arrives, lies in crossings
``s-6`` to ``s+2`` are sent header-only with flag bit 0 (section 4.5). Each
restart in another slot keeps its zone for 500 crossings, and a restart in
another slot within the zone of the one before marks every row written before
it as not written. Nagara-SRC-L keeps the zone for 1,012 crossings (section
18.4).

While CCLK is stopped, RCLK goes on sending the complete events already in the
event buffer, unless an RCLK reset is under way (section 8.3), and the pointer
handshakes wait in their held state (section 6.3).
An SPI request made during the stop waits for CCLK, and later frames are
refused with the busy bit (section 7).

2.4  Modes
----------

The chip has two modes. In ``func`` the clocks run at the periods above with
``test_mode`` low. In ``shift`` every clock pad runs at 50 ns, ``test_mode``
and ``scan_en`` are high, and the scan chains shift (section 13). There is no
capture mode in the sign-off set.


3  Hit Path and Latency Rings
=============================

3.1  Sampling
-------------

The ring sequencer raises its sample strobe in slot 0 of every crossing. Each
slice registers it and uses it as the enable of its AFE clock gate, so
``afe_clk`` pulses once per crossing, rising at the CCLK edge that begins
slot 2. The AFE latches its comparators on that edge and holds the hit bits
until its next pulse. The slice captures them at the end of slot 2, and the
masked row is loaded in slot 1 of the next crossing.

3.2  Ring write
---------------

The write command for the masked row of crossing ``t`` goes out in slot 0 of
crossing ``t+2``, to row ``t mod 512`` of both latency rings. Row ``r``
therefore always holds crossing ``r`` (mod 512), and a ring of 512 rows spans
512 x 24.948 ns = 12.77 µs. The rings of Nagara-SRC-L span 25.55 µs
(section 18.3).

3.3  Edge exchange
------------------

Slice 0 and slice 3 publish the masked hits of their two outermost strips once
per crossing, as a nibble. The top registers the nibbles in BCLK and drives them
to the neighbor chips on ``west_out`` and ``east_out`` with no logic between
register and pad. The nibbles that the neighbors send arrive on ``west_in`` and
``east_in`` and are registered at the pad in BCLK.

The edge ring row of crossing ``t`` holds the neighbors' nibbles of that
crossing, ``east_in`` in bits 11:8 and ``west_in`` in bits 3:0, and is written
in slot 0 of crossing ``t+4``, at row ``t mod 512``. Bits 15:12 and 7:4 are
written as zero. They would hold the chip's own ``east_out`` and ``west_out``,
which are already in the slice rings and which no window reads from the edge
ring, so no logic is spent on them. Both chips of a pair follow the same
schedule, so a neighbor's nibble of crossing ``t`` lands at row ``t`` and a
strip's own hit and both neighbors' edge hits are in the rings within 4
crossings, one less than the specification's limit of 5.

3.4  Latency
------------

The level-0 latency ``L`` is programmable from 8 to 480 crossings, and in
Nagara-SRC-L from 8 to 992 (section 18.3). An accept
in crossing ``a`` selects rows ``a-L-1``, ``a-L`` and ``a-L+1``. At ``L = 8``
the newest of them, ``a-7``, is in the edge ring from crossing ``a-3``, so no
window row is read before it is written.


4  Trigger and Window Scheduling
================================

4.1  Accepts and commands
-------------------------

The trigger decoder registers ``trig_l0a`` and ``trig_cmd`` at the pad in BCLK.
An accept in crossing ``a`` takes the crossing number ``a``, the L0ID and the
BCID and passes them to the ring sequencer. L0ID counts every accept that
reaches the decoder, including those that are later lost, so a gap in the L0ID
sequence of the records shows lost accepts. The command formats are given in Nagara-SRC
Interface, section 4.

4.2  Header queue
-----------------

Every accept gets an entry in a 16-entry header queue in the ring sequencer,
holding its L0ID, BCID, crossing and flags. The oldest 8 entries may also wait
for a window read. An entry leaves the queue when the event builder takes it,
which for an entry with a window happens once its window read has started.

The three flags mark an event that is sent as a header only, with no window
read and no clusters. Any flag set makes the event header-only. The flags are
listed in the following table.

====  ==================  ==================================================
Bit   Name                Set when
====  ==================  ==================================================
2     expired             the oldest window row would be overwritten before
                          the window read could end (section 4.4)
1     window queue full   the accept arrived while 8 entries waited for a
                          window
0     not written         the oldest window row has not been written since
                          the CCLK core reset (section 4.5)
====  ==================  ==================================================

An accept that finds all 16 entries occupied is lost. A 3-bit count of lost
accepts, saturating at 7, is placed in the header of the next accept that gets
an entry, and then cleared. Every accept therefore appears either in the L0ID
sequence of the records or in a lost count.

4.3  Window start
-----------------

A window is read in three consecutive read slots, rows ``a-L-1``, ``a-L`` and
``a-L+1`` in that order, into one of the two window buffers of each slice. The
buffers are used in turn, starting with buffer 0 after the core reset. Each
slice raises ``win_free`` when the buffer that the next window will use is free
again.

The sequencer starts a window only when all four ``win_free`` flags are high,
and its first read comes 13 CCLK cycles after the last read of the previous
window, or later while a ``win_free`` flag is low. The gap lets ``win_free``
settle after the last read, and it keeps the neighbor window bits stable while
the slices sample them and ripple the seed carry (section 5.3). With no window
waiting and every slice free, the window of an accept in crossing ``a`` starts
in slot 1 of crossing ``a + 3``.

4.4  Expiry
-----------

A window reads its oldest row ``a-L-1`` first, in the crossing ``c`` in which
it starts, and its other two rows by crossing ``c+1``. The write of crossing
``a-L+511`` overwrites row ``a-L-1`` from slot 0 of crossing ``a-L+513``
(section 3.2), and each newer row of the window is overwritten one crossing
after the row before it. The edge ring writes each row two crossings after the
slice rings. A window therefore reads only its own rows if
``c - a <= 512 - L``.

The sequencer keeps two crossings of margin on that bound. The age of the
entry at the head of the window queue is compared in a register, so an entry
expires at the start of slot 1 of crossing ``a+510-L``. A window starts only
in slot 0 or slot 1, because slot 2 carries the ring write, and a head that is
freed in slot 2 starts in slot 0 of the next crossing. A head is freed in the
cycle in which the queue and the slices would let its window start (section
4.3). With the head freed in crossing ``f``, the window is read as given in
the following table.

============  ==============  ======================
Head freed    Window starts   Window read if
============  ==============  ======================
slot 0 of f   slot 0 of f     ``f - a <= 510 - L``
slot 1 of f   slot 1 of f     ``f - a <= 509 - L``
slot 2 of f   slot 0 of f+1   ``f - a <= 509 - L``
============  ==============  ======================

An entry that expires is retired whether or not the slices are free, and its
event is sent header-only with flag bit 2. An entry at the head of the window
queue is retired in slot 1 of crossing ``a+510-L``. One that reaches the head
later is retired as soon as it does. At ``L = 480`` an entry may wait 29
crossings for its window, or 30 when its head is freed in slot 0. The bounds
of Nagara-SRC-L are given in section 18.4.

4.5  Rows not written since reset
---------------------------------

The ring sequencer counts the crossings whose edge ring row has been written
since the CCLK core reset with the slot known all the way through the pipeline,
saturating at 512. The first row counted is that of the fourth crossing after
the one in which ``rst_n`` rises, and after a core reset through
``reset_control`` that of the ninth or tenth crossing after the one in which
the frame's ``spi_csn`` rises. Each accept is checked when it enters the queue.
If its oldest window row lies further back than the count, the window would
read rows from before the reset, and the event is sent header-only with flag
bit 0. The same flag marks windows near a restart in another slot (section
2.3). In Nagara-SRC-L the count saturates at 1,024 (section 18.4).


5  Clusters
===========

5.1  Runs and seeds
-------------------

For each strip, after masking, ``L`` is the OR of its low-threshold bits over
the three window rows and ``H`` the OR of its high-threshold bits. A run is a
maximal set of adjacent strips with ``L = 1``. A strip with ``H = 1`` inside the
run is a seed. A run is reported when it holds a seed or when it is open-ended
at a chip edge (section 5.2).

5.2  Chip edges
---------------

Strips are numbered chip-wide from 0 to 255. The west neighbor's two visible
strips are numbered -1 (adjacent) and -2, and the east neighbor's 256
(adjacent) and 257. A run belongs to the chip that holds its first strip, and
the rules at the two edges follow from that.

A run whose first strip lies in 0 to 255 belongs to this chip. Its visible part
may reach strips 256 and 257. It is reported when a seed is seen in its visible
strips, or when it covers strip 257, because its seed may then lie beyond the
view.

A run that starts at -1 or -2 belongs to the west neighbor, which reports it in
its strips up to its 257 (this chip's strip 1). This chip sends nothing of it
in strips 0 and 1. If the run also covers strip 2, this chip reports the part
from strip 2 on. That part is reported when a seed is seen anywhere in the
visible run, strips -2 and -1 included, or when the run covers strip -2, since
the seed may then lie beyond the view. A run that starts at 256 or 257 belongs
to the east neighbor and is not reported.

A word whose part may lack a seed is sent without the seed test, with bits 3:1
showing the seeds that it does hold. The receiver of the hybrid's data joins the
words of a run across chips by their continuation bits and drops a joined run
that holds no seed.

5.3  Slice parts and seed carry
-------------------------------

Each slice reports the part of every reported run that lies in its own 64
strips. Slice 3 also covers strips 256 and 257, and slice 0 applies the
west-edge rule of section 5.2. Whether a run that crosses a slice edge holds a
seed is decided over the whole run. Each slice passes a seed-carry bit to both
neighbors with its window edge bits, and the carry ripples across all four
slices in a fixed number of cycles before the finders start, the same in every
slice. At the chip edges the top drives the carry inputs of slices 0 and 3 low
and their window edge bits from the edge ring.

5.4  Cluster words
------------------

A slice splits each part into words of at most 16 strips, counted from the
part's first strip. The word format is given in Nagara-SRC Interface,
section 6.2. Every word but the last of a part has its continuation bit set.
The last word of a part has it set only when the run goes on past the slice's
last strip (strip 257 for slice 3).

Near the east chip edge a split never starts a word at strip 256 or 257,
because the 8-bit first-strip field cannot hold them. Where the 16-strip
count would start a word there, the word before ends at strip 254 and the last
word starts at strip 255. For example a run over strips 240 to 257 is sent as
240 to 254 and 255 to 257.

A word that ends at strip 257 always has its continuation bit set, since the
run may go on beyond the view. The east neighbor sends any such rest from its
strip 2 on. Words leave a slice
in ascending strip order, and a marker entry ends the slice's part of the event.

5.5  Joins at slice edges
-------------------------

The event builder reads one event from each slice FIFO, slice 0 first. Where
slice ``k``'s last word has its continuation bit set and ends at strip
``64k+63``, slice ``k+1``'s first word starts at ``64(k+1)``, and together they
hold 16 strips or fewer, the two become one word. It takes the first strip of
the first word, the width of both words' strips together, the OR of bits 3:1
and the continuation bit of the second. In every other case both words are sent
as they are. A run inside the chip is thus reported once, and as one word where
it fits in 16 strips.


6  Events
=========

6.1  Event record
-----------------

An event record is one header word followed by the cluster words, two to a
32-bit word, the first in the upper half. An odd count is padded with a zero
half word. The cluster count in the header counts cluster words after joins, so
the record of ``n`` clusters is ``1 + ceil(n/2)`` words long. The header format
is given in Nagara-SRC Interface, section 6.1.

6.2  Event buffer
-----------------

Records are written in CCLK into a 1,024-word FIFO made of two 512 x 32
two-port SRAMs, even addresses in one and odd addresses in the other, and read
in RCLK. The header slot is reserved when an event starts and written when the
event ends and its count is known. The writer stops taking words while fewer
than four words are free, so that the commands already on their way can still
land. Back-pressure then stops the event builder, the slice FIFOs fill, the
finders stall, ``win_free`` stays low and windows wait in the header queue,
where they may expire (section 4.4) or fill the queue (section 4.2).

6.3  Pointer handshakes
-----------------------

The writer publishes its pointer to RCLK only when an event is complete, and
the reader publishes its pointer to CCLK only when the last nibble of an event
has left the link. A published pointer therefore always lies on an event
boundary. Each is passed as a held binary word with a request toggle and an
acknowledge toggle, each through a two-flop synchronizer. The receiving side
copies the held word only after the request has arrived, and the held word does
not change until the acknowledge has returned. Gray code is not used, because
a pointer jumps by a whole event at a time.

The published pointers, the held words, the request and acknowledge registers,
their synchronizers and the received copies sit on the pad reset trees of their
domains. A reset of one domain alone therefore never clears a pointer that the
other domain still holds (section 8.2).

6.4  Link framing
-----------------

The link sends one 32-bit word per 8 RCLK cycles as nibbles, most significant
first. When no complete event lies below the write pointer received in RCLK, it
sends the idle word ``32'h5555_5555``, and at all other times it sends records
back to back. A record starts with the sync nibble ``4'hA``, which no idle word
contains, and its length follows from its cluster count, so a receiver frames
events from the header alone. Idle words fill only the gaps, so the link runs
at 90% load at the specified rate (section 12.1).


7  Configuration
================

The SPI port is a mode 0 slave with 24-bit frames. Its frame logic runs on SCK
and is held in reset while ``spi_csn`` is high, so it needs no SCK edges outside
frames. A complete frame becomes a request, which is passed into CCLK as a held
word with a request and acknowledge handshake and carried out by the
configuration registers. Slice registers are reached over the configuration bus
and answer in a fixed number of cycles.

A request that has not yet been carried out keeps its held word frozen. A frame
that arrives while the previous request still waits for CCLK (for example while
CCLK is stopped) is refused. Its first MISO bits carry the busy bit, and the
frame has no effect. Each frame also returns a read-valid bit and, while that
bit is set, the data of the last read request that completed, so a read takes
two frames, one to request it and one to collect it. The frame layout is given
in Nagara-SRC Interface, section 7.

A frame guard blocks the frame that was in progress when the pad reset ended.
The pad reset clears it, and the next falling edge of ``spi_csn`` sets it, so a
frame that starts after the reset is taken whole, the first one included. The
guard is the one flop clocked by ``spi_csn``. In test mode it is clocked by
SCK instead (section 13).


8  Resets
=========

8.1  Reset trees
----------------

The pad ``rst_n`` asserts reset asynchronously in every domain. Each of CCLK,
BCLK and RCLK releases it through its own two-flop synchronizer, which
``test_mode`` bypasses. Every domain has a pad tree, driven by the pad alone,
and a core tree, which also follows that domain's reset bit. The trees and
what they clear are listed in the following table.

=====  ===============  ======================================================
Clock  Tree             Contents
=====  ===============  ======================================================
CCLK   configuration    chip and slice configuration registers, the CCLK half
                        of the SPI handshake, the event buffer's committed
                        write pointer, its handshake, the received read
                        pointer and the SRAM write port registers
CCLK   core             slices except their registers, ring sequencer, edge
                        exchange CCLK side, event builder, event buffer write
                        address
BCLK   pad              crossing count, exchange pad registers, accept
                        output registers
BCLK   core             trigger decoder pad registers, command decoder,
                        BCID and L0ID
RCLK   pad              published read pointer, its handshake, the received
                        write pointer
RCLK   core             readout link, event buffer read side
=====  ===============  ======================================================

Both CCLK trees reach every CCLK flop of the top and of the four slices within
one cycle, which is checked as recovery in the flat timing. The slices hold no
reset synchronizer of their own.

8.2  One-domain resets
----------------------

Each domain can be reset alone through the ``reset_control`` register (bit 0
CCLK core, bit 1 BCLK, bit 2 RCLK). A bit stays set for 16 CCLK cycles and then
clears itself. Every bit is gated off by ``test_mode``, so that a scan shift
through the register resets nothing.

The bit is first registered in CCLK, and for BCLK and RCLK synchronized into
the domain. In CCLK and RCLK it then raises the domain's freeze for one cycle,
in which the published pointers, held words and handshakes stop moving. The
core tree asserts on the next cycle from a register. BCLK has no freeze,
because no register of its core tree is sampled in another domain. Assertion is
therefore synchronous, and nothing that must survive the reset is caught by an
asynchronous edge. Release follows the same path when the bit clears.

A one-domain reset does the following:

* CCLK core. The header queue, the windows, the slice FIFOs and the event being
  built are dropped, and the lost count and written-crossing count restart at
  0. The event being written into the buffer is dropped and its words are
  overwritten later, since the write address reloads from the committed
  pointer. Complete events stay in the buffer and are sent. Accepts that were
  queued or that arrive during the reset produce no record and show only as a
  gap in L0ID. Configuration registers, masks and thresholds keep their
  values, and the SPI handshake is not disturbed. The exchange pads keep
  running and send no hits while the slices are in reset.

* BCLK. The trigger decoder clears its pad registers, its command decoder and
  BCID and L0ID, which restart at 0. An accept in the cycle before the reset or
  during it is not passed on. The crossing count and the exchange pad registers
  run on, so ring rows, slots and the neighbors' streams are not disturbed.

* RCLK. The link restarts with idle words, and the record that was being sent
  is sent again from its header, because the read address reloads from the
  published read pointer. A receiver therefore sees the cut record followed by
  the same record whole. The published read pointer and both handshakes are
  untouched.

8.3  Minimum lengths
--------------------

The pad ``rst_n`` must stay low for at least 100 ns with CCLK, BCLK and RCLK
running. Where a clock starts later, ``rst_n`` is held low until it runs.
Assertion needs no clock edge, and 100 ns is far longer than the reset trees'
insertion and the flops' minimum reset pulse. The clocks must run because the
latch in each ``afe_clk`` gate has no reset and loads its cleared enable only
through CCLK. The pad tree of each domain leaves reset on the second rising
edge of the domain's own clock after ``rst_n`` rises, and the core tree one
edge later.

A reset bit acts for 16 CCLK cycles (133 ns). The CCLK core reset then lasts
16 CCLK cycles, and the BCLK and RCLK core resets last 5 or 6 BCLK cycles and
10 or 11 RCLK cycles. Every flop clears directly, so one cycle of each clock
would do, and the 16 cycles leave several cycles of margin in the slowest
domain. The domain's clock must run while the bit is set, because a bit that
its synchronizer never samples has no effect. A bit counts CCLK cycles, so a
reset whose bit is set when CCLK stops lasts through the stop.


9  Floorplan
============

9.1  Die
--------

The die is about 6.9 x 1.6 mm. The four AFEs, 1,600 x 400 µm each with their own
analog supply, are placed flush with the north (sensor) edge at a pitch of
1,630 µm, so the channels between them, and between the slices below them, are
30 µm wide, within the specification's 40 µm. Each slice is 1,600 µm wide and
lies directly south of its AFE. The top region runs the full width between the
slices and the south pad row.

The main dimensions are derived in the following table.

==========================  =================================  ==========
Dimension                   Derivation                         Value
==========================  =================================  ==========
slice row width             3 x 1,630 + 1,600                  6,490 µm
die width                   6,490 + 2 x 180 (side pads)        about 6.9 mm
slice height                (300,200 + 16,000 x 14.5) /        640 µm
                            (0.52 x 1,600)
die height                  400 + 640 + 380 (top) + 180        about 1.6 mm
pad sites per side          (1,600 - 180) / 80                 17
pad sites on the south      (6,900 - 2 x 180) / 80             81
==========================  =================================  ==========

The slice height follows from the 52% utilization target, counting standard
cells and SRAMs over the slice area. The two latency rings take 300,200 µm².
The 640 µm figure assumes the estimate of 16,000 cells at an average of
14.5 µm² and is set again from the synthesized area at the first floorplan.

Releases 1.0 to 1.2 held 264,498 µm² of synthesized logic in the slice and
used 201 rows (759.78 µm). With its register banks gated (section 15), the
synthesized slice holds 219,350 µm² of logic and 2,701 flops. The outline
counts 14.5 µm² more for each flop, which becomes a scan flop, and 18.6%
more for the clock tree, the trees behind the gates, port buffers and
repair, the growth that the first gated slice showed at its tree (306,450
µm² of cells from 258,508 µm²). With the rings this is 606,803 µm², which at
52% needs 192.9 rows of 3.78 µm, so the slice has 193 rows, as the
following table shows.

=================  ================================  ==============
Dimension          Derivation                        Value
=================  ================================  ==============
placed logic       (219,350 + 2,701 x 14.5) x 1.186  306,598 µm²
slice area at 52%  (306,598 + 300,205) / 0.52        1,166,929 µm²
slice height       1,166,929 / 1,600, to 193 rows    729.54 µm
slice area         1,600 x 729.54                    1,167,264 µm²
die height         held from release 1.1             1,696.54 µm
die area           6,974 x 1,696.54                  11,831,670 µm²
=================  ================================  ==============

The die above is the pad frame, which the database holds. The bond pads and
the seal ring lie outside it (section 17). The outline of Nagara-SRC-L is
derived in sections 18.6 and 18.7.

The routed slice must land within half a point of 52% either way. The die,
every pad and the AFEs stay where release 1.1 put them, for a slice of 201
rows. The shorter slice keeps its width, its north edge under its AFE and
the x positions of its north and south pins, so the four slices stand at
y = 563.22 µm (532.98 µm in release 1.1), and the logic band of the top
region under them, above the SRAM row, grows by the 30.24 µm that the slice
gives up.

9.2  Slice
----------

The two latency rings sit flush with the slice's south edge, mirrored about the
x axis so that their pins face north into the logic. The west ring lies at
x = 0 and the east ring at x = 815.52 µm, which leaves a 31.04 µm gap at the
centre for the south ports and the CCLK entry. Hit capture lies along the north
edge under the AFE pins, where strip ``k``'s pins sit at x = 12.5 + 25k µm. The
window buffer, cluster finder and FIFO fill the band between capture and the
rings. Neighbor ports sit on the west and east edges and cross the 30 µm
channels on horizontal layers.

Fifteen spare cell groups stand among the slice's logic, one of them in the
gap between the rings beside the south port buffers (section 14). They count
as standard cells in the slice's utilization.

9.3  Pads
---------

Pads (80 x 180 µm) stand on the west, south and east sides only, with corner
cells at the south-west and south-east. The exchange pads and their registers
are on the west and east sides, and the AFE analog supply pads at the north
ends of those sides. The event buffer pair and the readout pads lie south of
the centre, the edge ring at the centre of the top region, and the trigger,
SPI, clock and test pads on the south side near the units that they feed.
Each pad carries a 70 µm bond pad outside the die, and the seal ring
surrounds both (section 17), so the sealed die is 7,236.80 x 1,890.10 µm.

The top's spare cell groups stand along the logic band under the slices and
two in each side channel, beside the exchange registers and the outer slices'
west and east pins (section 14).

9.4  Routing layers and supply
------------------------------

Slices route signals on Metal1 to Metal5, with their supply grid on Metal5 and
TopMetal1 and their supply pins on TopMetal1. The top routes signals up to
TopMetal1 and uses TopMetal2 for supply only. Metal5 stripes cross the SRAMs'
Metal4 supply pins. TopMetal2 lines wider than 5 µm keep 5 µm apart where they
run side by side for more than 50 µm, straps and rings included.

The specification's static IR-drop limit of 3% is shared between the levels,
since their drops add. The top grid may drop 2% to the slice supply pins and a
slice 1% inside.


10  Clock Tree
==============

CCLK enters at the south centre and reaches the four slice ``cclk`` pins through
a balanced top tree. Top CCLK flops are balanced to the slice flops, arriving
no earlier than the latest slice flop less 0.6 ns and no later than 3.5 ns.
BCLK fans out from the south centre to the trigger decoder and along a trunk to
the exchange registers at both side edges. RCLK and SCK have small trees near
their pads. ``ro_clk`` is RCLK inverted once and driven to its pad with nothing
else on the path.

The AFE clock is a clock gate inside each slice, the PDK's gate with a test
enable, opened by ``test_mode`` for scan. The register banks that load rarely
are clocked through gates of the same kind, opened by ``scan_en`` for scan
(section 15). Each level builds a tree behind every gate, and gated and
ungated leaves are balanced after the tree. The slice's flops arrive 1.70 to
1.80 ns after its clock pin at the tree stage, and the top's CCLK tree is
built to that figure, so that the top's flops lead the slice flops slightly.
The clock trees of both levels are checked on their tree databases before
the top is routed, with the slice's insertion added at each slice pin.
Insertion, skew and utilization across both levels are measured by the
project's own scripts, because the sign-off figures cover the registers of
one level only.


11  Timing Budgets
==================

Timing is closed at the slow corner (1.08 V, 125 °C) with 5% on-chip variation,
and hold also at the fast corner, each at both ends of the metal fill's range
(section 11.8). Setup uncertainty is 3% of each period and
hold uncertainty 50 ps.

11.1  Cycle
-----------

The CCLK period of 8.316 ns less 3% (0.25 ns) leaves 8.066 ns per cycle. BCLK
leaves 24.948 - 0.75 = 24.20 ns and RCLK 12.475 - 0.375 = 12.10 ns.

11.2  SRAM read
---------------

The slowest of the three macros is the two-port 512 x 32, whose slow-corner
clock-to-output is 6.56 ns with a sharp clock and a register at its pin.
Derated by 5% this is 6.89 ns, which leaves 8.066 - 6.89 = 1.18 ns for the wire,
the capture register's setup and any clock skew between macro and register.
For this reason the capture register sits at the macro's pins with no logic in
front of it, and the macro's clock pin must not arrive later than the
register's. The 1,024-row macro of Nagara-SRC-L leaves 0.28 ns, and its clock
pin is placed early instead (section 18.5).

11.3  Edge exchange
-------------------

The exchange ports have 65% of the BCLK period as input and output delay, to
absorb the clock skew across the hybrid. The output path is derived below.

=========================================  ==============
Item                                       Time
=========================================  ==============
BCLK period                                24.948 ns
output delay, 65%                          16.216 ns
left for the chip                          8.732 ns
less setup uncertainty                     7.98 ns
30 mA output pad at 10 pF, 5% derated      4.34 ns
register clock-to-output, 5% derated       0.58 ns
left for BCLK insertion, derated           3.07 ns
insertion allowed (3.07 / 1.05)            2.92 ns
insertion target                           2.75 ns
=========================================  ==============

The pad figure is the slow-corner delay of ``sg13g2_IOPadOut30mA`` at 10 pF
with a 0.17 ns input slew (4.13 ns). The 2.75 ns target keeps about 0.18 ns for
the wire from register to pad. The top's general limit of 3.5 ns would miss by
0.6 ns, so the exchange output registers get the tighter target. The input side
has the same 16.216 ns delay and leaves 7.98 ns for the input pad, wire and
setup.

The 2.75 ns target is judged at the slow corner at the upper end of the fill's
range (section 11.8), without derates, at every exchange output register.
The exchange registers lie 3 to 3.6 mm either side of the BCLK pad, so BCLK
registers farther than 2 mm from the pad take a trunk of large buffers of
their own, and the rest a tap beside their centroid. Delay cells then go in
between the pad and the taps until the latest exchange output register
reaches 2.60 ns on the layout's wire estimates, which are fitted to the upper
end (Nagara-SRC Path Correlation, section 8). The 0.15 ns left to the target
covers the spread of those estimates against the extraction. BCLK is held
back that far because every nanosecond by which it leads the top's CCLK
flops returns as hold delay on the crossings between the two clocks.

All 13 outputs that drive 10 pF (``west_out``, ``east_out``, ``ro_data`` and
``ro_clk``) use the 30 mA pad. Its Liberty limits the pad pin to 2.6 pF at the
slow corner although its delay tables reach 30 pF, so those pins are checked
against the tables' range instead of the pin limit.

11.4  Insertion and skew
------------------------

The specification allows 3.5 ns of insertion to top flops, pad included, 5.9 ns
to slice flops and 0.6 ns of skew per domain. Skew is taken flat across the top
and all four slices, so a slice flop may be no later than 3.5 + 0.6 = 4.1 ns
when a top CCLK flop is at 3.5 ns. The split is shown in the following table.

===============================================  ==========
Segment                                          Budget
===============================================  ==========
CCLK pad to the four slice ``cclk`` pins         1.7 ns
slice pin to slice flops                         2.4 ns
slice flops from the pad, at most                4.1 ns
top CCLK flops                                   latest slice flop - 0.6 ns to 3.5 ns
BCLK to the exchange output registers            2.75 ns
BCLK, RCLK and SCK to other top flops            3.5 ns
skew, every domain, flat                         0.6 ns
===============================================  ==========

The slice figure of 4.1 ns stays 1.8 ns inside the specification's 5.9 ns.
Insertion is judged at the slow corner at the upper end of the fill's range,
where wires are slowest, and skew and the top's CCLK window at both slow
ends. The top's CCLK flops are placed by the clock stage a fixed lead
(0.15 ns on the estimates) ahead of the slice flops, so the slices' own
trees and the trunk to their pins set the top's CCLK insertion and its margin
to 3.5 ns. The lower edge of the CCLK window binds at the lower end, because
the top's long trunk and tree lose more delay without fill than the slices'
short trees do.

11.5  Trigger hold
------------------

The trigger inputs have a 2.0 ns minimum input delay and about 0.12 ns of pad
delay at the fast corner. Against BCLK insertion of up to 3.5 ns at the decoder
registers, plus 50 ps of hold uncertainty and the register's hold time, hold
misses by up to about 1.6 ns. About 1.7 ns of delay is therefore added on the
``trig_*`` inputs, measured at the fast corner. Setup has the 11 ns maximum
input delay against a 24.20 ns cycle and keeps more than 10 ns of slack even if
the added delay doubles at the slow corner.

11.6  Ports
-----------

The port budgets in ``func`` are given in Nagara-SRC Interface, section 3. In
``shift`` every clock runs at 50 ns and each scan chain stays within one clock
domain.

11.7  Clock slew
----------------

The kit's flops are characterized for setup and hold at clock transitions of
0.019, 0.516 and 1.263 ns. Their clock-to-output grows with the clock's
transition, by about 0.32 ns per ns at the slow corner, as the following
figures for ``sg13g2_sdfrbpq_1`` with a light load show.

==================  ==================
Clock transition    Clock to Q (rise)
==================  ==================
0.019 ns            0.272 ns
0.330 ns            0.402 ns
0.641 ns            0.476 ns
==================  ==================

Every clock-tree pin is therefore held to 0.5 ns of transition at every corner
and in both modes: buffers, gates, muxes, register and SRAM clock pins, and the
front end's ``afe_clk`` pins. This keeps every clock pin inside the first
characterized interval of the constraint tables, and the clock-to-output spread
between a sharp pin and one at the limit to about 0.13 ns, a fifth of the 0.6 ns
skew budget. The limit is also 6% of the CCLK period. It is set with
``set_max_transition -clock_path`` on every clock of both levels.


11.8  Corners and the Fill's Range
----------------------------------

Metal fill is drawn into each level's database after routing, and the
capacitance it adds lies between nothing and the bound of section 17.6.
Timing is therefore judged at both ends of that range. The upper end is the
bound and the lower end is the kit's rules without fill. Each level's
sign-off and its ECO tests carry the five corners in the following table.

========================  ===========  ===========  ==========================================
Corner                    Library      End          Checks that it binds
========================  ===========  ===========  ==========================================
slow_1p08V_125C           slow         upper        setup, recovery, insertion, slew, port budgets
typ_1p20V_25C             typical      upper, nom.  clock-pin slew at typical, power
fast_1p32V_m40C           fast         upper        hold and removal
slow_1p08V_125C_rcmax     slow         lower        skew, setup
fast_1p32V_m40C_rcmin     fast         lower        hold, removal and SRAM input hold
========================  ===========  ===========  ==========================================

Every check is judged at every corner, so the table gives only the end that
usually binds. Hold is worst where the data path carries the least
capacitance, and skew where the tree's wire delays are smallest against its
cell delays. A slice's fill and the top's are drawn separately over regions
of different wire density, so a launch branch and a capture branch can sit
at different ends. The flat timing of the chip therefore also reads the two
ends together, the lower end as the early set and the upper end as the late
set, and judges hold and removal that way. Setup read the same way is
reported. The flat clock check, with the top's CCLK window of section 11.4
and the exchange insertion of section 11.3, is judged at both slow ends.

The slice's timing views and the hand-off's parasitics are written for each
corner at its own end (Nagara-SRC Integration Notes, section 7).

12  Throughput and Sizes
========================

12.1  Link load
---------------

At the specified rate of one accept per 40 crossings (40 x 24.948 = 997.9 ns)
with 16 clusters per event, a record is one header and 8 cluster words, 9 words
or 72 nibbles. At 80.16 MHz that takes 72 x 12.475 = 898.2 ns, 90.0% of the
accept interval. An idle word after every record would add 8 cycles and make
it 998.0 ns, exactly 100%, which an RCLK a few ppm slow could never drain.
Idle words are therefore sent only when no complete event waits. The workload
run uses an RCLK 100 ppm below nominal, where a record takes 898.3 ns.

12.2  Event buffer depth
------------------------

The buffer holds 1,024 words, that is 113 records of 9 words. At the specified
rate it fills in 113 x 997.9 ns, about 113 µs, while RCLK is stopped, after which
back-pressure reaches the header queue (section 6.2).

12.3  Finder cycles
-------------------

The most words a slice can emit for one window come from alternating hit and
empty strips. Slice 3 sees 66 strips of its own part (its 64 and strips 256
and 257), which give 33 single-strip runs. At the built setting of 4 clusters
per cycle the finder needs ``ceil(33 / 4) = 9`` cycles (17 at the planned 2),
against 120 CCLK cycles between accepts at the specified rate. The 32-entry
FIFO is two entries short of that case (33 words and the marker). The finder
holds while fewer than ``2 x CLUSTERS_PER_CYCLE`` entries are free, so it waits
at a level of 24 entries at the built setting.

12.4  Window queue
------------------

A window takes three read slots, 1.5 crossings, and the first read of the next
may come 13 CCLK cycles after its last read once every slice is free again. Eight windows can
wait, which covers a burst of accepts while the slices drain. Entries beyond
the eighth are sent header-only (section 4.2).

12.5  Slice size
----------------

The number of clusters the finder extracts per cycle sets the slice's size.
The four settings were synthesized at the slow corner with the SRAM views and
the kit's technology LEF, against the estimate of 16,000 cells a slice. The
counts below leave out buffers, which repair adds and removes later, as the
sign-off count of logic cells does.

=========  ===========  ==========  ===================
Setting    All cells    Buffers     Cells less buffers
=========  ===========  ==========  ===================
1          14,472       875         13,597
2          15,071       827         14,244
3          15,959       836         15,123
4          16,226       876         15,350
=========  ===========  ==========  ===================

Setting 4 comes nearest the estimate and is built. Every setting met 8.316 ns
in the synthesis estimate, where the SRAM read path, not the finder, sets the
shortest period (6.89 ns).


13  Scan and Test
=================

Scan flops and their stitching are added to the placed database after the
floorplan and the first global placement. Each slice has one chain. The chip
has eight chains. Chains 0 to 3 are the slices' chains, and chains 4 to 7 hold
the top's CCLK, BCLK, RCLK and SCK flops, so that every chain stays within one
clock domain. No chain ends on a synchronizer's first stage. The AFE clock
gates are opened by ``test_mode``, which also bypasses the reset
synchronizers and gates the reset bits off, and the register bank gates by
``scan_en``, so that every chain shifts at its full length. Until the chains are stitched, ``scan_out`` is driven
low.

The SPI port has seven flops on the falling SCK edge: the MISO register, the
five-bit falling-edge count and the frame guard. They sit at the head of chain
7, ahead of its rising-edge flops. Each takes its bit on the falling edge and
the first rising-edge flop takes it half a cycle later, so the chain needs no
lock-up latch. The tester holds ``spi_csn`` low while shifting, because the
frame reset would otherwise clear these flops.

The frame guard is clocked by the falling edge of ``spi_csn`` in normal
operation. A test mux ahead of its clock inverter selects SCK while
``test_mode`` is high, so that the guard shifts on the falling SCK edge with
the other falling-edge flops. It keeps the pad reset as its reset. The scan
insertion traces a flop's clock to its pad through buffers, inverters and a
test mux's test input, which ``test_mode`` selects while the chains shift, so
the guard is found among the falling-edge SCK flops.

Every flop of the chip is on the chain of its own clock, the spare flops of
section 14 included, and no flop is listed as an exception. Each slice chain
holds 2,731 flops, 30 of them spares. The spare flops of the top join their
clock's chain just ahead of the nearest rising-edge flop of that chain. The
top's chains hold the numbers of flops given in the following table.

=======  =======  =====  ======  =====
Chain    Clock    Flops  Spares  Total
=======  =======  =====  ======  =====
4        CCLK     1,151  94      1,245
5        BCLK     84     2       86
6        RCLK     278    2       280
7        SCK      65     2       67
=======  =======  =====  ======  =====

Release 1.0 left the guard off the chains, and release 1.1 put it on chain 7
as an ECO of the routed top. Release 1.2 holds the change in the RTL.

A scan shift simulation flushes every chain, and a short four-state simulation
shows that no control output is unknown after reset.


14  Spare Cells
===============

Both levels hold spare cell groups, so that a fault found after tape-out can
be mended by a change of the metal and via layers alone. The slice is
hardened once and placed four times, so a fault inside it can only be mended
by cells inside it.

14.1  Groups
------------

A group holds the cells that the usual late fixes need, at the kit's
smallest drive, in four rows of at most 16.8 µm. Its contents are given in
the following table.

======================  =====  ==========================  ==========
Cell                    Count  Kit cell                    Area, µm²
======================  =====  ==========================  ==========
inverter                2      ``sg13g2_inv_1``            10.9
NAND2                   2      ``sg13g2_nand2_1``          14.5
NOR2                    2      ``sg13g2_nor2_1``           14.5
AOI21                   1      ``sg13g2_a21oi_1``          9.1
2:1 mux                 1      ``sg13g2_mux2_1``           18.1
buffer                  1      ``sg13g2_buf_1``            7.3
hold delay cell         1      ``sg13g2_dlygate4sd3_1``    16.3
tie high                1      ``sg13g2_tiehi``            7.3
tie low                 2      ``sg13g2_tielo``            14.5
scan flop with reset    2      ``sg13g2_sdfrbpq_1``        127.0
group                   15                                 239.5
======================  =====  ==========================  ==========

Every gate input and each flop's data pin is tied by a tie cell of its own
group, the data low. The kit's Liberty limits every output to a fanout of 8,
tie cells included, and the group has 20 such pins, so it holds three tie
cells where two would serve a fix. No cell has two pins on one tie net,
since a tie net that held three pins of one mux was extracted only in part.
Gate outputs are left open, and gates and tie nets are set dont_touch, so
that timing repair never sizes or uses them. The flops are left free, so
that the tree builder takes them. Each flop is clocked by the tree of the
clock whose logic it lies beside, takes the reset of the nearest flop of
that logic that is no reset synchronizer stage, and shifts in that clock's
chain, so a flop used later is already clocked, reset and tested. With
their reset tied off, the spare flops would hold unknown values through the
pad reset and shift them into the working flops of their chain.

The groups of each level are listed in the following table.

========  ======  =========  =============================================
Level     Groups  Area, µm²  Places
========  ======  =========  =============================================
slice     15      3,592.5    a five by three grid over the logic rows, the
                             lowest middle group in the gap between the
                             rings; flops on CCLK
top       50      11,975.0   two in each side channel and 46 along the
                             logic band; one group each on BCLK, RCLK and
                             SCK where most of that clock's registers lie,
                             the others on CCLK
========  ======  =========  =============================================

14.2  Reach
-----------

Every standard cell of a level has a group within 260 µm, Manhattan distance
from the cell's centre to the centre of the group's cells. A fix that takes a
spare adds at most 2 x 260 = 520 µm of wire to the net that it changes,
about 90 fF at 0.173 fF/µm, which the smallest buffer drives within its
0.3 pF limit and which, at the kit's antenna ratio of 200, needs no more
than a jumper on the gate that it reaches.

In the slice the logic rows are 1,599.84 µm wide and 559.44 µm tall. A grid
of five columns and three rows leaves every place in them within
1,599.84 / 10 + 559.44 / 6 = 253.2 µm of a group centre, which leaves 6.8 µm
for a group's own offset from the grid point. The gap group stands three
quarters up the 200 µm gap, where it also reaches the lowest logic rows on
either side of the gap, which the grid's lowest middle group would otherwise
reach.

In the top, repair buffers can land anywhere along the long nets of the
logic band, so every place in the band's rows is held within reach, not only
the cells that the layout holds at the time. The rows are sampled on a 20 µm
grid and each sample is held within 260 - 20 = 240 µm, so every place within
half a grid step of a sample lies within 260 µm. Groups are added from west
to east, each reaching the westmost sample that no group reaches yet. A band
of 310 µm of rows can be covered by one line of groups only at a pitch of
2 x (260 - 310 / 2) = 210 µm, about 31 groups along the band's 6.55 mm, so
the band takes more groups than the logic alone would need. With the slice
shortened to 193 rows (section 9) the band is 30.24 µm taller, the bound
falls to a pitch of about 170 µm or 39 groups, and the cover on the 20 µm
grid takes 46 (release 1.2: 40).

14.3  Area
----------

Spare cells count as standard cells. The slice's 15 groups take 3,592.5 µm²,
1.07% of its 337,315 µm² of cells in release 1.1, which would take it from
52.45% to 52.75%, outside the 52% ± 0.5 band. The slice pays for them in the
same outline. Cells on paths with more than 0.6 ns of setup slack are sized
down, and the repair buffers on such paths taken out, after the clock tree and
again on global-route wires, and setup is repaired on global-route wires only
where it fails, since a repair of paths that meet only adds area there. The
drivers of SRAM inputs keep their size, because their slew moves the SRAM's
hold time, and the 0.1 ns hold repair margin stays. The slice lands at or
below 52.45% with its spares. In release 1.2 weak drivers on long nets
extracted slower than their estimates, so the recovery kept 0.6 ns of
estimated slack. Release 1.3 fits the slice's wire estimates to sign-off's
extraction (Nagara-SRC Path Correlation), whose largest optimistic error on
the 200 worst paths is 0.41 ns, and keeps 0.45 ns.

14.4  Metal-only changes
------------------------

Each level has an ECO stage that reads the level's signed-off routed database
and a change file. A change connects pins of spare cells and moves pins of
working cells from net to net: a spare buffer spliced into a net takes that
net's loads on a net of its own. No cell is added, removed, moved or resized,
and fill stays. The stage lifts dont_touch from each spare that it uses,
reroutes only the nets whose pins changed, repairs antennas by jumpers only,
extracts, and writes its own database, GDS and a report of every change. A
change that needs a cell that no group within reach holds is a base-layer
change, and the stage refuses it.

After a change of the slice, the top is not built again from its floorplan.
The top's stage runs on the released top database with the new slice views
and GDS and no edits of its own, so that the top's masks stay as released.
Each result is held to its start by sign-off's frozen check with base layers,
outline, pins, pin order and ports kept.

The slice's RTL is that of release 1.5, and its start must be release 1.5's
layout, not whatever a rebuild gives. A fingerprint of release 1.5's slice
(per GDS layer and datatype a shape count and hash, and a hash of the DEF's
component list) is kept with the change files, and the rebuilt slice is
compared with it before its ECO test or refused change reads the database.
The top is laid out from the RTL and is not compared with release 1.5's.

14.5  Changes of function on frozen masks
-----------------------------------------

A change of function can be held to a range of signal layers, the lowest that
reaches its pins, so that every layer above the range keeps its released mask.
The stage reads the released wiring of every net that it will route again and
refuses the change if any of it lies above the range. It routes, repairs
antennas and clears and draws fill inside the range alone, and stops if the
router moved any wire above it. The layers above the range are listed as
frozen in the change's sign-off.

A pin joins a tie net only while the tie cell stays within its Liberty fanout
limit (8 in the kit) and the net holds no other pin of the same cell, and the
stage refuses any move that breaks either rule. A spare that a change takes
is lost to later changes, and the cells around it lose that kind within the
reach of section 14.2.

The files of release 1.6's change on release 1.5's top (fast command ``011``)
stay in the tree outside the build, and they run at commit f4f0085.


15  Clock Gating
================

Register banks that load rarely are clocked through clock gates, so that
their flops and the tree below the gate switch only in the cycles in which
the bank loads. A gate is an instance of ``clock_gate`` (the PDK's
latch-based gate with test enable), named for its bank, in the RTL of the
unit that holds the bank. The function is that of release 1.2 cycle for
cycle: each gate's enable is the condition under which the bank loaded
before, and a gated register loads at every edge of its gated clock.

15.1  Rule
----------

A bank of eight or more flops that shares one load condition, and loads in
less than about half of its clock's cycles on the workload, gets a gate. The
enable comes from registers or a short decode of registered state, because
the gate's clock pin leads its flops by the tree below it and the enable
path loses that time. The following are not gated:

- reset and crossing synchronizers, and registers that sample another
  clock's signals in every cycle,
- the edge exchange's input and output registers, whose BCLK insertion is
  budgeted (section 11.3),
- free-running counters and the ring sequencer's slot and crossing count,
- banks that load in most cycles or have no load condition, such as the
  ring read capture registers, the finder's first stage and lanes and the
  cluster FIFO's output,
- the SRAM clocks, which ``A_MEN`` already holds, and the spare flops,
- banks whose reset value is read before their first load (section 15.3).

The load duty of every bank on the workload is tabled in Nagara-SRC Power
Measurement, section 4, from release 1.2's RTL.

15.2  Gated banks
-----------------

Each slice holds 58 gates on 2,234 of its 2,731 flops, as the following
table shows. Duty is the largest of the four slices on the workload.

===========  =========================  =====  =====  ================================  ======
Unit         Bank                       Gates  Flops  Load condition                    Duty
===========  =========================  =====  =====  ================================  ======
u_registers  ``mask_high_word[n]``,     8      128    ``write_q``, ``selected`` and     0.0000
             ``mask_low_word[n]``                     ``register_number`` of the word
u_registers  ``threshold_high``,        1      16     as above, register 8              0.0000
             ``threshold_low``
u_capture    ``raw_high``, ``raw_low``  1      128    ``capture``                       0.333
u_capture    ``row_high``, ``row_low``  1      128    ``load``                          0.333
u_windows    ``low_any[w]``             2      128    ``fill_d2``, ``select_d2 == w``   0.012
u_windows    ``high_row[w][r]``,        6      408    ``fill_d2``, ``select_d2 == w``,  0.004
             ``edge_low_row[w][r]``                   ``row_d2 == r``
u_windows    neighbor samples of        2      42     ``timer == 6``, ``newest == w``   0.004
             window ``w``
u_windows    ``nbr_west_window``,       1      24     ``timer == 5``                    0.008
             ``nbr_east_window``
u_finder     word store, one gate per   4      688    ``state == PREPARE``              0.008
             group of 16 strips
u_fifo       ``entry_store[e]``         32     544    a valid lane ``k`` with           0.0014
                                                      ``write_pointer + k == e``
===========  =========================  =====  =====  ================================  ======

The top holds 46 gates on 929 of its 1,578 flops, as the following table
shows. The SPI request word is on SCK and the L0ID on BCLK, the rest on
CCLK or RCLK.

==================  =============================  =====  =====  ==============================  ========
Unit                Bank                           Gates  Flops  Load condition                  Duty
==================  =============================  =====  =====  ==============================  ========
u_ring_sequencer    header queue entry ``e``       16     432    ``push``, ``header_tail == e``  0.0005
                    (L0ID, BCID, lost)
u_ring_sequencer    window queue entry ``e``       8      104    ``push_window``,                0.0010
                    (crossing, index)                            ``window_tail == e``
u_ring_sequencer    ``incoming_*``                 1      34     ``crossing_change``             0.333
u_ring_sequencer    ``zone_reference``             1      9      ``phase_error``                 0.0000
u_ring_sequencer    ``read_row``, ``read_index``   1      11     window start or next read       0.016
u_ring_sequencer    ``ring_row``,                  1      11     sample, window start or read    0.357
                    ``ring_window_row``
u_event_builder     sample, pending, header,       6      114    their own load conditions       0.008 to
                    count, half and write words                                                  0.169
u_event_buffer      write and header address,      5      82     their own load conditions       0.008 to
                    RAM write word, fetch                                                        0.109
                    address, RAM read row
u_config_registers  command, slice bus word,       3      63     frame decode states             0.0001
                    read data
u_spi_port          ``request``, ``request_word``  1      25     ``take_frame``                  0.042
u_trigger_decoder   ``l0id``                       1      12     ``event_reset`` or an L0A       0.024
u_edge_exchange     incoming rows, window words    2      32     ``sample_late``,                0.008 to
                                                                 ``publish_stage_5``             0.333
==================  =============================  =====  =====  ==============================  ========

15.3  Resets
------------

Every gated bank keeps its asynchronous reset. A flop's simulation model
takes its clear at an edge of its reset or of its clock, and sign-off's
gate-level runs start from random states with the reset already low, so a
bank behind a closed gate would keep its random start value. Each slice
gate is therefore held open while its bank's reset is asserted, and the
bank is clocked into its reset value. On the chip the reset clears it
anyway, and the synchronized release follows a clock edge, so the term adds
no load.

At the top, eleven banks whose reset values are read before their first
load stay on their enables (156 flops): the event buffer's commit pointer,
held and received pointers and request words in both clocks, link shift
word and read pointer, the ring sequencer's clean history and written count
and its header output with the head pointer, and the configuration event
count. The configured latency and the restart zone age have reset values
that are not zero and stay on enables for the same reason. The link word,
the words-left count and the exchange's window rows stay on enables too:
gated, they turned two equivalent mutants of the RAM read registers into
survivors of the locked bench.

15.4  Test enable
-----------------

The new gates' test enable is ``scan_en``. Every gate is open while the
chains shift, so each chain shifts at its full length, and capture in test
mode exercises the functional enables. The AFE clock gates keep
``test_mode``. The top's scan insertion traces a flop's clock through a
gate from its gated output to its clock input, where the gate's test enable
comes from the ``scan_en`` or ``test_mode`` pad, so every gated flop stays
on its own clock's chain and no flop is listed as an exception.

15.5  Enable timing and trees
-----------------------------

The gate's latch opens while its clock is low and closes at the rising
edge, so the enable must settle before the rising edge at the gate, which
leads the flops by the tree below the gate. The gates' setup and hold are
timed at both corners in both modes; in shift mode ``scan_en`` holds them
open.

The PDK's gate has one size and adds about 0.3 ns at the slow corner. It
takes the place of a buffer level of its tree: the tree builder hangs each
gate where a leaf buffer would stand and builds a tree behind it, held to a
fanout of 8. After the tree, gates whose flops come in late move up a
level, early branches get buffer stages of about 0.1 ns and early leaves
smaller buffers. The slice's repeaters stand every 300 µm, since most gated
banks span 1,100 to 1,500 µm of the slice and shorter spacing made their
trees 8 to 13 levels deep. The top names its gated nets, found by query, to
the tree builder.

The equivalence of the slice's gated RTL with release 1.2's RTL is proved
register by register on its synthesis, with the gates taken as enables,
``scan_en`` held low and the reset ports held inactive (``make
equiv-release``). The top's RTL decodes fast command ``011`` and so differs
from release 1.2's in function, and it has no such proof.


16  Power
=========

Power is computed on the workload's activity from the routed layouts, with
every clock pin behind a gate at the workload's rate of the gate's output,
not its clock's. The chip's core power at the typical corner must not
exceed 66.9 mW and the slice's sign-off power 19.45 mW, 85% of release
1.2's 78.75 mW and 22.89 mW. The pad ring's board loads and the AFEs' own
current are outside the target. Power by kind and unit is given in
Nagara-SRC Power Measurement.


17  Chip Finishing
==================

The routed layouts of both levels are finished for the foundry with bond
pads, a seal ring and fill. Fill changes no cell, so the function, the scan
chains and the floorplan of section 9 stand, and every timing target is met
on parasitics that count the fill (section 17.6).

17.1  Sealed die
----------------

The database die stays the pad frame of section 9.1, 6,974 x 1,696.54 µm,
and every pad keeps its cell, side, order and position. The bond pads and
the seal ring lie outside it. The kit's seal ring cell draws its ring 32.2
to 36.4 µm inside its outer edge, and the ring must lie at least 25 µm
outside the bond pads for wedge bonding (Pad.dR). On the north side, which
has no pads, the ring lies 25 µm above the die where its stepped corners,
four steps of 4.2 µm, clear the analog supply pads at the north ends of the
west and east sides and their bond pads. The sealed die is derived in the
following table.

=========================  ===============================  =================
Dimension                  Derivation                       Value
=========================  ===============================  =================
west, south and east edge  70 + 25 + 36.4 outside the die   131.40 µm
north edge                 25 + 36.4 above the die, raised  62.16 µm
                           0.76 µm for the corner steps
sealed width               131.40 + 6,974 + 131.40          7,236.80 µm
sealed height              131.40 + 1,696.54 + 62.16        1,890.10 µm
sealed area                7,236.80 x 1,890.10              13.678 mm²
=========================  ===============================  =================

The sealed die is the chip pitch of the hybrid. Sign-off's outline figure
(``die_area_um2``) still measures the pad frame. The sealed die of
Nagara-SRC-L is derived in section 18.8.

17.2  Bond pads
---------------

Every pad cell (signal, core supply, I/O supply and analog supply) carries
the kit's 70 x 70 µm bond pad, which is solid metal from Metal2 to
TopMetal2. An I/O cell carries its I/O supply buses from 7 µm inside its
outer edge, so the bond pad abuts the cell on its outer side, centred on the
cell's bond pin and connected to its net, and the bond pads form a 70 µm
band outside the pad frame. Corner cells and I/O fillers carry none. The 69
bond pads (14 west, 41 south, 14 east) are placed by the top's finish stage,
which finds the pad cells by their master, and each one's centre is given
in Nagara-SRC Pad Tables. The kit's bond pad against its I/O cell breaks the
recommended exit length of Pad.fR, and sign-off notes those markers without
counting them.

17.3  Seal ring
---------------

The kit's seal ring generator draws the chip's one ring in the top cell of
the chip's GDS, placed so that its outer edge is the sealed die of section
17.1. Nothing lies outside it (Seal.l). The front-end fill keeps 4.9 µm from
the ring's Activ (Seal.b), and the metal fill 3 µm from its metal and clear
of its corners.

17.4  Metal fill
----------------

Metal fill is drawn by the router's density fill in each level's own
database after routing, so that the DEF holds it and sign-off holds the GDS
to it. The slice fills Metal1 to TopMetal1 inside its outline. The top fills
Metal1 to TopMetal2 over its own area, the bond pad band and the ring's
separation, and TopMetal2 above the slices, up to 3 µm inside the ring. The
AFE outlines stay empty on every layer for the AFE's own layout. The rules
are the project's own, within the kit's fill rules, as the following table
gives. The platform's 2 x 5 µm Metal1 shapes do not fit the 3.34 µm between
the rails of a row of fill cells, so Metal1 takes 1.6 µm tall shapes.

==============  ===============================  ==========  ==========  ==========
Layers          Shapes (µm)                      To fill     To wires    To outline
==============  ===============================  ==========  ==========  ==========
Metal1          5 x 5, then 5.0 and 2.5 x 1.6    0.6 µm      0.6 µm      1.0 µm
Metal2, Metal4  5 x 5, then 3, 2 and 1 x 5       0.6 µm      0.6 µm      1.0 µm
Metal3, Metal5  5 x 5, then 5 x 3, 2 and 1       0.6 µm      0.6 µm      1.0 µm
TopMetal1, 2    5 x 10, 5 x 5                    3.0 µm      3.0 µm      3.0 µm
==============  ===============================  ==========  ==========  ==========

The shapes are the largest that the kit's Metal fill width of 5 µm allows,
at the least spacing of its fill rules, because the chip's Metal1 and
Metal2 stay below the global minima of 35% with the AFEs empty and the
slices' rows and routing leaving only narrow gaps. With the platform's
pattern (2 x 5 µm at 1.2 µm) Metal1 reached 32.5% over the sealed die and
Metal2 25.0%; with these shapes, 36.2% and 31.4%. In a row only the 1.6 µm
Metal1 shapes fit between the rails.

17.5  Front-end fill
--------------------

Activ and GatPoly fill is drawn once, at chip level, by the kit's fill
script inside the seal ring, and lies in the chip's GDS alone. The kit's
no-fill layers cover every slice outline, SRAM, AFE and pad cell and every
row of the top, 2 µm beyond each, and each bond pad by 11.2 µm (Pad.d1R), so
that no fill lies over a cell and the chip's front-end fill never depends on
a slice. The rows keep plain fill cells, because decap cells break M1.b. The
slices carry no front-end fill of their own. The no-fill shapes stay in the
hand-off GDS, so a fill run after the AFE merge cannot change the project's
area.

17.6  Timing with fill
----------------------

The extraction reads no fill shape of the database, so every extraction
that sign-off and the project's checks read takes the kit's capacitance
rules raised by the fill, taken as grounded metal at its spacing to wires
beside each wire and as full planes on the layers above and below. This is
a bound, and Nagara-SRC Fill Parasitics derives it and measures it against
the drawn fill, read as grounded metal in an extraction-only copy of each
level's layout. On release 1.4's layouts the bound lies at or above the
drawn fill on every net of both levels, 17% above it in total in the slice
and 15% in the top, so it stays the upper end. The kit's rules without fill
are the lower end (section 11.8). The slice's Liberty views are extracted
at each corner's end and RC, and the hand-off SPEF comes from sign-off's
extraction at both ends.

17.7  Metal-only changes on a filled layout
-------------------------------------------

A level's ECO stage (section 14.4) keeps the front-end fill and removes the
metal fill only where the change's new wires and vias need room, with a
2 µm margin around the touched nets' routing guides and the fill rules'
spacing to the new wires, and draws fill again by the same rules inside the
cleared windows. The top's ECO tests carry the released chip's seal ring,
no-fill and front-end fill by copy. A comparison of every base layer of the
released and the changed GDS must find no difference.


18  Nagara-SRC-L
================

Nagara-SRC-L is a second chip for a trigger whose level-0 latency reaches
about 25 µs, on a hybrid with the same sensor. Its rings hold 1,024 crossings
instead of 512. It is built from the RTL of Nagara-SRC with the define
``NAGARA_LONG``, and whatever this chapter does not name is as sections 1 to
17 give it. Nagara-SRC is not changed by it.

18.1  Levels
------------

Each design of Nagara-SRC-L sets ``NAGARA_LONG``. The designs of Nagara-SRC set
no define, and its slice synthesizes to the same netlist as release 1.5. The
levels of the derivative are listed in the following table.

=============  =====================  ================================
Level          Module                 Instances
=============  =====================  ================================
slice          ``nagara_slice_long``  ``u_slice_0`` to ``u_slice_3``
top            ``nagara_top_long``    1
black box      ``nagara_afe``         ``u_afe_0`` to ``u_afe_3``
=============  =====================  ================================

Every unit of sections 1.2 and 1.3 is kept at its full size, the cluster
finder at 4 clusters per cycle included. The clocks, modes, ports and port
prefixes are those of Nagara-SRC.

18.2  Memories
--------------

Nagara-SRC-L holds twelve SRAM macros, listed in the following table. The
wrappers tie their delay and BIST inputs as in section 1.4.

===============  ======================================  =====  ================  =====================
Memory           Macro                                   Count  Size (µm)         Clock
===============  ======================================  =====  ================  =====================
latency ring     ``RM_IHPSG13_1P_1024x64_c2_bm_bist``    8      784.48 x 336.46   CCLK
edge ring        ``RM_IHPSG13_1P_512x16_c2_bm_bist``     2      236.8 x 191.34    CCLK
event buffer     ``RM_IHPSG13_2P_512x32_c2_bm_bist``     2      685.49 x 219.77   CCLK write, RCLK read
===============  ======================================  =====  ================  =====================

Each ring of a slice is one 1,024-row macro in the place of the 512-row ring,
with its pins facing the logic band, and the split by strip half of section
1.4 stands. Two 512-row banks per ring do not fit the slice. The lower bank's
140 nets of each ring, 280 in a slice, would have to reach the logic through
the 31.04 µm gap at the centre (section 9.2) together with the slice's 86
south ports, which needs about 366 tracks where the gap has 128.

The edge ring is two 512-row banks side by side in the top, and row bit 9
selects the bank. The read data of each bank is captured at its own pins, and
the bank is chosen after those registers by row bit 9 held one more cycle, so
the edge ring's read latency does not change.

18.3  Latency
-------------

The ring row of crossing ``t`` is ``t mod 1024``, and a ring of 1,024 rows
spans 1,024 x 24.948 ns = 25.55 µs. The latency ``L`` is programmable from 8
to 992 crossings, which keeps the 32 rows of margin of Nagara-SRC (8 to 480
of 512). The whole 16-bit word of a ``latency`` write is compared with the
limits, so a value below 8 stores 8 and a value above 992 stores 992. The
reset value is 100. The register and its read-back are given in Nagara-SRC
Interface, section 8.1.

18.4  Counts and bounds
-----------------------

The crossing count and every field that holds a crossing or a ring row are
one bit wider, and the bounds that follow from the ring depth move with them.
BCID and L0ID keep their 12 bits. Both chips are
compared in the following table, where ``a`` is the accept's crossing and
``f`` the crossing in which the head of the window queue is freed (section
4.4).

=========================================  ====================  =====================
Item                                       Nagara-SRC            Nagara-SRC-L
=========================================  ====================  =====================
ring depth                                 512 rows              1,024 rows
crossing count                             9 bits                10 bits
ring row, slice ``ring_row`` port          9 bits                10 bits
accept crossing                            9 bits                10 bits
latency ``L``                              9 bits, 8 to 480      10 bits, 8 to 992
written count (section 4.5)                10 bits, up to 512    11 bits, up to 1,024
restart zone retired after                 500 crossings         1,012 crossings
window read if, head freed in slot 0       ``f - a <= 510 - L``  ``f - a <= 1022 - L``
window read if, head freed in slot 1 or 2  ``f - a <= 509 - L``  ``f - a <= 1021 - L``
head entry expires in crossing             ``a + 510 - L``       ``a + 1022 - L``
=========================================  ====================  =====================

A window of Nagara-SRC-L reads only its own rows if ``c - a <= 1024 - L``,
and the sequencer keeps the two crossings of margin of section 4.4. At
``L = 992`` an entry may wait 29 crossings for its window, or 30 when its head
is freed in slot 0, as at ``L = 480`` in Nagara-SRC.

Each restart in another slot keeps its zone of section 2.3 for 1,012
crossings, 16 crossings beyond ``L + 4`` at ``L = 992``, as 500 is at
``L = 480``. A restart in another slot within the zone of the one before marks
every row written before it as not written.

The written count saturates at 1,024, above the age of the oldest window row
at every latency up to 992. After a core reset an accept is sent header-only
with flag bit 0 until its oldest row has been written since the reset, so at
``L = 992`` the first accept that gets its window comes ``L + 5`` crossings
(24.9 µs) after the crossing in which ``rst_n`` rises.

18.5  Ring read timing
----------------------

The read data of the 1,024-row macro leaves its pins 7.27 to 7.41 ns after its
clock at the slow corner, against 6.42 to 6.56 ns for the 512-row macros.
Derated by 5% this leaves 8.066 - 7.414 x 1.05 = 0.28 ns of the cycle for the
wire, the capture register's setup and the skew between macro and register,
against 1.18 ns in section 11.2. The macro's clock pin is therefore placed
0.3 to 0.5 ns ahead of its capture registers by a branch of the slice's clock
tree of its own. The advance is taken from the paths that write the macro,
whose address, data and enables arrive that much later in the macro's cycle.
Hold at the capture registers is safe, because the macro's clock-to-output is
at least 2.64 ns at the fast corner. The edge ring's banks and the event
buffer keep the rule of section 11.2.

18.6  Slice outline
-------------------

The slice keeps its width of 1,600 µm and the arrangement of section 9.2, with
each ring flush with the south edge. Its height is derived as in section 9.1
from the derivative's first synthesis, 219,679 µm² of logic with 2,702 flops.
Each flop grows by 14.5 µm² into a scan flop, and the clock trees, port
buffers and repair add 18.6%, the figures of the released slice. The outline is
derived in the following table.

=================  ================================  ==============
Dimension          Derivation                        Value
=================  ================================  ==============
placed logic       (219,679 + 2,702 x 14.5) x 1.186  307,006 µm²
rings              2 x 784.48 x 336.46               527,892 µm²
slice area at 52%  (307,006 + 527,892) / 0.52        1,605,573 µm²
slice height       1,605,573 / 1,600, to 266 rows    1,005.48 µm
slice area         1,600 x 1,005.48                  1,608,768 µm²
=================  ================================  ==============

Nagara-SRC's slice is 1,600 x 729.54 µm (193 rows). The locked outline goal
of the derivative's slice is 1,600 x 1,043.28 µm (276 rows), which holds the
52% target up to about 340,000 µm² of placed logic besides the rings. The
target band of half a point either way is that of section 9.1.

18.7  Chip outline
------------------

The pad frame keeps the width of 6,974 µm, because ten chips sit edge to edge
at the sensor's pitch. The AFEs and the slices keep their x positions and the
30.08 µm channels between them. The top region under the slices keeps its
height, so the slices stand at y = 563.22 µm as in Nagara-SRC and the chip
grows to the north. Above a slice lie one row of 3.78 µm and the AFE's
400 µm, so the die height is the slice height plus 967.00 µm. The die is
derived in the following table.

================  =============================  ====================
Dimension         Derivation                     Value
================  =============================  ====================
die width         held from Nagara-SRC           6,974 µm
die height        1,005.48 + 967.00              1,972.48 µm
die area          6,974 x 1,972.48               13,756,076 µm²
die at the goal   6,974 x (1,043.28 + 967.00)    6,974 x 2,010.28 µm
================  =============================  ====================

Nagara-SRC's die is 6,974 x 1,696.54 µm. The locked outline goal of the
derivative's top is the die at the slice's goal, 6,974 x 2,010.28 µm.

The blocks stand at the origins in the following table, for the slice of 266
rows. Slice ``k`` and AFE ``k`` share their x origin.

===========  ==========================  ====================  ====================
Block        x (µm)                      y, Nagara-SRC (µm)    y, Nagara-SRC-L (µm)
===========  ==========================  ====================  ====================
slice ``k``  241.44 + 1,630.08k          563.22                563.22
AFE ``k``    241.44 + 1,630.08k          1,296.54              1,572.48
===========  ==========================  ====================  ====================

The AFEs stay flush with the north edge and move up with it by 275.94 µm. The
pads keep the sides of section 9.3. The exchange pads and the digital supply
pads of the west and east sides and every pad of the south side keep their
Nagara-SRC positions. The analog supply pads end at the north edge and move up
with it, so their bond pins are centred at y = 1,847 µm (``AVDD``) and
1,932 µm (``AVSS``) on both sides, against 1,571 and 1,656 µm. Each row that
the slice grows beyond 266 moves the AFEs, the analog supply pads and the
north edge up by 3.78 µm.

18.8  Sealed die
----------------

The seal ring is drawn as in section 17.1. On the north side it lies
25 + 36.4 µm above the die and is raised until its stepped corners clear the
bond pads of the analog supply pads. Those pads are placed on whole microns
and end 0.48 µm below the north edge, against 0.54 µm in Nagara-SRC, so the
raise is 0.82 µm instead of 0.76 µm. The sealed die is derived in the
following table.

=========================  ===============================  =================
Dimension                  Derivation                       Value
=========================  ===============================  =================
west, south and east edge  70 + 25 + 36.4 outside the die   131.40 µm
north edge                 25 + 36.4 above the die, raised  62.22 µm
                           0.82 µm for the corner steps
sealed width               131.40 + 6,974 + 131.40          7,236.80 µm
sealed height              131.40 + 1,972.48 + 62.22        2,166.10 µm
sealed area                7,236.80 x 2,166.10              15.676 mm²
=========================  ===============================  =================

The sealed die runs from (-131.40, -131.40) to (7,105.40, 2,034.70) in the
database's coordinates, and its width, the chip pitch of the hybrid, is that
of Nagara-SRC. At the goal's die height of 2,010.28 µm the analog supply pads
would end 0.28 µm below the edge, and the sealed die would be
7,236.80 x 2,204.10 µm with a raise of 1.02 µm.

18.9  Unchanged function
------------------------

Everything not named in this chapter is as in Nagara-SRC. Among it are the
clocks and slots, the hit path, the fast commands, the window and cluster
rules, the event record, the event buffer and link, the SPI port, the registers
other than ``latency``, the resets, the clock gating rule, the scan chains by
clock domain, the timing budgets other than that of section 18.5, and the chip
finishing. The chip identifier reads ``16'h4E53`` in both chips.

Flop, gate and chain counts (sections 13 and 15) follow the derivative's
netlists. The spare groups keep the reach of section 14.2, and the slice's
grid of groups is set again for its taller logic rows.

18.10  Verification and test
----------------------------

Nagara-SRC-L runs every simulation, equivalence and sign-off run of
Nagara-SRC on its own designs and cases at 1,024 rows. Its cases add the
latency at 8 and at 992, expiry at the top of the range, windows across the
wrap of every ring and across the edge ring's bank boundary, the flag of rows
not written for 1,024 crossings after a core reset, two restarts in another
slot 1,000 crossings apart, latency writes with read-back, and command
``011`` across the release of a BCLK reset. The derivative has no ECO test,
because no metal-only change has been planned on it. Its utilization, slack
and skew come from layout runs that have not been made yet, so this chapter
gives their targets and derivation only.
