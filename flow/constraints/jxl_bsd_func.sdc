# jxl_bsd functional mode

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 200 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# Scan enable is held low outside the tester, which also keeps the
# register-file clock gates on their functional enable.
set_case_analysis 0 [get_ports scan_en]

# Slow-corner on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The tile-buffer macros ship one typical view, so they carry a wider
# derate than the cells that have slow and fast libraries.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Stream interfaces on clk
set core_clock [at_mean_arrival clk]
set stream_inputs [get_ports {coef_tvalid coef_tdata[*] coef_tuser[*] coef_tlast qf_tvalid qf_tdata[*] qf_tlast wc_tready dec_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set stream_outputs [get_ports {coef_tready qf_tready wc_tvalid wc_tdata[*] wc_tlast dec_tvalid dec_tdata[*] dec_tlast scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 400 $stream_inputs
set_input_delay {*}$core_clock -min 0 $stream_inputs
set_output_delay {*}$core_clock -max 550 $stream_outputs
set_output_delay {*}$core_clock -min 0 $stream_outputs

# APB on pclk
set apb_clock [at_mean_arrival pclk]
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*] pstrb[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_clock -max 4500 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4500 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Scan chain 8 holds the pclk flops, so its ports count from pclk with the
# stream ports' budgets
set_input_delay {*}$apb_clock -max 400 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_clock -max 550 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[8]}]

# Resets
# rst_n and presetn arrive without a clock and feed only the first stage of
# their reset synchronizers, so the wire gets a bound and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Clock domain crossings
# clk to pclk carries the acknowledge flag, the clk reset state and the read
# data. The flags land on two-flop synchronizers and the data is held stable
# until the pclk side has seen the flag, so one core period bounds the skew.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The held data is stable for several pclk cycles when it is sampled.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# pclk to clk carries the request flag, the held address and the write data,
# under the same four-phase handshake.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The held address and write data are stable until the acknowledge returns.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
