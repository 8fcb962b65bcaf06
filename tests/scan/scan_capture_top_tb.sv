`timescale 1ns/1ps

// Scan capture of the top's netlist with the partitions' netlists, one clock
// domain a capture, as the Cessnock-LPM specification (Modes of operation,
// Scan capture) requires.
//
// Each pattern shifts a random load into all nine chains (scan_en high, both
// clocks at 10 ns), drops scan_en for one capture pulse on one clock while
// the other clock stays low, then raises scan_en and unloads while the next
// load goes in. Patterns alternate: clk_core alone, then clk_mgmt alone.
// The unload is checked bit by bit against the trace's table (one row a
// chained flop: chain, position, clock domain, inversion from D to the scan
// output, nearest clock gate):
//   (a) a flop of the domain not pulsed unloads the bit it was loaded with;
//   (b) a flop of the pulsed domain unloads the value of its D pin sampled
//       1 ns before the capture edge, through the SDFH's inversion and the
//       chain's; a flop whose clock gate had its enable (ENA or SE) low then
//       keeps its loaded bit instead;
//   (c) no unloaded bit is X or Z.
// D is sampled on every chained flop, the partitions' flops included; none
// is left out. The lockup latches and the partitions' flops are clk_core's.
// The netlists run with zero delay, so "before the edge" is the settled value.
// rst_n is held high: the reset synchronizers, the only flops off the chains,
// hold 1 after two shift cycles. The memories are on no chain: after the
// first load their words and read registers get known random values through
// hierarchical references, so that no X reaches a flop from them.
//
// Plusargs: those of the trace (+lengthN, +inversionN, +capture_table);
// +capture_both pulses both clocks in every capture, clk_mgmt first and
// clk_core +capture_skew_ps later (600 ps unless given), and expects both
// domains captured, as a tester that pulses both clocks would; failing flops
// whose D changed between the two edges are reported as raced.
// +flip_expected=N inverts the expected bit of table row N, to show that a
// wrong expectation fails; +unknown_inputs drives the functional inputs X
// instead of random values, to show that an X reaching the flops fails
// check (c). Filling the memories writes variables that their models'
// always_ff blocks also write, which the simulator warns of; nothing else
// writes them during the run.
module scan_capture_top_tb;

  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam real HALF_NS = SHIFT_PERIOD_NS / 2.0;
  localparam real QUARTER_NS = SHIFT_PERIOD_NS / 4.0;
  localparam real SAMPLE_LEAD_NS = 1.0;
  localparam int CHAINS = 9;
  // domains as the trace numbers them (--clock clk_core --clock clk_mgmt)
  localparam int DOMAINS = 2;
  localparam int CORE = 0;
  localparam int MGMT = 1;
  localparam int PATTERNS = 4;
  localparam int REPORT_LIMIT = 10;
  localparam int NO_GATE = 16'hFFFF;

  logic clk_core = 1'b0;
  logic clk_mgmt = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic ig_valid = 1'b0;
  logic ig_sof = 1'b0;
  logic [255:0] ig_data = '0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;

  lpm_top u_top (
    .clk_core  (clk_core),
    .clk_mgmt  (clk_mgmt),
    .rst_n     (1'b1),
    .ig_valid  (ig_valid),
    .ig_sof    (ig_sof),
    .ig_data   (ig_data),
    .ig_ready  (),
    .snap_req  (),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (),
    .reg_rdata (),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  function automatic logic [255:0] capture_random_word();
    logic [255:0] word;
    for (int part = 0; part < 8; part++) begin
      word[32*part +: 32] = $urandom();
    end
    return word;
  endfunction

  // CAPTURE_FLOPS, CAPTURE_GATES, capture_d, capture_gate_on,
  // capture_sample() and capture_fill_memories(), written by the trace
  `include "capture_tables.svh"

  // the table
  int length [CHAINS];
  logic inversion [CHAINS];
  int shift_cycles = 0;
  string flop_name [CAPTURE_FLOPS];
  int flop_chain [CAPTURE_FLOPS];
  int flop_domain [CAPTURE_FLOPS];
  logic flop_d_inversion [CAPTURE_FLOPS];
  int flop_gate [CAPTURE_FLOPS];
  int flop_at [CHAINS][];
  int setup_errors = 0;
  int flipped = -1;
  logic unknown_inputs = 1'b0;

  // the pattern in the chains and the one going in
  logic loaded [CHAINS][];
  logic loading [CHAINS][];

  // samples of the capture
  logic d_first [CAPTURE_FLOPS];
  logic d_second [CAPTURE_FLOPS];
  logic gate_on [CAPTURE_GATES > 0 ? CAPTURE_GATES : 1];
  logic pulsed [DOMAINS];
  logic both = 1'b0;
  real skew_ns = 0.6;

  // counts of one pattern
  int unloaded;
  int kept;
  int captured;
  int changed;
  int held;
  int errors_a;
  int errors_b;
  int errors_c;
  int reported;
  int total_errors = 0;
  int weak_patterns = 0;

  task automatic setup_error(input string text);
    $display("setup: %s", text);
    setup_errors++;
  endtask

  task automatic read_chains();
    int value;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) || length[c] < 1) begin
        setup_error($sformatf("no +length%0d", c));
        length[c] = 1;
      end
      if (!$value$plusargs($sformatf("inversion%0d=%%d", c), value)) begin
        setup_error($sformatf("no +inversion%0d", c));
        value = 0;
      end
      inversion[c] = value[0];
      shift_cycles = length[c] > shift_cycles ? length[c] : shift_cycles;
      flop_at[c] = new[length[c]];
      for (int position = 0; position < length[c]; position++) begin
        flop_at[c][position] = -1;
      end
    end
    for (int c = 0; c < CHAINS; c++) begin
      loaded[c] = new[shift_cycles];
      loading[c] = new[shift_cycles];
    end
  endtask

  // one row: its fields, checked against the chains
  task automatic place_row(input int index, input logic [63:0] row, input string name);
    int chain;
    int position;
    chain = int'(row[63:56]);
    position = int'(row[55:32]);
    if (chain >= CHAINS || position >= length[chain]) begin
      setup_error($sformatf("row %0d (%s): chain %0d position %0d is outside the chains", index, name,
                            chain, position));
      return;
    end
    if (flop_at[chain][position] != -1) begin
      setup_error($sformatf("row %0d (%s): chain %0d position %0d is taken twice", index, name, chain, position));
      return;
    end
    if (int'(row[31:24]) >= DOMAINS) begin
      setup_error($sformatf("row %0d (%s): domain %0d", index, name, row[31:24]));
      return;
    end
    if (row[15:0] != NO_GATE && int'(row[15:0]) >= CAPTURE_GATES) begin
      setup_error($sformatf("row %0d (%s): clock gate %0d", index, name, row[15:0]));
      return;
    end
    flop_at[chain][position] = index;
    flop_name[index] = name;
    flop_chain[index] = chain;
    flop_domain[index] = int'(row[31:24]);
    flop_d_inversion[index] = row[16];
    flop_gate[index] = int'(row[15:0]);
  endtask

  // the trace's table: "ROW // NAME" a line after its header line
  task automatic read_table();
    string path;
    string line;
    string name;
    logic [63:0] row;
    int file;
    int rows;
    if (!$value$plusargs("capture_table=%s", path)) begin
      setup_error("no +capture_table");
      return;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      setup_error($sformatf("cannot read %s", path));
      return;
    end
    rows = 0;
    while ($fgets(line, file)) begin
      if (line.len() >= 2 && line.substr(0, 1) == "//") begin
        continue;
      end
      if ($sscanf(line, "%h // %s", row, name) != 2 || $isunknown(row)) begin
        setup_error($sformatf("unparsed line in %s: %s", path, line));
        continue;
      end
      if (rows < CAPTURE_FLOPS) begin
        place_row(rows, row, name);
      end
      rows++;
    end
    $fclose(file);
    if (rows != CAPTURE_FLOPS) begin
      setup_error($sformatf("%s has %0d rows, the include %0d flops", path, rows, CAPTURE_FLOPS));
    end
    for (int c = 0; c < CHAINS; c++) begin
      for (int position = 0; position < length[c]; position++) begin
        if (flop_at[c][position] == -1) begin
          setup_error($sformatf("chain %0d position %0d has no row", c, position));
        end
      end
    end
  endtask

  task automatic read_options();
    int skew_ps;
    both = $test$plusargs("capture_both");
    if ($value$plusargs("capture_skew_ps=%d", skew_ps)) begin
      skew_ns = skew_ps / 1000.0;
    end
    if (!$value$plusargs("flip_expected=%d", flipped)) begin
      flipped = -1;
    end
    unknown_inputs = $test$plusargs("unknown_inputs");
  endtask

  task automatic draw_inputs();
    if (unknown_inputs) begin
      {ig_valid, ig_sof, ig_data, reg_req, reg_we, reg_addr, reg_wdata} = 'x;
      return;
    end
    ig_valid = 1'($urandom());
    ig_sof = 1'($urandom());
    ig_data = capture_random_word();
    reg_req = 1'($urandom());
    reg_we = 1'($urandom());
    reg_addr = 16'($urandom());
    reg_wdata = $urandom();
  endtask

  task automatic draw_load();
    for (int c = 0; c < CHAINS; c++) begin
      for (int cycle = 0; cycle < shift_cycles; cycle++) begin
        loading[c][cycle] = 1'($urandom());
      end
    end
  endtask

  // the rest of a shift cycle after its scan_in was driven
  task automatic shift_edge();
    #(QUARTER_NS);
    clk_core = 1'b1;
    clk_mgmt = 1'b1;
    #(HALF_NS);
    clk_core = 1'b0;
    clk_mgmt = 1'b0;
    #(QUARTER_NS);
  endtask

  // one capture cycle: scan_en low, D and the gates' enables sampled 1 ns
  // before the first edge, one pulse on the domain given or on both
  task automatic capture(input int domain);
    scan_en = 1'b0;
    for (int d = 0; d < DOMAINS; d++) begin
      pulsed[d] = both || d == domain;
    end
    #(QUARTER_NS - SAMPLE_LEAD_NS);
    capture_sample();
    d_first = capture_d;
    d_second = capture_d;
    foreach (gate_on[g]) begin
      gate_on[g] = capture_gate_on[g];
    end
    #(SAMPLE_LEAD_NS);
    if (both) begin
      clk_mgmt = 1'b1;
      #(skew_ns / 2.0);
      capture_sample();
      d_second = capture_d;
      #(skew_ns / 2.0);
      clk_core = 1'b1;
      #(HALF_NS - skew_ns);
    end else begin
      clk_core = domain == CORE;
      clk_mgmt = domain == MGMT;
      #(HALF_NS);
    end
    clk_core = 1'b0;
    clk_mgmt = 1'b0;
    #(QUARTER_NS);
  endtask

  // whether the flop took its D at the capture: its domain pulsed and every
  // clock gate before it enabled; X when a gate's enable was unknown
  function automatic logic took_d(input int flop);
    if (!pulsed[flop_domain[flop]]) begin
      return 1'b0;
    end
    if (flop_gate[flop] == NO_GATE) begin
      return 1'b1;
    end
    return gate_on[flop_gate[flop]];
  endfunction

  // clk_core flops whose D moved between the two edges of a capture on both clocks
  task automatic report_race(input int pattern);
    int moved;
    moved = 0;
    foreach (d_first[flop]) begin
      moved += int'(flop_domain[flop] == CORE && d_first[flop] !== d_second[flop]);
    end
    $display("pattern %0d: the D of %0d clk_core flops changed between the clk_mgmt and the clk_core edge",
             pattern, moved);
  endtask

  task automatic report(input int pattern, input string check, input int flop, input int cycle,
                        input logic bit_out, input logic expected);
    string note;
    if (reported >= REPORT_LIMIT) begin
      return;
    end
    note = "";
    if (both && flop_domain[flop] == CORE && d_first[flop] !== d_second[flop]) begin
      note = ", raced: its D changed between the clk_mgmt and the clk_core edge";
    end
    $display("pattern %0d: %s: %s (chain %0d, unload cycle %0d, %s): unloaded %b, expected %b%s", pattern, check,
             flop_name[flop], flop_chain[flop], cycle, flop_domain[flop] == CORE ? "clk_core" : "clk_mgmt",
             bit_out, expected, note);
    reported++;
  endtask

  // one unloaded bit against the flop's expectation
  task automatic check_bit(input int pattern, input int chain, input int cycle, input logic bit_out);
    int flop;
    logic took;
    logic expected;
    logic captured_value;
    logic loaded_value;
    flop = flop_at[chain][length[chain] - 1 - cycle];
    took = took_d(flop);
    captured_value = d_first[flop] ^ flop_d_inversion[flop];
    loaded_value = loaded[chain][shift_cycles - length[chain] + cycle] ^ inversion[chain];
    expected = took === 1'b1 ? captured_value : loaded_value;
    if (flop == flipped) begin
      expected = ~expected;
    end
    unloaded++;
    if ($isunknown(bit_out) || $isunknown(took) || $isunknown(expected)) begin
      errors_c++;
      report(pattern, "(c) unknown", flop, cycle, bit_out, expected);
      return;
    end
    if (!pulsed[flop_domain[flop]]) begin
      kept++;
      if (bit_out !== expected) begin
        errors_a++;
        report(pattern, "(a) not pulsed", flop, cycle, bit_out, expected);
      end
      return;
    end
    if (took) begin
      captured++;
      changed += int'(captured_value !== loaded_value);
    end else begin
      held++;
    end
    if (bit_out !== expected) begin
      errors_b++;
      report(pattern, took ? "(b) captured" : "(b) held by its clock gate", flop, cycle, bit_out, expected);
    end
  endtask

  // the whole load while the previous capture unloads, checked when given
  task automatic shift_pattern(input int pattern, input logic check);
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      scan_en = 1'b1;
      for (int c = 0; c < CHAINS; c++) begin
        if (check && cycle < length[c]) begin
          check_bit(pattern, c, cycle, scan_out[c]);
        end
        scan_in[c] = loading[c][cycle];
      end
      shift_edge();
    end
    loaded = loading;
  endtask

  function automatic string domain_name(input int domain);
    if (both) begin
      return "clk_mgmt and clk_core";
    end
    return domain == CORE ? "clk_core" : "clk_mgmt";
  endfunction

  task automatic summarize(input int pattern, input int domain);
    int errors;
    errors = errors_a + errors_b + errors_c;
    $display("pattern %0d %s: %0d flops unloaded; (a) %0d not pulsed, %0d errors; (b) %0d captured (%0d changed), %0d held by clock gates, %0d errors; (c) %0d unknown",
             pattern, domain_name(domain), unloaded, kept, errors_a, captured, changed, held, errors_b, errors_c);
    total_errors += errors;
    // a pattern that checked less than every flop, or whose capture changed
    // nothing or left no domain unpulsed, proves too little
    if (unloaded != CAPTURE_FLOPS || captured == 0 || changed == 0 || (!both && kept == 0)) begin
      $display("pattern %0d: too weak: %0d of %0d flops unloaded, %0d captured, %0d changed, %0d not pulsed",
               pattern, unloaded, CAPTURE_FLOPS, captured, changed, kept);
      weak_patterns++;
    end
  endtask

  initial begin : run
    int domain;
    read_options();
    read_chains();
    read_table();
    if (setup_errors != 0) begin
      $error("BENCH FAIL: %0d setup errors", setup_errors);
      $finish;
    end
    $display("%0d flops on %0d chains, %0d clock gates, %0d shift cycles a load", CAPTURE_FLOPS, CHAINS,
             CAPTURE_GATES, shift_cycles);
    if (both) begin
      $display("capture pulses both clocks, clk_core %0.3f ns after clk_mgmt", skew_ns);
    end
    if (flipped >= 0) begin
      $display("expected bit of row %0d (%s) flipped", flipped, flipped < CAPTURE_FLOPS ? flop_name[flipped] : "none");
    end
    draw_inputs();
    draw_load();
    shift_pattern(-1, 1'b0);
    capture_fill_memories();
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      domain = pattern % 2 == 0 ? CORE : MGMT;
      capture(domain);
      if (both) begin
        report_race(pattern);
      end
      unloaded = 0;
      kept = 0;
      captured = 0;
      changed = 0;
      held = 0;
      errors_a = 0;
      errors_b = 0;
      errors_c = 0;
      reported = 0;
      draw_inputs();
      draw_load();
      shift_pattern(pattern, 1'b1);
      summarize(pattern, domain);
    end
    if (total_errors == 0 && weak_patterns == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL: %0d errors, %0d patterns too weak", total_errors, weak_patterns);
    end
    $finish;
  end

endmodule
