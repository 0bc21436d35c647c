create_clock -name clk -period 8.474 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]

# clk
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# pclk
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# west converter interface
set_input_delay {*}$core -max 3.4 [get_ports {adc_i[*] adc_q[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {adc_i[*] adc_q[*]}]
set_output_delay {*}$core -max 3.4 [get_ports {tx_nco_word[*] tx_range_chip tx_carrier_en tx_range_en}]
set_output_delay {*}$core -min 0.0 [get_ports {tx_nco_word[*] tx_range_chip tx_carrier_en tx_range_en}]

# east stream
set_input_delay {*}$core -max 4.6 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$core -max 4.6 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]

# north apb
set_input_delay {*}$apb -max 9.0 [get_ports {s_apb_paddr[*] s_apb_psel s_apb_penable s_apb_pwrite s_apb_pwdata[*]}]
set_input_delay {*}$apb -min 0.0 [get_ports {s_apb_paddr[*] s_apb_psel s_apb_penable s_apb_pwrite s_apb_pwdata[*]}]
set_output_delay {*}$apb -max 9.0 [get_ports {s_apb_prdata[*] s_apb_pready s_apb_pslverr irq}]
set_output_delay {*}$apb -min 0.0 [get_ports {s_apb_prdata[*] s_apb_pready s_apb_pslverr irq}]

# scan, a quarter of the period of the chain's clock
set_input_delay {*}$core -max 2.12 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
set_output_delay {*}$core -max 2.12 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set_input_delay {*}$apb -max 5.0 [get_ports {scan_in[20]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[20]}]
set_output_delay {*}$apb -max 5.0 [get_ports {scan_out[20]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[20]}]

# Test controls are left free here so that the flow also repairs the shift paths, setup and hold.
set_input_delay {*}$core -max 2.12 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode}]

# resets
# Both resets are asserted asynchronously and released through synchronizers, so each gets a bound
# of one core period to its flops and no hold check. The input delays only mark them as clocked
# ports, since the bound replaces their setup check.
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$apb 0.0 [get_ports presetn]
set_max_delay 8.474 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# clk and pclk crossings
# The clocks are asynchronous. Every crossing passes a two-flop synchronizer or a holder that is read
# after one, so its delay is bounded to one core period and its hold check is dropped.
set_max_delay 8.474 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 8.474 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
