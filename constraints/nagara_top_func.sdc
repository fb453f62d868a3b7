# ==============================================================================
# nagara_top_func.sdc : chip timing, functional mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
set cclk_period    8.316
set bclk_period    24.948
set rclk_period    12.475
set spi_sck_period 50.0

create_clock -name cclk    -period $cclk_period    [get_ports cclk]
create_clock -name bclk    -period $bclk_period    [get_ports bclk]
create_clock -name rclk    -period $rclk_period    [get_ports rclk]
create_clock -name spi_sck -period $spi_sck_period [get_ports spi_sck]

# spi_csn clocks one flop, frame_clean, on its falling edge. The master moves
# spi_csn only while spi_sck is low, so it gets the waveform of spi_sck and the
# two are timed together.
create_clock -name spi_csn -period $spi_sck_period [get_ports spi_csn]

# ro_clk is rclk through one inverter and its pad, so the receiver samples half
# an rclk cycle after the data change.
create_generated_clock -name ro_clk -source [get_ports rclk] -divide_by 1 -invert [get_ports ro_clk]

# Each slice gates cclk into its own front end once per crossing. The clocks
# are created on the slice pins so that the front end's hits and threshold
# codes are timed against the pulse that it really sees.
create_generated_clock -name afe_clk_0 -source [get_ports cclk] -divide_by 1 [get_pins u_slice_0/afe_clk]
create_generated_clock -name afe_clk_1 -source [get_ports cclk] -divide_by 1 [get_pins u_slice_1/afe_clk]
create_generated_clock -name afe_clk_2 -source [get_ports cclk] -divide_by 1 [get_pins u_slice_2/afe_clk]
create_generated_clock -name afe_clk_3 -source [get_ports cclk] -divide_by 1 [get_pins u_slice_3/afe_clk]

# Setup uncertainty is 3% of each period, rounded up.
set_clock_uncertainty -setup 0.25  [get_clocks {cclk afe_clk_*}]
set_clock_uncertainty -setup 0.75  [get_clocks bclk]
set_clock_uncertainty -setup 0.375 [get_clocks {rclk ro_clk}]
set_clock_uncertainty -setup 1.5   [get_clocks {spi_sck spi_csn}]
set_clock_uncertainty -hold  0.05  [all_clocks]

# bclk is a third of cclk from the same source, with rising edges aligned
# within 0.5 ns. Paths between the two are timed as synchronous with that
# 0.5 ns added to the capture clock's uncertainty, both ways.
set_clock_uncertainty -from [get_clocks bclk] -to [get_clocks cclk] -setup 0.75
set_clock_uncertainty -from [get_clocks bclk] -to [get_clocks cclk] -hold  0.55
set_clock_uncertainty -from [get_clocks cclk] -to [get_clocks bclk] -setup 1.25
set_clock_uncertainty -from [get_clocks cclk] -to [get_clocks bclk] -hold  0.55

# Every clock-tree pin, the front end's clock pins included, keeps its
# transition within 0.5 ns, from the flops' characterized clock slews and the
# skew budget (Nagara-SRC Specification, section 11.7).
set_max_transition -clock_path 0.5 [all_clocks]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The analog supply pads have one timing table for every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sg13g2_IOPadAnalog]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */sg13g2_IOPadAnalog]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Functional mode: the hybrid ties both test enables low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Board drivers and loads
# ------------------------------------------------------------------------------
# Every port is a pad. Port delays count from the clock's edge at its pad, so
# each budget below includes the clock insertion.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]

# The 30 mA pads drive the 10 pF of the neighbor and readout lines. MISO and
# the scan outputs see 2 pF, within the 16 mA pad's own limit.
set_load 10.0 [get_ports {west_out[*] east_out[*] ro_data[*] ro_clk}]
set_load 2.0  [get_ports {spi_miso scan_out[*]}]

# ------------------------------------------------------------------------------
# Trigger (bclk)
# ------------------------------------------------------------------------------
set_input_delay -clock bclk -max 11.0 [get_ports {trig_l0a trig_cmd}]
set_input_delay -clock bclk -min 2.0  [get_ports {trig_l0a trig_cmd}]

# ------------------------------------------------------------------------------
# Edge exchange (bclk)
# ------------------------------------------------------------------------------
# 65% of the period each way covers the clock skew between chips on the hybrid.
set exchange_delay [expr {0.65 * $bclk_period}]

set_input_delay  -clock bclk -max $exchange_delay [get_ports {west_in[*] east_in[*]}]
set_input_delay  -clock bclk -min 0.0             [get_ports {west_in[*] east_in[*]}]
set_output_delay -clock bclk -max $exchange_delay [get_ports {west_out[*] east_out[*]}]
set_output_delay -clock bclk -min 0.0             [get_ports {west_out[*] east_out[*]}]

