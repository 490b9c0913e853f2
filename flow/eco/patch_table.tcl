# ==========================================================================
# patch_table.tcl
# Release 1.4 gate-level patch on spare cells
# ==========================================================================

# Gates
# Instance, then pin and net pairs. A net that the start lacks is created.
# Inputs left out keep their tie net, and a gate used as a narrower one
# joins one net on several of its inputs. Every spare tie net keeps at
# least one spare pin, so that no tie cell is left driving nothing.
set eco_gates {
    spare_crossbar2_11     {A _1797_ B _1823_ X eco_clip}
    spare_crossbar2_16     {A eco_clip Y eco_clip_n}
    spare_crossbar2_9      {A eco_clip_n B net5588 Y u_scaler.out_port_clipped[0]}
    spare_accumulators1_13 {A eco_clip_n B net5537 Y u_scaler.out_port_clipped[1]}
    spare_accumulators1_14 {A0 eco_clip S net5983 X u_scaler.out_port_clipped[2]}
    spare_crossbar2_10     {A eco_clip B u_scaler.lane_set[3].u_gate.enable X u_scaler.out_port_clipped[3]}

    spare_ring1_21         {A _3212_ X eco_status_write_n}
    spare_crossbar2_3      {A eco_status_write_n Y eco_status_write_east}
    spare_accumulators1_3  {A eco_status_write_n Y eco_status_write_middle}

    spare_crossbar2_7      {A sram_write_data[3] B eco_status_write_east Y eco_status_keep[3]}
    spare_crossbar2_12     {A u_ring.status[3] B eco_status_keep[3] C eco_status_keep[3] Y eco_status_kept_n[3]}
    spare_crossbar2_14     {A0 eco_status_kept_n[3] S u_scaler.out_port_clipped[0] X eco_status_idle[3]}
    spare_crossbar2_13     {A eco_status_idle[3] B net1409 Y eco_status_next[3]}
    spare_crossbar2_20     {A u_ring.status[3] X eco_status_west[3]}

    spare_accumulators1_6  {A sram_write_data[4] B eco_status_write_middle Y eco_status_keep[4]}
    spare_accumulators1_17 {A1 u_ring.status[4] A2 eco_status_keep[4] B1 u_scaler.out_port_clipped[1] Y eco_status_idle[4]}
    spare_accumulators1_8  {A eco_status_idle[4] B net5590 Y eco_status_next[4]}
    spare_accumulators1_21 {A u_ring.status[4] X eco_status_west[4]}

    spare_accumulators1_7  {A sram_write_data[5] B eco_status_write_middle Y eco_status_keep[5]}
    spare_accumulators1_19 {A1 u_ring.status[5] A2 eco_status_keep[5] B1 u_scaler.out_port_clipped[2] B2 u_scaler.out_port_clipped[2] Y eco_status_idle[5]}
    spare_accumulators1_9  {A eco_status_idle[5] B net5590 Y eco_status_next[5]}
    spare_accumulators1_20 {A u_ring.status[5] X eco_status_west[5]}

    spare_crossbar2_6      {A sram_write_data[6] B eco_status_write_east Y eco_status_keep[6]}
    spare_crossbar2_17     {A1 u_ring.status[6] A2 eco_status_keep[6] B1 u_scaler.out_port_clipped[3] Y eco_status_idle[6]}
    spare_crossbar2_19     {A1 eco_status_idle[6] A2 eco_status_idle[6] B1 net1409 B2 net1409 Y eco_status_next[6]}
    spare_crossbar1_21     {A u_ring.status[6] X eco_status_west[6]}

    spare_ring1_14         {A0 _0469_ A1 u_ring.mirror[28] S _3492_ X eco_read_value[3]}
    spare_ring1_17         {A1 _3492_ A2 u_ring.mirror[29] B1 _0468_ Y eco_read_value_n[4]}
    spare_ring1_3          {A eco_read_value_n[4] Y eco_read_value[4]}
    spare_ring1_10         {A _3492_ B u_ring.mirror[30] X eco_status_read[5]}
    spare_ring1_11         {A _0467_ B eco_status_read[5] X eco_read_value[5]}
    spare_ring1_6          {A _3492_ B u_ring.mirror[31] Y eco_status_read_n[6]}
    spare_ring1_4          {A _0466_ Y eco_read_other_n[6]}
    spare_ring1_7          {A eco_read_other_n[6] B eco_status_read_n[6] Y eco_read_value[6]}
}

