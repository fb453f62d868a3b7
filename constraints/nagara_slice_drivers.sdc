# ==============================================================================
# nagara_slice_drivers.sdc : slice input drivers, every mode
# ==============================================================================

# Read after the mode's file, and left out when the slice's timing views are
# written, because the views would carry the driver's delay into every arc.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports cclk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
