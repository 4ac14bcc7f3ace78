# Both link reset synchronizers join the framers' fence, beside the command FIFO that their levels gate
set unit_fences [lreplace $unit_fences [expr {[lsearch -exact $unit_fences framers] + 1}] [expr {[lsearch -exact $unit_fences framers] + 1}] {u_cmd_framer/* u_rpt_framer/* u_cmd_fifo/* u_fabric_link_rst/* u_dsp_link_rst/*}]
