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
# The edge ring's two 512-row banks stand side by side at the centre.
set edge_ram_count          2
set edge_bank_gap           0.0

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# The trigger decoder and its command path took the first change of function
# of the released chip, so they get a group of their own.
set spare_anchor_cells      {u_trigger_decoder.*}

# ------------------------------------------------------------------------------
# Metal fill
# ------------------------------------------------------------------------------
set fill_rules              flow/fill/nagara_top.json
