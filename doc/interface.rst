.. ============================================================================
.. interface.rst : ports, registers and port protocols of Nagara-SRC
.. ============================================================================

######################
Nagara-SRC Interface
######################

Nagara-SRC takes four clocks, one reset, a level-0 trigger and an SPI
configuration port from its hybrid. It trades edge hits with two neighbor chips
and sends its events on a four-bit link with a forwarded clock. This document
gives everything seen at the chip's ports and registers and at the ports of
the hardened slice. The rules that decide which clusters an event holds, the
header queue, the resets and the clock-stop rule are given in Nagara-SRC
Specification, sections 2 to 8, and are not repeated here.

The derivative Nagara-SRC-L (Nagara-SRC Specification, section 18) has the
same ports, word formats and protocols. It differs in the range of the
``latency`` register (section 8.1) and in the width of the slice's
``ring_row`` port (section 10.1).


1  Top Ports
============

1.1  Port list
--------------

Every port of ``nagara_top`` is a pad. The ports are listed in the following
table. Where a port is timed, the clock column names its clock.

================  =====  ===  ========  ==========================================
Port              Width  Dir  Clock     Function
================  =====  ===  ========  ==========================================
``cclk``          1      in             core clock
``bclk``          1      in             crossing clock
``rclk``          1      in             readout clock
``rst_n``         1      in             reset, active low, asynchronous
``trig_l0a``      1      in   bclk      level-0 accept
``trig_cmd``      1      in   bclk      serial fast commands
``west_in``       4      in   bclk      edge hits from the west neighbor
``west_out``      4      out  bclk      edge hits to the west neighbor
``east_in``       4      in   bclk      edge hits from the east neighbor
``east_out``      4      out  bclk      edge hits to the east neighbor
``ro_data``       4      out  ro_clk    event stream, one nibble per RCLK cycle
``ro_clk``        1      out            forwarded clock, RCLK inverted
``spi_sck``       1      in             SPI clock
``spi_csn``       1      in   spi_sck   SPI frame select, active low
``spi_mosi``      1      in   spi_sck   SPI data in
``spi_miso``      1      out  spi_sck   SPI data out
``test_mode``     1      in             test mode, low in normal operation
``scan_en``       1      in             scan shift enable
``scan_in``       8      in   chain     scan chain inputs
``scan_out``      8      out  chain     scan chain outputs
================  =====  ===  ========  ==========================================

The clock periods are given in Nagara-SRC Specification, section 2.1. Scan
chains 0 to 4 are clocked by CCLK, chain 5 by BCLK, chain 6 by RCLK and chain 7
by SCK. Until the chains are stitched in the layout, ``scan_out`` is
driven low. ``nagara_top_long`` of Nagara-SRC-L has the same ports, pads and
clocks.

1.2  Outputs in reset
---------------------

The outputs take the values in the following table while the reset that
governs them is asserted and until new data reaches them.

==============  ===========================  ================================
Output          Reset                        Value
==============  ===========================  ================================
``west_out``    ``rst_n``                    ``4'h0``
``east_out``    ``rst_n``                    ``4'h0``
``ro_data``     ``rst_n`` or RCLK reset      ``4'h5`` (idle word)
``ro_clk``      none                         follows RCLK
``spi_miso``    ``rst_n`` or ``spi_csn``     0
                high
``scan_out``    none                         0
==============  ===========================  ================================

A BCLK reset alone does not touch the exchange outputs. A CCLK core reset
alone leaves them running, and they carry no hits while the slices are in
reset.


2  Crossings and Hits
=====================

Crossing ``t`` is the ``t``-th BCLK cycle, and crossings are counted only while
BCLK runs. The hits of crossing ``t`` are the comparator outputs that the AFE
latches on its ``afe_clk`` pulse in crossing ``t``, which rises two CCLK cycles
after the BCLK edge that starts the crossing. A strip's bit is then cleared
where its mask bit is 1, before it is stored or sent to a neighbor.

Chip strip ``s`` is local strip ``s mod 64`` of slice ``s / 64``, and AFE ``k``
drives the hits of slice ``k``.


3  Port Timing
==============

Port budgets in ``func`` are given in the following table. Input delays count
from the edge of the named clock at its port to the data at the chip's pad,
and output delays are required at the receiver.

