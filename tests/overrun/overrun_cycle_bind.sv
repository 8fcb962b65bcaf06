// Binds the same-cycle check into every regs of the bench's lpm_top (one instance)
bind regs overrun_cycle_check u_overrun_cycle_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .w1c_valid    (write_status && acc_wdata_q[1]),
  .w1c_overrun  (write_status && acc_wdata_q[4]),
  .publish      (publish_done),
  .result_valid (result_valid_q)
);
