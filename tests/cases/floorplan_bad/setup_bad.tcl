set target_utilization  0.52
set ring_master         RM_IHPSG13_1P_512x64*
set west_ring_x         0.0
set east_ring_x         815.52
set ring_orientation    MX
set ring_halo_x         2.0
set ring_halo_y         6.0
set strip_first_x       12.5
set strip_pitch         25.0
set strip_count         64
set grid_pin_layer      TopMetal1
set scan_swap           {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1}
set scan_never_last     {*sync*stage1*}
set min_routing_layer   Metal1
set max_routing_layer   Metal6