# Flops
# Instance, D, Q, clock leaf, tie-high net for RESET_B, scan enable net, and
# the flop of the same clock domain that it follows in its scan chain. No
# group gives more than two flops, so that every group keeps one and every
# register a spare flop within the top's reach.
set eco_flops {
    spare_crossbar2_1      eco_status_next[3] u_ring.status[3] clknet_leaf_37_clkown_net4566_regs net2846 net4452 sram_read_data[118]_reg
    spare_accumulators1_0  eco_status_next[4] u_ring.status[4] clknet_leaf_52_clkown_net4566_regs net2950 net4433 u_accumulator1.sum_q[11]_reg
    spare_accumulators1_1  eco_status_next[5] u_ring.status[5] clknet_leaf_58_clkown_net4566_regs net2950 net4433 spare_accumulators1_0
    spare_crossbar2_2      eco_status_next[6] u_ring.status[6] clknet_leaf_37_clkown_net4566_regs net2846 net4452 spare_crossbar2_1

    spare_crossbar1_0      eco_status_west[3] u_ring.u_status_crossing.word[28] clknet_2_3__leaf_u_ring.u_status_crossing.u_word_gate.gated_clk net3229 net4415 u_ring.u_status_crossing.word[2]_reg
    spare_ring1_1          eco_status_west[4] u_ring.u_status_crossing.word[29] clknet_2_2__leaf_u_ring.u_status_crossing.u_word_gate.gated_clk net3631 net4340 u_ring.u_status_crossing.word[4]_reg
    spare_sequencer1_0     eco_status_west[5] u_ring.u_status_crossing.word[30] clknet_2_1__leaf_u_ring.u_status_crossing.u_word_gate.gated_clk net3979 net4320 u_ring.u_status_crossing.word[17]_reg
    spare_sequencer1_2     eco_status_west[6] u_ring.u_status_crossing.word[31] clknet_2_0__leaf_u_ring.u_status_crossing.u_word_gate.gated_clk net3474 net4308 u_ring.u_status_crossing.word[15]_reg

    spare_ring1_0          u_ring.u_status_crossing.word[28] u_ring.mirror[28] clknet_2_3__leaf_u_ring.u_status_crossing.mirror_clk net3631 net4340 u_ring.mirror[4]_reg
    spare_crossbar1_1      u_ring.u_status_crossing.word[31] u_ring.mirror[31] clknet_2_2__leaf_u_ring.u_status_crossing.mirror_clk net3229 net4415 u_ring.mirror[22]_reg
    spare_hub1_1           u_ring.u_status_crossing.word[30] u_ring.mirror[30] clknet_2_1__leaf_u_ring.u_status_crossing.mirror_clk net3443 net4297 u_ring.mirror[23]_reg
    spare_hub1_0           u_ring.u_status_crossing.word[29] u_ring.mirror[29] clknet_2_0__leaf_u_ring.u_status_crossing.mirror_clk net3443 net4297 spare_hub1_1
}

# Start pins moved to a patch net
# The read hold's bits 6:3 take STATUS bits 6:3 through the read gates.
set eco_moves {
    u_ring.u_packet.read_hold[3]_reg D eco_read_value[3]
    u_ring.u_packet.read_hold[4]_reg D eco_read_value[4]
    u_ring.u_packet.read_hold[5]_reg D eco_read_value[5]
    u_ring.u_packet.read_hold[6]_reg D eco_read_value[6]
}

# Start nets routed again for pin access
# Each of these crossed a spare pin that the patch now uses, on the Metal2
# track of its only access points, while the pin was open or tied. Held
# where it was, the router shorted or crowded the patch net against it.
set eco_released {
    _0518_ _2661_ _2673_ _2681_ _3191_ _3193_ _3575_ net1939 net2018 net3138 net4499
    sram_address[2] u_ring.loaded_flags[1] u_ring.mirror[27] u_ring.status[0] u_ring.u_packet.read_hold[4]
}
