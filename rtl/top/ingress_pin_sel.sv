// Late select of the ingress pins: for each one-bit register of the frame
// machine, ig_valid and ig_sof choose among three next values worked out from
// registers (no beat, a beat, a beat with ig_sof). It is a module of its own so
// that synthesis can keep it apart, and the pins stay one select away from the
// registers.
module ingress_pin_sel #(
  parameter int unsigned W = 1
) (
  input  logic         ig_valid,
  input  logic         ig_sof,
  input  logic [W-1:0] next_none,
  input  logic [W-1:0] next_beat,
  input  logic [W-1:0] next_start,
  output logic [W-1:0] next
);

  always_comb begin
    if (!ig_valid) begin
      next = next_none;
    end else if (ig_sof) begin
      next = next_start;
    end else begin
      next = next_beat;
    end
  end

endmodule
