--ignore
^u_acq|^spare_
--rename
spare_017_sdfrbpq_1_0=gen_channel[0].u_channel/clip_sample
--rename
spare_075_sdfrbpq_1_0=u_cfg/clip_status
--bias
u_cic\.comb\[:104:fffe000000000ffff,ffffffffeffff000000000fffe,1ffff000000000fffd,10000,fffdffffffffeffff,fffffffff0000fffffffff0000,ffffffffefffe000000001fffe,ffff000000001ffff,10000ffffffffefffe,1fffe0000000007fff,7fff0000000000000,r
--bias
u_channel\.shift\[:6:1,2,0,r
--bias
u_cmd_fifo\.store\[:32:02000118,02000117,02000119,02000116,02000018,02000318,01010118,01020117,02000158,0200010A,02000110,02000100,0200000C,02000120,02000138,0200013F,r,r,r,r,r,r
--bias
u_cmd_rx\.op_address\[:16:0118,0117,0119,0114,0018,0158,0318,0100,r
--bias
u_cmd_rx\.op_opcode\[:8:02,01,r
--bias
u_cfg\.state\[:2:0,0,r
--bias
u_cmd_rx\.state\[:3:2,2,0,r