=====================  ========  ===========================  ===============
Ports                  Clock     Budget                       Load
=====================  ========  ===========================  ===============
``trig_l0a``,          bclk      input delay 2.0 to 11.0 ns
``trig_cmd``
``west_in``,           bclk      input delay 0 to 16.216 ns
``east_in``                      (65% of the period)
``west_out``,          bclk      output delay 0 to 16.216 ns  10 pF
``east_out``                     (65% of the period)
``ro_data``            ro_clk    setup 4.5 ns, hold 1.5 ns    10 pF
                                 at the receiver
``ro_clk``                       RCLK inverted                10 pF
``spi_mosi``           spi_sck   input delay 0 to 20 ns
                                 after the rising edge
``spi_csn``            spi_sck   changes 0 to 10 ns after a
                                 falling edge, stays high
                                 for at least 10 ns between
                                 frames
``spi_miso``           spi_sck   valid 15 ns after the        2 pF
                                 falling edge
``scan_in``,           chain     40% of the chain's period    2 pF (outputs)
``scan_out``                     each way, ``shift`` only
=====================  ========  ===========================  ===============

``ro_data`` changes on the rising edge of RCLK, and the receiver samples it on
the rising edge of ``ro_clk``, half an RCLK period later. ``rst_n`` is
asynchronous.


4  Trigger
==========

4.1  Accepts
------------

``trig_l0a`` high during crossing ``a`` is an accept in crossing ``a``. It is
sampled at the BCLK edge that ends the crossing. Accepts may come in
consecutive crossings, and each is taken. The accept selects the hits of
crossings ``a-L-1``, ``a-L`` and ``a-L+1`` and the neighbors' edge hits of the
same crossings, where ``L`` is the ``latency`` register.

4.2  Fast commands
------------------

``trig_cmd`` idles low. A command is a start bit (1) followed by three command
bits, most significant first, in consecutive crossings. Bits are sampled like
``trig_l0a``. A 1 that arrives while a command is being received is taken as a
command bit, so the next start bit can follow in the crossing after the last
command bit. The commands are listed in the following table.

========  ========  ===========================================================
Bits      Name      Action
========  ========  ===========================================================
``001``   BCR       the crossing after the last command bit gets BCID 0
``010``   ECR       the first accept after the last command bit gets L0ID 0
``011``   BCR+ECR   both actions, from the same last command bit
others              ignored
========  ========  ===========================================================

4.3  BCID and L0ID
------------------

BCID is a 12-bit count of crossings, and L0ID a 12-bit count of accepts. Each
record carries the BCID of crossing ``a`` and the number of accepts that
reached the decoder before it since the last ECR or reset, both modulo 4096.
An accept in the crossing of a command's last bit still gets the BCID and
L0ID of the numbering before the command, and an accept in the next crossing
gets those of the numbering that the command sets. A pad reset or a BCLK
reset clears both counts, and a BCR then sets the BCID numbering. Until then
BCID counts crossings from a start that is free.


5  Edge Exchange
================

Each exchange port carries one nibble per crossing. The nibble format is
``{high[s1], low[s1], high[s0], low[s0]}``, where ``s0`` is the strip nearest
the chip edge and ``s1`` the next one inward. For ``west_out`` these are chip
strips 0 and 1, for ``east_out`` strips 255 and 254. For ``west_in`` they are
the west neighbor's strips 255 and 254 (this chip's -1 and -2), for ``east_in``
the east neighbor's strips 0 and 1 (this chip's 256 and 257). The hits are
masked.

The chip drives its nibble of crossing ``t`` during BCLK cycle ``t+2``. It
expects the neighbor's nibble of crossing ``t`` during the same cycle and
samples it at the BCLK edge that starts crossing ``t+3``. Both chips follow
this timing, so ``east_out`` of one chip can drive ``west_in`` of the next
directly. An input held low counts as no hits.


6  Readout
==========

6.1  Header word
----------------

Every event record starts with one header word. Its fields are given in the
following table.

=======  ================  ==================================================
Bits     Field             Content
=======  ================  ==================================================
31:28    sync              ``4'hA``
27:22    L0ID              L0ID bits 5:0 of the accept
21:14    BCID              BCID bits 7:0 of crossing ``a``
13:6     cluster count     number of cluster words in the record (0 to 255)
5:3      flags             bit 2 expired, bit 1 window queue full, bit 0 rows
                           not written since reset
2:0      lost count        accepts lost since the previous accept that got
                           an entry, saturating at 7
=======  ================  ==================================================

An event with any flag set carries no clusters and a count of 0. The header
is followed by ``ceil(n/2)`` words for ``n`` clusters, two clusters to a word,
the first in bits 31:16. An odd count leaves ``16'h0000`` in bits 15:0 of the
last word.

