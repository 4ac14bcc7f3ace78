# Release 1.3.1: the clipping status on release 1.3's routed database, wired from spare cells alone
#
# Each line connects one pin of a placed cell to a net:  INSTANCE PIN NET
# The pin leaves the net it is on (a spare input leaves its tie net). NET is a net of the database, the net on
# another pin written @INSTANCE/PIN, or a new net (named eco_*). No cell is added, moved, resized or removed.
# The nets tapped were found by simulating the routed netlist against the resynthesized RTL of release 1.3.1
# (scripts/eco_taps.py), and the sign-off's equivalence check proves the result.

# clip_sample (trk_channel): saturation of the baseband register's load, I or Q, on the free clock
# spare_017 (lattice group 1,7), beside the requantization logic. Saturation of Q is formed again from the inputs of
# its own gate, whose output nets have no load to spare: sat_q = (_08006_ and _07011_) or _07015_.
spare_017_nor2_1_0 A gen_channel[0].u_channel/u_cic/_07015_         # Q out of range before rounding
spare_017_nor2_1_0 B gen_channel[0].u_channel/u_cic/_05682_         # saturation of I
spare_017_nor2_1_0 Y eco_saturated_iq_n
spare_017_nand2_1_0 A gen_channel[0].u_channel/u_cic/_08006_
spare_017_nand2_1_0 B gen_channel[0].u_channel/u_cic/_07011_
spare_017_nand2_1_0 Y eco_saturated_carry_q_n                       # Q rounded over 32,767, inverted
spare_017_nand2_1_1 A eco_saturated_iq_n
spare_017_nand2_1_1 B eco_saturated_carry_q_n
spare_017_nand2_1_1 Y eco_saturated
spare_017_sdfrbpq_1_0 D eco_saturated                               # flip-flop: clip_sample

# bb_clip: bb_valid and clip_sample, inverted, to the configuration registers. bb_valid is taken from net4735, a
# buffered copy that feeds the phase detector, since every copy near the baseband register lies on the path to the
# bb_valid port and a load there would slow the port. clip_sample goes there through spare_027 and spare_047, and
# the result on through spare_056 (lattice groups 2,7, 4,6 and 5,4); the gate is in spare_067 (lattice group 6,5).
spare_027_buf_2_0 A @spare_017_sdfrbpq_1_0/Q
spare_027_buf_2_0 X eco_clip_sample_1
spare_047_buf_2_0 A eco_clip_sample_1
spare_047_buf_2_0 X eco_clip_sample_2
spare_067_nand2_1_0 A net4735                                       # bb_valid
spare_067_nand2_1_0 B eco_clip_sample_2
spare_067_nand2_1_0 Y eco_clip_n_0
spare_056_buf_2_0 A eco_clip_n_0
spare_056_buf_2_0 X eco_clip_n_1

# clip_clear (cfg_regs): a register read of channel 0, offset 0x18
# u_monitor/_0635_ is a register read of a channel address in the decoder's operating state; it lies 380 um from
# the other terms, so a spare buffer of spare_055 (lattice group 5,3) beside its driver carries it.
# spare_075 (command receiver group 1 of 2) and spare_078 (configuration group 2 of 3)
spare_055_buf_2_0 A gen_channel[0].u_channel/u_monitor/_0635_
spare_055_buf_2_0 X eco_clear_read
spare_075_nand2_1_0 A eco_clear_read
spare_075_nand2_1_0 B _3582_
spare_075_nand2_1_0 Y eco_clear_a_n
spare_075_nand2_1_1 A _3429_
spare_075_nand2_1_1 B _2412_
spare_075_nand2_1_1 Y eco_clear_b_n
spare_075_nor2_1_0 A eco_clear_a_n
spare_075_nor2_1_0 B eco_clear_b_n
spare_075_nor2_1_0 Y eco_clear_ab
spare_075_mux2_1_0 S _3427_                                         # A0 stays tied low, so X = S and A1
spare_075_mux2_1_0 A1 _2411_
spare_075_mux2_1_0 X eco_clear_c
spare_078_nand2_1_0 A eco_clear_ab
spare_078_nand2_1_0 B eco_clear_c
spare_078_nand2_1_0 Y eco_clear_n
spare_075_inv_1_0 A eco_clear_n
spare_075_inv_1_0 Y eco_clear

# clip_status (cfg_regs): set by bb_clip, kept unless cleared, in spare_078 and spare_044 (lattice group 4,3)
spare_078_nand2_1_1 A @spare_075_sdfrbpq_1_0/Q
spare_078_nand2_1_1 B eco_clear_n
spare_078_nand2_1_1 Y eco_keep_n
spare_044_nand2_1_1 A eco_clip_n_1
spare_044_nand2_1_1 B eco_keep_n
spare_044_nand2_1_1 Y eco_clip_status_next
spare_075_sdfrbpq_1_0 D eco_clip_status_next                        # flip-flop: clip_status

# Read data bit 0 (cmd_rx op_data[0]): the flag on a read of offset 0x18
spare_075_a21oi_1_0 A1 @spare_075_sdfrbpq_1_0/Q
spare_075_a21oi_1_0 A2 eco_clear
spare_075_a21oi_1_0 B1 u_cmd_rx/_1059_                              # the bit as release 1.3 loads it
spare_075_a21oi_1_0 Y eco_read_bit_n
spare_075_inv_1_1 A eco_read_bit_n
spare_075_inv_1_1 Y eco_read_bit
u_cmd_rx/op_data[0]$_DFFE_PP0P_ D eco_read_bit                      # leaves u_cmd_rx/_1059_

# Legal read addresses (cmd_rx): offset 0x18 added to release 1.3's offsets of a channel
# u_cmd_rx/_0925_ is high for the offsets 0x00 to 0x0A and 0x10 to 0x16 that the rest of the check leaves, and its
# one load, u_cmd_rx/_2250_, now takes it or offset 0x18. d0 to d5 are bits of the command FIFO's output word.
# spare_076 (command receiver group 2 of 2)
spare_076_nand2_1_0 A net25468                                      # d3
spare_076_nand2_1_0 B net59231                                      # d4
spare_076_nand2_1_0 Y eco_offset_34_n
spare_076_nor2_1_0 A net20073                                       # d2
spare_076_nor2_1_0 B eco_offset_34_n
spare_076_nor2_1_0 Y eco_offset_234
spare_076_mux2_1_0 S u_cmd_rx/_0666_                                # d0 and d1 both low; A0 stays tied low
spare_076_mux2_1_0 A1 u_cmd_rx/_0554_                               # d5 low
spare_076_mux2_1_0 X eco_offset_015
spare_076_a21oi_1_0 A1 eco_offset_234
spare_076_a21oi_1_0 A2 eco_offset_015
spare_076_a21oi_1_0 B1 u_cmd_rx/_0925_
spare_076_a21oi_1_0 Y eco_offset_ok_n
spare_076_inv_1_0 A eco_offset_ok_n
spare_076_inv_1_0 Y eco_offset_ok
u_cmd_rx/_2250_ A eco_offset_ok                                     # leaves u_cmd_rx/_0925_
