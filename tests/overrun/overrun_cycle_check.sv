// Same-cycle check of the bench's run overrun: bound into regs (overrun_cycle_bind.sv), it pairs each W1C of STATUS.result_valid with its nearest publish and judges the distances at the end of the run
//
// The bench's series of trials starts at an offset measured on release
// 1.3's RTL. On the present RTL that first trial must still put its W1C of
// result_valid in the publish cycle (distance 0), the series must end with
// the trial one core cycle later (distance +1), and the W1C of
// result_overrun in the run's last trial must fall in the cycle of an
// overrun. Distances count core cycles from the publish to the W1C.
module overrun_cycle_check (
  input logic clk,
  input logic rst_n,
  input logic w1c_valid,
  input logic w1c_overrun,
  input logic publish,
  input logic result_valid
);

  localparam int TRIALS_EXPECTED = 2;

  longint cycle_q = 0;
  longint w1c_cycles [$];
  longint publish_cycles [$];
  int overrun_hits = 0;

  always_ff @(posedge clk) begin
    cycle_q <= cycle_q + 1;
    if (rst_n === 1'b1) begin
      if (w1c_valid === 1'b1) w1c_cycles.push_back(cycle_q);
      if (publish === 1'b1) publish_cycles.push_back(cycle_q);
      // a W1C of result_overrun in the cycle that sets it
      if (w1c_overrun === 1'b1 && publish === 1'b1 && result_valid === 1'b1 && w1c_valid !== 1'b1) begin
        overrun_hits++;
      end
    end
  end

  // distance from the nearest publish; a large value where none was seen
  function automatic longint nearest_distance(input longint at);
    longint best;
    best = 64'sd1 << 40;
    foreach (publish_cycles[i]) begin
      longint d;
      d = at - publish_cycles[i];
      if ((d < 0 ? -d : d) < (best < 0 ? -best : best)) best = d;
    end
    return best;
  endfunction

  // a distance in words
  function automatic string describe(input longint d);
    if (d == 0) return "in the publish cycle";
    if (d < 0) return $sformatf("%0d core cycle(s) before the publish", -d);
    return $sformatf("%0d core cycle(s) after the publish", d);
  endfunction

  final begin
    longint d [$];
    string why;
    why = "";
    foreach (w1c_cycles[i]) begin
      d.push_back(nearest_distance(w1c_cycles[i]));
      $display("overrun check: trial %0d: W1C of result_valid at core cycle %0d, %s", i + 1, w1c_cycles[i],
               describe(d[i]));
    end
    $display("overrun check: %0d publishes, %0d W1C of result_overrun in the cycle of an overrun",
             publish_cycles.size(), overrun_hits);
    if (w1c_cycles.size() == 0) begin
      why = "no W1C of result_valid was seen";
    end else if (d[0] != 0) begin
      why = {"the first trial, at the bench's start offset, is ", describe(d[0])};
    end else if (d.size() != TRIALS_EXPECTED || d[1] != 1) begin
      why = $sformatf("%0d trials, expected %0d: in the publish cycle, then one core cycle after it", d.size(),
                      TRIALS_EXPECTED);
    end else if (overrun_hits != 1) begin
      why = $sformatf("%0d W1C of result_overrun in the cycle of an overrun, expected 1", overrun_hits);
    end
    if (why == "") begin
      $display("OVERRUN CHECK PASS: the start offset puts the W1C of result_valid in the publish cycle");
    end else begin
      $display("OVERRUN CHECK FAIL: %s", why);
    end
  end

endmodule
