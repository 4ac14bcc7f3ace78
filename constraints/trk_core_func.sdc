# trk_core, functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name dsp_clk -period 7.2727 [get_ports dsp_clk]
create_clock -name fabric_clk -period 16.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 0.2182 [get_clocks dsp_clk]
set_clock_uncertainty -setup 0.48 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {dsp_clk fabric_clk}]

# Scan enable and test mode are tied low by the chip in this mode
set_case_analysis 0 [get_ports scan_en]
# Test mode selects the reset bypass, which this mode never uses
set_case_analysis 0 [get_ports test_mode]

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

# IF bus from the ADC interface
set outside [at_mean_arrival dsp_clk]
set_input_delay {*}$outside -max 2.6 [get_ports {if_valid if_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {if_valid if_data[*]}]

# Baseband to the telemetry demodulator
set_output_delay {*}$outside -max 2.9 [get_ports {bb_valid[*] bb_i[*] bb_q[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {bb_valid[*] bb_i[*] bb_q[*]}]

# Command stream
set outside [at_mean_arrival fabric_clk]
set_input_delay {*}$outside -max 8.0 [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$outside -max 8.0 [get_ports cmd_ready]
set_output_delay {*}$outside -min 0.0 [get_ports cmd_ready]

# Report stream
set_input_delay {*}$outside -max 8.0 [get_ports rpt_ready]
set_input_delay {*}$outside -min 0.0 [get_ports rpt_ready]
set_output_delay {*}$outside -max 8.0 [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {rpt_valid rpt_data[*]}]

# Reset inputs
set_input_delay -clock dsp_clk 0.0 [get_ports dsp_rst_n]
set_input_delay -clock fabric_clk 0.0 [get_ports fabric_rst_n]
# Both resets are asserted and released asynchronously. Each reaches only the reset synchronizer and link reset
# synchronizer of its own domain and the capture flop and cleared flag of the other domain's link reset
# synchronizer, which two flops on that domain's clock follow, so their wires get a bound of one DSP period.
set_max_delay -ignore_clock_latency 7.2727 -from [get_ports {dsp_rst_n fabric_rst_n}]
# Their release, and their assertion in the other domain, are taken up by the synchronizers, so there is no hold
# check.
set_false_path -hold -from [get_ports {dsp_rst_n fabric_rst_n}]

# Link reset handshake
# Each domain's cleared flag rises once per reset of the other domain and reaches it through a capture flop and
# one more flop, which take up any arrival time, so one DSP period bounds the wire and there is no hold check.
set_max_delay -ignore_clock_latency 7.2727 -to [get_pins {u_dsp_link_rst/cleared_seen*/D u_fabric_link_rst/cleared_seen*/D}]
set_false_path -hold -to [get_pins {u_dsp_link_rst/cleared_seen*/D u_fabric_link_rst/cleared_seen*/D}]

# Command FIFO, fabric_clk into dsp_clk
# The write pointer crosses in Gray code, so its bits must arrive within one DSP period of each other.
set_max_delay -ignore_clock_latency 7.2727 -to [get_pins u_cmd_fifo/u_wr_gray_sync/stage*/D]
# The pointer's synchronizer takes up any arrival time, so there is no hold check.
set_false_path -hold -to [get_pins u_cmd_fifo/u_wr_gray_sync/stage*/D]
# A stored word is written at least two DSP edges before its synchronized pointer shows it, so one DSP period
# bounds its way to the reading side.
set_max_delay -ignore_clock_latency 7.2727 -from [get_cells u_cmd_fifo/store*] -to [get_clocks dsp_clk]
# The word is held while the pointer crosses, so there is no hold check.
set_false_path -hold -from [get_cells u_cmd_fifo/store*] -to [get_clocks dsp_clk]
# The read pointer returns to the fabric side in Gray code, bounded like the write pointer.
set_max_delay -ignore_clock_latency 7.2727 -to [get_pins u_cmd_fifo/u_rd_gray_sync/stage*/D]
# Its synchronizer takes up any arrival time.
set_false_path -hold -to [get_pins u_cmd_fifo/u_rd_gray_sync/stage*/D]

# Report FIFO, dsp_clk into fabric_clk
# The write pointer crosses in Gray code, with its bits within one DSP period, the faster clock's.
set_max_delay -ignore_clock_latency 7.2727 -to [get_pins u_rpt_fifo/u_wr_gray_sync/stage*/D]
# Its synchronizer takes up any arrival time.
set_false_path -hold -to [get_pins u_rpt_fifo/u_wr_gray_sync/stage*/D]
# A stored word is written at least two fabric edges before its synchronized pointer shows it, and one DSP period
# bounds it with room to spare.
set_max_delay -ignore_clock_latency 7.2727 -from [get_cells u_rpt_fifo/store*] -to [get_clocks fabric_clk]
# The word is held while the pointer crosses.
set_false_path -hold -from [get_cells u_rpt_fifo/store*] -to [get_clocks fabric_clk]
# The read pointer returns to the DSP side in Gray code, bounded like the write pointer.
set_max_delay -ignore_clock_latency 7.2727 -to [get_pins u_rpt_fifo/u_rd_gray_sync/stage*/D]
# Its synchronizer takes up any arrival time.
set_false_path -hold -to [get_pins u_rpt_fifo/u_rd_gray_sync/stage*/D]

# Scan inputs
set_input_delay -clock dsp_clk 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay -clock fabric_clk 0.0 [get_ports {scan_in[7]}]
# scan_in reaches only the scan data pins of each chain's first flop, which scan_en deselects in this mode, so it
# has no budget here and one DSP period bounds its wire.
set_max_delay 7.2727 -from [get_ports {scan_in[*]}]
