.. ============================================================================
.. 004_top_first_route.rst : chip from synthesis to a merged GDS
.. ============================================================================

####################################
Run 004: Chip first pass to GDS
####################################

The chip was taken from synthesis to a merged GDS on the routed slice's
views, with eight threads. The table gives the stage reports of the final
pass; setup is at the slow corner and hold at the fast corner.

==========  =======  ======  ==================  ===========  ==========  ======
Stage       Cells    Util.   WNS / TNS (ns)      Hold (ns)    Overflow    DRC
==========  =======  ======  ==================  ===========  ==========  ======
floorplan   6,248    75.7%   .                   .            .           .
placement   9,141    76.1%   -3.552 / -14.09     -0.326       .           .
clock tree  9,826    76.2%   0 / 0               +0.151       .           .
routing     10,373   76.3%   0 / 0               +0.133       0           0
final       10,373   76.3%   0 / 0               +0.146       .           0
==========  =======  ======  ==================  ===========  ==========  ======

Utilization counts the slices and SRAMs over the core. The standard-cell
rows of the top region are 10.2% used. Placement is timed with ideal clocks,
and its misses were the forwarded readout clock, which has no insertion
before the tree, and the path below.

The first sign-off timing of the routed chip (slack, electrical and clocks
only) failed one endpoint at every corner.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -3.3045 ns (at least 0), spi_csn to
        u_config_registers.u_csn_sync.stage1$_DFF_PN1_/D; 1 of 4209 endpoints miss
   fail slew/func/slow_1p08V_125C: 1 pins over; worst
        u_event_buffer.u_ram_even.u_sram/B_ADDR[7] 0.6124 ns (at most 0.5952)

The one-cycle bound on spi_sck to cclk also counted the 10 ns input delay of
``spi_csn``, which enters a cclk synchronizer straight from its pad. A bound
of that delay plus one cclk cycle from the port leaves one cycle from pad to
flop. The slew miss was mended by the flow's repair margins.

=====================  ============  ============
Figure                 Before        After
=====================  ============  ============
setup slack (ns)       -3.305        +0.165
hold slack (ns)        +0.017        +0.105
slew misses            1             0
=====================  ============  ============

Routing against the slice abstract as written gave 920 shorts, because its
obstructions covered the slice's own pins and reached 0.63 um past the
outline. The top now routes against an open-pin copy, and the chip's
sign-off reads the same copy. The slice's ``ring_write`` used 193 of the 200
allowed by the Metal2 antenna rule inside the slice, so the slice now keeps a
fifth of the ratio free on every net.

Clock insertion and skew over the top and slice registers, from the
project's flat check on the sign-off parasitics of this pass:

========  ====================  ======================================  ==========
Clock     Top flops (ns)        Other                                   Skew (ns)
========  ====================  ======================================  ==========
cclk      3.025 to 3.130        slice flops 3.287 to 3.402              0.376
bclk      2.086 to 2.232        latest exchange output flop 2.145       0.146
rclk      1.042 to 1.098        .                                       0.056
spi_sck   0.936 to 1.449        falling-edge flops included             0.513
========  ====================  ======================================  ==========

The die came out 6,974 x 1,715.44 um, 115 um taller than the plan because
the slice is 778.68 um tall.
