# trk_core, scan shift mode

source /opt/signoff/sdc.tcl

# Clocks, both driven by the tester
create_clock -name dsp_clk -period 40.0 [get_ports dsp_clk]
create_clock -name fabric_clk -period 40.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 1.2 [get_clocks {dsp_clk fabric_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {dsp_clk fabric_clk}]

# Every flop takes its scan data and every clock gate is open while scan_en is high
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers, so the tester drives the resets
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# Signal transitions: at most 0.75 ns at every corner, well under the library's 2.5 ns (specification, section
# Signal transitions). Density fill, which the extracted timing leaves out, adds 7 to 26 fF to a long net, and a
# weak driver pays that load at its own resistance, so the limit keeps each net's driver strong for its wire.
set_max_transition 0.75 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DSP side, with chains 0 to 6
set outside [at_mean_arrival dsp_clk]
set dsp_inputs [get_ports {dsp_rst_n if_valid if_data[*] scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set dsp_outputs [get_ports {bb_valid[*] bb_i[*] bb_q[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max 16.0 $dsp_inputs
set_input_delay {*}$outside -min 0.0 $dsp_inputs
set_output_delay {*}$outside -max 16.0 $dsp_outputs
set_output_delay {*}$outside -min 0.0 $dsp_outputs

# Fabric side, with chain 7
set outside [at_mean_arrival fabric_clk]
set fabric_inputs [get_ports {fabric_rst_n cmd_valid cmd_data[*] rpt_ready scan_in[7]}]
set fabric_outputs [get_ports {cmd_ready rpt_valid rpt_data[*] scan_out[7]}]
set_input_delay {*}$outside -max 16.0 $fabric_inputs
set_input_delay {*}$outside -min 0.0 $fabric_inputs
set_output_delay {*}$outside -max 16.0 $fabric_outputs
set_output_delay {*}$outside -min 0.0 $fabric_outputs

# Link reset handshake
# Each domain's cleared flag into the other domain's synchronizer, bounded as in functional mode.
set_max_delay -ignore_clock_latency 7.2727 -to [get_pins {u_dsp_link_rst/cleared_seen*/D u_fabric_link_rst/cleared_seen*/D}]
# No hold check across the two trees, as in functional mode.
set_false_path -hold -to [get_pins {u_dsp_link_rst/cleared_seen*/D u_fabric_link_rst/cleared_seen*/D}]

# Command FIFO, fabric_clk into dsp_clk
# No chain crosses between the clocks, and the FIFO's words matter only in functional capture. Its crossings keep
# their functional bound, since the two clock trees are not balanced against each other.
set_max_delay -ignore_clock_latency 7.2727 -to [get_pins u_cmd_fifo/u_wr_gray_sync/stage*/D]
# No hold check across the two trees, as in functional mode.
set_false_path -hold -to [get_pins u_cmd_fifo/u_wr_gray_sync/stage*/D]
# Stored words into the DSP side, bounded as in functional mode.
set_max_delay -ignore_clock_latency 7.2727 -from [get_cells u_cmd_fifo/store*] -to [get_clocks dsp_clk]
# No hold check across the two trees, as in functional mode.
set_false_path -hold -from [get_cells u_cmd_fifo/store*] -to [get_clocks dsp_clk]
# The read pointer back into the fabric side, bounded as in functional mode.
set_max_delay -ignore_clock_latency 7.2727 -to [get_pins u_cmd_fifo/u_rd_gray_sync/stage*/D]
# No hold check across the two trees, as in functional mode.
set_false_path -hold -to [get_pins u_cmd_fifo/u_rd_gray_sync/stage*/D]

# Report FIFO, dsp_clk into fabric_clk
# The write pointer into the fabric side, bounded as in functional mode.
set_max_delay -ignore_clock_latency 7.2727 -to [get_pins u_rpt_fifo/u_wr_gray_sync/stage*/D]
# No hold check across the two trees, as in functional mode.
set_false_path -hold -to [get_pins u_rpt_fifo/u_wr_gray_sync/stage*/D]
# Stored words into the fabric side, bounded as in functional mode.
set_max_delay -ignore_clock_latency 7.2727 -from [get_cells u_rpt_fifo/store*] -to [get_clocks fabric_clk]
# No hold check across the two trees, as in functional mode.
set_false_path -hold -from [get_cells u_rpt_fifo/store*] -to [get_clocks fabric_clk]
# The read pointer back into the DSP side, bounded as in functional mode.
set_max_delay -ignore_clock_latency 7.2727 -to [get_pins u_rpt_fifo/u_rd_gray_sync/stage*/D]
# No hold check across the two trees, as in functional mode.
set_false_path -hold -to [get_pins u_rpt_fifo/u_rd_gray_sync/stage*/D]
