// Round control of the partition. An accepted sq_go starts the transfer of
// the own band at once; the 16 sweeps start when the partner buffer is full
// and stream 4096 bins back to back; sq_done rises with the last bank write.
// The stream front end runs as four stages (capture read, word register,
// serializer, tap line). They hold together for each cycle in which a capture
// write takes the port from a sweep read, and the lanes get a bubble.
module band_ctl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       sq_go,
  input  logic [2:0] sq_round,
  input  logic       sq_half,
  output logic       sq_done,
  output logic       sq_err,
  input  logic       capture_write,
  input  logic       partner_full,
  input  logic       bank_write_last,
  output logic       round_start,
  output logic [2:0] round,
  output logic       half,
  output logic       advance,
  output logic       read_send,
  output logic       read_sweep,
  output logic [7:0] read_bin,
  output logic       word_load,
  output logic       partner_read_sweep,
  output logic [7:0] partner_read_bin,
  output logic       send_load,
  output logic       bin_load,
  output logic [2:0] bin_select,
  output logic [3:0] offset_index,
  output logic       lane_valid,
  output logic       lane_last
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_SEND,
    PHASE_FILL,
    PHASE_SWEEP,
    PHASE_DRAIN
  } phase_t;

  phase_t     phase_q;
  logic       done_q;
  logic       error_q;
  logic       start_q;
  logic [2:0] round_q;
  logic       half_q;
  logic [7:0] bin_q;
  logic [3:0] offset_q;
  logic       accept;
  logic       sweep_read_wanted;

  assign accept = sq_go & done_q;

  // A capture write always wins the port, so a sweep read that meets one
  // waits a cycle, and the whole front end with it.
  assign sweep_read_wanted = (phase_q == PHASE_SWEEP) & (bin_q[2:0] == 3'd0);
  assign advance = ~(capture_write & sweep_read_wanted);

  // command and done flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b1;
      error_q <= 1'b0;
      start_q <= 1'b0;
      round_q <= 3'd0;
      half_q <= 1'b0;
    end else begin
      error_q <= sq_go & ~done_q;
      start_q <= accept;
      if (accept) begin
        done_q <= 1'b0;
        round_q <= sq_round;
        half_q <= sq_half;
      end else if (bank_write_last) begin
        done_q <= 1'b1;
      end
    end
  end

  // stage 0: bin and offset of the next read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= PHASE_IDLE;
      bin_q <= 8'd0;
      offset_q <= 4'd0;
    end else begin
      case (phase_q)
        PHASE_IDLE: begin
          if (accept) begin
            phase_q <= PHASE_SEND;
            bin_q <= 8'd0;
          end
        end
        PHASE_SEND: begin
          bin_q <= bin_q + 8'd1;
          if (bin_q == 8'd255) begin
            phase_q <= PHASE_FILL;
          end
        end
        PHASE_FILL: begin
          if (partner_full) begin
            phase_q <= PHASE_SWEEP;
            bin_q <= 8'd0;
            offset_q <= 4'd0;
          end
        end
        PHASE_SWEEP: begin
          if (advance) begin
            bin_q <= bin_q + 8'd1;
            if (bin_q == 8'd255) begin
              offset_q <= offset_q + 4'd1;
              if (offset_q == 4'd15) begin
                phase_q <= PHASE_DRAIN;
              end
            end
          end
        end
        PHASE_DRAIN: begin
          if (bank_write_last) begin
            phase_q <= PHASE_IDLE;
          end
        end
        default: begin
          phase_q <= PHASE_IDLE;
        end
      endcase
    end
  end

  assign read_send = phase_q == PHASE_SEND;
  assign read_sweep = phase_q == PHASE_SWEEP;
  assign read_bin = bin_q;

  // stages 1 to 3
  logic       send1_q;
  logic       sweep1_q;
  logic [7:0] bin1_q;
  logic [3:0] offset1_q;
  logic       send2_q;
  logic       sweep2_q;
  logic [7:0] bin2_q;
  logic [3:0] offset2_q;
  logic       sweep3_q;
  logic [7:0] bin3_q;
  logic [3:0] offset3_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send1_q <= 1'b0;
      sweep1_q <= 1'b0;
      bin1_q <= 8'd0;
      offset1_q <= 4'd0;
      send2_q <= 1'b0;
      sweep2_q <= 1'b0;
      bin2_q <= 8'd0;
      offset2_q <= 4'd0;
      sweep3_q <= 1'b0;
      bin3_q <= 8'd0;
      offset3_q <= 4'd0;
    end else if (advance) begin
      send1_q <= read_send;
      sweep1_q <= read_sweep;
      bin1_q <= bin_q;
      offset1_q <= offset_q;
      send2_q <= send1_q;
      sweep2_q <= sweep1_q;
      bin2_q <= bin1_q;
      offset2_q <= offset1_q;
      sweep3_q <= sweep2_q;
      bin3_q <= bin2_q;
      offset3_q <= offset2_q;
    end
  end

  // stage 1: word register, partner read
  assign word_load = (send1_q | sweep1_q) & (bin1_q[2:0] == 3'd0) & advance;
  assign partner_read_sweep = sweep1_q;
  assign partner_read_bin = bin1_q;

  // stage 2: serializer into the send register or the tap lines
  assign send_load = send2_q & advance;
  assign bin_load = sweep2_q & advance;
  assign bin_select = bin2_q[2:0];

  // stage 3: tap select; a product needs m >= k, that is m > k-1
  assign offset_index = offset3_q;
  assign lane_valid = sweep3_q & advance & (bin3_q > {4'd0, offset3_q});
  assign lane_last = bin3_q == 8'd255;

  assign sq_done = done_q;
  assign sq_err = error_q;
  assign round_start = start_q;
  assign round = round_q;
  assign half = half_q;

  // The checks arm at the first reset: before it every register holds an
  // arbitrary value, as in a gate-level run from a random start.
  bit checks_armed;

  initial checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // crossbar latency at the sender: capture read at T, word register at T+1,
  // send register at T+2
  read_to_word : assert property (
    @(posedge clk) disable iff (!rst_n || !checks_armed)
    read_send && (bin_q[2:0] == 3'd0) |=> word_load && send1_q
  ) else $error("word register not loaded one edge after the capture read");

  word_to_send : assert property (
    @(posedge clk) disable iff (!rst_n || !checks_armed)
    word_load && send1_q |=> send_load && (bin2_q[2:0] == 3'd0)
  ) else $error("send register not loaded one edge after the word register");

endmodule
