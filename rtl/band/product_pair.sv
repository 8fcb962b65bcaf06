// Carry-save form of x0*y0 + x1*y1 + BIAS, or x0*y0 - x1*y1 + BIAS with
// SUBTRACT set, as OUT_ROWS rows for a later adder. The sign corrections of
// both products and BIAS are constants and enter the tree as one row.
module product_pair #(
  parameter int unsigned IN_WIDTH = 8,
  parameter int unsigned OUT_WIDTH = 17,
  parameter int unsigned OUT_ROWS = 2,
  parameter bit SUBTRACT = 1'b0,
  parameter logic [OUT_WIDTH-1:0] BIAS = '0
) (
  input  logic [IN_WIDTH-1:0]                x0,
  input  logic [IN_WIDTH-1:0]                y0,
  input  logic [IN_WIDTH-1:0]                x1,
  input  logic [IN_WIDTH-1:0]                y1,
  output logic [OUT_ROWS-1:0][OUT_WIDTH-1:0] rows
);

  localparam int unsigned FIRST_ROWS = IN_WIDTH;
  localparam int unsigned SECOND_ROWS = SUBTRACT ? IN_WIDTH + 1 : IN_WIDTH;
  localparam int unsigned TREE_ROWS = FIRST_ROWS + SECOND_ROWS + 1;

  logic [FIRST_ROWS-1:0][OUT_WIDTH-1:0]  first_rows;
  logic [SECOND_ROWS-1:0][OUT_WIDTH-1:0] second_rows;
  logic [OUT_WIDTH-1:0]                  first_offset;
  logic [OUT_WIDTH-1:0]                  second_offset;
  logic [OUT_WIDTH-1:0]                  constant_row;
  logic [TREE_ROWS-1:0][OUT_WIDTH-1:0]   tree_rows;

  product_rows #(
    .X_WIDTH   (IN_WIDTH),
    .Y_WIDTH   (IN_WIDTH),
    .OUT_WIDTH (OUT_WIDTH),
    .NEGATE    (1'b0)
  ) u_first (
    .x      (x0),
    .y      (y0),
    .rows   (first_rows),
    .offset (first_offset)
  );

  product_rows #(
    .X_WIDTH   (IN_WIDTH),
    .Y_WIDTH   (IN_WIDTH),
    .OUT_WIDTH (OUT_WIDTH),
    .NEGATE    (SUBTRACT)
  ) u_second (
    .x      (x1),
    .y      (y1),
    .rows   (second_rows),
    .offset (second_offset)
  );

  // all three terms are constants, so synthesis folds this into one row
  assign constant_row = first_offset + second_offset + BIAS;
  assign tree_rows = {constant_row, second_rows, first_rows};

  carry_save_tree #(
    .ROWS     (TREE_ROWS),
    .WIDTH    (OUT_WIDTH),
    .OUT_ROWS (OUT_ROWS)
  ) u_tree (
    .rows_in  (tree_rows),
    .rows_out (rows)
  );

endmodule
