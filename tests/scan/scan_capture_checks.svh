// Scan capture checks shared by the capture benches of the top and the
// partition; included in the bench's module after the trace's tables.
//
// The bench declares before the include: CHAINS, DOMAINS (numbered as the
// trace's --clock options), scan_en, scan_in and scan_out as [CHAINS-1:0],
// and the tasks draw_inputs(), which draws random functional inputs, and
// drive_clocks(high), which sets each domain's clock, and the function
// domain_label(domain). It then calls run_capture() once.
//
// Loads. Each solved load of the trace (gate_patterns.py) sets the flops and
// input bits that open its clock gates, or that give flops of its domain a
// D other than their load; every other bit is random. Each domain captures
// its solved loads and RANDOM_LOADS fully random ones, the domains in turn.
// A load goes in while the previous capture unloads, with scan_en high and
// every clock at 10 ns; a capture drops scan_en for one pulse of one
// domain's clock while the other clocks stay low.
//
// Checks, bit by bit at the scan_out ports against the trace's table:
//   (a) a flop of a domain not pulsed unloads the bit it was loaded with;
//   (b) a flop of the pulsed domain unloads the value of its D pin sampled
//       1 ns before the capture edge, through the SDFH's inversion and the
//       chain's; a flop whose clock gate had its enable (ENA or SE, and those
//       of the gates before it) low then keeps its loaded bit instead;
//   (c) no unloaded bit is X or Z;
//   (d) every clock gate that the trace claims open for a solved load is
//       open at its capture, every flop that it claims to change captures a
//       value other than its load, and every clock gate is open in at least
//       one capture of its domain;
//   (e) after a chain's own flops have left, scan_out carries the new load's
//       bits with the chain's inversion, for the rest of the shift.
// A pattern that unloads fewer than all flops, captures none or changes
// none fails as too weak, and so does one of several domains that leaves no
// flop unpulsed.
//
// Plusargs, besides the trace's (+lengthN, +inversionN, +capture_table):
// +capture_both pulses every clock in each capture, domain 0 last and
// +capture_skew_ps after the others (600 ps unless given), and expects every
// domain captured; failing flops whose D changed between the edges are
// reported as raced. Runs that must fail: +flip_expected=N inverts the
// expected bit of table row N; +flip_scan_out=C:K inverts the expected bit
// of scan_out[C] in shift cycle K of every load; +close_gate=N forces the
// enable of clock gate N low after the sample (before it with
// +close_gate_at_sample), in the capture of the first solved load that
// claims it open; +swap_rows=A:B exchanges the chain positions of table rows
// A and B; +random_only leaves the solved loads out.

localparam real SHIFT_PERIOD_NS = 10.0;
localparam real HALF_NS = SHIFT_PERIOD_NS / 2.0;
localparam real QUARTER_NS = SHIFT_PERIOD_NS / 4.0;
localparam real SAMPLE_LEAD_NS = 1.0;
localparam int RANDOM_LOADS = 2;
localparam int REPORT_LIMIT = 10;
localparam int NO_GATE = 16'hFFFF;
localparam int GATE_SLOTS = CAPTURE_GATES > 0 ? CAPTURE_GATES : 1;

// the table
int length [CHAINS];
logic inversion [CHAINS];
int shift_cycles = 0;
string flop_name [CAPTURE_FLOPS];
int flop_chain [CAPTURE_FLOPS];
int flop_position [CAPTURE_FLOPS];
int flop_domain [CAPTURE_FLOPS];
logic flop_d_inversion [CAPTURE_FLOPS];
int flop_gate [CAPTURE_FLOPS];
int flop_at [CHAINS][];
int setup_errors = 0;

// options
int flipped = -1;
int flip_chain = -1;
int flip_cycle = -1;
int close_gate = -1;
logic close_early = 1'b0;
logic close_done = 1'b0;
logic random_only = 1'b0;
logic both = 1'b0;
real skew_ns = 0.6;

// the pattern in the chains and the one going in
logic loaded [CHAINS][];
logic loading [CHAINS][];

// the patterns: domain and solved load (-1 for a random one)
int schedule_domain [$];
int schedule_solved [$];

