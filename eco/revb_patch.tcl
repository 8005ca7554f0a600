# Revision B's gate-level patch on release 1.4's routed netlist (doc/plan.rst, Revision B). Each entry joins one
# cell pin to a net: the name of a net of release 1.4, the net that a pin of release 1.4 is on (@CELL/PIN, read
# before any change), or a new net (+NAME). Spare pins not named here keep their ties.

# OUT_CTRL.POLARITY
# Clocked from the phase counter's ungated leaf and scanned just ahead of phase[0] on that leaf.
set revb_polarity {
  spare_8_flop_a/CLK      @u_core.u_vout.phase[0]$_DFF_PP0_/CLK
  spare_8_flop_a/RESET_B  @u_core.u_vout.phase[0]$_DFF_PP0_/RESET_B
  spare_8_flop_a/SCE      @u_core.u_vout.phase[0]$_DFF_PP0_/SCE
  spare_8_flop_a/SCD      @u_core.u_vout.phase[0]$_DFF_PP0_/SCD
  spare_8_flop_a/D        +revb_polarity_next
  spare_8_flop_a/Q        +revb_polarity
  u_core.u_vout.phase[0]$_DFF_PP0_/SCD  +revb_polarity
  spare_8_mux2/A0         +revb_polarity
  spare_8_mux2/A1         u_core.u_spi.access_write_data[0]
  spare_8_mux2/S          +revb_write_out_ctrl
  spare_8_mux2/X          +revb_polarity_next
  spare_8_buf4/A          +revb_polarity
  spare_8_buf4/X          +revb_polarity_tree
  spare_6_buf4/A          +revb_polarity_tree
  spare_6_buf4/X          +revb_polarity_west
  spare_7_buf4/A          +revb_polarity_tree
  spare_7_buf4/X          +revb_polarity_east
}

# ADDRESS DECODE
# 0x10 and 0x11 from the SPI port's address register and release 1.4's partial decodes: _01145_ is
# ~a3 & ~a2, _01144_ is ~a1 & ~a0, _00891_ is ~(a0 & ~a1) and _00908_ is ~(access_valid & access_write).
set revb_decode {
  spare_8_nor2_a/A   u_core.u_spi.access_addr[5]
  spare_8_nor2_a/B   u_core.u_spi.access_addr[6]
  spare_8_nor2_a/Y   +revb_addr_6_5_low
  spare_8_nand2_a/A  +revb_addr_6_5_low
  spare_8_nand2_a/B  u_core.u_spi.access_addr[4]
  spare_8_nand2_a/Y  +revb_page_1_n
  spare_8_inv_a/A    _00891_
  spare_8_inv_a/Y    +revb_addr_1_0_is_1
  spare_8_nand2_b/A  _01145_
  spare_8_nand2_b/B  +revb_addr_1_0_is_1
  spare_8_nand2_b/Y  +revb_low_is_1_n
  spare_8_nor2_b/A   +revb_page_1_n
  spare_8_nor2_b/B   +revb_low_is_1_n
  spare_8_nor2_b/Y   +revb_select_out_ctrl
  spare_8_inv_b/A    +revb_select_out_ctrl
  spare_8_inv_b/Y    +revb_select_out_ctrl_n
  spare_9_nor2_a/A   _00908_
  spare_9_nor2_a/B   +revb_select_out_ctrl_n
  spare_9_nor2_a/Y   +revb_write_out_ctrl
  spare_9_nand2_a/A  _01145_
  spare_9_nand2_a/B  _01144_
  spare_9_nand2_a/Y  +revb_low_is_0_n
  spare_9_nor2_b/A   +revb_page_1_n
  spare_9_nor2_b/B   +revb_low_is_0_n
  spare_9_nor2_b/Y   +revb_select_rev
}

# READ-BACK
# The read multiplexer gives 0 at both addresses, so bit 0 is ORed with REV[0] at 0x10 and POLARITY at 0x11, and
# bits 3:1 take REV[3:1] at 0x10. The REV inputs are the tie pins listed last.
set revb_readback {
  spare_9_nand2_b/A    +revb_select_rev
  spare_9_nand2_b/Y    +revb_rev_0_n
  spare_10_nand2_a/A   +revb_select_out_ctrl
  spare_10_nand2_a/B   +revb_polarity_tree
  spare_10_nand2_a/Y   +revb_polarity_read_n
  spare_10_nand2_b/A   +revb_rev_0_n
  spare_10_nand2_b/B   +revb_polarity_read_n
  spare_10_nand2_b/Y   +revb_read_0
  spare_10_nor2_a/A    @u_core.u_spi.read_data[0]$_DFF_P_/D
  spare_10_nor2_a/B    +revb_read_0
  spare_10_nor2_a/Y    +revb_read_data_0_n
  spare_10_inv_a/A     +revb_read_data_0_n
  spare_10_inv_a/Y     +revb_read_data_0
  u_core.u_spi.read_data[0]$_DFF_P_/D  +revb_read_data_0
  spare_3_mux2/A0      @u_core.u_spi.read_data[1]$_DFF_P_/D
  spare_3_mux2/S       +revb_select_rev
  spare_3_mux2/X       +revb_read_data_1
  u_core.u_spi.read_data[1]$_DFF_P_/D  +revb_read_data_1
  spare_9_mux2/A0      @u_core.u_spi.read_data[2]$_DFF_P_/D
  spare_9_mux2/S       +revb_select_rev
  spare_9_mux2/X       +revb_read_data_2
  u_core.u_spi.read_data[2]$_DFF_P_/D  +revb_read_data_2
  spare_10_mux2/A0     @u_core.u_spi.read_data[3]$_DFF_P_/D
  spare_10_mux2/S      +revb_select_rev
  spare_10_mux2/X      +revb_read_data_3
  u_core.u_spi.read_data[3]$_DFF_P_/D  +revb_read_data_3
}

