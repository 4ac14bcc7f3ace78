# The fabric side's link reset synchronizer joins the framers' fence, beside the command FIFO's write side that its
# level gates
set unit_fences [lreplace $unit_fences [expr {[lsearch -exact $unit_fences framers] + 1}] [expr {[lsearch -exact $unit_fences framers] + 1}] {u_cmd_framer/* u_rpt_framer/* u_cmd_fifo/* u_fabric_link_rst/*}]
