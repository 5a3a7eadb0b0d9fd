`timescale 1ns/1ps
module req_buffer_lockstep;

  int unsigned cycles = 4_000_000;
  longint unsigned seed = 1;
  int unsigned mismatches = 0;
  int unsigned cycle = 0;

  logic core_clk = 1'b0;

  always #1 core_clk = !core_clk;

  // inputs, shared by both copies
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [3:0]   alloc_valid = '0;
  logic [3:0]   alloc_write = '0;
  logic [3:0]   dec_valid = '0;
  logic [3:0]   dec_write = '0;
  logic [3:0]   dec_hit = '0;
  logic [63:0]  dec_tag = '0;
  logic [11:0]  dec_chan = '0;
  logic [119:0] dec_line = '0;
  logic [1:0]   dec_mode = '0;
  logic         line_valid = 1'b0;
  logic [8:0]   line_index = '0;
  logic         flit_commit = 1'b0;
  logic         flit_drop = 1'b0;
  logic [7:0]   chan_up_in = '0;
  logic [7:0]   req_crd_in = '0;
  logic [7:0]   wd_crd_in = '0;
  logic [7:0]   req_drop = '0;
  logic [7:0]   mover_busy = '0;

  // outputs of each copy, in port order
  typedef struct packed {
    logic         alloc_ok;
    logic [7:0]   req_valid;
    logic [7:0]   req_write;
    logic [127:0] req_tag;
    logic [239:0] req_addr;
    logic [15:0]  req_mode;
    logic [7:0]   push_valid;
    logic [71:0]  push_line;
    logic [7:0]   chan_open;
    logic         free_valid;
    logic [8:0]   free_line;
    logic [3:0]   lnk_crd_req;
    logic         lnk_miss_valid;
    logic [15:0]  lnk_miss_tag;
    logic         lnk_miss_write;
    logic         lnk_miss_error;
    logic [31:0]  cnt_misses;
    logic [31:0]  cnt_chan_errors;
    logic [31:0]  cnt_discards;
  } outputs_t;

  outputs_t design_out;
  outputs_t reference_out;

  req_buffer u_design (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .alloc_valid     (alloc_valid),
    .alloc_write     (alloc_write),
    .alloc_ok        (design_out.alloc_ok),
    .dec_valid       (dec_valid),
    .dec_write       (dec_write),
    .dec_hit         (dec_hit),
    .dec_tag         (dec_tag),
    .dec_chan        (dec_chan),
    .dec_line        (dec_line),
    .dec_mode        (dec_mode),
    .line_valid      (line_valid),
    .line_index      (line_index),
    .flit_commit     (flit_commit),
    .flit_drop       (flit_drop),
    .chan_up_in      (chan_up_in),
    .req_crd_in      (req_crd_in),
    .wd_crd_in       (wd_crd_in),
    .req_drop        (req_drop),
    .req_valid       (design_out.req_valid),
    .req_write       (design_out.req_write),
    .req_tag         (design_out.req_tag),
    .req_addr        (design_out.req_addr),
    .req_mode        (design_out.req_mode),
    .push_valid      (design_out.push_valid),
    .push_line       (design_out.push_line),
    .chan_open       (design_out.chan_open),
    .mover_busy      (mover_busy),
    .free_valid      (design_out.free_valid),
    .free_line       (design_out.free_line),
    .lnk_crd_req     (design_out.lnk_crd_req),
    .lnk_miss_valid  (design_out.lnk_miss_valid),
    .lnk_miss_tag    (design_out.lnk_miss_tag),
    .lnk_miss_write  (design_out.lnk_miss_write),
    .lnk_miss_error  (design_out.lnk_miss_error),
    .cnt_misses      (design_out.cnt_misses),
    .cnt_chan_errors (design_out.cnt_chan_errors),
    .cnt_discards    (design_out.cnt_discards)
  );

  req_buffer_ref u_reference (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .alloc_valid     (alloc_valid),
    .alloc_write     (alloc_write),
    .alloc_ok        (reference_out.alloc_ok),
    .dec_valid       (dec_valid),
    .dec_write       (dec_write),
    .dec_hit         (dec_hit),
    .dec_tag         (dec_tag),
    .dec_chan        (dec_chan),
    .dec_line        (dec_line),
    .dec_mode        (dec_mode),
    .line_valid      (line_valid),
    .line_index      (line_index),
    .flit_commit     (flit_commit),
    .flit_drop       (flit_drop),
    .chan_up_in      (chan_up_in),
    .req_crd_in      (req_crd_in),
    .wd_crd_in       (wd_crd_in),
    .req_drop        (req_drop),
    .req_valid       (reference_out.req_valid),
    .req_write       (reference_out.req_write),
    .req_tag         (reference_out.req_tag),
    .req_addr        (reference_out.req_addr),
    .req_mode        (reference_out.req_mode),
    .push_valid      (reference_out.push_valid),
    .push_line       (reference_out.push_line),
    .chan_open       (reference_out.chan_open),
    .mover_busy      (mover_busy),
    .free_valid      (reference_out.free_valid),
    .free_line       (reference_out.free_line),
    .lnk_crd_req     (reference_out.lnk_crd_req),
    .lnk_miss_valid  (reference_out.lnk_miss_valid),
    .lnk_miss_tag    (reference_out.lnk_miss_tag),
    .lnk_miss_write  (reference_out.lnk_miss_write),
    .lnk_miss_error  (reference_out.lnk_miss_error),
    .cnt_misses      (reference_out.cnt_misses),
    .cnt_chan_errors (reference_out.cnt_chan_errors),
    .cnt_discards    (reference_out.cnt_discards)
  );

  // xorshift, so that a seed gives the same run in any simulator
  logic [63:0] random_state;

  function automatic logic [31:0] draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic logic chance(input int unsigned percent);
    return draw() % 100 < percent;
  endfunction

  function automatic int unsigned pick(input int unsigned count);
    return draw() % count;
  endfunction

  // one of the first count bytes of choices
  function automatic int unsigned choose(input logic [63:0] choices, input int unsigned count);
    return int'(choices[8 * pick(count) +: 8]);
  endfunction

  // phase settings and their choices
  localparam logic [63:0] ALLOC_PCT = 64'({8'd100, 8'd90, 8'd60, 8'd30, 8'd10, 8'd0});
  localparam logic [63:0] WRITE_PCT = 64'({8'd100, 8'd50, 8'd20, 8'd0});
  localparam logic [63:0] MISS_PCT = 64'({8'd100, 8'd30, 8'd5, 8'd0, 8'd0});
  localparam logic [63:0] COMMIT_PCT = 64'({8'd90, 8'd50, 8'd20, 8'd5, 8'd2});
  localparam logic [63:0] DROP_PCT = 64'({8'd20, 8'd5, 8'd1, 8'd0, 8'd0});
  localparam logic [63:0] LINE_PCT = 64'({8'd80, 8'd30, 8'd0});
  localparam logic [63:0] CREDIT_PCT = 64'({8'd100, 8'd100, 8'd30, 8'd5, 8'd0});
  localparam logic [63:0] DOWN_PERMILLE = 64'({8'd10, 8'd1, 8'd0, 8'd0});
  localparam logic [63:0] BUSY_PCT = 64'({8'd60, 8'd10, 8'd0});
  localparam logic [63:0] DISCARD_PCT = 64'({8'd2, 8'd0, 8'd0});
  int unsigned phase_left = 0;
  int unsigned alloc_pct;
  int unsigned write_pct;
  int unsigned miss_pct;
  logic [7:0]  chan_mask;
  int unsigned commit_pct;
  int unsigned drop_pct;
  int unsigned line_pct;
  int unsigned credit_pct;
  int unsigned down_permille;
  int unsigned busy_pct;
  int unsigned discard_pct;
  logic        wild;
  int unsigned reset_left = 4;

  // The decoder takes its lanes' grant at the clock edge, before the pool moves on. Sampled later in
  // the cycle, the grant of a refused allocation could read as given, and such a lane would carry the
  // entry of a request still in a list.
  logic [3:0] granted_at_edge = '0;

  always @(posedge core_clk) begin
    granted_at_edge <= rst_n ? alloc_valid & {4{design_out.alloc_ok}} : 4'd0;
  end

  int unsigned down_left [8];
  int unsigned req_owed [8];
  int unsigned data_owed [8];

  // activity seen, to show the spread of a run
  longint unsigned seen_phases = 0;
  longint unsigned seen_wild = 0;
  longint unsigned seen_resets = 0;
  longint unsigned seen_array_writes = 0;
  longint unsigned seen_refills = 0;
  longint unsigned seen_full_queues = 0;
  longint unsigned seen_dispatches = 0;
  longint unsigned seen_misses = 0;
  longint unsigned seen_commits = 0;
  longint unsigned seen_drops = 0;
  longint unsigned seen_reopens = 0;
  longint unsigned seen_alloc_refused = 0;
  int unsigned     seen_deepest = 0;

  task automatic new_phase();
    int unsigned width;
    phase_left = 200 + pick(4000);
    seen_phases++;
    alloc_pct = choose(ALLOC_PCT, 6);
    write_pct = choose(WRITE_PCT, 4);
    miss_pct = choose(MISS_PCT, 5);
    width = pick(4);
    chan_mask = width == 0 ? 8'(1 << pick(8)) : width == 1 ? 8'(draw()) | 8'(1 << pick(8)) : 8'hff;
    commit_pct = choose(COMMIT_PCT, 5);
    drop_pct = choose(DROP_PCT, 5);
    line_pct = choose(LINE_PCT, 3);
    credit_pct = choose(CREDIT_PCT, 5);
    down_permille = choose(DOWN_PERMILLE, 4);
    busy_pct = choose(BUSY_PCT, 3);
    discard_pct = choose(DISCARD_PCT, 3);
    wild = pick(10) == 0;
    if (wild) begin
      seen_wild++;
    end
    if (pick(8) == 0) begin
      reset_left = 1 + pick(4);
    end
  endtask

  task automatic drive();
    logic [3:0] granted;
    logic       commit;
    logic       drop;
    logic [7:0] dispatched;
    logic [7:0] pushed;

    if (phase_left == 0) begin
      new_phase();
    end
    phase_left--;

    if (reset_left != 0) begin
      reset_left--;
      rst_n = 1'b0;
      seen_resets++;
    end else begin
      rst_n = !(wild && pick(200) == 0);
    end
    // Shift mode has no function to compare, and scan_en stays low.
    scan_en = 1'b0;

    // P2 lanes are the lanes granted at P1 a cycle ago, as in the decoder
    granted = granted_at_edge;
    if (alloc_valid != 0 && !design_out.alloc_ok) begin
      seen_alloc_refused++;
    end
    dec_valid = granted;
    dec_write = wild ? 4'(draw()) : alloc_write;
    for (int i = 0; i < 4; i++) begin
      int unsigned chan;
      chan = pick(8);
      while (!chan_mask[chan]) begin
        chan = pick(8);
      end
      dec_hit[i] = !chance(miss_pct);
      dec_chan[3 * i +: 3] = 3'(chan);
      dec_tag[16 * i +: 16] = 16'(draw());
      dec_line[30 * i +: 30] = 30'(draw());
    end
    dec_mode = 2'(draw());

    for (int i = 0; i < 4; i++) begin
      alloc_valid[i] = chance(alloc_pct);
      alloc_write[i] = chance(write_pct);
    end

    line_valid = chance(line_pct);
    line_index = 9'(draw());

    commit = chance(commit_pct);
    drop = chance(drop_pct);
    // the flit receiver never commits and drops in one cycle
    flit_commit = commit && !drop;
    flit_drop = drop;

    // partitions: channels going down, credits returned for requests and data taken
    dispatched = design_out.req_valid;
    pushed = design_out.push_valid;
    for (int c = 0; c < 8; c++) begin
      if (dispatched[c]) begin
        req_owed[c]++;
      end
      if (pushed[c]) begin
        data_owed[c]++;
      end
      if (down_left[c] != 0) begin
        down_left[c]--;
      end else if (pick(1000) < down_permille) begin
        down_left[c] = 1 + pick(60);
      end
      chan_up_in[c] = down_left[c] == 0;
      if (!chan_up_in[c]) begin
        req_owed[c] = 0;
        data_owed[c] = 0;
      end
      req_crd_in[c] = wild ? chance(50) : req_owed[c] != 0 && chance(credit_pct);
      wd_crd_in[c] = wild ? chance(50) : data_owed[c] != 0 && chance(credit_pct);
      if (req_crd_in[c] && req_owed[c] != 0) begin
        req_owed[c]--;
      end
      if (wd_crd_in[c] && data_owed[c] != 0) begin
        data_owed[c]--;
      end
      mover_busy[c] = chance(busy_pct);
      req_drop[c] = chance(discard_pct);
    end
  endtask

  task automatic compare();
    if (design_out !== reference_out) begin
      mismatches++;
      if (mismatches <= 10) begin
        $display("MISMATCH cycle %0d", cycle);
        if (design_out.alloc_ok !== reference_out.alloc_ok) $display("  alloc_ok %b, reference %b", design_out.alloc_ok, reference_out.alloc_ok);
        if (design_out.req_valid !== reference_out.req_valid) $display("  req_valid %h, reference %h", design_out.req_valid, reference_out.req_valid);
        if (design_out.req_write !== reference_out.req_write) $display("  req_write %h, reference %h", design_out.req_write, reference_out.req_write);
        if (design_out.req_tag !== reference_out.req_tag) $display("  req_tag %h, reference %h", design_out.req_tag, reference_out.req_tag);
        if (design_out.req_addr !== reference_out.req_addr) $display("  req_addr %h, reference %h", design_out.req_addr, reference_out.req_addr);
        if (design_out.req_mode !== reference_out.req_mode) $display("  req_mode %h, reference %h", design_out.req_mode, reference_out.req_mode);
        if (design_out.push_valid !== reference_out.push_valid) $display("  push_valid %h, reference %h", design_out.push_valid, reference_out.push_valid);
        if (design_out.push_line !== reference_out.push_line) $display("  push_line %h, reference %h", design_out.push_line, reference_out.push_line);
        if (design_out.chan_open !== reference_out.chan_open) $display("  chan_open %h, reference %h", design_out.chan_open, reference_out.chan_open);
        if (design_out.free_valid !== reference_out.free_valid) $display("  free_valid %b, reference %b", design_out.free_valid, reference_out.free_valid);
        if (design_out.free_line !== reference_out.free_line) $display("  free_line %h, reference %h", design_out.free_line, reference_out.free_line);
        if (design_out.lnk_crd_req !== reference_out.lnk_crd_req) $display("  lnk_crd_req %h, reference %h", design_out.lnk_crd_req, reference_out.lnk_crd_req);
        if (design_out.lnk_miss_valid !== reference_out.lnk_miss_valid) $display("  lnk_miss_valid %b, reference %b", design_out.lnk_miss_valid, reference_out.lnk_miss_valid);
        if (design_out.lnk_miss_tag !== reference_out.lnk_miss_tag) $display("  lnk_miss_tag %h, reference %h", design_out.lnk_miss_tag, reference_out.lnk_miss_tag);
        if (design_out.lnk_miss_write !== reference_out.lnk_miss_write) $display("  lnk_miss_write %b, reference %b", design_out.lnk_miss_write, reference_out.lnk_miss_write);
        if (design_out.lnk_miss_error !== reference_out.lnk_miss_error) $display("  lnk_miss_error %b, reference %b", design_out.lnk_miss_error, reference_out.lnk_miss_error);
        if (design_out.cnt_misses !== reference_out.cnt_misses) $display("  cnt_misses %0d, reference %0d", design_out.cnt_misses, reference_out.cnt_misses);
        if (design_out.cnt_chan_errors !== reference_out.cnt_chan_errors) $display("  cnt_chan_errors %0d, reference %0d", design_out.cnt_chan_errors, reference_out.cnt_chan_errors);
        if (design_out.cnt_discards !== reference_out.cnt_discards) $display("  cnt_discards %0d, reference %0d", design_out.cnt_discards, reference_out.cnt_discards);
      end
    end
  endtask

  // activity, read from the reference copy
  task automatic count_activity();
    if (!rst_n) begin
      return;
    end
    if (|u_reference.lane_stored) seen_array_writes++;
    if (|u_reference.refill_valid) seen_refills++;
    for (int i = 0; i < 4; i++) begin
      if (u_reference.lane_stored[i] && !u_reference.array_filled[u_reference.lane_list[i]]) begin
        seen_full_queues++;
        break;
      end
    end
    if (|design_out.req_valid) seen_dispatches++;
    if (design_out.lnk_miss_valid) seen_misses++;
    if (flit_commit) seen_commits++;
    if (flit_drop) seen_drops++;
    for (int l = 0; l < 9; l++) begin
      if (int'(u_reference.list_count[l]) > seen_deepest) seen_deepest = int'(u_reference.list_count[l]);
    end
    for (int c = 0; c < 8; c++) begin
      if (u_reference.reopen[c]) seen_reopens++;
    end
  endtask

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed);
    for (int c = 0; c < 8; c++) begin
      down_left[c] = 0;
      req_owed[c] = 0;
      data_owed[c] = 0;
    end
    $display("INFO seed %0d, %0d cycles", seed, cycles);

    // outputs are compared in the middle of each cycle, before the inputs of the next one are set
    @(negedge core_clk);
    drive();
    for (cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge core_clk);
      compare();
      count_activity();
      if (mismatches > 10) begin
        break;
      end
      drive();
    end

    $display("ACTIVITY phases %0d (%0d unconstrained), reset cycles %0d, allocations refused %0d",
             seen_phases, seen_wild, seen_resets, seen_alloc_refused);
    $display("ACTIVITY cycles with array writes %0d, refills %0d, lanes stored for want of room %0d",
             seen_array_writes, seen_refills, seen_full_queues);
    $display("ACTIVITY cycles with dispatch %0d, link misses %0d, commits %0d, drops %0d, reopened channels %0d",
             seen_dispatches, seen_misses, seen_commits, seen_drops, seen_reopens);
    $display("ACTIVITY longest list %0d", seen_deepest);
    $display("SAMPLES %0d cycles compared, %0d mismatching", cycle - 1, mismatches);
    if (mismatches == 0) begin
      $display("RESULT PASS");
    end else begin
      $display("RESULT FAIL");
    end
    $finish;
  end

endmodule

// behavioural model of the kit's gate cell, because Verilator cannot run the kit's timing model
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA || SE;
    end
  end

  assign GCLK = CLK && enable_latched;

endmodule
