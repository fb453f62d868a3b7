# ==============================================================================
# setup.tcl : layout settings of the long-latency chip top
# ==============================================================================

# The stages are the released top's, on these settings.
source flow/nagara_top/setup.tcl

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
set slice_master            nagara_slice_long
# The released die was drawn for a slice eight rows taller than the one it
# holds, which put the slices at y = 563.22 um and the die at the slice
# height plus 967.00 um. The derivative keeps both, so its frame follows its
# own slice.
set slice_frame_margin_rows 8
# The edge ring's two 512-row banks stand side by side at the centre. Each
# macro's NWell reaches its outline, so abutted banks broke NW.b1, NBL.c and
# NBL.d (PWell between wells of different nets at least 1.8 to 3.2 um); the
# gap is the row halo.
set edge_ram_count          2
set edge_bank_gap           10.0

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# The trigger decoder and its command path took the first change of function
# of the released chip, so they get a group of their own.
set spare_anchor_cells      {u_trigger_decoder.*}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
# The second edge bank moves the odd event buffer SRAM 118 um east, over the
# ro_clk pad, so the inverter of the forwarded clock stands 138 um from the
# pad pin past the SRAM's halo. As synthesis gave it (sg13g2_inv_1), it
# reached the pad with 0.685 ns of slew against the limit of 0.5 ns.
set forwarded_clock_sizes   {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8}

# ------------------------------------------------------------------------------
# Metal fill
# ------------------------------------------------------------------------------
set fill_rules              flow/fill/nagara_top.json

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
# In shift mode the SPI frame guard flop takes SCK through its test mux, whose
# input the tree builder hung on a leaf net: the flop came out 0.53 ns after
# the earliest SCK flop before routing. One level up brings it within the
# tree's spread.
set test_clock_taps         {u_spi_port.u_frame_clock_mux.u_mux/A1 1}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# Hold buffers are refused where they would leave less setup slack than the
# capture clock gains from the upper end of the fill's range over the lower
# (up to 0.6 ns at the slow corner on the top's CCLK tree), because the flow
# reads setup at the upper end alone. A scan input whose first flop sat 3.4 ns
# down the tree took ten delay cells and missed setup at the lower end.
set hold_repair_options     {-setup_margin 0.6}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# Mean arrival of the long slice's flops after its clock pin at the slow
# corner on the routed slice (1.713 ns at sign-off).
set slice_clock_insertion   1.71
