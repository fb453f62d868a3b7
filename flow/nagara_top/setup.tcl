# ==============================================================================
# setup.tcl : layout settings of the chip top
# ==============================================================================

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
set afe_master          nagara_afe
set slice_master        nagara_slice
set block_pitch         1630.08
set side_channel        30.24
set ram_logic_band      80.0
set afe_gap_rows        1
# Rows of the slice that the die and the AFE places were drawn for (release
# 1.1, a slice 759.78 um tall).
set slice_frame_rows    201
set slice_frame_margin_rows {}
set io_offset           0.0
set ring_clearance      31.2

set buffer_ram_master   RM_IHPSG13_2P_512x32*
set edge_ram_master     RM_IHPSG13_1P_512x16*
set edge_ram_count      1
set edge_bank_gap       0.0
set ram_orientation     MX
set ram_channel         40.0
set block_halo          10.0
set row_min_width       15.0

# ------------------------------------------------------------------------------
# Pad ring
# ------------------------------------------------------------------------------
set pad_gap             5.0
set corner_master       sg13g2_Corner
set io_fillers          {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
                         sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set core_supply_pads    {sg13g2_IOPadVdd sg13g2_IOPadVss}
set io_supply_pads      {sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}
set analog_pad_master   sg13g2_IOPadAnalog

# ------------------------------------------------------------------------------
# Tracks and layers
# ------------------------------------------------------------------------------
set track_layers        {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x       0.48
set track_pitch_y       0.42
set min_routing_layer   Metal1
set max_routing_layer   TopMetal1
# The top's rows are about a tenth full and its detailed route takes
# seconds, so the global router gets every track that the rails and blocks
# leave, with no share held back.
set layer_adjustments   {Metal1 0.0 Metal2 0.0 Metal3 0.0 Metal4 0.0 Metal5 0.0 TopMetal1 0.0}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
set ring_width          10.0
set ring_spacing        5.0
set ring_offset         4.0
set rail_width          0.44
set tm1_width           10.0
set tm1_spacing         4.0
set tm1_pitch           90.56
set tm2_width           10.0
set tm2_spacing         20.0
set tm2_pitch           60.0
set tm2_offset          8.0
set ram_stripe_width    2.0
set ram_stripe_pitch    10.0
set ram_stripe_offset   3.0
set analog_neck_width   8.0
set analog_neck_length  2.0
set wide_width          5.0
set wide_run            50.0
set wide_spacing        5.0

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
set scan_swap           {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
                         sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set scan_chains         {4 cclk 5 bclk 6 rclk 7 spi_sck}
set scan_falling_clocks {spi_sck}
set scan_column_width   40.0
set scan_port_buffer    sg13g2_buf_2
set scan_enable_buffer  sg13g2_buf_4
set scan_enable_root_buffer sg13g2_buf_16
set scan_enable_fanout  8
set scan_never_last     {*sync*stage1*}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set place_density       0.40
set port_buffer         sg13g2_buf_4
set port_buffer_clearance 2.0
set unbuffered_slice_pins {cclk scan_en}
# The slice's abstract gives ring_write a cumulative antenna ratio of 193 on
# Metal2 against the limit of 200, which leaves the top about 0.7 um2.
set antenna_tight_slice_pins {ring_write}
set antenna_cell        sg13g2_antennanp
set dont_use_cells      {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# Every place in the band's rows and the side channels lies within the
# reach of a group. The band's rows are sampled on a 20 um grid, and groups
# are tried on a 40 um grid.
set spare_reach         260.0
set spare_channel_groups 2
set spare_sample        20.0
set spare_candidate_pitch 40.0
set spare_band_limit    60
set spare_block_clearance 0.0
set spare_clock         cclk
set spare_other_clocks  {bclk rclk spi_sck}
set spare_taken         {}
set spare_anchor_cells  {}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
set tree_clocks         {cclk bclk rclk spi_sck}
set cts_buffers         {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer     sg13g2_buf_16
set cts_cluster_size    8
set cts_cluster_diameter 60
set cts_buffer_distance 1000
set cts_max_skew        0.3
# The exchange window registers sit up both side channels, 6.5 mm apart, and
# their gate stands at the root of cclk_top: hung where the builder puts it,
# its tree ran across the die behind the gate and held the top's CCLK flops
# back to 3.61 to 3.78 ns, past the 3.5 ns insertion limit.
set root_clock_gates    {u_edge_exchange.u_window_gate.*}
set trunk_buffer        sg13g2_buf_16
set trunk_clearance     12.0
set pad_clock_inverter  sg13g2_inv_8
set clock_slew_sizes    {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set max_clock_slew      0.5
set clock_slew_margin   0.08
set forwarded_clock_sizes {}

# The slice's own tree reaches its flops 1.62 to 1.79 ns after its clock pin,
# by its routed layout with the register banks gated. The top's CCLK flops are placed
# a little ahead of the slice flops. Extracted, the top's tree comes out
# earlier than its estimate and spreads wider, so the lead is kept small to
# stay inside the flat skew limit.
set slice_clock_insertion 1.71
set cclk_top_lead       0.15
set clock_delay_cells   {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4}
set delay_tolerance     0.05
set ram_clock_lead      0.1
# BCLK registers farther from the pad than this take a trunk of their own.
set bclk_branch_reach   2000.0
# The exchange output flops allow 2.75 ns of BCLK insertion, and the loop
# aims short of it by the spread of the estimate against the upper end
# (Nagara-SRC Path Correlation, section 8).
set exchange_output_ports {west_out[*] east_out[*]}
set bclk_exchange_target 2.60
set test_clock_taps     {}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# The slow corner's estimates take the wire values times this factor, which
# is the upper end's capacitance over the lower end's on the top's nets
# (1.65), raised until the clock arrivals on placement estimates read the
# upper end's on average (Nagara-SRC Path Correlation, section 8).
set wire_capacitance_scale 1.75
# Hold is repaired on estimated wires with a margin, and once more on the
# extracted wires after the detailed route with 0.05 ns for the flat reading
# and 0.02 ns for the router's extraction against sign-off's (Nagara-SRC
# Path Correlation, section 8).
set hold_margin         0.15
set extracted_hold_margin 0.07
# Hold is repaired again on the extracted wires until no endpoint is short
# of 0.05 ns with both ends of the fill's range read together, because the
# router's extraction reads up to 0.02 ns more optimistic than sign-off's.
set extracted_hold_check 0.05
set extracted_hold_rounds 3
set hold_repair_options  {}
set cap_margin          20
set slew_margin         20
set antenna_margin      15
set antenna_rounds      3
set fill_cells          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
