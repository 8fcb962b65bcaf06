// Carry-save reduction of partial-product rows by levels of full adders.
// Each level turns every group of three rows into a sum row and a carry row,
// until at most OUT_ROWS rows remain. The sum of the output rows equals the
// sum of the input rows modulo 2^WIDTH.
module carry_save_tree #(
  parameter int unsigned ROWS = 3,
  parameter int unsigned WIDTH = 8,
  parameter int unsigned OUT_ROWS = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0]     rows_in,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] rows_out
);

  function automatic int unsigned rows_after(int unsigned count);
    return 2 * (count / 3) + count % 3;
  endfunction

  function automatic int unsigned rows_at_level(int unsigned level);
    int unsigned count;
    count = ROWS;
    for (int unsigned l = 0; l < level; l++) begin
      count = rows_after(count);
    end
    return count;
  endfunction

  function automatic int unsigned level_count();
    int unsigned levels;
    int unsigned count;
    levels = 0;
    count = ROWS;
    while (count > OUT_ROWS) begin
      count = rows_after(count);
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int unsigned LEVELS = level_count();
  localparam int unsigned FINAL_ROWS = rows_at_level(LEVELS);

  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int unsigned N = rows_at_level(l);

    logic [N-1:0][WIDTH-1:0] level_rows;

    if (l == 0) begin : g_input
      assign level_rows = rows_in;
    end else begin : g_adders
      localparam int unsigned PREVIOUS = rows_at_level(l - 1);
      localparam int unsigned GROUPS = PREVIOUS / 3;

      // full adders
      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-2:0] a_low;
        logic [WIDTH-2:0] b_low;
        logic [WIDTH-2:0] c_low;
        logic [WIDTH-2:0] majority;

        assign a = g_level[l-1].level_rows[3*g];
        assign b = g_level[l-1].level_rows[3*g+1];
        assign c = g_level[l-1].level_rows[3*g+2];
        // the carry out of the top bit falls outside the modulus
        assign a_low = a[WIDTH-2:0];
        assign b_low = b[WIDTH-2:0];
        assign c_low = c[WIDTH-2:0];
        assign majority = (a_low & b_low) | (a_low & c_low) | (b_low & c_low);
        assign level_rows[2*g] = a ^ b ^ c;
        assign level_rows[2*g+1] = {majority, 1'b0};
      end

      // rows left over pass to the next level
      for (genvar p = 3 * GROUPS; p < PREVIOUS; p++) begin : g_pass
        assign level_rows[p-GROUPS] = g_level[l-1].level_rows[p];
      end
    end
  end

  for (genvar r = 0; r < OUT_ROWS; r++) begin : g_output
    if (r < FINAL_ROWS) begin : g_row
      assign rows_out[r] = g_level[LEVELS].level_rows[r];
    end else begin : g_zero
      assign rows_out[r] = '0;
    end
  end

endmodule