# REV
# Revision B reads 1: bit 0 on its island's tie-high, bits 3:1 on tie-lows. Each REV input has a tie of its own.
set revb_rev {
  spare_9_nand2_b/B    spare_9_high
  spare_3_mux2/A1      spare_3_low_b
  spare_9_mux2/A1      spare_9_low_a
  spare_10_mux2/A1     spare_10_low_b
}

# REV STACKS
# Each REV input reaches its tie through a stack that passes every layer from Metal1 to Metal5, beside a stack of
# the opposite value, so that a later revision can change the bit on any one of those layers
# (eco/revb_rev_stacks.tcl). A stack is the bit, its input, the tie and the driver of the opposite value. The
# unused spare inputs that shared those ties move to another tie of their island.
set revb_rev_stacks {
  0  spare_9_nand2_b/B  spare_9_tiehi/L_HI    spare_9_buf1/X
  1  spare_3_mux2/A1    spare_3_tielo_b/L_LO  spare_3_buf1/X
  2  spare_9_mux2/A1    spare_9_tielo_a/L_LO  spare_9_inv_a/Y
  3  spare_10_mux2/A1   spare_10_tielo_b/L_LO spare_10_inv_b/Y
}
set revb_rev_ties {
  spare_9_flop_a/RESET_B   spare_9_low_b
  spare_9_flop_b/RESET_B   spare_9_low_b
  spare_3_inv_a/A          spare_3_high
  spare_3_inv_b/A          spare_3_high
  spare_3_buf1/A           spare_3_high
  spare_3_buf4/A           spare_3_high
  spare_10_inv_b/A         spare_10_low_a
  spare_10_buf1/A          spare_10_low_a
  spare_10_buf4/A          spare_10_low_a
}

# POLARITY
# Each pixel bit passes an exclusive OR with POLARITY between the queue head and its gate on take. An island holds
# two: one of a multiplexer and an inverter, one of a NAND, an inverter and two NORs.
set revb_inversion {}
foreach {island polarity mux_bit mux_head mux_gate nor_bit nor_head nor_gate} {
  spare_1 revb_polarity_west 0 _31349_  _64556_/B      1 _31368_  _64574_/B
  spare_6 revb_polarity_west 3 _31398_  _64604_/A      4 _31411_  _64617_/B
  spare_2 revb_polarity_east 2 _31386_  _64592_/B      5 _31424_  _64630_/B
  spare_7 revb_polarity_east 6 net13205 remap13149/B_N 7 net12191 _64656_/B
} {
  lappend revb_inversion \
    ${island}_inv_a/A $mux_head \
    ${island}_inv_a/Y +revb_head_${mux_bit}_n \
    ${island}_mux2/A0 $mux_head \
    ${island}_mux2/A1 +revb_head_${mux_bit}_n \
    ${island}_mux2/S +$polarity \
    ${island}_mux2/X +revb_pixel_$mux_bit \
    $mux_gate +revb_pixel_$mux_bit \
    ${island}_nand2_a/A $nor_head \
    ${island}_nand2_a/B +$polarity \
    ${island}_nand2_a/Y +revb_both_${nor_bit}_n \
    ${island}_inv_b/A +revb_both_${nor_bit}_n \
    ${island}_inv_b/Y +revb_both_$nor_bit \
    ${island}_nor2_a/A $nor_head \
    ${island}_nor2_a/B +$polarity \
    ${island}_nor2_a/Y +revb_neither_$nor_bit \
    ${island}_nor2_b/A +revb_both_$nor_bit \
    ${island}_nor2_b/B +revb_neither_$nor_bit \
    ${island}_nor2_b/Y +revb_pixel_$nor_bit \
    $nor_gate +revb_pixel_$nor_bit
}

set revb_connections [concat $revb_polarity $revb_decode $revb_readback $revb_rev $revb_inversion]
