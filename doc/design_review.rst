.. ============================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ============================================================================

############################
Nagara-SRC Design Review
############################

The plan was reviewed before design work began, by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and reset plans, and the design's own
hazards. Only faults shown by a failing case are listed. Findings D1 to D13
came from the first review of the plan, R1 to R6 from a second reading of
the fixed plan against the same cases, R7 from the review of the design as
built, after the pointer handshake, the SPI frame guard and the two-chain
seed carry had changed the plan, R8 to R12 from the reports of the first
full pass to sign-off, E1 to E5 from the review of the ECO of release 1.1
(the SPI frame guard on scan chain 7) and of the exact expiry run, and F1 to
F5 from the review of the plan for release 1.2 (spare cells in both levels,
the frame guard in the RTL and an ECO stage per level), and G1 to G5 from the
review of the plan for release 1.3 (clock gating of the register banks and
power recovery), K1 to K5 from the review of the plan for release 1.4
(bond pads, seal ring, fill and density), T1 to T6 from the reading of
release 1.4's run and record, and L1 to L5 from the review of the plan for
release 1.5 (timing across the fill's range and a clean release), U1 to U3
from the reading of release 1.5's run and record, and M1 to M5 from the
review of the plan for release 1.6 (a change of function in metal alone on
release 1.5's masks), V1 to V3 from the reading of release 1.6's run and
record, N1 to N7 from the review of the plan for the long-latency
derivative Nagara-SRC-L (rings of 1,024 crossings from the same RTL), and W1
to W3 from a simulation of the top of both chips with its pads as the only
inputs. Release 1.2 holds
the frame guard in the RTL, so the second check set and the patched copy of
E3 and E4 served release 1.1 alone and stay in its commit.

Each finding is listed in the following table with its failing case, its
severity, the fix now in the design and the test or run that covers it. Bench
runs are named as they are selected on the testbench command line. Checks
marked planned are scripts of the flow that do not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Low hits on strips 60 to 70 with the only high hit on 68 (or on 61).
       With two strips of view past a slice edge, slice 0 sees no seed and
       drops 60 to 65, or slice 1 drops 66 to 70. The same happens at a chip
       edge (254 to 258).
     - high
     - Each slice reports its own part of a run, a seed carry rippled across
       the four slices decides the seed for the whole run, and the event
       builder joins parts at slice edges. At a chip edge the owner reports
       through the two visible strips, and a part whose seed may lie beyond
       the view is sent without the seed test.
     - ``edges``, checked against the reference model
   * - D2
     - One accept per 40 crossings with 16 clusters: 9 words and an idle word
       take 80 nibbles, 998.0 ns, exactly 40 crossings. With RCLK a few ppm
       slow the backlog never drains and the buffer overflows.
     - high
     - Idle words are sent only when no complete event waits, which puts the
       link at 90% load.
     - ``workload`` with RCLK 100 ppm slow, no event lost over at least 200
       events
   * - D3
     - Accepts at a, a+2 and a+4. The third window is written into the buffer
       that the finder is still reading for the first, since the slices
       cannot hold the sequencer.
     - high
     - Each slice returns a registered ``win_free``, and a window read starts
       only when all four are high.
     - ``bursts``
   * - D4
     - L = 480 and ten accepts back to back. The ninth and tenth windows are
       read after their rows were overwritten and report another crossing's
       hits under their own L0ID.
     - high
     - An entry that would start its window too late becomes a header-only
       event with the expired flag (the slot-exact limit of E1).
     - ``bursts`` at L = 480 and L = 8, checked against the reference model
   * - D5
     - With the window queue full, header-only events have no storage behind
       the queued ones, so they are dropped or sent out of order and the L0ID
       sequence breaks.
     - high
     - A 16-entry header queue, of which the oldest 8 may wait for windows,
       and a saturating lost-accept count in the next header.
     - ``queue_full`` (RCLK stopped long), checking the L0ID sequence and the
       lost counts
   * - D6
     - A reset of RCLK alone makes the Gray read pointer jump from 650 to 0.
       The writer may sample a mixed code, and 650 words are sent again. A
       reset of CCLK alone gives the mirror case.
     - high
     - Published pointers on the pad reset trees, moved only at event
       boundaries. A one-domain reset drops the event being written or sends
       the event being read again from its header.
     - ``resets``, each domain alone in mid-traffic with accepts in every
       crossing after the reset ends, and ``reset_sweep``
   * - D7
     - After the pad reset the SCK synchronizer needs two SCK edges with
       ``spi_csn`` high, but SCK toggles only within frames. The first frame
       loses two bits or decodes at a wrong address.
     - high
     - Frame logic held in reset while ``spi_csn`` is high and released by its
       falling edge, and a flag from the pad reset that blocks a frame in
       progress.
     - ``spi``, a write in the first frame after reset and a reset in
       mid-frame
   * - D8
     - Exchange output at 3.5 ns insertion: 3.5 x 1.05 + 0.58 + 4.34 (30 mA pad
       at 10 pF) = 8.59 ns against 7.98 ns.
     - high
     - BCLK insertion of at most 2.75 ns to the exchange output registers, and
       30 mA output pads.
     - slow-corner timing of ``west_out`` and ``east_out`` in the top sign-off,
       insertion and skew script (planned)
   * - D9
     - The CCLK reset bit clears the CCLK half of the SPI handshake, which then
       sees the pending request again and resets the domain again. Slice masks
       and AFE thresholds clear while the top still reads back the old values.
     - medium
     - Two CCLK trees from one synchronizer, the configuration tree (pad only,
       with ``cfg_rst_n`` to the slices) and the core tree (pad or reset bit).
     - ``spi``, the CCLK reset bit written over SPI followed by read-backs of
       the slice and chip registers
   * - D10
     - The 13 outputs drive 10 pF, but the PDK's output pads allow 0.66 to
       2.63 pF on the pad pin at the slow corner, so the capacitance check
       fails on all of them.
     - medium
     - ``sg13g2_IOPadOut30mA`` for the 13 outputs, with their pad pins checked
       against the range of the pad's delay tables.
     - electrical check of the top sign-off
   * - D11
     - A flat CCLK skew of 0.6 ns with top flops at up to 3.5 ns means that no
       slice flop may arrive after 4.1 ns, so a slice tree of 3 ns fails once
       the top adds 1.5 ns.
     - medium
     - Slice flops at most 4.1 ns from the pad, about 2.4 ns of it inside the
       slice, and top CCLK flops balanced to them.
     - insertion and skew script on the flat timing (planned), flat timing
       script (planned)
   * - D12
     - Trigger hold: 2.0 ns minimum input delay and 0.12 ns of pad against 2.5
       to 3.5 ns of BCLK insertion misses by up to 1.6 ns.
     - medium
     - About 1.7 ns of hold delay on ``trig_*``, which setup can spare.
     - fast- and slow-corner hold of ``trig_*`` in the top sign-off
   * - D13
     - SPI writes to X and then Y while CCLK is stopped. Y overwrites X's held
       word, or CCLK restarts while Y shifts in and a mixed address is
       written, and a read returns stale data. In scan shift a 1 passing
       through a reset bit clears another chain's synchronizer.
     - medium
     - The held word is frozen while a request waits, a new frame is refused
       with the busy bit, and MISO carries a read-valid bit. The reset bits are
       gated off by ``test_mode``.
     - ``clock_stop`` with SPI traffic during each 2,000-crossing stop,
       ``spi`` with frames refused during a stop, scan shift simulation
       (planned)
   * - R1
     - Gray code does not protect event buffer pointers that jump by a whole
       event. A jump from 0 to 9 changes three Gray bits, and a sample taken
       while they change can admit an event over words not yet read.
     - high
     - Each pointer is passed as a held binary word with a synchronized
       request and acknowledge, copied only after the request arrives, with
       the handshake state on the pad reset trees.
     - ``rclk_stop``, ``reset_sweep``, clock-domain crossing check of the top
       sign-off
   * - R2
     - A reset of RCLK alone with the buffer empty made the link send stale
       events. The received copy of the write pointer was cleared to 0 while
       the published read pointer stayed at 300.
     - high
     - The received copy of the other domain's pointer, synchronizer
       included, is cleared only by the pad reset tree, in RCLK and in CCLK.
     - ``resets``, RCLK reset alone with the buffer empty
   * - R3
     - A reset of RCLK alone, asserted asynchronously, can catch the published
       read pointer in the middle of an update although the pointer must
       survive it.
     - high
     - The reset request is synchronized into RCLK, the published pointer
       freezes for one cycle, and the core tree asserts on the next cycle
       from a register. The CCLK side stops writes and pointer updates in the
       same way before a CCLK core reset.
     - ``reset_sweep``, the CCLK and RCLK resets stepped cycle by cycle across
       an event write, an event read and their pointer transfers
   * - R4
     - A long run over the east chip edge gave a word whose first strip
       wrapped to 0, because the 16-strip split started a word at 256.
     - high
     - A split never starts a word at 256 or 257. The word before ends at 254
       and the last word starts at 255.
     - ``edges``, runs from 240 and from 241 to 257
   * - R5
     - The first SPI frame after a normal power-up reset was ignored, because
       the blocking flag waited for a rising edge of ``spi_csn``.
     - medium
     - A frame guard flop is cleared by the pad reset and set by the falling
       edge of ``spi_csn``. A frame cut by the pad reset stays blocked to its
       end, and every frame that begins after the reset is taken whole.
     - ``spi``, a frame right after the pad reset and after a pad reset in
       each cycle following a frame
   * - R6
     - Accepts soon after a reset read ring rows that had not been written
       since that reset and reported their old hits.
     - high
     - A count of crossings written since the core reset, saturating at 512.
       A window that reaches further back gives a header-only event with the
       not-written flag.
     - ``resets``, accepts in every crossing after a CCLK core reset and after
       a pad reset
   * - R7
     - Clocks restarted so that a crossing has one or two CCLK edges: edge
       ring row ``s-4`` is skipped or filled with the nibble of ``s-3``, and
       an accept whose window starts at ``s-6`` was sent with no flag,
       reporting wrong strips at the chip edges. Shown by a directed
       simulation of the trigger decoder, ring sequencer and edge exchange.
     - high
     - The restart zone now flags windows whose oldest row lies in ``s-6``
       to ``s+2``.
     - ``clock_stop``, restarts after one and after two CCLK edges of the
       stopped crossing, with windows starting at ``s-7``, ``s-6`` and ``s-5``
       and hits on the edge strips, and a second restart 150 crossings later

   * - R8
     - The routed slice of the first full pass filled 50.71% of a
       1,600 x 778.68 µm outline, and the utilization check passed it
       against a limit of 52%. The outline margin for scan, tree and repair
       (14%) was above the growth that the routed slice showed (9.2%), so the
       slice was 18.9 µm taller than the 52% target gives and the die over
       its area goal.
     - medium
     - The outline margin is the measured 9.2%, which gives 201 rows
       (759.78 µm). The check now holds the routed slice within half a point
       of 52% either way.
     - ``make checks`` (utilization, with an over-full and an under-full bad
       case in its self-test) and the die area goals of sign-off
   * - R9
     - A density map of the placed slice showed the logic packed into the
       middle at the 0.60 target density, with 37.7% of the free bins under
       5% density and the corners under the north AFE pins empty, so capture
       registers sat far from their pins.
     - low
     - The target density is the logic's share of the free rows plus 0.05
       (0.39), which spreads the logic over the slice.
     - the density map of each placed slice (run records)
   * - R10
     - The SDC set no clock-path transition limit, and the AFE clock pins saw
       0.654 ns at the slow corner: the slice's ``afe_clk`` port buffer, a
       ``sg13g2_buf_1``, drove about 550 µm of wire to the north edge.
     - medium
     - A limit of 0.5 ns is derived in Nagara-SRC Specification, section
       11.7, and set with ``set_max_transition -clock_path`` in every mode of
       both levels. The port buffer is the kit's ``sg13g2_buf_16``, placed
       beside the clock gate so that the gate drives only its input.
     - ``make checks`` (clock slew at every clock-tree pin, three corners,
       both modes; fails on a pin over the limit or a clock without one)
   * - R11
     - Seven top flops were off the scan chains: six on the falling SCK edge
       and the SPI frame guard clocked by ``spi_csn``.
     - low
     - The six falling-edge flops lead chain 7. The frame guard is listed as
       the one exception in Nagara-SRC Specification, section 13.
     - ``make checks`` (scan shift of all eight chains, which fails on a flop
       without scan that is not listed)
   * - R12
     - Bits 15:12 and 7:4 of every edge ring row (the chip's own outgoing
       nibbles) were written each crossing and never read, so their 16
       registers served no function. A mutant of their sample enable
       survived the testbench for that reason.
     - low
     - The registers are gone and the two nibbles are written as zero.
     - ``make checks`` (exchange latency, which expects the zero nibbles),
       bench runs ``edges`` and ``workload``
   * - E1
     - At L = 480 with an accept in crossing a and the slices free in slot 2
       of a+29, the registered expiry term is still low in slot 0 of a+30,
       so the window starts at c - a = 30, which the specification's rule
       (511 - L) called expired.
     - high
     - The oldest row is read first, in the start crossing, and overwritten
       in slot 0 of a-L+513, so the exact bound is c - a <= 512 - L. The
       RTL starts a window up to 510 - L in slot 0 and 509 - L otherwise,
       two crossings inside it. Nagara-SRC Specification, section 4.4, and
       the model now state that slot-exact rule. No run read an overwritten
       row, so the RTL is unchanged.
     - bench run ``expiry`` (L = 480 and 470), ``make checks`` (expiry
       sweep at L = 8 and 200), model self-tests
   * - E2
     - An entry held past the limit is retired in slot 1 of a+510-L whatever
       the slices do, so a check keyed on the start crossing has nothing to
       judge, and an overwrite check round the limit cannot fire, so a limit
       loosened by two crossings passed every run.
     - medium
     - The run keys its check on the crossing and slot at which the head is
       freed and expects a window or a header-only record with flag bit 2,
       from three crossings before the limit to 513 - L. An assertion
       reports any window row delivered from a crossing after its own. Two
       planted faults: the limit loosened by two crossings (record check)
       and by four (the assertion). At L = 8 and 200 the slices must hold
       the queue for about 500 crossings, which the pins cannot time to the
       slot, so a wrapper of the testbench holds the sequencer's all-free
       term from inside the chip. Sign-off's benches may not reach inside
       the chip, so that sweep is a project check.
     - bench run ``expiry`` and sign-off faults ``expiry_loosened_two`` and
       ``expiry_loosened_four``; the expiry sweep in ``make checks`` and CI,
       whose self-test plants the two-crossing fault
   * - E3
     - Every project check read the released top's netlist, DEF, GDS and
       sign-off folder, so the checks passed without reading the ECO'd top
       that the hand-off uses, and the scan check's listed exception would
       match no flop there.
     - medium
     - A second set of the checks (``make checks-eco``) reads the ECO'd top's
       own netlist, DEF, GDS, sign-off folder and patched RTL, and lists no
       scan exception. The released set stays for release 1.0.
     - ``make checks-eco`` in release 1.1's ``make signoff``
   * - E4
     - Sign-off's equivalence check compares the final netlist with the
       configuration's synthesis, which clocks the guard by ``spi_csn``
       alone, and a planted fault that edits the released RTL changes a file
       that the ECO's bench never reads.
     - medium
     - make synthesizes the patched copy for the equivalence proof only. The
       ECO's configuration names that netlist and a design file listing the
       patched copy, and its planted faults edit the patched copy.
     - the ECO's sign-off run (equiv, rtl, faults)
   * - E5
     - The plan said that the next rising edge of ``spi_csn`` clears the
       blocking flag, while the RTL and both SDC files use the falling edge,
       on which the guard's place in chain 7 depends. The specification's
       section 7 described the flag in the same wrong terms.
     - low
     - Nagara-SRC Specification, sections 7 and 13, give the falling edge
       and the guard's test mux.
     - scan shift of chain 7 (65 flops) in ``make checks-eco``
   * - F1
     - The test splices spare buffer S into net N. S is dont_touch, so the
       database refuses the connection, and S's output drives a net with no
       load unless N's loads move to it, which a rule of "pins of spare cells
       only" forbids. Every functional fix meets the same step.
     - high
     - A change adds, removes, moves and resizes no cell, and may move any
       pin of a working cell between nets. The ECO stage lifts dont_touch
       from each spare that it uses. Sign-off's frozen check with base
       layers kept enforces the rule, and a planted fault that adds a cell
       in place of the spare must fail it.
     - the ECO tests of both levels (``make eco-tests``: frozen, equiv,
       timing, DRC, LVS) and the slice test's planted fault
   * - F2
     - A slice fix gates a port register's input with a spare NAND2 and
       inverter, and the slice's Liberty arc grows. make redoes every stage
       of the top whose inputs changed, so its floorplan, placement, tree,
       repair and routing run again on the new views, and nothing holds the
       top to its taped-out masks.
     - high
     - After a slice ECO, the top's ECO stage runs on the released top
       database with the new slice views and GDS and no edits of its own,
       under frozen with base layers, pins and outline kept.
     - the top's run on the slice test's views (``nagara_top_slice_eco``)
   * - F3
     - With the guard folded into the RTL its clock passes the test mux
       cell, and the scan insertion's clock tracing walked buffers and
       inverters only, so the guard would stay off chain 7, and the scan
       check would still pass on its listed exception.
     - medium
     - The tracing passes a test mux through its test input, a flop with no
       chain clock stops the flow, the guard joins the falling-edge flops at
       the head of chain 7, and the scan checks list no exception.
     - scan shift simulation through every chain in ``make checks``, with no
       exception
   * - F4
     - The ``west_in[3]`` register and the buffers at slice 0's west pins lie
       in the side channel, 470 to 500 µm from the nearest group of the
       logic band. An RCLK or SCK fix needing a flop finds only CCLK spare
       flops on chain 4, and reclocking one puts an RCLK or SCK flop in a
       CCLK chain, whose hold the shift constraints do not time against
       those clocks.
     - medium
     - Two groups in each side channel, one flop pair each on BCLK, RCLK and
       SCK beside most of that clock's registers, every spare flop in its
       own clock's chain, and the slice's lowest middle group in the gap
       between the rings.
     - the spare check (``check-spares``) and the scan shift simulation
   * - F5
     - Area recovery by dropping repair that sign-off does not ask for
       removes the slice's 0.1 ns hold repair margin, which covers about
       0.03 ns of estimate-to-extraction error and the slew-dependent hold
       of an SRAM data pin, the slice's worst hold endpoint at +0.059 ns.
       Without it that endpoint lands near -0.04 ns.
     - medium
     - The 0.1 ns hold margin stays, the drivers of SRAM inputs are not
       sized down, and cells with setup slack to spare are sized down until
       the slice with its spares lands at or below 52.45%.
     - the slice's sign-off hold figures and the utilization check
   * - G1
     - The kit's gate has one size and adds 0.29 to 0.36 ns at the slow
       corner. Release 1.2 left 0.12 ns of flat CCLK skew and 0.27 ns of top
       insertion, and the top's CCLK target follows the slice's insertion,
       so a gate added below the stock tree takes the top to about 3.52 ns
       or the skew to 0.77 ns. The top builds its tree only on the nets that
       it names, so a 27-flop header queue entry behind a gate would be
       driven by the gate alone (fanout 27, about 0.65 ns of slew).
     - high
     - A gate takes the place of a tree buffer level, the slice's repeaters
       stand every 300 µm so that the trees behind gates stay shallow, the
       top names its gated nets to the tree builder by query, gated and
       ungated leaves are balanced after the tree, and the flat insertion,
       skew, slew and fanout check runs on both tree databases before the
       top is routed.
     - ``make check-clock-tree-cts`` in ``make signoff``, the flat clock
       checks after routing and sign-off's clock and electrical checks
       (run 010)
   * - G2
     - The power tables were taken to charge every clock pin at its clock's
       rate, so that a gated subtree would still count at 120.24 MHz and
       gating would show only the removed muxes. 85% of 78.753 mW is
       66.94 mW, not 67.0.
     - high
     - Every pin of a gate's tree is set to the workload's activity of the
       gate's output and read back, and a gate without workload activity
       stops the run. On release 1.2's build the AFE gates' outputs run at
       40.05 MHz, a third of CCLK (the timer already charged those pins at
       the workload's rate, so its figures did not change). The chip target
       is 66.9 mW.
     - ``make power`` and its gate self-test (``power-gates-selftest``),
       the power tables of release 1.2 and 1.3 in run 010
   * - G3
     - The top's scan insertion traced a flop's clock back through
       inverters, buffers and the test mux only. A top flop behind a gate
       has no chain clock, and the flow stops at scan insertion.
     - medium
     - The tracing passes a gate from its gated output to its clock input
       where the gate's test enable comes from the ``scan_en`` or
       ``test_mode`` pad.
     - the scan shift simulation of every chain at full length in
       ``make checks`` (run 010)
   * - G4
     - The existing wrapper ties the gate's test enable to ``test_mode``.
       The proofs hold only ``scan_en`` at 0, so with ``test_mode`` high a
       gated bank loads where release 1.2 holds and the proof against
       release 1.2 fails on every gated bank, and in capture every gate is
       open, so no load condition is tested.
     - medium
     - The new gates' test enable is ``scan_en``, which is 1 in shift and
       held at 0 in the proofs. The AFE gates keep ``test_mode``.
     - ``make equiv-release`` (the slice and its planted fault, the top at
       commit f4f0085), the scan shift simulation
   * - G5
     - The top's part of the frozen floorplan table holds the four slice
       instances at y = 532.98 µm. A slice shortened from its south edge
       with its north edge kept moves them, and the check reports four moved
       macros.
     - low
     - The table is written again from the new layouts with the top's die,
       core, pads and AFEs held from the table before (``make
       frozen-floorplan-table``): the slice of 193 rows and its instances at
       y = 563.22 µm.
     - ``check-frozen-floorplan`` (fails against release 1.1's table with
       the side pins and four slices moved) and its self-test
   * - K1
     - The kit's bond pad is solid Metal2 to TopMetal2, and an I/O cell
       carries IOVDD and IOVSS from 7 µm inside its outer edge, so a bond
       pad over the cell's pad connection shorts every pad to the I/O
       supply. Placed abutting the cell outward, the bond pads lie 0 to
       70 µm outside the die, and a ring at the generator's minimum runs
       through them. At the north corners, with no corner cells, the ring's
       corner cuts across the analog supply pads.
     - high
     - Bond pads abut their cells outward, one per pad cell, placed by a
       script that finds the pad cells by query. The ring lies 25 µm
       outside the bond pads on three sides and clears the north corners'
       pads. The pad frame, pads and AFEs stay, and the sealed die,
       7,236.80 x 1,890.10 µm, is the hybrid's chip pitch.
     - sign-off DRC (Pad and Seal rules) and LVS of the finished chip in
       run 011, the chip finish check and its self-test
       (``chip-finish-selftest``), the bond pad columns of Nagara-SRC Pad
       Tables
   * - K2
     - The kit's fill scripts fill only inside a seal ring, so they draw
       nothing in the slice's own GDS, and a second ring is forbidden. Run
       on the chip, they fill inside the slices, over the empty AFEs and
       over the SRAMs, so the top's fill depends on the slices' metal and a
       slice ECO changes the top's masks unseen.
     - high
     - Metal fill by the router's density fill in each level's database;
       front-end fill once at chip level under the kit's no-fill layers
       over the slices, SRAMs, AFEs, pad cells and rows, kept in the
       hand-off GDS; no front-end fill in the slices.
     - the fill in the finish stages and the chip finish in make; the
       base-layer comparison after the slice ECO test in run 011
   * - K3
     - The rows cover about 33% Activ, 27% GatPoly and 22% Metal1, and
       front-end fill may not lie over a cell, so with the AFEs empty the
       chip stays below the global minima of 35%. The density deck measures
       the sealed bounding box, which adds the bond pad band, and the
       platform's 2 x 5 µm Metal1 fill does not fit between a row's rails.
     - high
     - A density table by region and layer before fill on the sealed
       outline, own Metal1 fill shapes of 1.6 µm, the bond pad band and the
       ring's separation filled, and the density rules judged in a
       configuration of their own. Rules missed only through the AFEs'
       empty regions or the rows' own coverage stay pending there with
       their figures, and the AFE's obligations are given.
     - ``make density-table`` (Nagara-SRC Density), sign-off's density run
       on the finished chip (``nagara_chip``) in run 011
   * - K4
     - The extraction reads no fill, so without a bound the slice's hold
       (+0.084 ns) and the top's SRAM input hold (+0.092 ns), the long
       band nets, the BCLK trunk and the pad nets would be timed without
       the fill's capacitance, and the hand-off SPEF and the slice's
       Liberty would lack it.
     - medium
     - Every extraction that sign-off and the project's checks read takes
       the kit's rules raised by the fill as grounded metal, and the
       slice's Liberty views are extracted with them per corner. The two
       pad nets that the bound took over their slew limits, ``scan_en``
       and SCK, are driven by a buffer beside the pad.
     - sign-off timing of every level and the flat timing, insertion, skew
       and slew checks in run 011, ``check-signoff-rcx`` and its self-test
   * - K5
     - Sign-off's frozen check compares cells, places and database layers,
       so front-end fill in the GDS alone is held by nothing, and a change
       of the fill run's inputs or origin after an ECO would alter a
       base-layer mask with no test failing.
     - medium
     - An own check compares the released and the changed GDS on every
       base layer, for each level and for the chip after the slice's ECO
       test, and the top's tests copy the released ring and fill. The ECO
       stage reports the metal fill it removes and draws again by layer.
     - ``check-base-layers`` in run 011 and its self-test
       (``base-layers-selftest``, a moved fill origin fails)
   * - T1
     - Release 1.4 timed every check on the fill's bound alone. Its fast
       corner is the bound at minimum RC, so its hold and removal figures
       (+0.100 ns flat, SRAM inputs +0.254 ns in the slice and +0.152 ns in
       the top) are no lower bound, and skew was read only at the bound,
       although release 1.3's layout showed 0.469 ns of CCLK skew at slow
       on the kit's rules against 0.274 ns on the bound.
     - high
     - Five corners in every sign-off configuration, the lower end being the
       kit's maximum and minimum RC without fill. The slice's Liberty views
       and the hand-off's SPEF at both ends. The flat checks read each end
       alone and both together.
     - sign-off timing of both levels and the ECO tests at five corners in
       run 012, ``check-flat-timing``, ``check-clock-tree`` at both slow
       ends, ``check-signoff-rcx`` and its self-test
   * - T2
     - Run 011 ended SIGN-OFF FAILED. The ECO stage and three own checks
       were fixed after it and run again on its build, and the pre-route
       clock check still failed on the top, so ``make signoff`` at the
       release commit did not pass as it stood.
     - high
     - One ``make signoff`` from a clean checkout and an empty build folder,
       with no fix after it, gives the released figures.
     - run 012
   * - T3
     - The pre-route clock check took the later of two clocks at a clock
       pin, so the frame guard counted in SCK's skew (0.710 ns) at
       ``spi_csn``'s 1.896 ns, and the RCLK tree left 0.525 ns of estimated
       slew at an event buffer SRAM's ``B_CLK`` after the SRAM clock loop
       moved that pin up a level.
     - medium
     - Each clock is measured at each pin by its own path, in the mode in
       which it reaches the pin. The clock stage sizes up a tree buffer
       whose estimated slew comes within 0.08 ns of the limit.
     - ``check-clock-tree-cts`` in run 012 and its self-test (a pin that
       two clocks reach, the second alone late)
   * - T4
     - BCLK reached the exchange output registers at 2.855 ns on the bound
       at slow, past the 2.75 ns target of specification section 11.3,
       with no delay cell in its loop: the tree builder ran BCLK out to
       the far exchange registers through small buffers.
     - high
     - The top's wire estimates fitted to the upper end, a trunk of large
       buffers to the registers beyond 2 mm of the pad, and the delay loop
       driven by the latest exchange output register against 2.60 ns.
     - ``check-clock-tree`` (exchange insertion at both slow ends) and
       sign-off's port timing in run 012, ``make path-correlation-top``
   * - T5
     - The fill bound's pessimism had never been measured, because the
       extraction reads no fill shape.
     - medium
     - The drawn fill is made into ground wires in an extraction-only copy
       of each level and every net compared across the kit's rules, the
       drawn fill and the bound. The bound stays, since only it follows
       from the fill rules.
     - ``make fill-case``, ``fill-comparison`` and ``fill-selftest``
       (Nagara-SRC Fill Parasitics, section 5)
   * - T6
     - Top mutant 7 (``scan_en`` pad held low) survived, since no functional
       run raises ``scan_en``, and three survivors were only argued
       equivalent.
     - medium
     - An RTL-only bench raises ``scan_en`` with every gate's own enable low
       and checks that each gate passes its clock. Two survivors are proved
       equal from reset by the equivalence checker; the third is argued in
       the run record.
     - ``check-scan-enable`` and its self-test, ``make equiv-mutants``, the
       mutant draws of run 012
   * - L1
     - The BCLK delay loop ran on wire estimates scaled to the kit's
       extraction and stopped on the mean arrival of all 87 BCLK registers,
       so the bound's extra 0.4 ns and the spread to the exchange registers
       went unseen, and a new trunk alone would be given back by the loop.
     - high
     - The estimates are fitted to the upper end, and the loop stops on the
       latest exchange output register. Hold on the BCLK and CCLK crossings
       is repaired again at both ends.
     - ``check-clock-tree`` exchange insertion and sign-off hold at five
       corners in run 012
   * - L2
     - A slice's fill and the top's are drawn apart over regions of
       different density, so a launch branch can sit near the lower end
       while the capture branch sits near the upper end. Uniform ends at
       each corner miss this case.
     - high
     - The flat checks read the lower end as the early set and the upper
       end as the late set, and judge hold and removal so. The top's route
       stage repairs hold on the same reading.
     - ``check-flat-timing`` (mixed readings) in run 012 and its planted
       case that only the mixed reading fails
   * - L3
     - Skew is worst at slow without fill, but a plan with only a second
       fast corner never extracts that case, and the flat clock check reads
       sign-off's parasitics.
     - medium
     - Slow and fast corners at each end in every configuration. The flat
       clock check and the top's CCLK window are judged at both slow ends.
     - sign-off clocks at five corners and ``check-clock-tree`` in run 012
   * - L4
     - A bench run that raises ``scan_en`` fails on the netlists, where
       ``scan_en`` also selects each scan flop's scan input.
     - high
     - The ``scan_en`` test is an RTL-only check of the project's own, and
       mutant 7 stays listed, since sign-off's benches may not reach inside
       the chip. The scan shift simulation stays the netlist test of the
       pin.
     - ``check-scan-enable``, ``check-scan-shift``, the mutant draws of run
       012
   * - L5
     - A raise weighted by a window's fill coverage is no upper bound,
       because 5 µm fill at 0.6 µm acts almost as a plane under a wire while
       a window's average coverage can be half of that.
     - medium
     - No weighted raise. A tighter upper end only from an extraction that
       reads the drawn fill, compared on every net; the bound stays.
     - ``make fill-comparison`` (Nagara-SRC Fill Parasitics, section 5)
   * - U1
     - The README had grown to 652 lines, six release sections of history
       ahead of the targets table.
     - medium
     - The release sections moved to Nagara-SRC Release Notes. The README
       keeps the design, one picture, the status with its commit, the
       release table, the targets table and the use of the repository.
     - reading of the README at release 1.6
   * - U2
     - CCLK skew at the lower end (0.526 ns) and SCK skew before routing in
       the shift mode (0.566 ns) lie within 0.08 ns of the 0.6 ns limit,
       and the earliest top CCLK flop is 0.074 ns inside the window at the
       lower end. Only a change of the base layers can widen the margin.
     - low
     - None in a metal-only release. Nagara-SRC-L carries the fixes (V1).
       The released top of release 2.0 is laid out again for W1 to W3 with
       release 1.5's settings and one of the fixes, the exchange window
       gate at the root of ``cclk_top``, without which its CCLK flops came
       out past the 3.5 ns insertion limit. The SCK test-mux tap and the
       slice's tree stay as they were.
     - ``check-clock-tree`` at both slow ends and ``check-clock-tree-cts``
       in runs 014 and 018
   * - U3
     - The slice's wire estimates read optimistic against the upper end
       (+0.412 ns at placement, +0.143 ns at global route on the 20 worst
       paths), so a later base-layer change of the slice would close on
       estimates about 0.4 ns short.
     - low
     - The estimates are to be fitted to the upper end, as the top's were,
       before the slice's next layout. Open.
     - ``make path-correlation`` of the slice (not run in release 1.6)
   * - M1
     - The ECO stage routed signals on Metal1 to TopMetal1, routed every
       touched net again whole, cleared fill on every layer of the guides
       and jumped antennas up a layer, so a short hop could change Metal4 or
       Metal5 while the frozen check listed only TopVia2 and TopMetal2, and
       no script counted the changed shapes by layer.
     - high
     - A change takes a signal layer range (Metal1 to Metal3 for fast
       command 011). The stage refuses a change whose nets have released
       wiring above the range, routes, repairs and fills inside it, and
       stops if a wire above it moved. Every layer above the range is
       frozen in the change's sign-off, and the released and changed GDS
       are compared on every metal and via layer.
     - sign-off's frozen check of ``nagara_top_command_eco``, the refused
       layer-range change, ``check-mask-layers-nagara_top_command_eco`` in
       run 014, and at commit f4f0085 for release 1.6's change
   * - M2
     - The ECO started from a rebuild of release 1.5, and the frozen check,
       the base-layer comparison and the stage all compared against that
       rebuild. A rebuild that placed one hold buffer differently would give
       masks for a layout that the wafers do not carry, and every check
       would pass.
     - high
     - A fingerprint of release 1.5's layouts of both levels, taken from
       run 012's build, is committed with its generator. ``make signoff``
       compares the rebuilt slice with it before the slice's ECO test reads
       a database. The top's part is compared at commit f4f0085 for release
       1.6's change.
     - ``check-fingerprint`` in run 014 and ``fingerprint-selftest`` (a
       moved cell fails)
   * - M3
     - The case generator kept accepts out of the four crossings after a
       command and started commands at least five crossings apart, so a
       decode that applied the ECR half one edge late passed the bench, and
       equivalence would prove the netlist equal to that wrong RTL.
     - medium
     - The patched cases place accepts in a command's last crossing and the
       next one for every command, start a command right after another,
       send ``011`` back to back and around resets, and draw it in random
       traffic. The late decode is planted as a fault.
     - the patched testbench on RTL and netlists, its cases run on release
       1.5's RTL, the planted late decode (run 014, and at commit f4f0085 for
       release 1.6's change)
   * - M4
     - A dropped term moved to a group's ``low_0`` tie gives it 9 loads
       against the kit's fanout of 8, and a decode cell that loses two terms
       would put two of its pins on one tie net. The stage checked neither.
     - low
     - A pin joins a tie net only while the net stays within 8 loads and
       holds no other pin of the same cell, and the stage refuses any other
       move.
     - sign-off's electrical checks of ``nagara_top_command_eco`` and the
       stage's planted refusals (``eco-refused-top-test``) in run 014, and at
       commit f4f0085 for release 1.6's change
   * - M5
     - Release sections moved unchanged into ``doc/`` would keep Markdown
       and root-relative links, which break there.
     - low
     - The release notes are reStructuredText with links relative to
       ``doc/``.
     - reading of Nagara-SRC Release Notes
   * - V1
     - The command change took spare group 27's mux2, and 1,012 top cells
       around the trigger decoder have no free mux2 within 260 um. The
       control logic that needed the first change of function is the likeliest
       site of the next, and it now has the thinnest spare cover.
     - medium
     - None on release 1.5's masks. The derivative's top places a spare group
       at the centre of the trigger decoder's cells ahead of the band's own
       groups (``spare_anchor_cells``).
     - the spare check of the derivative's own checks (``checks-long``) in
       run 017
   * - V2
     - ``011`` was sent 18 crossings after a BCLK reset and inside a core
       reset, never with its bits across a BCLK reset release, so a decode
       whose shift register or bit count a BCLK reset did not clear would pass.
     - low
     - The derivative's ``commands`` run sends ``011`` with its start bit
       before a BCLK reset and its later bits in it, and with its start bit in
       the reset and its later bits after the release, each followed by a
       clean ``011``.
     - the derivative's ``commands`` run and the planted command pad register
       outside the BCLK core reset (``long-faults``, sign-off fault
       ``command_pad_on_pad_tree``)
   * - V3
     - The hand-off takes the changed-mask list by file date, so a list left
       from an earlier change run could stand for the present change.
     - low
     - Open. The list is to be taken by the changed GDS's digest at the next
       metal-only change, and the derivative has no change.
     - reading of the hand-off manifest
   * - N1
     - The command change's copy took the head's RTL, model, testbench and
       cases, so one RTL for both chips, which edits the decode lines and the
       model's depth, stops the patch from applying, and with it release 1.6's
       synthesis, bench, sign-off, own checks, density run and hand-off.
     - high
     - The patch is applied to release 1.5's sources taken from its commit
       by ``git archive``, and the release-RTL runs use that commit's RTL.
     - ``command-source``, ``command-bench``, ``command-cases-release`` and
       ``command-fault`` in CI at commit f4f0085, for release 1.6's change
   * - N2
     - A design file passes no parameters, and a parameter cannot rename
       ``nagara_slice``. Choosing the module in a generate scope moves the
       released instances under ``g_*``, so constraints, the scan tracer and
       the fingerprint's component hash stop matching.
     - medium
     - One define, ``NAGARA_LONG``, in each derivative design sets the ring
       depth, the memories and the module names. The
       released designs set none, and no released instance or register moved
       into a generate scope.
     - ``check-release-synthesis`` (the slice, and both levels at commit
       f4f0085) and the released layouts rebuilt equal to their fingerprint
       (run 016)
   * - N3
     - The command baseline compared the head's synthesis with a copy of the
       same head, and the slice had no netlist comparison, so a widened
       counter would first show as an unexplained DEF difference.
     - medium
     - The released slice is synthesized at the head and at release 1.5's
       commit and compared byte for byte, and a planted decrement must be
       reported. The top's comparison runs at commit f4f0085.
     - ``check-release-synthesis`` and ``release-synthesis-selftest`` in CI
       (the slice), and at commit f4f0085 (both levels)
   * - N4
     - The model masked a latency write to 9 bits before the clamp, so a
       write of 512 gave 8 in the model and 480 in the RTL, and no case wrote
       above 480.
     - medium
     - The model clamps the whole 16-bit word to the chip's range. The
       released ``spi`` run writes 512, 600 and 0xFFFF and reads back 480,
       and the derivative's writes 7, 993, 1,023, 1,024, 1,100 and 0xFFFF and
       reads back 8 and 992.
     - the ``spi`` runs of both chips, the planted clamp on the field bits
       alone (``long-faults``)
   * - N5
     - Scaled to 1,024 rows in their released widths, the written count's
       limit and the zone's retirement truncate to 0, so every event would be
       header-only and the restart zone would never act.
     - medium
     - The written count has 11 bits and saturates at 1,024, and the zone
       retires at 1,012 crossings.
     - the derivative's ``resets`` run at L = 992 and ``clock_stop`` run with
       restarts 1,000 crossings apart, against a planted 10-bit count and a
       zone retiring at 500 (``long-faults``)
   * - N6
     - Two 512-row banks per ring stacked in each column leave the lower
       bank's 280 nets per slice and the 86 south ports about 366 tracks
       through the 31.04 um gap between the rings, which has 128.
     - high
     - One ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` per ring in the released
       ring's place, and the edge ring as two 512-row banks side by side in
       the top.
     - the derivative slice's detailed route with no violation, and its
       sign-off in runs 016 and 017
   * - N7
     - The 1,024-row macro's read data comes 7.27 to 7.41 ns after its clock
       at the slow corner, which leaves 0.28 ns of the 8.066 ns for wire,
       capture setup and skew.
     - medium
     - The capture register stays at the macro's pins, and each macro's clock
       pin is driven by a branch of its own 0.3 to 0.5 ns ahead of its capture
       registers; the clock stage stops outside that window.
     - setup at the capture registers on the first placed derivative slice
       (+0.079 ns before the advance) and in its sign-off timing (+0.402 ns
       at the slow corner's upper end, +0.359 ns at the lower end, run 017)
   * - W1
     - A restart in another slot placed its zone once, as the restart
       crossing plus the latency then in force. With ``latency`` 81 written
       to 102 after a restart at ``s = 8869``, no accept whose oldest row lay
       in ``s-6`` to ``s+2`` got flag bit 0; with 81 written to 129, nine
       accepts 46 to 54 crossings before the zone came back header-only.
     - high
     - The ring sequencer holds the restart crossing and the last edge row
       written, and adds the latency in force to both when an accept arrives
       (Nagara-SRC Specification, section 2.3; Nagara-SRC Interface,
       section 8.1).
     - ``clock_stop``: restarts with 81 to 102 after the restart, 81 to 129,
       and 78 to 82 by a frame that ends before the stop, on both chips;
       planted fault ``restart_zone_latency_at_restart``. The written-row
       half has no fault of its own.
   * - W2
     - The freeze of a BCLK reset dropped the accept that the trigger
       decoder's pad register held one cycle ahead of it, so 7 or 8
       consecutive accepts were not seen where 6 or 7 are specified.
     - medium
     - The accept output registers stand on the BCLK pad tree and publish the
       pad register as it is, so no core reset cuts a pulse that CCLK samples,
       and BCLK needs no freeze (Nagara-SRC Specification, sections 8.1 to
       8.3).
     - ``resets`` and ``reset_sweep``: an accept in every crossing of a BCLK
       reset's window, exactly one run of 6 or 7 not seen, no lost count,
       L0ID 0 after it, in twelve frame phases; planted fault
       ``accept_output_frozen``
   * - W3
     - MISO bits 15:0 carried the last read data after a write had cleared
       read-valid (frames 0x000000, 0xD81234, 0x000000 returned 0x004E53
       last).
     - medium
     - The SPI port sends the read data only while read-valid is set
       (Nagara-SRC Interface, section 7.1).
     - ``spi``: the three frames and a latency write, every bit of a busy
       frame; planted fault ``miso_data_without_read_valid``
