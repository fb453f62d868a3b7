# ==============================================================================
# nagara_slice_shift.sdc : slice timing, scan shift
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
set cclk_period 50.0

create_clock -name cclk -period $cclk_period [get_ports cclk]

# In shift the clock gate is held open by test_mode, so the front end sees
# every cclk edge.
create_generated_clock -name afe_clk -source [get_ports cclk] -divide_by 1 [get_ports afe_clk]

set_clock_uncertainty -setup 1.5  [get_clocks {cclk afe_clk}]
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
# Scan shift: the tester holds both test enables high.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Loads
# ------------------------------------------------------------------------------
set_load 0.03 [all_outputs]

# ------------------------------------------------------------------------------
# Ports (cclk)
# ------------------------------------------------------------------------------
# The functional split holds in shift too: 60% of the cycle to the top, 50%
# to each neighbor, 50% on the resets and 10% on the tied slice_id.
set outside        [at_mean_arrival cclk]
set top_share      [expr {0.60 * $cclk_period}]
set reset_share    [expr {0.50 * $cclk_period}]
set strap_share    [expr {0.10 * $cclk_period}]
set neighbor_share [expr {0.50 * $cclk_period}]

set top_inputs [get_ports {ring_* cfg_address[*] cfg_write_data[*] cfg_write cfg_read clu_ready scan_in}]
set_input_delay {*}$outside -max $top_share $top_inputs
set_input_delay {*}$outside -min 0.0        $top_inputs

set top_outputs [get_ports {win_free cfg_read_data[*] cfg_ack clu_data[*] clu_valid clu_last edge_west_out[*] edge_east_out[*] scan_out}]
set_output_delay {*}$outside -max $top_share $top_outputs
set_output_delay {*}$outside -min 0.0        $top_outputs

set_input_delay {*}$outside -max $reset_share [get_ports {rst_n cfg_rst_n}]
set_input_delay {*}$outside -min 0.0          [get_ports {rst_n cfg_rst_n}]

set_input_delay {*}$outside -max $strap_share [get_ports {slice_id[*]}]
set_input_delay {*}$outside -min 0.0          [get_ports {slice_id[*]}]

set_input_delay  {*}$outside -max $neighbor_share [get_ports {nbr_west_in[*] nbr_east_in[*]}]
set_input_delay  {*}$outside -min 0.0             [get_ports {nbr_west_in[*] nbr_east_in[*]}]
set_output_delay {*}$outside -max $neighbor_share [get_ports {nbr_west_out[*] nbr_east_out[*]}]
set_output_delay {*}$outside -min 0.0             [get_ports {nbr_west_out[*] nbr_east_out[*]}]

# ------------------------------------------------------------------------------
# Front end (afe_clk)
# ------------------------------------------------------------------------------
set_input_delay  -clock afe_clk -max 3.0  [get_ports {hit_high[*] hit_low[*]}]
set_input_delay  -clock afe_clk -min 0.7  [get_ports {hit_high[*] hit_low[*]}]
set_output_delay -clock afe_clk -max 1.0  [get_ports {afe_threshold_high[*] afe_threshold_low[*]}]
set_output_delay -clock afe_clk -min -0.3 [get_ports {afe_threshold_high[*] afe_threshold_low[*]}]
