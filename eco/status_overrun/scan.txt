# the new flop takes the place between result_seq_q[8] and result_seq_q[6] on their chain
after u_readout.result_seq_q[8]$_SDFFE_PP0P_ spare_c05_sdfhx1_0
