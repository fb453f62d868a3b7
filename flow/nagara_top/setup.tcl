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
set ram_logic_band      40.0
set afe_gap_rows        1
set io_offset           0.0
set ring_clearance      31.2

set buffer_ram_master   RM_IHPSG13_2P_512x32*
set edge_ram_master     RM_IHPSG13_1P_512x16*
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
set layer_adjustments   {Metal1 0.8 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}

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
set wide_width          5.0
set wide_run            50.0
set wide_spacing        5.0

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set place_density       0.50
set antenna_cell        sg13g2_antennanp
set dont_use_cells      {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
