# ==============================================================================
# nagara_slice_func.sdc : slice timing, functional mode
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
set cclk_period 8.316

create_clock -name cclk -period $cclk_period [get_ports cclk]

# The capture clock gate passes one cclk pulse per crossing to the front end,
# which latches its hits on it. hit_capture takes them one cclk cycle later.
# The slice's timing views keep a combinational arc from cclk to afe_clk, and
# the top creates its own clock on each slice's afe_clk pin.
create_generated_clock -name afe_clk -source [get_ports cclk] -divide_by 1 [get_ports afe_clk]

set_clock_uncertainty -setup 0.25 [get_clocks {cclk afe_clk}]
set_clock_uncertainty -hold  0.05 [get_clocks {cclk afe_clk}]

# Every clock-tree pin, the front end's clock pins included, keeps its
# transition within 0.5 ns, from the flops' characterized clock slews and the
# skew budget (Nagara-SRC Specification, section 11.7).
set_max_transition -clock_path 0.5 [all_clocks]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Functional mode: the test enables are tied off at the chip pins.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Loads
# ------------------------------------------------------------------------------
set_load 0.03 [all_outputs]

# ------------------------------------------------------------------------------
# Top interface (cclk)
# ------------------------------------------------------------------------------
# Every slice port on this side is registered on both ends. The top keeps 60%
# of the cycle for its clock-to-output, its long wires and the flat skew, and
# the slice keeps 40% for its port buffers and setup or clock-to-output.
set outside      [at_mean_arrival cclk]
set top_share    [expr {0.60 * $cclk_period}]
set reset_share  [expr {0.50 * $cclk_period}]
set strap_share  [expr {0.10 * $cclk_period}]

set top_inputs [get_ports {ring_* cfg_address[*] cfg_write_data[*] cfg_write cfg_read clu_ready}]
set_input_delay {*}$outside -max $top_share $top_inputs
set_input_delay {*}$outside -min 0.0        $top_inputs

set top_outputs [get_ports {win_free cfg_read_data[*] cfg_ack clu_data[*] clu_valid clu_last edge_west_out[*] edge_east_out[*]}]
set_output_delay {*}$outside -max $top_share $top_outputs
set_output_delay {*}$outside -min 0.0        $top_outputs

# Both resets leave registers at the top and fan out to every slice register.
set_input_delay {*}$outside -max $reset_share [get_ports {rst_n cfg_rst_n}]
set_input_delay {*}$outside -min 0.0          [get_ports {rst_n cfg_rst_n}]

# slice_id is tied at the top, so only the slice's own decode counts.
set_input_delay {*}$outside -max $strap_share [get_ports {slice_id[*]}]
set_input_delay {*}$outside -min 0.0          [get_ports {slice_id[*]}]

# ------------------------------------------------------------------------------
# Neighbor slices (cclk)
# ------------------------------------------------------------------------------
# Half the cycle on each side of the 30 um channel.
set neighbor_share [expr {0.50 * $cclk_period}]

set_input_delay  {*}$outside -max $neighbor_share [get_ports {nbr_west_in[*] nbr_east_in[*]}]
set_input_delay  {*}$outside -min 0.0             [get_ports {nbr_west_in[*] nbr_east_in[*]}]
set_output_delay {*}$outside -max $neighbor_share [get_ports {nbr_west_out[*] nbr_east_out[*]}]
set_output_delay {*}$outside -min 0.0             [get_ports {nbr_west_out[*] nbr_east_out[*]}]

# ------------------------------------------------------------------------------
# Front end (afe_clk)
# ------------------------------------------------------------------------------
# Hits: the front end's clock-to-output (2.4 ns slow, 0.78 ns fast) and the
# short wire across its south edge.
set_input_delay -clock afe_clk -max 3.0 [get_ports {hit_high[*] hit_low[*]}]
set_input_delay -clock afe_clk -min 0.7 [get_ports {hit_high[*] hit_low[*]}]

# Threshold codes: the front end's setup (0.7 ns) and hold (0.28 ns).
set_output_delay -clock afe_clk -max 1.0  [get_ports {afe_threshold_high[*] afe_threshold_low[*]}]
set_output_delay -clock afe_clk -min -0.3 [get_ports {afe_threshold_high[*] afe_threshold_low[*]}]

# ------------------------------------------------------------------------------
# Test (cclk)
# ------------------------------------------------------------------------------
set_input_delay  {*}$outside -max $top_share [get_ports scan_in]
set_input_delay  {*}$outside -min 0.0        [get_ports scan_in]
set_output_delay {*}$outside -max $top_share [get_ports scan_out]
set_output_delay {*}$outside -min 0.0        [get_ports scan_out]
