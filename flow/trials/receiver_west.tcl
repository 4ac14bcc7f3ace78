# The command receiver's box 40 um further west
set unit_fences {
  baseband {gen_channel*/u_cic/out_*} {
    {$corner_lx $south_strip $core_ux $corner_uy}
  }
  channel {gen_channel*} {
    {{$net_ux + 40} $south_strip $east_strip 1200}
    {$corner_lx $core_ly $core_ux $south_strip}
    {$net_lx {$net_uy + 60} {$net_ux + 40} $north_strip}
  }
  loop {u_loop/*} {
    {$net_lx $south_strip {$net_ux + 40} {$net_ly - 40}}
  }
  framers {u_cmd_framer/* u_rpt_framer/* u_cmd_fifo/*} {
    {$east_strip $east_uy $core_ux $keep_ly}
    {{$east_strip - 196} 1200 $east_strip $keep_ly}
  }
  command_receiver {u_cmd_rx/*} {
    {{$net_lx - 400} {$net_ly + 300} {$net_lx - 40} {$net_ly + 480}}
  }
}
