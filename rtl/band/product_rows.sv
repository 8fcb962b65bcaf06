// Partial-product rows of a signed product x*y, or of -x*y when NEGATE is set.
// The rows are in modified Baugh-Wooley form: the sign terms are inverted, so
// every row is a plain bit vector and the sign corrections collect in the
// constant `offset`. The negated product uses -x*y = (~x)*y + y, which adds
// one row for y.
module product_rows #(
  parameter int unsigned X_WIDTH = 8,
  parameter int unsigned Y_WIDTH = 8,
  parameter int unsigned OUT_WIDTH = 17,
  parameter bit NEGATE = 1'b0,
  localparam int unsigned ROWS = NEGATE ? Y_WIDTH + 1 : Y_WIDTH
) (
  input  logic [X_WIDTH-1:0]             x,
  input  logic [Y_WIDTH-1:0]             y,
  output logic [ROWS-1:0][OUT_WIDTH-1:0] rows,
  output logic [OUT_WIDTH-1:0]           offset
);

  localparam int unsigned X_SIGN = X_WIDTH - 1;
  localparam int unsigned Y_SIGN = Y_WIDTH - 1;

  // 2^X_SIGN + 2^Y_SIGN - 2^(X_SIGN+Y_SIGN+1), less 2^Y_SIGN for the y row,
  // taken modulo 2^OUT_WIDTH
  function automatic logic [OUT_WIDTH-1:0] row_offset();
    longint sum;
    sum = (longint'(1) << X_SIGN) + (longint'(1) << Y_SIGN) - (longint'(1) << (X_SIGN + Y_SIGN + 1));
    if (NEGATE) begin
      sum = sum - (longint'(1) << Y_SIGN);
    end
    return OUT_WIDTH'(sum);
  endfunction

  logic [X_WIDTH-1:0] x_used;

  assign x_used = NEGATE ? ~x : x;
  assign offset = row_offset();

  for (genvar i = 0; i < Y_WIDTH; i++) begin : g_row
    logic [X_WIDTH-1:0] terms;
    logic [X_WIDTH-2:0] low_terms;

    assign low_terms = x_used[X_SIGN-1:0] & {(X_WIDTH-1){y[i]}};

    if (i < Y_SIGN) begin : g_positive
      assign terms = {~(x_used[X_SIGN] & y[i]), low_terms};
    end else begin : g_sign
      assign terms = {x_used[X_SIGN] & y[i], ~low_terms};
    end

    assign rows[i] = OUT_WIDTH'(terms) << i;
  end

  if (NEGATE) begin : g_y_row
    assign rows[Y_WIDTH] = OUT_WIDTH'({~y[Y_SIGN], y[Y_SIGN-1:0]});
  end

endmodule