6.2  Cluster word
-----------------

Each cluster word describes up to 16 adjacent strips of one run. Its fields
are given in the following table.

=======  ================  ==================================================
Bits     Field             Content
=======  ================  ==================================================
15:8     first strip       chip strip 0 to 255
7:4      width             number of strips less one (0 to 15)
3:1      seed rows         bit 1 row ``a-L-1``, bit 2 row ``a-L``, bit 3 row
                           ``a-L+1``, set where a strip of this word has a
                           high-threshold hit in that row
0        continuation      the run goes on past this word's last strip
=======  ================  ==================================================

Words come in ascending strip order. A word may reach strips 256 and 257 (the
east neighbor's), and its first strip is never above 255. Which runs are
reported and how they are split is given in Nagara-SRC Specification,
section 5.

6.3  Word stream
----------------

``ro_data`` carries 32-bit words, each over 8 consecutive RCLK cycles, bits
31:28 first. Word boundaries are fixed from the release of the RCLK reset.
Records follow each other with no gap. When no complete record is waiting, the
link sends the idle word ``32'h5555_5555``. A record waits once the write
pointer published after it has reached RCLK. A record is sent only once it is
complete in the event buffer, so no idle word ever falls inside a record.

After an RCLK reset the link starts with an idle word, and the record that was
cut by the reset is sent again whole.


7  SPI Port
===========

7.1  Frames
-----------

The port is an SPI mode 0 slave. ``spi_sck`` idles low, MOSI is sampled on the
rising edge and MISO changes on the falling edge. A frame is the time during
which ``spi_csn`` is low, and it must hold exactly 24 rising edges of
``spi_sck``. The MOSI bits are listed in the following table, most significant
first.

=======  ===========  ========================================================
Bits     Field        Content
=======  ===========  ========================================================
23       write        1 write, 0 read
22:16    address      register address (section 8)
15:0     data         write data, ignored in a read
=======  ===========  ========================================================

The MISO bits are listed in the following table. Bit 23 is driven from the
falling edge of ``spi_csn``.

=======  ===========  ========================================================
Bits     Field        Content
=======  ===========  ========================================================
23:22    zero         0, while the status crosses into SCK
21       busy         the previous request has not completed, and this frame
                      is refused
20       read-valid   bits 15:0 hold the data of the last completed request,
                      which was a read
19:16    zero         0
15:0     read data    data of the last completed read, 0 when bit 20 is 0
=======  ===========  ========================================================

Bits 20 to 0 are 0 in a busy frame. A read therefore takes two frames. The
first requests it, and any later frame that is not busy returns the data, as
long as no other request completes in between. A write clears read-valid when
it completes.

7.2  Taking a frame
-------------------

A frame is taken when it has exactly 24 rising edges, is not busy and was not
in progress when the pad reset ended. A frame with fewer edges has no effect.
A frame with more than 24 edges has no effect either, but the next frame can
still find it busy for a few CCLK cycles. A refused frame leaves read-valid and
the read data as they were.

A taken frame becomes a request, which is carried out in CCLK once ``spi_csn``
is high again. ``spi_csn`` stays high for at least 10 ns between frames. It
completes within 9 CCLK cycles (75 ns) of the rise of ``spi_csn`` with CCLK
running. A frame whose first rising SCK edge comes at least 100 ns after the
previous frame's ``spi_csn`` rise therefore never finds it busy. While CCLK is
stopped, the request waits and every later frame is refused with busy.


8  Registers
============

8.1  Chip registers
-------------------

Registers are 16 bits wide. The chip registers are listed in the following
table. Addresses 0x05 to 0x3F read 0 and ignore writes, and so do writes to
read-only registers.

=======  =================  ======  ============  ============================
Addr     Name               Access  Reset         Content
=======  =================  ======  ============  ============================
0x00     ``chip_id``        R       ``16'h4E53``  chip identifier
0x01     ``reset_control``  R/W1    0             bits 2:0 start a reset, read
                                                  back while it lasts
0x02     ``latency``        R/W     100           bits 8:0 latency ``L`` in
                                                  crossings, bits 9:0 in
                                                  Nagara-SRC-L
0x03     ``status``         R       0             bits 12:8 header queue
                                                  level (0 to 16), bits 2:0
                                                  lost count
0x04     ``events_low``     R       0             records written to the
                                                  event buffer, bits 15:0
0x40+    slice registers    R/W                   section 8.2
=======  =================  ======  ============  ============================

The bits of ``reset_control`` are listed in the following table. Writing 1
starts that reset, and it lasts 16 CCLK cycles from the write. Writing 1 to a
bit whose reset is still running starts its 16 cycles again. Writing 0 has no
effect. In ``test_mode`` the bits start no reset.

=====  ==============================================
Bit    Reset
=====  ==============================================
0      CCLK core
1      BCLK
2      RCLK
=====  ==============================================

The whole 16-bit word of a ``latency`` write is compared with the limits. A
value below 8 stores 8, and a value above the maximum stores the maximum, which
is 480 in Nagara-SRC and 992 in Nagara-SRC-L. The bits above the field read 0.
The values read back after some writes are given in the following table.

===========  ==========  ============
Written      Nagara-SRC  Nagara-SRC-L
===========  ==========  ============
0 to 7       8           8
8 to 480     as written  as written
481 to 992   480         as written
993          480         992
1,023        480         992
1,024        480         992
1,100        480         992
``0xFFFF``   480         992
===========  ==========  ============

Writing ``0xFFFF`` and reading the register back therefore tells the two
chips apart, since both read ``16'h4E53`` from ``chip_id``.

A window takes ``L`` when it starts, not when its accept arrives: its rows and
its expiry test (flag bit 2) use the value in force at its first read. A new
value therefore applies to every window that starts after the write, also to
accepts that were already waiting, while a window already started keeps the
old value. The rows-not-written test (flag bit 0) is made when the accept
arrives, with the value in force then. The status fields read 0 while the
CCLK core is in reset. ``events_low`` counts every record written,
header-only ones included, and wraps at 65,536. Only the pad reset clears it.

8.2  Slice registers
--------------------

Slice ``s`` holds 16 registers at addresses ``0x40 + 16s + n``. They are
listed in the following table. Numbers 10 to 15 read 0 and ignore writes. Only
the pad reset clears them.

======  =================  ======  ============  ============================
``n``   Name               Access  Reset         Content
======  =================  ======  ============  ============================
0 to 3  ``mask_high``      R/W     0             mask of local strips
                                                  ``16n`` to ``16n+15``, bit
                                                  ``i`` for strip ``16n+i``,
                                                  1 masks the high bit
4 to 7  ``mask_low``       R/W     0             the same for the low bits of
                                                  strips ``16(n-4)`` to
                                                  ``16(n-4)+15``
8       ``thresholds``     R/W     ``16'h8080``  bits 15:8 high threshold,
                                                  bits 7:0 low threshold code
9       ``slice_status``   R       0             bits 5:0 cluster FIFO level
                                                  (0 to 32)
======  =================  ======  ============  ============================

A mask change applies to every row masked after the write, which may include
the crossing latched just before it. The threshold codes go straight to the
AFE.


9  Concurrent Requests
======================

The table below gives the outcome wherever two requests can meet on one
address or resource. Where the order is free, the table says so.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - SPI frame while the previous request is still waiting
     - The frame is refused with busy and has no effect. The waiting request
       completes unchanged.
   * - Two SPI frames, the first completed before the second starts
     - Both are carried out in frame order.
   * - SPI frame during the pad reset, or in progress when it ends
     - No effect. A request taken before the pad reset but not yet carried
       out is dropped.
   * - SPI frame during a CCLK core, BCLK or RCLK reset
     - Carried out normally. Chip and slice registers are on the pad reset
       only. The status fields read 0 during a CCLK core reset.
   * - SPI frame while CCLK is stopped
     - The first frame is taken and waits. Later frames are refused with busy
       until CCLK runs and the request completes.
   * - Write of ``reset_control`` bit 0 (CCLK core)
     - The write completes and is acknowledged normally. Registers, masks and
       thresholds keep their values.
   * - Write of ``latency`` while accepts wait
     - The new value applies to every window that starts after the write.
       Windows already read keep the old value. The order is up to the user,
       and ``latency`` should be written while no accepts are sent.
   * - Accept while 16 header entries are held
     - The accept is lost, and the lost count rises by one, saturating at 7.
       The next accept that gets an entry carries the count in its header,
       and the count restarts at 0. An entry that leaves the queue in the
       cycle in which the accept is entered does not make room for it.
   * - Accept while 8 entries wait for a window
     - The accept gets an entry and a header-only record with flag bit 1.
   * - Accept whose window would start too late
     - Header-only record with flag bit 2 (Nagara-SRC Specification,
       section 4.4).
   * - Accept whose oldest row was not written since the CCLK core reset, or
       lies within a restart in another slot
     - Header-only record with flag bit 0.
   * - Accept during a CCLK core reset
     - No record and no lost count. L0ID still counts it, so it shows as a
       gap in the L0ID sequence.
   * - Accept during a BCLK reset, or in the crossing before it
     - Not seen. L0ID does not count it and restarts at 0.
   * - Accept in the crossing of a BCR's or ECR's last bit
     - The accept gets the BCID and L0ID counted before the command.
   * - Ring write and window read of a latency ring or the edge ring
     - Never in one cycle, since the write has slot 0 and reads have slots 1
       and 2. A window row is always written before it is read, since ``L`` is 8 or
       more, and is read before it is overwritten or the event is flagged
       expired.
   * - Event buffer write and read
     - The reader reads only complete records below the published write
       pointer. The writer stops taking words while fewer than four words are
       free below the read pointer received in CCLK (Nagara-SRC
       Specification, section 6.2), so the buffer holds at most 1,023 words
       and the two ports never meet on one word.
   * - Event buffer full
     - The writer stalls and no word is lost. Back-pressure fills the header
       queue, which then loses accepts with a lost count.
   * - Write pointer transfer and a CCLK core reset
     - The transfer completes. The committed pointer, its held word and both
       handshake registers are on the pad reset tree and freeze in the cycle
       before the reset asserts. The record being written is dropped.
   * - Read pointer transfer and an RCLK reset
     - The transfer completes. The published read pointer, its held word,
       both handshake registers and the received write pointer are on the pad
       reset tree and freeze in the cycle before the reset asserts. The
       record being sent is sent again from its header.
   * - Pointer transfer and a stopped clock on the other side
     - The request waits until the other clock runs. No pointer moves meanwhile.
   * - Pointer transfer and the pad reset
     - Both sides clear together. Every record in the buffer is lost.

The outcome of a reset of one domain alone is given in Nagara-SRC
Specification, section 8.2. An access in the first cycle after any reset ends
is taken normally.


10  Slice Ports
===============

10.1  Port list
---------------

``nagara_slice`` has one parameter, ``CLUSTERS_PER_CYCLE`` (default 4, range 1
to 4), which is not overridden at the top. ``nagara_slice_long`` of
Nagara-SRC-L has the same parameter and ports. The ports are listed in the
following table. Every input except ``cclk``, ``rst_n``, ``cfg_rst_n``,
``slice_id``, ``test_mode``, ``scan_en`` and ``scan_in`` is registered on
arrival, and every output comes straight from a register, except ``afe_clk``
and ``scan_out``. The reset column gives the output value while the named
reset is asserted.

========================  =====  ===  ===========  ===========================
Port                      Width  Dir  Reset        Function
========================  =====  ===  ===========  ===========================
``cclk``                  1      in                core clock
``rst_n``                 1      in                core reset, active low
``cfg_rst_n``             1      in                configuration reset, active
                                                   low, pad reset only
``slice_id``              2      in                slice number, static
``hit_high``              64     in                AFE high-threshold hits
``hit_low``               64     in                AFE low-threshold hits
``afe_clk``               1      out  low          AFE clock, one pulse per
                                                   crossing
``afe_threshold_high``    8      out  ``8'h80``    high threshold code
                                      (cfg)
``afe_threshold_low``     8      out  ``8'h80``    low threshold code
                                      (cfg)
``ring_sample``           1      in                sample strobe
``ring_write``            1      in                ring write strobe
``ring_read``             1      in                ring read strobe
``ring_row``              9      in                ring row, 10 bits in
                                                   ``nagara_slice_long``
``ring_window_row``       2      in                window row of a read
``ring_window_select``    1      in                window buffer of a read
``win_free``              1      out  1            next window buffer is free
``cfg_address``           6      in                bits 5:4 slice, 3:0
                                                   register
``cfg_write_data``        16     in                write data
``cfg_write``             1      in                write strobe
``cfg_read``              1      in                read strobe
``cfg_read_data``         16     out  0 (cfg)      read data
``cfg_ack``               1      out  0 (cfg)      acknowledge
``clu_data``              16     out  0            head of the cluster FIFO
``clu_valid``             1      out  0            head is valid
``clu_last``              1      out  0            head is an end marker
``clu_ready``             1      in                pop strobe
``nbr_west_in``           13     in                west window bits and carry
``nbr_east_in``           13     in                east window bits and carry
``nbr_west_out``          13     out  0            window bits and carry to
                                                   the west
``nbr_east_out``          13     out  0            window bits and carry to
                                                   the east
``edge_west_out``         4      out  0            masked nibble of strips 0
                                                   and 1
``edge_east_out``         4      out  0            masked nibble of strips 63
                                                   and 62
``test_mode``             1      in                test mode
``scan_en``               1      in                scan shift enable
``scan_in``               1      in                scan chain input
``scan_out``              1      out  0            scan chain output
========================  =====  ===  ===========  ===========================

10.2  Ring commands
-------------------

Cycle ``n`` below is the cycle in which a command is at the slice's input
port. The top drives each command for one cycle from a register. The slice's
response to each command is given in the following table.

===================================  ====================================
Command in cycle ``n``               Response
===================================  ====================================
``ring_sample``                      ``afe_clk`` high during ``n+2``.
                                     Hits captured at the end of ``n+2``.
                                     Masked row and ``edge_*_out`` loaded
                                     at the end of ``n+4``.
``ring_write``, ``ring_row`` = r     masked row written at row r at the
                                     end of ``n+1``
``ring_read``, ``ring_row`` = r,     row r read at the end of ``n+1`` and
``ring_window_row`` = w,             stored as window row w of buffer s
``ring_window_select`` = s           at the end of ``n+3``
===================================  ====================================

The top sends ``ring_sample`` and ``ring_write`` together in slot 0 of every
crossing, and ``ring_read`` only in slots 1 and 2, never with a write. A window
is three reads in consecutive read slots with ``ring_window_row`` 0, 1 and 2
and one ``ring_window_select``, which alternates from window to window starting
at 0 after ``rst_n``. ``win_free`` is high when the buffer that the next window
will use holds no window that the finder still needs. A window is started only
while ``win_free`` is high, and its last read comes at least 15 cycles after
the previous window's last read.

10.3  Neighbor bits
-------------------

Let ``L`` be the cycle of a window's read with ``ring_window_row`` 2. Bits 11:0
of ``nbr_west_out`` and ``nbr_east_out`` hold the window's edge nibbles
``{row 2, row 1, row 0}`` in the nibble format of section 5, with ``s0`` at
strip 0 (west) or 63 (east). They change at the end of ``L+5`` and hold until
the end of the next window's ``L+5``. The slice samples bits 11:0 of
``nbr_west_in`` and ``nbr_east_in`` at the end of ``L+6``.

Bit 12 carries the seed carry as two chains in alternate cycles, the seed
chain in cycle ``L+m`` for even ``m`` and the edge chain for odd ``m``. The
seed chain says that a seed lies in the run beyond the edge it comes from, and
on eastbound bits also that the run covers chip strip -2. The edge chain says,
on eastbound bits, that the run holds chip strip -1 and, on westbound bits,
that it covers strip 257. Eastbound bits run from ``nbr_east_out`` to the next
slice's ``nbr_west_in``. Each hop between slices takes two cycles, and the slice latches the
settled chains at the end of ``L+13`` and ``L+14``. The top drives bit 12 of
``nbr_west_in`` of slice 0 and of ``nbr_east_in`` of slice 3 low.

``edge_west_out`` and ``edge_east_out`` hold the masked nibble of the last
captured crossing in the same format, loaded with the masked row.

10.4  Configuration bus
-----------------------

A strobe on ``cfg_write`` or ``cfg_read`` in cycle ``n`` is taken by the slice
whose ``slice_id`` equals ``cfg_address[5:4]``. That slice raises ``cfg_ack``
for one cycle in ``n+2``, for every register number, and drives the read data
on ``cfg_read_data`` in the same cycle. Every other slice keeps both at 0, so
the top can OR the four slices' outputs. A write takes effect at the end of
``n+1``. The bus is on ``cfg_rst_n`` and works while ``rst_n`` is asserted.

10.5  Cluster FIFO
------------------

``clu_data``, ``clu_valid`` and ``clu_last`` show the head of the 32-entry
FIFO. An entry with ``clu_last`` 1 and ``clu_data`` 0 ends one event's words.
A one-cycle strobe on ``clu_ready`` in a cycle in which ``clu_valid`` is high
removes the entry shown in that cycle, and the next entry shows two cycles
later. Strobes must be at least two cycles apart and only in cycles with
``clu_valid`` high. The finder stalls while the FIFO is nearly full, so no
entry is lost.
