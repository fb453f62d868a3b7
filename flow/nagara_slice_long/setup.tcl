# ==============================================================================
# setup.tcl : layout settings of the long-ring slice
# ==============================================================================

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
set core_width             1600.0
set target_utilization     0.52
set ring_master            RM_IHPSG13_1P_1024x64*
set west_ring_x            0.0
set east_ring_x            815.52
set ring_orientation       MX
set ring_halo_x            2.0
set ring_halo_y            6.0
set strip_first_x          12.5
set strip_pitch            25.0
set strip_count            64

# Growth of the logic over its synthesized area, as in the released slice,
# whose 258,508 um2 of logic with scan flops grew 18.6% through the tree and
# repair. The long slice synthesizes to almost the same logic.
set scan_flop_growth       14.5
set tree_repair_margin     0.186

# ------------------------------------------------------------------------------
# Pins and tracks
# ------------------------------------------------------------------------------
set track_layers           {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x          0.48
set track_pitch_y          0.42
set north_pin_layer        Metal2
set side_pin_layer         Metal3
set side_pin_pitch         0.84
set south_pin_layers       {Metal2 Metal4}
set south_pin_pitch        0.48

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
set grid_pin_layer         TopMetal1
set rail_width             0.44
set core_stripe_width      2.2
set core_stripe_spacing    8.0
set core_stripe_pitch      75.6
set core_stripe_offset     37.0
set ram_stripe_width       2.0
set ram_stripe_pitch       10.0
set ram_stripe_offset      3.0

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
set scan_swap              {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
                            sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set scan_band_height       40.0
set scan_enable_buffer     sg13g2_buf_4
set scan_enable_fanout     8
set scan_never_last        {*sync*stage1*}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# The target density is the logic's share of the free rows plus this margin,
# so that the logic spreads over the whole slice.
set place_density_margin   0.05
set dont_use_cells         {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set afe_clock_buffer       sg13g2_buf_16

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# Columns and rows of spare groups over the logic rows. The logic rows are
# about 662 um tall, so five by four leaves every logic row within
# 160 + 83 um of a group centre, inside the reach of 260 um.
set spare_grid             {5 4}
# The gap between the rings is 344 um tall, too tall for one group to reach
# both its foot and the logic rows beside it. It gets a group of its own at
# half its height, and the grid keeps all of its groups.
set spare_gap_height       0.5
set spare_gap_own_group    1

# ------------------------------------------------------------------------------
# Area recovery
# ------------------------------------------------------------------------------
# Cells on paths with more setup slack than this are sized down, and repair
# buffers on them taken out, after the tree and again on global-route wires.
# On the wire estimates refitted to the fill's upper end (wire_rc.tcl), the
# largest optimistic error on the 200 worst paths of release 1.6's slice is
# 0.494 ns at global route and 0.538 ns at placement.
set recover_setup_margin   0.55

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The trunk climbs the 336 um gap between the rings and another 330 um to
# the middle of the logic rows, and the widest gated bank (capture rows)
# reaches from there to both side edges and the north edge. With sg13g2_buf_4
# in the list and a buffer at most every 300 um, the builder drove the first
# run up the gap with a buf_4 (0.25 ns) and took 13 to 15 levels to the
# registers, which came in 2.11 to 2.23 ns after the pin before balance. On
# sg13g2_buf_8 and sg13g2_buf_16 every 450 um they come in at 1.55 to 1.67 ns
# in 9 to 10 levels.
set cts_buffers            {sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size       8
set cts_cluster_diameter   60
set cts_buffer_distance    450
set cts_max_skew           0.15
# Mean arrival of the registers after the cclk pin, held by delay cells ahead
# of the root (clock.tcl). The chip's trunk reaches the slice pins at about
# 1.57 ns and its own CCLK flops at about 3.33 ns, which puts the slice's
# registers at 1.65 to 1.90 ns after the pin.
set clock_insertion_target    1.75
set clock_insertion_tolerance 0.02
set clock_delay_cells         {sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
# The ring macros' clock pins lead their capture registers by this much,
# each on a branch of its own (clock.tcl).
set ring_clock_lead_min    0.3
set ring_clock_lead_max    0.5
set ring_clock_buffer      sg13g2_buf_8
set ring_clock_stage       sg13g2_dlygate4sd1_1

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
set min_routing_layer      Metal1
set max_routing_layer      Metal5
# Metal1 carries the rails and the cell pins, so the global router gets only a
# fifth of it.
set layer_adjustments      {Metal1 0.8 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Hold is repaired on estimated wires, which read about 0.03 ns better than
# the extracted ones here. The margin also covers the SRAM inputs, whose hold
# times of about 0.3 ns move most with slew.
set hold_margin            0.1
# The SRAM inputs take 0.3 ns at the tree, on placement wires. On the fitted
# wires the fast corner's estimate of an SRAM address pin's hold read up to
# 0.18 ns better than sign-off's extraction, and with the repair margin
# alone the ring addresses missed hold at sign-off by 0.009 ns.
set macro_hold_margin      0.3
set macro_hold_cell        sg13g2_dlygate4sd3_1
set fill_cells             {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
