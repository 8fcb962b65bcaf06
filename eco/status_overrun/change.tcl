# Release 1.3: STATUS.result_overrun (bit 4, W1C) and ID revision 0x02, on spares of clusters c05 and c06
#
# Nets of the base (release 1.2), in the polarity that the base gives them:
#   _21742_  write_status, a write to STATUS (word address 2) in its access cycle
#   _11074_  acc_wdata_q[1]          _01355_  acc_wdata_q[4], low (the flop's QN)
#   _06593_  publish_done_q, low     _06569_  result_valid_q, low
#   _11083_  the unit's reset (high in reset, from u_rst_sync.unit_rst_n_q[5])
#   _06564_  acc_we_q, low           _09162_  acc_addr_q is not STATUS
#   _09155_  acc_addr_q[3:0] is not 0
#   _09145_  acc_addr_q[13:8] is not 0, _09146_ acc_addr_q[7:4] is not 0
#   _09317_  read data bit 4 into u_regs.rdata_q[4] (pins A2, A3 of _23810_)
#   _09166_  read data bit 0, low (through _23659_ into A1 of _23661_)
#   _09193_  read data bit 1, low (through _23686_ into A1 of _23687_)
#   clknet_leaf_185_clk_core  the clk_core leaf nearest c05, its sinks at the top flops' mean arrival
#   _01249_  scan link u_readout.result_seq_q[8] -> u_readout.result_seq_q[6], on that leaf; net795 their scan enable
eco_metal_only 1

# takes a spare input off its tie cell and puts it on a net
proc spare_input { inst pin net } {
  eco_disconnect $inst $pin
  eco_connect $inst $pin $net
}

# result_overrun_q on spare_c05_sdfhx1_0; its QN is the bit, low
set flop spare_c05_sdfhx1_0
spare_input $flop CLK clknet_leaf_185_clk_core
spare_input $flop D eco_overrun_d
spare_input $flop SE net795
spare_input $flop SI _01249_
eco_connect $flop QN eco_overrun_n

# scan: the flop joins the chain between result_seq_q[8] and result_seq_q[6]
eco_disconnect {u_readout.result_seq_q[6]$_SDFFE_PP0P_} SI
eco_connect {u_readout.result_seq_q[6]$_SDFFE_PP0P_} SI eco_overrun_n

# set: a publish with result_valid still set, unless bit 1 is cleared in the same cycle
spare_input spare_c05_nand2x1_0 A _21742_
spare_input spare_c05_nand2x1_0 B _11074_
eco_connect spare_c05_nand2x1_0 Y eco_valid_kept
spare_input spare_c05_nor2x1_0 A _06593_
spare_input spare_c05_nor2x1_0 B _06569_
eco_connect spare_c05_nor2x1_0 Y eco_publish_over_valid

# hold: the bit, unless bit 4 is written with 1. Bit 4 comes from the
# flop's QN through an inverter here: the base's INVxp33 (_11096_) cannot
# drive the 30 um to this cluster within the slew limit.
spare_input spare_c05_invx3_0 A _01355_
eco_connect spare_c05_invx3_0 Y eco_wdata4
spare_input spare_c05_aoi22x1_0 A1 _21742_
spare_input spare_c05_aoi22x1_0 A2 eco_wdata4
spare_input spare_c05_aoi22x1_0 B1 eco_overrun_n
spare_input spare_c05_aoi22x1_0 B2 eco_overrun_n
eco_connect spare_c05_aoi22x1_0 Y eco_overrun_hold

# next state, low, then the synchronous reset
spare_input spare_c05_aoi21x1_0 A1 eco_publish_over_valid
spare_input spare_c05_aoi21x1_0 A2 eco_valid_kept
spare_input spare_c05_aoi21x1_0 B eco_overrun_hold
eco_connect spare_c05_aoi21x1_0 Y eco_overrun_next_n
spare_input spare_c05_nor2x1_1 A _11083_
spare_input spare_c05_nor2x1_1 B eco_overrun_next_n
eco_connect spare_c05_nor2x1_1 Y eco_overrun_d

# read data bit 4: the bit on a STATUS read
spare_input spare_c05_nor2x2_0 A _09162_
spare_input spare_c05_nor2x2_0 B eco_overrun_n
eco_connect spare_c05_nor2x2_0 Y eco_status_overrun
spare_input spare_c05_ao22x1_0 A1 eco_status_overrun
spare_input spare_c05_ao22x1_0 A2 _06564_
spare_input spare_c05_ao22x1_0 B1 _09317_
spare_input spare_c05_ao22x1_0 B2 _09317_
eco_connect spare_c05_ao22x1_0 Y eco_read_bit4
eco_disconnect _23810_ A2
eco_disconnect _23810_ A3
eco_connect _23810_ A2 eco_read_bit4
eco_connect _23810_ A3 eco_read_bit4

# ID: the address decode of word 0
spare_input spare_c06_invx1_0 A _09155_
eco_connect spare_c06_invx1_0 Y eco_id_low
spare_input spare_c06_nor2x1_0 A _09145_
spare_input spare_c06_nor2x1_0 B _09146_
eco_connect spare_c06_nor2x1_0 Y eco_id_high
spare_input spare_c06_nand2x1_0 A eco_id_low
spare_input spare_c06_nand2x1_0 B eco_id_high
eco_connect spare_c06_nand2x1_0 Y eco_id_n

# ID bit 0 reads 0
spare_input spare_c06_aoi21x1_0 A1 eco_id_low
spare_input spare_c06_aoi21x1_0 A2 eco_id_high
spare_input spare_c06_aoi21x1_0 B _09166_
eco_connect spare_c06_aoi21x1_0 Y eco_read_bit0
eco_disconnect _23661_ A1
eco_connect _23661_ A1 eco_read_bit0

# ID bit 1 reads 1
spare_input spare_c06_nand2x1_1 A _09193_
spare_input spare_c06_nand2x1_1 B eco_id_n
eco_connect spare_c06_nand2x1_1 Y eco_read_bit1
eco_disconnect _23687_ A1
eco_connect _23687_ A1 eco_read_bit1