// samples of the capture
logic d_first [CAPTURE_FLOPS];
logic d_second [CAPTURE_FLOPS];
logic gate_on [GATE_SLOTS];
logic pulsed [DOMAINS];
int gate_captures [GATE_SLOTS];
int gate_open [GATE_SLOTS];
logic claimed_change [int];
logic flop_changed [CAPTURE_FLOPS];

// counts of one pattern
int unloaded;
int kept;
int captured;
int changed;
int held;
int gates_open;
int gates_claimed;
int changes_claimed;
int passed_bits;
int errors_a;
int errors_b;
int errors_c;
int errors_d;
int errors_e;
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
  flop_position[index] = position;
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

// +swap_rows=A:B: the chain positions of two rows exchanged
task automatic swap_rows(input int first, input int second);
  int chain;
  int position;
  if (first < 0 || second < 0 || first >= CAPTURE_FLOPS || second >= CAPTURE_FLOPS) begin
    setup_error($sformatf("+swap_rows=%0d:%0d: no such rows", first, second));
    return;
  end
  chain = flop_chain[first];
  position = flop_position[first];
  flop_chain[first] = flop_chain[second];
  flop_position[first] = flop_position[second];
  flop_chain[second] = chain;
  flop_position[second] = position;
  flop_at[flop_chain[first]][flop_position[first]] = first;
  flop_at[flop_chain[second]][flop_position[second]] = second;
  $display("table rows %0d (%s) and %0d (%s) exchange their chain positions", first, flop_name[first],
           second, flop_name[second]);
endtask

task automatic read_options();
  int skew_ps;
  string text;
  int first;
  int second;
  both = $test$plusargs("capture_both");
  if ($value$plusargs("capture_skew_ps=%d", skew_ps)) begin
    skew_ns = skew_ps / 1000.0;
  end
  if (!$value$plusargs("flip_expected=%d", flipped)) begin
    flipped = -1;
  end
  if ($value$plusargs("flip_scan_out=%s", text) && $sscanf(text, "%d:%d", flip_chain, flip_cycle) != 2) begin
    setup_error($sformatf("+flip_scan_out=%s: expected CHAIN:CYCLE", text));
  end
  close_early = $test$plusargs("close_gate_at_sample");
  random_only = $test$plusargs("random_only");
  if (!$value$plusargs("close_gate=%d", close_gate)) begin
    close_gate = -1;
  end else if (close_gate >= CAPTURE_GATES) begin
    setup_error($sformatf("+close_gate=%0d: there are %0d clock gates", close_gate, CAPTURE_GATES));
  end
  if ($value$plusargs("swap_rows=%s", text)) begin
    if ($sscanf(text, "%d:%d", first, second) != 2) begin
      setup_error($sformatf("+swap_rows=%s: expected ROW:ROW", text));
    end else begin
      swap_rows(first, second);
    end
  end
endtask

// each domain's solved loads, then RANDOM_LOADS random ones; domains in turn
task automatic make_schedule();
  int solved [DOMAINS][$];
  int rounds;
  for (int p = 0; p < CAPTURE_SOLVED && !random_only; p++) begin
    solved[capture_solved_domain[p]].push_back(p);
  end
  rounds = 0;
  for (int d = 0; d < DOMAINS; d++) begin
    rounds = solved[d].size() + RANDOM_LOADS > rounds ? solved[d].size() + RANDOM_LOADS : rounds;
  end
  for (int round = 0; round < rounds; round++) begin
    for (int d = 0; d < DOMAINS; d++) begin
      if (round < solved[d].size() + RANDOM_LOADS) begin
        schedule_domain.push_back(d);
        schedule_solved.push_back(round < solved[d].size() ? solved[d][round] : -1);
      end
    end
  end
endtask

// a random load with the solved load's flop values, set through each
// flop's inversions from scan_in
task automatic draw_load();
  int row;
  logic value;
  for (int c = 0; c < CHAINS; c++) begin
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      loading[c][cycle] = 1'($urandom());
    end
  end
  foreach (capture_want[wanted]) begin
    row = wanted;
    // QN holds the complement of the value that the flop took
    value = ~capture_want[wanted] ^ flop_d_inversion[row] ^ inversion[flop_chain[row]];
    loading[flop_chain[row]][shift_cycles - 1 - flop_position[row]] = value;
  end
endtask

// inputs and load of a pattern, solved or random
task automatic prepare(input int solved);
  draw_inputs();
  capture_solved(solved);
  draw_load();