# ------------------------------------------------------------------------------
# Readout link (ro_clk)
# ------------------------------------------------------------------------------
# Setup and hold of the receiver, against the forwarded clock.
set_output_delay -clock ro_clk -max 4.5  [get_ports {ro_data[*]}]
set_output_delay -clock ro_clk -min -1.5 [get_ports {ro_data[*]}]

# ------------------------------------------------------------------------------
# SPI (spi_sck)
# ------------------------------------------------------------------------------
set_input_delay -clock spi_sck -max 20.0 [get_ports spi_mosi]
set_input_delay -clock spi_sck -min 0.0  [get_ports spi_mosi]

# The master moves spi_csn only while spi_sck is low, within 10 ns of its
# falling edge.
set_input_delay -clock spi_sck -clock_fall -max 10.0 [get_ports spi_csn]
set_input_delay -clock spi_sck -clock_fall -min 0.0  [get_ports spi_csn]

# MISO is valid 15 ns after the falling edge, so 10 ns before the rising one.
set_output_delay -clock spi_sck -max 10.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0  [get_ports spi_miso]

# ------------------------------------------------------------------------------
# Test ports
# ------------------------------------------------------------------------------
# Chains 0 to 4 are clocked by cclk, 5 by bclk, 6 by rclk and 7 by spi_sck.
# The tester's budget is 40% of the period each way.
set cclk_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set cclk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]

set_input_delay  -clock cclk    -max [expr {0.40 * $cclk_period}]    $cclk_scan_in
set_input_delay  -clock bclk    -max [expr {0.40 * $bclk_period}]    [get_ports {scan_in[5]}]
set_input_delay  -clock rclk    -max [expr {0.40 * $rclk_period}]    [get_ports {scan_in[6]}]
set_input_delay  -clock spi_sck -max [expr {0.40 * $spi_sck_period}] [get_ports {scan_in[7]}]
set_input_delay  -clock cclk    -min 0.0 $cclk_scan_in
set_input_delay  -clock bclk    -min 0.0 [get_ports {scan_in[5]}]
set_input_delay  -clock rclk    -min 0.0 [get_ports {scan_in[6]}]
set_input_delay  -clock spi_sck -min 0.0 [get_ports {scan_in[7]}]

set_output_delay -clock cclk    -max [expr {0.40 * $cclk_period}]    $cclk_scan_out
set_output_delay -clock bclk    -max [expr {0.40 * $bclk_period}]    [get_ports {scan_out[5]}]
set_output_delay -clock rclk    -max [expr {0.40 * $rclk_period}]    [get_ports {scan_out[6]}]
set_output_delay -clock spi_sck -max [expr {0.40 * $spi_sck_period}] [get_ports {scan_out[7]}]
set_output_delay -clock cclk    -min 0.0 $cclk_scan_out
set_output_delay -clock bclk    -min 0.0 [get_ports {scan_out[5]}]
set_output_delay -clock rclk    -min 0.0 [get_ports {scan_out[6]}]
set_output_delay -clock spi_sck -min 0.0 [get_ports {scan_out[7]}]

# Outside shift the scan outputs only show the last flop of each chain, and no
# receiver samples them. Through a 16 mA pad they could not meet a cclk cycle.
set_false_path -to [get_ports {scan_out[*]}]

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------
# rst_n is asynchronous. It only has to reach the reset synchronizers and the
# SPI flops, which release on their own clocks, within one cclk cycle.
set_max_delay -ignore_clock_latency $cclk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------
# rclk and spi_sck are asynchronous to cclk. Data crosses only as held words
# behind a request and acknowledge pair, and as single bits into two-flop
# synchronizers. One cclk cycle bounds each crossing, which keeps a held word
# settled before the receiver's second synchronizer flop can move.
set_max_delay -ignore_clock_latency $cclk_period -from [get_clocks cclk]              -to [get_clocks rclk]
set_max_delay -ignore_clock_latency $cclk_period -from [get_clocks rclk]              -to [get_clocks cclk]
set_max_delay -ignore_clock_latency $cclk_period -from [get_clocks cclk]              -to [get_clocks spi_sck]
set_max_delay -ignore_clock_latency $cclk_period -from [get_clocks {spi_sck spi_csn}] -to [get_clocks cclk]
# spi_csn also enters a cclk synchronizer straight from its pad. Its arrival
# counts from its own input delay of 10 ns after the falling spi_sck edge, so
# the bound on the pad to the first synchronizer flop is that delay plus one
# cclk cycle.
set_max_delay -ignore_clock_latency [expr {10.0 + $cclk_period}] -from [get_ports spi_csn] -to [get_clocks cclk]

# Hold is not timed across these crossings: the receiving flop is the first
# synchronizer stage or holds a word that the handshake keeps still.
set_false_path -hold -from [get_clocks cclk]              -to [get_clocks rclk]
set_false_path -hold -from [get_clocks rclk]              -to [get_clocks cclk]
set_false_path -hold -from [get_clocks cclk]              -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks {spi_sck spi_csn}] -to [get_clocks cclk]
