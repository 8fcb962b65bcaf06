// Register port on clk_mgmt: the four-phase handshake and the management side
// of the crossing. A request is held in registers (of the write data only bits
// 15:0, which hold every writable field) and announced by toggling req_flag.
// The core toggles ack_flag once its read data is stable, and only then is that
// data sampled here; no request is taken while the core is in reset.
module mgmt_if (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        req_flag,
  output logic        req_we,
  output logic [13:0] req_addr,
  output logic [15:0] req_wdata,
  input  logic        ack_flag,
  input  logic [31:0] ack_rdata,
  input  logic        core_ready
);

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    WAIT = 2'd1,
    ACK  = 2'd2
  } state_t;

  state_t      state_q;
  logic        req_flag_q;
  logic        reg_ack_q;
  logic        hold_we_q;
  logic [13:0] hold_addr_q;
  logic [15:0] hold_wdata_q;
  logic [31:0] rdata_q;
  logic        ack_sync;
  logic        ready_sync;
  logic        start;
  logic        answered;

  // flag synchronizers
  lpm_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack_flag),
    .q     (ack_sync)
  );

  lpm_sync u_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_ready),
    .q     (ready_sync)
  );

  // byte lanes and write bits that no register holds
  logic [17:0] unused_port_bits;

  assign unused_port_bits = {reg_addr[1:0], reg_wdata[31:16]};

  assign start = (state_q == IDLE) && reg_req && ready_sync;
  assign answered = (state_q == WAIT) && (ack_sync == req_flag_q);

  // handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      req_flag_q <= 1'b0;
      reg_ack_q <= 1'b0;
    end else begin
      unique case (state_q)
        IDLE: begin
          if (start) begin
            req_flag_q <= !req_flag_q;
            state_q <= WAIT;
          end
        end
        WAIT: begin
          if (answered) begin
            reg_ack_q <= 1'b1;
            state_q <= ACK;
          end
        end
        ACK: begin
          if (!reg_req) begin
            reg_ack_q <= 1'b0;
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // held request
  always_ff @(posedge clk) begin
    if (start) begin
      hold_we_q <= reg_we;
      hold_addr_q <= reg_addr[15:2];
      hold_wdata_q <= reg_wdata[15:0];
    end
  end

  // read data, sampled once the acknowledge flag has crossed
  always_ff @(posedge clk) begin
    if (answered) begin
      rdata_q <= hold_we_q ? 32'd0 : ack_rdata;
    end
  end

  assign req_flag = req_flag_q;
  assign req_we = hold_we_q;
  assign req_addr = hold_addr_q;
  assign req_wdata = hold_wdata_q;
  assign reg_ack = reg_ack_q;
  assign reg_rdata = rdata_q & {32{reg_ack_q}};

  // The checks arm at the first reset: before it every register holds an
  // arbitrary value, as in a gate-level run from a random start.
  bit checks_armed;

  initial checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      checks_armed <= 1'b1;
    end
  end

  a_ack_needs_request: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    $rose(reg_ack_q) |-> $past(reg_req));

endmodule