endtask

// the rest of a shift cycle after its scan_in was driven
task automatic shift_edge();
  #(QUARTER_NS);
  drive_clocks('1);
  #(HALF_NS);
  drive_clocks('0);
  #(QUARTER_NS);
endtask

// one capture cycle: scan_en low, D and the gates' enables sampled 1 ns
// before the first edge, one pulse on the domain given or on all
task automatic capture(input int domain, input int solved);
  logic [DOMAINS-1:0] high;
  logic closing;
  scan_en = 1'b0;
  for (int d = 0; d < DOMAINS; d++) begin
    pulsed[d] = both || d == domain;
  end
  claimed_change = capture_change;
  closing = close_gate >= 0 && !close_done && solved >= 0 && capture_claim[close_gate] === 1'b1;
  if (closing) begin
    $display("clock gate %0d (%s) forced closed %s the sample, in the capture of solved load %0d",
             close_gate, capture_gate_name[close_gate], close_early ? "before" : "after", solved);
  end
  if (closing && close_early) begin
    capture_close_gate(close_gate, 1'b1);
  end
  #(QUARTER_NS - SAMPLE_LEAD_NS);
  capture_sample();
  d_first = capture_d;
  d_second = capture_d;
  foreach (gate_on[g]) begin
    gate_on[g] = capture_gate_on[g];
  end
  if (closing && !close_early) begin
    capture_close_gate(close_gate, 1'b1);
  end
  #(SAMPLE_LEAD_NS);
  if (both) begin
    high = '1;
    high[0] = 1'b0;
    drive_clocks(high);
    #(skew_ns / 2.0);
    capture_sample();
    d_second = capture_d;
    #(skew_ns / 2.0);
    drive_clocks('1);
    #(HALF_NS - skew_ns);
  end else begin
    high = '0;
    high[domain] = 1'b1;
    drive_clocks(high);
    #(HALF_NS);
  end
  drive_clocks('0);
  if (closing) begin
    capture_close_gate(close_gate, 1'b0);
    close_done = 1'b1;
  end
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

task automatic report(input int pattern, input string text);
  if (reported < REPORT_LIMIT) begin
    $display("pattern %0d: %s", pattern, text);
  end
  reported++;
endtask

// (d) for one capture: gates open against the trace's claims, and the counts of the run
task automatic check_gates(input int pattern, input int solved);
  for (int g = 0; g < CAPTURE_GATES; g++) begin
    if (!pulsed[capture_gate_domain[g]]) begin
      continue;
    end
    gate_captures[g]++;
    gate_open[g] += int'(gate_on[g] === 1'b1);
    gates_open += int'(gate_on[g] === 1'b1);
    if (solved >= 0 && capture_claim[g] === 1'b1) begin
      gates_claimed++;
      if (gate_on[g] !== 1'b1) begin
        errors_d++;
        report(pattern, $sformatf("(d) clock gate %0d %s: claimed open by solved load %0d, enable %b", g,
                                  capture_gate_name[g], solved, gate_on[g]));
      end
    end
  end
endtask

// clk_core flops whose D moved between the edges of a capture on every clock
task automatic report_race(input int pattern);
  int moved;
  moved = 0;
  foreach (d_first[flop]) begin
    moved += int'(flop_domain[flop] == 0 && d_first[flop] !== d_second[flop]);
  end
  $display("pattern %0d: the D of %0d %s flops changed between the first edges and the %s edge",
           pattern, moved, domain_label(0), domain_label(0));
endtask

task automatic report_bit(input int pattern, input string check, input int flop, input int cycle,
                          input logic bit_out, input logic expected);
  string note;
  note = "";
  if (both && flop_domain[flop] == 0 && d_first[flop] !== d_second[flop]) begin
    note = ", raced: its D changed between the edges";
  end
  report(pattern, $sformatf("%s: %s (chain %0d, unload cycle %0d, %s): scan_out %b, expected %b%s", check,
                            flop_name[flop], flop_chain[flop], cycle, domain_label(flop_domain[flop]),
                            bit_out, expected, note));
endtask

// whether the expected bit at scan_out of this chain and cycle is inverted on purpose
function automatic logic flip_at(input int chain, input int cycle);
  return chain == flip_chain && cycle == flip_cycle;
endfunction

// one bit of a flop at scan_out against the flop's expectation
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
  expected = expected ^ (flop == flipped) ^ flip_at(chain, cycle);
  unloaded++;
  if ($isunknown(bit_out) || $isunknown(took) || $isunknown(expected)) begin
    errors_c++;
    report_bit(pattern, "(c) unknown", flop, cycle, bit_out, expected);
    return;
  end
  if (!pulsed[flop_domain[flop]]) begin
    kept++;
    if (bit_out !== expected) begin
      errors_a++;
      report_bit(pattern, "(a) not pulsed", flop, cycle, bit_out, expected);
    end
    return;
  end
  if (took) begin
    captured++;
    changed += int'(captured_value !== loaded_value);
    flop_changed[flop] |= captured_value !== loaded_value;
  end else begin
    held++;
  end
  if (claimed_change.exists(flop)) begin
    changes_claimed++;
    if (!took || captured_value === loaded_value) begin
      errors_d++;
      report_bit(pattern, "(d) claimed to change, kept its load", flop, cycle, bit_out, loaded_value);
    end
  end
  if (bit_out !== expected) begin
    errors_b++;
    report_bit(pattern, took ? "(b) captured" : "(b) held by its clock gate", flop, cycle, bit_out, expected);
  end
endtask

// (e) a bit of the new load at scan_out, after the chain's own flops
task automatic check_passing(input int pattern, input int chain, input int cycle, input logic bit_out);
  logic expected;
  expected = loading[chain][cycle - length[chain]] ^ inversion[chain] ^ flip_at(chain, cycle);
  passed_bits++;
  if (bit_out !== expected) begin
    errors_e++;
    report(pattern, $sformatf("(e) scan_out[%0d] in shift cycle %0d: %b, expected bit %0d of the load, %b",
                              chain, cycle, bit_out, cycle - length[chain], expected));
  end
endtask

// the whole load while the previous capture unloads; the flops' bits
// checked when given, the bits passing through always
task automatic shift_pattern(input int pattern, input logic check);
  for (int cycle = 0; cycle < shift_cycles; cycle++) begin
    scan_en = 1'b1;
    for (int c = 0; c < CHAINS; c++) begin
      if (cycle >= length[c]) begin
        check_passing(pattern, c, cycle, scan_out[c]);
      end else if (check) begin
        check_bit(pattern, c, cycle, scan_out[c]);
      end
      scan_in[c] = loading[c][cycle];
    end
    shift_edge();
  end
  loaded = loading;
endtask

function automatic string pattern_label(input int domain, input int solved);
  string load;
  load = solved >= 0 ? $sformatf("solved load %0d", solved) : "random load";
  if (both) begin
    return $sformatf("every clock, %s", load);
  end
  return $sformatf("%s, %s", domain_label(domain), load);
endfunction

task automatic clear_counts();
  unloaded = 0;
  kept = 0;
  captured = 0;
  changed = 0;
  held = 0;
  gates_open = 0;
  gates_claimed = 0;
  changes_claimed = 0;
  passed_bits = 0;
  errors_a = 0;
  errors_b = 0;
  errors_c = 0;
  errors_d = 0;
  errors_e = 0;
  reported = 0;
endtask

task automatic summarize(input int pattern, input int domain, input int solved);
  int gates;
  gates = 0;
  for (int g = 0; g < CAPTURE_GATES; g++) begin
    gates += int'(pulsed[capture_gate_domain[g]]);
  end
  $display("pattern %0d %s: %0d flops unloaded; %s; %s; (c) %0d unknown; %s; %s", pattern,
           pattern_label(domain, solved), unloaded,
           $sformatf("(a) %0d not pulsed, %0d errors", kept, errors_a),
           $sformatf("(b) %0d captured from D (%0d changed), %0d held by clock gates, %0d errors", captured,
                     changed, held, errors_b),
           errors_c,
           $sformatf("(d) %0d of %0d clock gates open, %0d claimed, %0d flops claimed to change, %0d errors",
                     gates_open, gates, gates_claimed, changes_claimed, errors_d),
           $sformatf("(e) %0d bits after the chains' flops, %0d errors", passed_bits, errors_e));
  total_errors += errors_a + errors_b + errors_c + errors_d + errors_e;
  if (unloaded != CAPTURE_FLOPS || captured == 0 || changed == 0 || (!both && DOMAINS > 1 && kept == 0)) begin
    $display("pattern %0d: too weak: %0d of %0d flops unloaded, %0d captured, %0d changed, %0d not pulsed",
             pattern, unloaded, CAPTURE_FLOPS, captured, changed, kept);
    weak_patterns++;
  end
endtask

// flops of each domain that captured a value other than their load at least once
task automatic report_changes();
  int flops;
  int changes;
  for (int d = 0; d < DOMAINS; d++) begin
    flops = 0;
    changes = 0;
    foreach (flop_changed[flop]) begin
      if (flop_domain[flop] == d) begin
        flops++;
        changes += int'(flop_changed[flop] === 1'b1);
      end
    end
    $display("changed flops: %0d of %0d %s flops captured a value other than their load at least once",
             changes, flops, domain_label(d));
  end
endtask

// (d) over the run: every clock gate open in at least one capture of its domain
task automatic report_gates(output int never);
  never = 0;
  for (int g = 0; g < CAPTURE_GATES; g++) begin
    $display("  clock gate %0d %s: open in %0d of %0d captures of %s", g, capture_gate_name[g], gate_open[g],
             gate_captures[g], domain_label(capture_gate_domain[g]));
  end
  for (int g = 0; g < CAPTURE_GATES; g++) begin
    if (gate_open[g] == 0) begin
      $display("clock gates: %s was open in no capture (%0d captures of %s)", capture_gate_name[g],
               gate_captures[g], domain_label(capture_gate_domain[g]));
      never++;
    end
  end
  $display("clock gates: %0d of %0d open in at least one capture, %0d in none", CAPTURE_GATES - never,
           CAPTURE_GATES, never);
endtask

task automatic run_capture();
  int never;
  read_chains();
  read_table();
  foreach (flop_changed[flop]) begin
    flop_changed[flop] = 1'b0;
  end
  read_options();
  make_schedule();
  if (setup_errors != 0) begin
    $error("BENCH FAIL: %0d setup errors", setup_errors);
    return;
  end
  for (int c = 0; c < CHAINS; c++) begin
    $display("chain %0d: %0d flops, inversion %0d", c, length[c], inversion[c]);
  end
  $display("%0d flops on %0d chains, %0d clock gates, %0d shift cycles a load, %0d patterns (%0d solved loads)",
           CAPTURE_FLOPS, CHAINS, CAPTURE_GATES, shift_cycles, schedule_domain.size(), CAPTURE_SOLVED);
  if (both) begin
    $display("capture pulses every clock, %s %0.3f ns after the others", domain_label(0), skew_ns);
  end
  if (flipped >= 0) begin
    $display("expected bit of row %0d (%s) flipped", flipped, flipped < CAPTURE_FLOPS ? flop_name[flipped] : "none");
  end
  if (flip_chain >= 0) begin
    $display("expected bit of scan_out[%0d] in shift cycle %0d flipped", flip_chain, flip_cycle);
  end
  clear_counts();
  prepare(schedule_solved[0]);
  shift_pattern(-1, 1'b0);
  capture_fill_memories();
  $display("first load: (e) %0d bits after the chains' flops, %0d errors", passed_bits, errors_e);
  total_errors += errors_e;
  for (int pattern = 0; pattern < schedule_domain.size(); pattern++) begin
    clear_counts();
    capture(schedule_domain[pattern], schedule_solved[pattern]);
    check_gates(pattern, schedule_solved[pattern]);
    if (both) begin
      report_race(pattern);
    end
    prepare(pattern + 1 < schedule_domain.size() ? schedule_solved[pattern + 1] : -1);
    shift_pattern(pattern, 1'b1);
    summarize(pattern, schedule_domain[pattern], schedule_solved[pattern]);
  end
  report_changes();
  report_gates(never);
  if (close_gate >= 0 && !close_done) begin
    $display("clock gate %0d: no solved load claims it open, so it was never forced closed", close_gate);
    total_errors++;
  end
  if (total_errors == 0 && weak_patterns == 0 && never == 0) begin
    $display("BENCH PASS");
  end else begin
    $error("BENCH FAIL: %0d errors, %0d patterns too weak, %0d clock gates never open", total_errors,
           weak_patterns, never);
  end
endtask
