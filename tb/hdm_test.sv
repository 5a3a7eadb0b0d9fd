`timescale 1ns/1ps
module hdm_test (
  input  logic core_clk,
  input  logic cfg_clk,
  output logic core_rst_n,
  output logic cfg_rst_n
);
  import hdm_ref_pkg::*;
  import bench_pkg::*;

  localparam int REG_ID = 'h000;
  localparam int REG_MODE = 'h004;
  localparam int REG_TIMEOUT = 'h008;
  localparam int REG_STATUS = 'h00C;
  localparam int REG_COMMITTED = 'h010;
  localparam int REG_DROPPED = 'h014;
  localparam int REG_REPLAYS = 'h018;
  localparam int REG_MISSES = 'h01C;
  localparam int REG_CHANNEL_ERRORS = 'h020;
  localparam int REG_DISCARDS = 'h024;
  localparam int ORDER_TOGETHER = 0;
  localparam int ORDER_ADDRESS_FIRST = 1;
  localparam int ORDER_DATA_FIRST = 2;
  localparam real CH_PERIOD = 1.25;

  bit channel_resets_seen;

  // write-buffer lines in use, seen as the data credits the link has out
  bit line_watch;
  bit writes_only;
  int lines_peak;
  int line_faults;

  initial begin
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    channel_resets_seen = 1'b0;
    line_watch = 1'b0;
    writes_only = 1'b0;
    lines_peak = 0;
    line_faults = 0;
  end

  // the link charges a flit's headers at their beat and its data beats later, so up to three writes may lead their lines
  always @(posedge core_clk) if (line_watch) begin
    if (spent_data > lines_peak) lines_peak = spent_data;
    if (writes_only && spent_data < spent_req - 3) begin
      if (line_faults < 4)
        fail($sformatf("%0d lines in use for %0d writes not yet dispatched: a data credit came back before its line was read",
                       spent_data, spent_req));
      line_faults++;
    end
  end

  function automatic int decoder_reg(int index, int offset);
    return 'h100 + 'h20 * index + offset;
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // configuration access
  task automatic cfg_access(axil_txn item);
    axil_queue.push_back(item);
    while (!item.done) @(posedge cfg_clk);
  endtask

  task automatic cfg_write(int address, logic [31:0] data, int order = ORDER_TOGETHER, logic [3:0] strobe = 4'hF);
    axil_txn item;
    item = new();
    item.write = 1'b1;
    item.address = 12'(address);
    item.data = data;
    item.strobe = strobe;
    item.order = order;
    if (address == REG_TIMEOUT) registers::note_timeout_change(registers::timeout_after_write(data, strobe));
    cfg_access(item);
    if (item.aborted) return;
    if (item.resp != 2'b00) fail($sformatf("write to %03x answered %0d", address, item.resp));
    registers::shadow_write(address, data, strobe);
  endtask

  task automatic cfg_read(int address, output logic [31:0] data);
    axil_txn item;
    item = new();
    item.write = 1'b0;
    item.address = 12'(address);
    cfg_access(item);
    data = item.rdata;
    if (!item.aborted && item.resp != 2'b00) fail($sformatf("read of %03x answered %0d", address, item.resp));
  endtask

  task automatic cfg_check(int address);
    logic [31:0] value;
    logic [31:0] expected;
    cfg_read(address, value);
    if (registers::shadow_read(address, expected) && value != expected)
      fail($sformatf("register %03x reads %08x, expected %08x", address, value, expected));
  endtask

  task automatic cfg_expect(int address, logic [31:0] expected, string what);
    logic [31:0] value;
    cfg_read(address, value);
    if (value !== expected) fail($sformatf("%s: register %03x reads %08x, expected %08x", what, address, value, expected));
  endtask

  task automatic program_decoder(int index, logic [23:0] base, logic [23:0] size, logic [10:0] dpa_base,
                                 logic [2:0] iw, logic [2:0] ig, bit commit = 1'b1);
    cfg_write(decoder_reg(index, 'h0), {8'b0, base});
    cfg_write(decoder_reg(index, 'h4), {8'b0, size});
    cfg_write(decoder_reg(index, 'h8), {21'b0, dpa_base});
    cfg_write(decoder_reg(index, 'hC), {23'b0, commit, 1'b0, ig, 1'b0, iw});
    cfg_check(decoder_reg(index, 'hC));
  endtask

  task automatic uncommit_all();
    for (int index = 0; index < 8; index++) cfg_write(decoder_reg(index, 'hC), 32'h0);
    traffic_decoders = '0;
  endtask

  // decoders used by most runs: every interleave width, both ends of the granule range, the top of the address space
  task automatic default_map();
    uncommit_all();
    program_decoder(0, 24'h000010, 24'd16, 11'd0, 3'd0, 3'd0);
    program_decoder(1, 24'h000040, 24'd64, 11'd16, 3'd2, 3'd2);
    program_decoder(2, 24'h000100, 24'd256, 11'd32, 3'd4, 3'd6);
    program_decoder(3, 24'h001000, 24'd1024, 11'd512, 3'd1, 3'd3);
    program_decoder(4, 24'hFFFF00, 24'd256, 11'd1024, 3'd3, 3'd5);
    traffic_decoders = 8'h1F;
  endtask

  task automatic set_mode(int mode);
    cfg_write(REG_MODE, 32'(mode));
  endtask

  task automatic wait_channels_up(logic [7:0] mask = 8'hFF, int limit = 3000);
    logic [31:0] status;
    longint start;
    start = cycle;
    do begin
      cfg_read(REG_STATUS, status);
      if (cycle - start > longint'(limit)) begin
        fail($sformatf("channels %02x not up after %0d cycles (status %03x)", mask, limit, status));
        break;
      end
    end while ((status[7:0] & mask) != mask);
    cycles(40);
  endtask

  task automatic wait_link_idle(int limit = 20000);
    longint start;
    start = cycle;
    cycles(2);
    while (!link_idle) begin
      @(posedge core_clk);
      if (cycle - start > longint'(limit)) begin
        fail($sformatf("link still busy after %0d cycles (%0d flits queued)", limit, link_queue.size()));
        break;
      end
    end
  endtask

  // wait until every expected request is served and every credit is back
  task automatic drain(int limit = 30000);
    longint start;
    start = cycle;
    wait_link_idle(limit);
    while (sb.strict_left != 0 || spent_req != 0 || spent_data != 0) begin
      @(posedge core_clk);
      if (cycle - start > longint'(limit)) begin
        fail($sformatf("drain: %0d requests unserved, %0d request and %0d data credits out after %0d cycles",
                       sb.strict_left, spent_req, spent_data, limit));
        break;
      end
    end
    cycles(credit_delay + credit_loop + 40);
    if (credits_req != 64 || credits_data != 512)
      fail($sformatf("link holds %0d request and %0d data credits after draining", credits_req, credits_data));
    foreach (mc_half_open[index]) if (mc_half_open[index]) fail($sformatf("mc%0d left in the middle of a write", index));
  endtask

  task automatic check_counters();
    logic [31:0] value;
    cfg_expect(REG_COMMITTED, 32'(flits_committed), "flits committed");
    cfg_expect(REG_DROPPED, 32'(flits_dropped), "flits dropped");
    cfg_expect(REG_REPLAYS, 32'(replay_pulses), "replay requests");
    cfg_expect(REG_MISSES, 32'(sb.misses), "misses");
    cfg_expect(REG_CHANNEL_ERRORS, 32'(sb.channel_errors), "channel errors");
    cfg_read(REG_DISCARDS, value);
    if (!channel_resets_seen && value != 0) fail($sformatf("%0d discards without a channel reset", value));
    cfg_read(REG_STATUS, value);
    if (value != 32'h0FF) fail($sformatf("status %08x when idle, expected 000000ff", value));
  endtask

  // resets
  task automatic assert_core_reset();
    sb.core_reset();
    channel_settling = 8'hFF;
    @(posedge core_clk);
    core_rst_n <= 1'b0;
  endtask

  task automatic release_core_reset();
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    sb.misses = 0;
    sb.channel_errors = 0;
    channel_resets_seen = 1'b0;
  endtask

  task automatic core_reset(int length = 16);
    assert_core_reset();
    cycles(length);
    release_core_reset();
  endtask

  task automatic cfg_reset(int length = 8);
    @(posedge cfg_clk);
    cfg_rst_n <= 1'b0;
    registers::note_timeout_change(16'd512);
    repeat (length) @(posedge cfg_clk);
    cfg_rst_n <= 1'b1;
  endtask

  task automatic settle_after_reset();
    wait_channels_up();
    channel_settling = 8'h00;
  endtask

  task automatic power_on();
    cycles(24);
    @(posedge cfg_clk);
    cfg_rst_n <= 1'b1;
    release_core_reset();
    registers::shadow_cfg_reset();
    channel_settling = 8'hFF;
    settle_after_reset();
  endtask

  // traffic
  function automatic request request_to(int channel, bit write);
    return traffic::make_request(write, traffic::line_on_channel(traffic::random_decoder(), channel));
  endfunction

  function automatic request random_request(int write_percent, int miss_percent);
    bit write;
    write = chance(write_percent);
    if (chance(miss_percent) || traffic_decoders == 0) return traffic::make_request(write, traffic::unmapped_line());
    return traffic::make_request(write, traffic::random_hit_line());
  endfunction

  task automatic send_random(int count, int write_percent, int miss_percent, int per_flit = 16);
    request list[$];
    for (int index = 0; index < count; index++) list.push_back(random_request(write_percent, miss_percent));
    traffic::enqueue_requests(list, per_flit);
  endtask

  task automatic send_flits(int flits, int write_percent, int miss_percent);
    for (int index = 0; index < flits; index++) send_random(1 + rand_below(16), write_percent, miss_percent);
  endtask

  function automatic int writes_in(request list[$]);
    int count;
    count = 0;
    foreach (list[index]) if (list[index].write) count++;
    return count;
  endfunction

  function automatic void shuffle(ref request list[$]);
    for (int index = list.size() - 1; index > 0; index--) begin
      int other;
      request swap;
      other = rand_below(index + 1);
      swap = list[index];
      list[index] = list[other];
      list[other] = swap;
    end
  endfunction

  function automatic void set_ready_all(int mode, int percent = 70);
    for (int index = 0; index < 8; index++) begin
      mc_ready_mode[index] = mode;
      mc_ready_percent[index] = percent;
    end
  endfunction

  function automatic int rate_per_kcycle(flit first, flit last, int requests);
    return int'(1000.0 * real'(requests) / real'(last.last_cycle - first.first_cycle + 1));
  endfunction

  // peak read rate, then mixed traffic for activity
  task automatic test_workload();
    int flits;
    flit sent[$];
    int requests;
    real rate;
    if (!$value$plusargs("flits=%d", flits)) flits = 160;
    watchdog_cycles = 30000;
    power_on();
    default_map();
    set_mode(1);
    credit_delay = 4;
    gap_percent = 0;
    for (int index = 0; index < flits; index++) begin
      request group[$];
      for (int slot = 0; slot < 16; slot++) group.push_back(traffic::make_request(1'b0, traffic::random_hit_line()));
      sent.push_back(traffic::build_flit(group, 0));
      traffic::enqueue(sent[index]);
    end
    wait_link_idle();
    requests = 16 * (flits - 8);
    rate = 1000.0 * real'(requests) / real'(sent[flits - 1].last_cycle - sent[8].first_cycle + 1);
    $display("peak: %0d reads in %0d cycles", requests, sent[flits - 1].last_cycle - sent[8].first_cycle + 1);
    $display("FIGURE req_per_kcycle %0.1f", rate);
    drain();

    set_ready_all(READY_RANDOM, 85);
    send_flits(60, 30, 3);
    drain();
    set_ready_all(READY_ALWAYS);
    check_counters();
  endtask

  int flit_latency;

  // a request is queued one cycle after its credit appears on lnk_crd_req
  task automatic measure_flit(int channels[$], int writes, bit figure, inout int worst, input bit in_order = 1'b0);
    request group[$];
    flit item;
    int per_channel[8];
    int deepest;
    int returned;
    int expected_count;
    int latency;
    longint start;
    credit_event_t returns[$];
    string pattern;
    string planned;
    foreach (per_channel[index]) per_channel[index] = 0;
    foreach (channels[index]) begin
      group.push_back(request_to(channels[index], index < writes));
      per_channel[channels[index]]++;
    end
    if (!in_order) shuffle(group);
    deepest = 0;
    foreach (per_channel[index]) if (per_channel[index] > deepest) deepest = per_channel[index];
    drain();
    credit_log.delete();
    log_credits = 1'b1;
    item = traffic::build_flit(group, in_order ? 0 : 20);
    traffic::enqueue(item);
    start = cycle;
    returned = 0;
    while (!(item.committed && returned >= group.size()) && cycle - start < 400) begin
      @(posedge core_clk);
      returned = 0;
      foreach (credit_log[index]) returned += credit_log[index].requests;
    end
    cycles(4);
    log_credits = 1'b0;
    if (returned != group.size()) begin
      fail($sformatf("flit of %0d requests returned %0d request credits", group.size(), returned));
      return;
    end
    // the pipeline returns the k-th credit of each channel k - 1 cycles after the first
    returns.delete();
    foreach (credit_log[index]) if (credit_log[index].requests > 0) returns.push_back(credit_log[index]);
    pattern = "";
    planned = "";
    for (int step = 0; step < deepest; step++) begin
      expected_count = 0;
      foreach (per_channel[index]) if (per_channel[index] > step) expected_count++;
      planned = {planned, $sformatf(" %0d", expected_count)};
    end
    for (longint at = returns[0].at; at <= returns[returns.size() - 1].at; at++) begin
      int count;
      count = 0;
      foreach (returns[index]) if (returns[index].at == at) count = returns[index].requests;
      pattern = {pattern, $sformatf(" %0d", count)};
    end
    // last_cycle is the cycle before E0 and the partner sees a credit one cycle after the edge that puts it on the port
    latency = int'(returns[returns.size() - 1].at - item.last_cycle) - 1;
    flit_latency = latency;
    $display("flit of %0d requests, %0d writes, %0d at most for one channel: credits from E%0d,%s (planned%s), last request queued at E%0d",
             group.size(), writes, deepest, returns[0].at - item.last_cycle - 2, pattern, planned, latency);
    if (figure && latency > worst) worst = latency;
  endtask

  task automatic test_latency();
    int worst;
    int channels[$];
    watchdog_cycles = 20000;
    power_on();
    default_map();
    set_mode(0);
    worst = 0;
    for (int round = 0; round < 2; round++) begin
      channels = '{0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 2, 3, 3, 3, 3};
      measure_flit(channels, 0, 1'b1, worst);
      channels = '{0, 1, 2, 3, 4, 5, 6, 7, 0, 1, 2, 3, 4, 5, 6, 7};
      measure_flit(channels, 0, 1'b1, worst);
      channels = '{5, 5, 5, 5, 6, 6, 6, 7, 7, 0, 1, 2, 3, 4, 4, 4};
      measure_flit(channels, 0, 1'b1, worst);
      channels = '{2, 2, 2, 2};
      measure_flit(channels, 3, 1'b1, worst);
      channels = '{1, 4, 7, 7};
      measure_flit(channels, 3, 1'b1, worst);
      channels = '{6, 3, 6, 6, 6, 0, 1, 2};
      measure_flit(channels, 2, 1'b1, worst);
      channels = '{3, 3, 3, 3, 0, 1, 2, 4, 5, 6, 7, 0};
      measure_flit(channels, 1, 1'b1, worst);
      channels = '{4};
      measure_flit(channels, 0, 1'b1, worst);
      channels = '{4};
      measure_flit(channels, 1, 1'b1, worst);
    end

    // worst uncontended flit: three header beats for channels 0 to 2, then beat 3 for channel 5
    channels = '{0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 2, 5, 5, 5, 5};
    measure_flit(channels, 0, 1'b1, worst, 1'b1);
    $display("directed flit, beats 0 to 2 to channels 0 to 2 and beat 3 to channel 5: last request queued at E%0d", flit_latency);
    if (flit_latency > 9) fail($sformatf("directed uncontended flit queued at E%0d, the limit is E9", flit_latency));
    // contended flits add a cycle for each request beyond four
    channels = '{1, 1, 1, 1, 1, 1, 0, 2, 3, 4, 5, 6, 7, 0, 2, 3};
    measure_flit(channels, 0, 1'b0, worst);
    channels = '{7, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7};
    measure_flit(channels, 0, 1'b0, worst);
    $display("FIGURE flit_latency_cycles %0d", worst);
    drain();
    check_counters();
  endtask

  // one flit with the given faults among clean ones
  task automatic faulty_stream(fault_t faults[$], int leading, int trailing);
    flit item;
    send_flits(leading, 25, 5);
    send_random(4 + rand_below(13), 25, 5);
    item = link_queue[link_queue.size() - 1];
    item.faults = faults;
    send_flits(trailing, 25, 5);
  endtask

  bit feeding;

  task automatic feed_empty_flits();
    while (feeding) begin
      while (link_queue.size() < 4) traffic::enqueue(traffic::build_empty_flit());
      @(posedge core_clk);
    end
  endtask

  task automatic wait_replay_request(int index, longint deadline, output bit seen);
    while (replay_request_cycles.size() <= index && cycle <= deadline) @(posedge core_clk);
    seen = replay_request_cycles.size() > index;
  endtask

  // a receiver that never asks again is left only by a core reset
  task automatic abandon_wait(bit remap);
    feeding = 1'b0;
    core_reset();
    settle_after_reset();
    if (remap) default_map();
  endtask

  // REPLAY_TIMEOUT lowered below the running timer while every replay is lost and empty flits follow back to back
  task automatic lower_limit_in_wait(bit by_reset, int after, int limit, int repeats);
    flit item;
    int first;
    int last;
    int saved_gap;
    bit seen;
    longint dropped_at;
    longint moved_at;
    longint bound;
    logic [31:0] committed;
    logic [31:0] value;
    string how;
    string times;
    how = by_reset ? "a configuration reset" : $sformatf("writing %0d", limit);
    cfg_write(REG_TIMEOUT, 32'd900);
    drain();
    saved_gap = gap_percent;
    gap_percent = 0;
    first = replay_request_cycles.size();
    send_random(8, 0, 0);
    item = link_queue[link_queue.size() - 1];
    item.faults = '{FAULT_CRC};
    repeat (repeats + 8) item.faults.push_back(FAULT_SKIP);
    feeding = 1'b1;
    fork
      feed_empty_flits();
    join_none

    // first request at the drop
    wait_replay_request(first, cycle + 400, seen);
    if (!seen) begin
      fail("no replay request after the flit with a bad CRC");
      gap_percent = saved_gap;
      abandon_wait(1'b0);
      return;
    end
    dropped_at = replay_request_cycles[first];
    cfg_read(REG_COMMITTED, committed);
    while (cycle < dropped_at + longint'(after)) @(posedge core_clk);
    if (replay_request_cycles.size() != first + 1)
      fail($sformatf("replay request repeated %0d cycles into the wait at timeout 900",
                     replay_request_cycles[first + 1] - dropped_at));

    // lowered limit
    if (by_reset) begin
      sb.cfg_reset();
      cfg_reset(8);
      registers::shadow_cfg_reset();
      traffic_decoders = '0;
    end else begin
      cfg_write(REG_TIMEOUT, 32'(limit));
    end
    moved_at = limit_moved_at;
    wait_replay_request(first + 1, moved_at + longint'(LIMIT_SETTLE), seen);
    if (!seen) begin
      fail($sformatf("no replay request within %0d cycles of %s at cycle %0d of the wait, past the new limit of %0d",
                     LIMIT_SETTLE, how, moved_at - dropped_at, limit));
      gap_percent = saved_gap;
      abandon_wait(by_reset);
      return;
    end
    for (int index = 2; index <= repeats; index++) begin
      wait_replay_request(first + index, replay_request_cycles[first + index - 1] + longint'(limit + LIMIT_SETTLE), seen);
      if (!seen) begin
        fail($sformatf("replay request %0d after %s missing", index, how));
        gap_percent = saved_gap;
        abandon_wait(by_reset);
        return;
      end
    end
    cfg_read(REG_COMMITTED, value);
    if (value != committed) fail($sformatf("%0d flits committed while waiting for a replay", value - committed));
    cfg_read(REG_STATUS, value);
    if (!value[8]) fail($sformatf("status %08x while waiting for a replay, expected bit 8 set", value));

    // the next replay gets through
    item.faults = item.faults[0:item.sends - 1];
    feeding = 1'b0;
    drain();
    gap_percent = saved_gap;
    if (!item.committed) fail("flit with a bad CRC never committed after its replays");
    if (by_reset) default_map();

    // every gap within the limit in force, the first after the change prompt, the rest at the new limit
    last = replay_request_cycles.size() - 1;
    times = "";
    for (int index = first; index <= last; index++) times = {times, $sformatf(" +%0d", replay_request_cycles[index] - dropped_at)};
    $display("REPLAY_TIMEOUT 900 lowered to %0d by %s at cycle %0d of the wait: replay requests at%s", limit, how,
             moved_at - dropped_at, times);
    for (int index = first + 1; index <= last; index++) begin
      longint gap;
      gap = replay_request_cycles[index] - replay_request_cycles[index - 1];
      bound = index == first + 1 ? moved_at - dropped_at + LIMIT_SETTLE : limit + LIMIT_SETTLE;
      if (gap > bound)
        fail($sformatf("replay requests %0d cycles apart after %s, at most %0d allowed", gap, how, bound));
      if (index == first + 1 && replay_request_cycles[index] < moved_at)
        fail($sformatf("replay request %0d cycles before %s", moved_at - replay_request_cycles[index], how));
      if (index > first + 1 && gap != limit)
        fail($sformatf("replay requests %0d cycles apart after %s, expected %0d", gap, how, limit));
    end
  endtask

  task automatic test_crc_replay();
    fault_t faults[$];
    fault_t single[$];
    flit item;
    request group[$];
    int misses_before;
    int gaps;
    int pulses;
    logic [31:0] value;
    watchdog_cycles = 40000;
    power_on();
    default_map();
    set_mode(2);
    gap_percent = 10;

    // each kind of fault alone
    single = '{FAULT_CRC, FAULT_DATA, FAULT_HEADER, FAULT_SEQUENCE, FAULT_SKIP, FAULT_TRUNCATE, FAULT_FLIT_KIND};
    foreach (single[index]) begin
      faults = '{single[index]};
      faulty_stream(faults, 2, 3);
      drain();
    end

    // the replayed flit fails again, and the timer repeats the request
    cfg_write(REG_TIMEOUT, 32'd100);
    gaps = pulse_gap_log.size();
    pulses = replay_pulses;
    faults = '{FAULT_CRC, FAULT_CRC};
    faulty_stream(faults, 1, 2);
    while (replay_pulses == pulses) @(posedge core_clk);
    cycles(50);
    cfg_read(REG_STATUS, value);
    if (value != 32'h1FF) fail($sformatf("status %08x while waiting for a replay, expected 000001ff", value));
    drain();
    if (pulse_gap_log.size() != gaps + 1) fail($sformatf("%0d repeated replay requests at timeout 100, expected 1", pulse_gap_log.size() - gaps));
    cfg_write(REG_TIMEOUT, 32'd10);
    faults = '{FAULT_DATA, FAULT_CRC, FAULT_HEADER};
    faulty_stream(faults, 1, 1);
    drain();
    if (pulse_gap_log.size() != gaps + 3) fail($sformatf("%0d repeated replay requests at timeout 10, expected 2", pulse_gap_log.size() - gaps - 1));
    cfg_write(REG_TIMEOUT, 32'd5000);
    faults = '{FAULT_CRC, FAULT_DATA};
    faulty_stream(faults, 1, 1);
    drain();
    if (pulse_gap_log.size() != gaps + 4) fail($sformatf("%0d repeated replay requests at timeout 5000, expected 1", pulse_gap_log.size() - gaps - 3));
    foreach (pulse_gap_log[index]) $display("replay request repeated after %0d cycles", pulse_gap_log[index]);
    cfg_write(REG_TIMEOUT, 32'd512);

    // a burst of errors, some in the replays too
    send_flits(2, 25, 5);
    for (int index = 0; index < 8; index++) begin
      send_random(1 + rand_below(16), 25, 5);
      item = link_queue[link_queue.size() - 1];
      item.faults.push_back(fault_t'(FAULT_CRC + rand_below(3)));
      if (index % 3 == 1) item.faults.push_back(FAULT_DATA);
    end
    send_flits(3, 25, 5);
    drain();
    gap_percent = 0;
    send_flits(2, 0, 0);
    for (int index = 0; index < 6; index++) begin
      send_random(16, 0, 0);
      item = link_queue[link_queue.size() - 1];
      if (index != 2) item.faults.push_back(FAULT_CRC);
    end
    send_flits(4, 0, 0);
    drain();
    gap_percent = 10;

    // a miss in beat 0 of a flit that fails, then again in its replay
    for (int index = 0; index < 3; index++) begin
      group.delete();
      group.push_back(traffic::make_request(index == 1, traffic::unmapped_line()));
      for (int slot = 1; slot < 8; slot++) group.push_back(traffic::make_request(1'b0, traffic::random_hit_line()));
      item = traffic::build_flit(group, 0);
      item.faults = index == 2 ? '{FAULT_CRC, FAULT_DATA} : '{FAULT_CRC};
      traffic::enqueue(item);
      send_flits(1, 20, 0);
      drain();
    end

    // 200 misses in a row with no decoder committed
    uncommit_all();
    misses_before = sb.misses;
    send_random(200, 10, 0);
    drain();
    if (sb.misses - misses_before != 200) fail($sformatf("%0d misses for 200 requests that hit no decoder", sb.misses - misses_before));
    default_map();

    // a stray beat between flits and empty flits are both harmless
    send_flits(2, 25, 5);
    send_random(10, 25, 5);
    link_queue[link_queue.size() - 1].stray_before = 1'b1;
    traffic::enqueue(traffic::build_empty_flit());
    send_flits(1, 25, 5);
    traffic::enqueue(traffic::build_empty_flit());
    traffic::enqueue(traffic::build_empty_flit());
    item = traffic::build_empty_flit();
    item.faults = '{FAULT_CRC};
    traffic::enqueue(item);
    send_flits(2, 25, 5);
    drain();

    // replay limit lowered below the running timer
    lower_limit_in_wait(1'b0, 600, 100, 4);
    lower_limit_in_wait(1'b1, 700, 512, 3);
    check_counters();
  endtask

  task automatic test_replay_timeout();
    watchdog_cycles = 20000;
    power_on();
    default_map();
    lower_limit_in_wait(1'b0, 600, 100, 4);
    lower_limit_in_wait(1'b1, 700, 512, 3);
    check_counters();
  endtask

  // fill the request buffer through a slow channel, then corrupt the parse of a flit
  task automatic fill_and_corrupt(int channel, int write_percent, fault_t fault);
    request list[$];
    request group[$];
    flit item;
    longint start;
    mc_ready_mode[channel] = READY_SLOW;
    mc_slow_period[channel] = 64;
    for (int index = 0; index < (write_percent == 100 ? 32 + 64 : 128 + 64); index++) list.push_back(request_to(channel, chance(write_percent)));
    traffic::enqueue_requests(list);
    start = cycle;
    while (!(link_queue.size() == 0 && credits_req <= 6) && cycle - start < 3000) @(posedge core_clk);
    if (credits_req > 6) fail($sformatf("request buffer did not fill through channel %0d (%0d credits left)", channel, credits_req));

    // data beats that parse as valid headers if the beat kinds are corrupted
    for (int index = 0; index < 3; index++) begin
      request write_request;
      request decoy;
      write_request = request_to((channel + 1 + index) % 8, 1'b1);
      for (int slot = 0; slot < 4; slot++) begin
        decoy = traffic::make_request(1'b0, traffic::random_hit_line());
        write_request.data[128*slot +: 128] = traffic::request_slot(decoy, STREAM_TEST);
      end
      group.push_back(write_request);
    end
    group.push_back(request_to((channel + 4) % 8, 1'b0));
    item = traffic::build_flit(group, 0);
    item.faults = '{fault};
    traffic::enqueue(item);
    wait_link_idle(6000);
    mc_ready_mode[channel] = READY_ALWAYS;
    drain();
  endtask

  task automatic test_parse_full();
    fault_t kinds[$];
    watchdog_cycles = 60000;
    power_on();
    default_map();
    set_mode(3);
    kinds = '{FAULT_ALL_HEADERS, FAULT_BEAT_KIND, FAULT_OPCODE, FAULT_SLOT_KIND, FAULT_EXTRA_RWD, FAULT_FLIT_KIND};
    foreach (kinds[index]) fill_and_corrupt(index % 8, index % 2 ? 20 : 0, kinds[index]);
    fill_and_corrupt(6, 100, FAULT_ALL_HEADERS);
    fill_and_corrupt(7, 100, FAULT_OPCODE);

    // credits reused at once, so beats of one to four requests meet a buffer with exactly that many free
    for (int round = 0; round < 2; round++) begin
      request list[$];
      int channel;
      channel = round == 0 ? 2 : 5;
      credit_delay = 0;
      mc_ready_mode[channel] = READY_SLOW;
      mc_slow_period[channel] = 6;
      for (int index = 0; index < 128 + 64; index++) list.push_back(request_to(channel, 1'b0));
      traffic::enqueue_requests(list);
      for (int index = 0; index < 40; index++) begin
        list.delete();
        for (int count = 1 + rand_below(5); count > 0; count--) list.push_back(request_to(chance(80) ? channel : rand_below(8), chance(25)));
        traffic::enqueue_requests(list);
      end
      wait_link_idle(10000);
      mc_ready_mode[channel] = READY_ALWAYS;
      drain();
      credit_delay = 4;
    end

    // parse faults in ordinary traffic
    gap_percent = 5;
    kinds = '{FAULT_BEAT_KIND, FAULT_OPCODE, FAULT_SLOT_KIND, FAULT_EXTRA_RWD, FAULT_ALL_HEADERS, FAULT_TRUNCATE};
    foreach (kinds[index]) begin
      fault_t faults[$];
      faults = '{kinds[index]};
      faulty_stream(faults, 1, 2);
    end
    drain();
    check_counters();
  endtask

  // same-line order, a stalled channel holding lines, back-to-back write flits
  task automatic test_hazards();
    request group[$];
    bit [45:0] line;
    bit [45:0] lines[8][$];
    int channel;
    longint start;
    int others;
    watchdog_cycles = 60000;
    power_on();
    default_map();
    set_mode(1);
    gap_percent = 0;

    // one line in adjacent slots of one flit, and across two flits
    for (int round = 0; round < 12; round++) begin
      channel = rand_below(8);
      mc_ready_mode[channel] = round % 2 ? READY_RANDOM : READY_ALWAYS;
      mc_ready_percent[channel] = 40;
      line = traffic::line_on_channel(traffic::random_decoder(), channel);
      group.delete();
      case (round % 4)
        0: group = '{traffic::make_request(1'b1, line), traffic::make_request(1'b0, line)};
        1: group = '{traffic::make_request(1'b0, line), traffic::make_request(1'b1, line), traffic::make_request(1'b0, line)};
        2: group = '{traffic::make_request(1'b1, line), traffic::make_request(1'b0, line), traffic::make_request(1'b1, line), traffic::make_request(1'b0, line)};
        default: group = '{traffic::make_request(1'b1, line), traffic::make_request(1'b1, line), traffic::make_request(1'b0, line)};
      endcase
      while (group.size() < 12 && capacity_left(group.size(), writes_in(group)) > 0) group.push_back(request_to(rand_below(8), 1'b0));
      traffic::enqueue(traffic::build_flit(group));
      group.delete();
      for (int index = 0; index < 3; index++) group.push_back(request_to(rand_below(8), 1'b0));
      group.push_back(traffic::make_request(1'b1, line));
      traffic::enqueue(traffic::build_flit(group, 0));
      group.delete();
      group.push_back(traffic::make_request(1'b0, line));
      for (int index = 0; index < 10; index++) group.push_back(request_to(rand_below(8), 1'b0));
      traffic::enqueue(traffic::build_flit(group, 0));
    end
    drain();
    set_ready_all(READY_ALWAYS);

    // a slow channel holds its lines in the write buffer while other writes go on
    channel = 3;
    mc_ready_mode[channel] = READY_SLOW;
    mc_slow_period[channel] = 64;
    group.delete();
    for (int index = 0; index < 120; index++) group.push_back(request_to(index % 3 == 0 ? channel : (channel + 1 + rand_below(7)) % 8, 1'b1));
    traffic::enqueue_requests(group);
    start = cycle;
    do begin
      @(posedge core_clk);
      others = 0;
      for (int index = 0; index < 8; index++) if (index != channel) others += sb.pending_on(index);
    end while (others != 0 && cycle - start < 8000);
    if (others != 0) fail($sformatf("%0d writes to other channels waited behind the slow channel", others));
    else if (sb.pending_on(channel) == 0) fail("slow channel drained served_before the other channels, so the case was not reached");
    else $display("other channels finished with %0d writes still queued for channel %0d", sb.pending_on(channel), channel);
    mc_ready_mode[channel] = READY_ALWAYS;
    drain();

    // two back-to-back flits of three writes each to one channel
    for (int round = 0; round < 4; round++) begin
      channel = rand_below(8);
      for (int flits = 0; flits < 2; flits++) begin
        group.delete();
        for (int index = 0; index < 3; index++) group.push_back(request_to(channel, 1'b1));
        if (round % 2) group.push_back(request_to(channel, 1'b0));
        traffic::enqueue(traffic::build_flit(group));
      end
    end
    drain();

    // a long write burst to each channel in turn backs up its line mover
    for (int index = 0; index < 8; index++) begin
      group.delete();
      for (int count = 0; count < 36; count++) group.push_back(request_to(index, 1'b1));
      traffic::enqueue_requests(group);
    end
    drain();

    // many same-line collisions: a few lines per channel, mixed reads and writes
    for (int index = 0; index < 8; index++) begin
      for (int count = 0; count < 4; count++) lines[index].push_back(traffic::line_on_channel(traffic::random_decoder(), index));
    end
    set_ready_all(READY_RANDOM, 50);
    group.delete();
    for (int index = 0; index < 360; index++) begin
      channel = rand_below(8);
      group.push_back(traffic::make_request(chance(40), lines[channel][rand_below(4)]));
    end
    traffic::enqueue_requests(group);
    drain();
    set_ready_all(READY_ALWAYS);
    check_counters();
  endtask

  // first access after each reset, each reset alone and all together in mid-traffic
  task automatic test_resets();
    logic [31:0] value;
    int channel;
    int served_before[8];
    int served_during[8];
    int others_before;
    int others_during;
    watchdog_cycles = 60000;
    power_on();
    default_map();
    set_mode(0);
    set_ready_all(READY_RANDOM, 80);

    // core reset alone
    for (int round = 0; round < 2; round++) begin
      send_flits(30, 25, 5);
      cycles(20 + rand_below(100));
      assert_core_reset();
      if (round == 0) cycles(16);
      else fork
        cycles(16);
        begin
          cycles(3);
          cfg_expect(REG_STATUS, 32'h0, "status during core reset");
          cfg_expect(REG_COMMITTED, 32'h0, "flits committed during core reset");
        end
      join
      release_core_reset();
      send_random(16, 25, 5);
      @(posedge cfg_clk);
      cfg_read(REG_STATUS, value);
      if (value[7:0] != 8'h00) fail($sformatf("status %03x right after core reset, channels should still be down", value));
      cfg_read(REG_COMMITTED, value);
      if (value > 32'(flits_committed)) fail($sformatf("%0d flits committed read right after core reset, %0d since", value, flits_committed));
      $display("lnk_flit_ready rose %0d cycles after core reset", ready_rise_cycles);
      settle_after_reset();
      send_flits(8, 25, 5);
      drain();
      check_counters();
    end

    // cfg reset alone, the second time with a decomposition mode that the reset must clear
    for (int round = 0; round < 2; round++) begin
      if (round == 1) set_mode(3);
      send_flits(30, 25, 5);
      cycles(20 + rand_below(60));
      cfg_settling = 1'b1;
      sb.cfg_reset();
      cfg_reset(8);
      cfg_check(REG_ID);
      registers::shadow_cfg_reset();
      cfg_check(decoder_reg(0, 'hC));
      cfg_check(REG_TIMEOUT);
      cfg_check(REG_MODE);
      cycles(20);
      cfg_settling = 1'b0;
      traffic_decoders = '0;
      send_flits(4, 25, 0);
      drain();
      default_map();
      send_flits(6, 25, 5);
      drain();
    end
    check_counters();

    // channel reset alone: the other channels keep their rate
    set_ready_all(READY_ALWAYS);
    for (int round = 0; round < 2; round++) begin
      channel = rand_below(8);
      for (int index = 0; index < 60; index++) send_random(16, 0, 0);
      cycles(60);
      foreach (served_before[index]) served_before[index] = sb.served[index];
      cycles(100);
      foreach (served_before[index]) served_before[index] = sb.served[index] - served_before[index];
      sb.channel_reset(channel);
      channel_settling[channel] = 1'b1;
      channel_resets_seen = 1'b1;
      ch_reset_request[channel] = 16;
      foreach (served_during[index]) served_during[index] = sb.served[index];
      cycles(100);
      foreach (served_during[index]) served_during[index] = sb.served[index] - served_during[index];
      others_before = 0;
      others_during = 0;
      foreach (served_before[index]) if (index != channel) begin
        others_before += served_before[index];
        others_during += served_during[index];
      end
      $display("channel %0d reset: other channels served %0d requests in 100 cycles before and %0d during", channel,
               others_before, others_during);
      if (others_during * 10 < others_before * 8) fail("other channels slowed down served_during a channel reset");
      wait_link_idle();
      wait_channels_up(8'(1 << channel));
      channel_settling[channel] = 1'b0;
      for (int index = 0; index < 4; index++) begin
        request group[$];
        group = '{request_to(channel, index[0]), request_to(channel, 1'b0)};
        traffic::enqueue_requests(group);
      end
      drain();
    end
    check_counters();

    // all resets together at their minimum length, from a random point in random traffic
    for (int round = 0; round < 3; round++) begin
      set_ready_all(READY_RANDOM, 60 + rand_below(40));
      send_flits(30, 30, 5);
      cycles(rand_below(150));
      cfg_settling = 1'b1;
      sb.cfg_reset();
      for (int index = 0; index < 8; index++) ch_reset_request[index] = 16;
      fork
        cfg_reset(8);
        core_reset(16);
      join
      channel_resets_seen = 1'b0;
      registers::shadow_cfg_reset();
      cfg_check(REG_ID);
      cycles(10);
      cfg_settling = 1'b0;
      traffic_decoders = '0;
      settle_after_reset();
      send_flits(3, 30, 0);
      drain();
      default_map();
      send_flits(8, 30, 5);
      drain();
      check_counters();
    end
    set_ready_all(READY_ALWAYS);
  endtask

  // a reset landing in each channel cycle of a two-transfer write
  task automatic reset_during_write(int channel, bit core, int offset, bit stall, int flight);
    request item;
    request group[$];
    longint sent_at;
    realtime asserted_at;
    bit offered_before;
    mc_ready_mode[channel] = stall ? READY_STALL : READY_ALWAYS;
    mc_stall_cycles[channel] = 12;
    write_offer_seen[channel] = 1'b0;
    item = request_to(channel, 1'b1);
    group = '{item};
    if (core) begin
      traffic::enqueue_requests(group);
      sent_at = cycle;
      while (cycle < sent_at + longint'(flight + offset)) @(posedge core_clk);
      offered_before = write_offer_seen[channel];
      assert_core_reset();
      asserted_at = $realtime;
      cycles(16);
      release_core_reset();
      settle_after_reset();
      cycles(60);
      if (write_offer_seen[channel]) begin
        $display("core reset %0.2f channel cycles after the write was offered%s", (asserted_at - write_offer_at[channel]) / CH_PERIOD,
                 stall ? ", controller stalled" : "");
        if (write_offer_at[channel] < asserted_at && sb.by_tag.exists(int'(item.tag)))
          fail($sformatf("write tag %04x was offered before the core reset and never completed", item.tag));
      end
    end else begin
      reset_after_offer[channel] = offset;
      sb.channel_reset(channel);
      channel_settling[channel] = 1'b1;
      channel_resets_seen = 1'b1;
      traffic::enqueue_requests(group);
      wait_link_idle();
      cycles(40);
      wait_channels_up(8'(1 << channel));
      channel_settling[channel] = 1'b0;
      reset_after_offer[channel] = -1;
      if (mc_half_open[channel]) fail($sformatf("mc%0d still holds half a write after its reset", channel));
      group = '{request_to(channel, 1'b1), request_to(channel, 1'b0)};
      traffic::enqueue_requests(group);
    end
    drain();
  endtask

  task automatic test_reset_write();
    int flight;
    int channel;
    longint sent_at;
    request group[$];
    watchdog_cycles = 60000;
    power_on();
    traffic_decoders = '0;
    program_decoder(0, 24'h000020, 24'd64, 11'd0, 3'd0, 3'd0);
    traffic_decoders = 8'h01;
    channel = 2;

    // how long a lone write takes from the link to the controller port
    write_offer_seen[channel] = 1'b0;
    group = '{request_to(channel, 1'b1)};
    traffic::enqueue_requests(group);
    sent_at = cycle;
    while (!write_offer_seen[channel] && cycle < sent_at + 400) @(posedge core_clk);
    flight = int'(cycle - sent_at);
    $display("a lone write reaches the controller port %0d core cycles after it is sent", flight);
    drain();

    for (int offset = -8; offset <= 4; offset++) reset_during_write(channel, 1'b1, offset, 1'b0, flight);
    for (int offset = -6; offset <= 12; offset += 2) reset_during_write(channel, 1'b1, offset, 1'b1, flight);
    for (int offset = 0; offset <= 4; offset++) reset_during_write(channel, 1'b0, offset, 1'b0, flight);
    for (int offset = 0; offset <= 26; offset += 2) reset_during_write(channel, 1'b0, offset, 1'b1, flight);
    mc_ready_mode[channel] = READY_ALWAYS;
    send_flits(6, 30, 5);
    drain();
    check_counters();
  endtask

  task automatic check_register_rules();
    logic [31:0] value;
    int undefined[$];
    cfg_check(REG_ID);
    cfg_check(REG_MODE);
    cfg_check(REG_TIMEOUT);
    cfg_expect(REG_STATUS, 32'h0FF, "status after reset");
    cfg_expect(REG_COMMITTED, 32'h0, "flits committed after reset");
    cfg_expect(REG_MISSES, 32'h0, "misses after reset");
    for (int index = 0; index < 8; index++) begin
      for (int offset = 0; offset < 16; offset += 4) cfg_check(decoder_reg(index, offset));
    end

    // read-only and undefined addresses
    cfg_write(REG_ID, 32'h0);
    cfg_check(REG_ID);
    cfg_write(REG_STATUS, 32'h0);
    cfg_expect(REG_STATUS, 32'h0FF, "status after a write to it");
    cfg_write(REG_COMMITTED, 32'h1234);
    cfg_expect(REG_COMMITTED, 32'h0, "flits committed after a write to it");
    undefined = '{'h028, 'h02C, 'h0FC, 'h110, 'h11C, 'h1F0, 'h200, 'h7FC, 'hFFC};
    foreach (undefined[index]) begin
      cfg_write(undefined[index], 32'hFFFFFFFF);
      cfg_expect(undefined[index], 32'h0, "undefined address");
    end

    // field widths and both write orders
    cfg_write(REG_MODE, 32'hFFFFFFFF, ORDER_ADDRESS_FIRST);
    cfg_check(REG_MODE);
    cfg_write(REG_TIMEOUT, 32'hFFFFFFFF, ORDER_DATA_FIRST);
    cfg_check(REG_TIMEOUT);
    cfg_write(REG_TIMEOUT, 32'd512);
    cfg_write(REG_MODE, 32'h0);
    for (int index = 0; index < 8; index++) begin
      cfg_write(decoder_reg(index, 'h0), 32'hFFFFFFFF, index % 3);
      cfg_write(decoder_reg(index, 'h4), 32'hFFFFFFFF, (index + 1) % 3);
      cfg_write(decoder_reg(index, 'h8), 32'hFFFFFFFF, (index + 2) % 3);
      cfg_write(decoder_reg(index, 'hC), 32'hFFFFF0F7 & ~32'h100);
      for (int offset = 0; offset < 16; offset += 4) cfg_check(decoder_reg(index, offset));
    end

    // byte strobes: unselected bytes keep their value, and commit acts only with byte 1
    cfg_write(decoder_reg(2, 'h0), 32'h00123456);
    cfg_write(decoder_reg(2, 'h0), 32'h00ABCDEF, ORDER_TOGETHER, 4'b0101);
    cfg_write(decoder_reg(2, 'h4), 32'h00000040);
    cfg_write(decoder_reg(2, 'h4), 32'h00FF0000, ORDER_DATA_FIRST, 4'b1000);
    cfg_write(decoder_reg(2, 'h8), 32'h00000000);
    cfg_write(REG_MODE, 32'h3, ORDER_TOGETHER, 4'b0000);
    cfg_write(REG_TIMEOUT, 32'h0000AB00, ORDER_TOGETHER, 4'b0010);
    cfg_write(decoder_reg(2, 'hC), 32'h00000121, ORDER_TOGETHER, 4'b0001);
    for (int offset = 0; offset < 16; offset += 4) cfg_check(decoder_reg(2, offset));
    cfg_check(REG_MODE);
    cfg_check(REG_TIMEOUT);
    cfg_write(decoder_reg(2, 'h0), 32'h00000100);
    cfg_write(decoder_reg(2, 'hC), 32'h00000100, ORDER_ADDRESS_FIRST, 4'b0010);
    cfg_check(decoder_reg(2, 'hC));
    cfg_write(decoder_reg(2, 'hC), 32'h00000000, ORDER_TOGETHER, 4'b1101);
    cfg_check(decoder_reg(2, 'hC));
    cfg_write(decoder_reg(2, 'hC), 32'h00000000, ORDER_TOGETHER, 4'b0010);
    cfg_check(decoder_reg(2, 'hC));
    cfg_write(REG_TIMEOUT, 32'd512);

    // commit rules: each illegal case sets error and leaves the decoder uncommitted
    program_decoder(5, 24'h000100, 24'd0, 11'd0, 3'd0, 3'd0);
    program_decoder(5, 24'h000100, 24'd3, 11'd0, 3'd1, 3'd0);
    program_decoder(5, 24'hFFFFF0, 24'h11, 11'd0, 3'd0, 3'd0);
    program_decoder(5, 24'h000100, 24'd64, 11'd2020, 3'd1, 3'd0);
    program_decoder(5, 24'h000100, 24'd64, 11'd0, 3'd5, 3'd0);
    program_decoder(5, 24'h000100, 24'd64, 11'd0, 3'd0, 3'd7);
    program_decoder(5, 24'h000100, 24'd64, 11'd2016, 3'd1, 3'd0);
    program_decoder(5, 24'hFFFFF0, 24'h10, 11'd2032, 3'd0, 3'd6);
    for (int offset = 0; offset < 16; offset += 4) cfg_check(decoder_reg(5, offset));
    cfg_write(decoder_reg(5, 'hC), 32'h0);
    cfg_check(decoder_reg(5, 'hC));
  endtask

  task automatic traffic_round(int flits, int write_percent, int miss_percent);
    send_flits(flits, write_percent, miss_percent);
    drain();
  endtask

  task automatic test_config();
    request group[$];
    bit [45:0] line;
    int channel;
    watchdog_cycles = 60000;
    power_on();
    check_register_rules();

    // 1 and 16 ways, 256 B and 16 kB granules, in several pairings
    uncommit_all();
    program_decoder(0, 24'h000100, 24'd16, 11'd0, 3'd4, 3'd0);
    program_decoder(1, 24'h000200, 24'd4, 11'd1, 3'd0, 3'd6);
    program_decoder(2, 24'h000300, 24'd32, 11'd5, 3'd3, 3'd3);
    program_decoder(3, 24'h000400, 24'd16, 11'd9, 3'd2, 3'd1);
    program_decoder(6, 24'h800000, 24'd2, 11'd2046, 3'd1, 3'd4);
    traffic_decoders = 8'h4F;
    set_mode(0);
    traffic_round(20, 30, 10);

    // the top and bottom lines of a decoder, and just outside
    group.delete();
    for (int index = 0; index < 8; index++) begin
      if (!traffic_decoders[index]) continue;
      group.push_back(traffic::make_request(1'b0, {shadow_dec[index].base, 22'h0}));
      group.push_back(traffic::make_request(1'b1, {shadow_dec[index].base + shadow_dec[index].size - 24'd1, 22'h3FFFFF}));
      group.push_back(traffic::make_request(1'b0, {shadow_dec[index].base + shadow_dec[index].size, 22'h0}));
      group.push_back(traffic::make_request(1'b1, {shadow_dec[index].base - 24'd1, 22'h3FFFFF}));
    end
    traffic::enqueue_requests(group);
    drain();

    // a decoder that ends at the top of the address space
    program_decoder(7, 24'hFFFFF8, 24'd8, 11'd100, 3'd3, 3'd2);
    group = '{traffic::make_request(1'b0, 46'h3FFF_FFFF_FFFF), traffic::make_request(1'b1, 46'h3FFF_FFFF_FFFF),
              traffic::make_request(1'b0, {24'hFFFFF8, 22'h0}), traffic::make_request(1'b0, {24'hFFFFF7, 22'h3FFFFF})};
    traffic::enqueue_requests(group);
    drain();

    // the lowest committed decoder wins where decoders overlap
    program_decoder(4, 24'h000100, 24'd8, 11'd200, 3'd0, 3'd0);
    program_decoder(5, 24'h000104, 24'd8, 11'd300, 3'd1, 3'd2);
    group.delete();
    for (int index = 0; index < 24; index++) group.push_back(traffic::make_request(chance(30), {24'h000100 + 24'(rand_below(12)), 22'(rand32())}));
    traffic::enqueue_requests(group);
    drain();
    cfg_write(decoder_reg(0, 'hC), 32'h0);
    cfg_check(decoder_reg(0, 'hC));
    cfg_write(decoder_reg(4, 'hC), 32'h0);
    group.delete();
    for (int index = 0; index < 24; index++) group.push_back(traffic::make_request(chance(30), {24'h000100 + 24'(rand_below(16)), 22'(rand32())}));
    traffic::enqueue_requests(group);
    drain();

    // writes to a committed decoder leave it as it was
    cfg_write(decoder_reg(5, 'h0), 32'h000500);
    cfg_write(decoder_reg(5, 'h4), 32'h000010);
    cfg_write(decoder_reg(5, 'h8), 32'h000001);
    cfg_write(decoder_reg(5, 'hC), 32'h00000134);
    for (int offset = 0; offset < 16; offset += 4) cfg_check(decoder_reg(5, offset));
    traffic_decoders = 8'h2E;
    traffic_round(6, 30, 10);

    // a locked decoder ignores every write, uncommit included
    cfg_write(decoder_reg(5, 'hC), 32'h00000500 | {26'b0, shadow_dec[5].ig, 1'b0, shadow_dec[5].iw});
    cfg_check(decoder_reg(5, 'hC));
    cfg_write(decoder_reg(5, 'hC), 32'h0);
    cfg_write(decoder_reg(5, 'h0), 32'h000600);
    cfg_write(decoder_reg(5, 'h4), 32'h000020);
    for (int offset = 0; offset < 16; offset += 4) cfg_check(decoder_reg(5, offset));
    traffic_round(6, 30, 10);

    // a cfg reset uncommits and unlocks
    wait_link_idle();
    cfg_reset(8);
    registers::shadow_cfg_reset();
    traffic_decoders = '0;
    for (int offset = 0; offset < 16; offset += 4) cfg_check(decoder_reg(5, offset));
    traffic_round(3, 30, 0);
    default_map();
    traffic_round(4, 30, 5);

    // every decomposition mode
    for (int mode = 0; mode < 4; mode++) begin
      set_mode(mode);
      traffic_round(8, 40, 5);
    end

    // a mode change while writes wait in a slow channel
    channel = 5;
    mc_ready_mode[channel] = READY_SLOW;
    mc_slow_period[channel] = 40;
    for (int mode = 0; mode < 4; mode++) begin
      set_mode(mode);
      group.delete();
      for (int index = 0; index < 6; index++) group.push_back(request_to(channel, index % 2 == 0));
      line = traffic::line_on_channel(traffic::random_decoder(), channel);
      group.push_back(traffic::make_request(1'b1, line));
      group.push_back(traffic::make_request(1'b0, line));
      traffic::enqueue_requests(group);
      wait_link_idle();
      cycles(10);
      if (sb.pending_on(channel) == 0) fail("writes left the slow channel served_before the mode changed");
    end
    mc_ready_mode[channel] = READY_ALWAYS;
    drain();
    check_counters();
  endtask

  // rate with a 64-cycle credit loop
  task automatic test_sustained();
    int flits;
    flit sent[$];
    int rate;
    watchdog_cycles = 30000;
    if (!$value$plusargs("flits=%d", flits)) flits = 100;
    power_on();
    default_map();
    set_mode(3);
    credit_delay = 4;
    credit_loop = 64;
    for (int index = 0; index < flits; index++) begin
      request group[$];
      for (int slot = 0; slot < 16; slot++) group.push_back(traffic::make_request(1'b0, traffic::random_hit_line()));
      sent.push_back(traffic::build_flit(group, 0));
      traffic::enqueue(sent[index]);
    end
    wait_link_idle();
    rate = rate_per_kcycle(sent[flits / 4], sent[flits - 1], 16 * (flits - flits / 4));
    $display("sustained read rate with a 64-cycle credit loop: %0d requests per 1000 cycles", rate);
    if (rate < 900) fail($sformatf("sustained rate %0d per 1000 cycles, 64 credits over a 64-cycle loop give 1000", rate));
    drain();
    credit_loop = 0;
    check_counters();
  endtask

  // a write behind a steady stream of reads issues once it has aged, and not before
  task automatic test_starvation();
    request streams[8][$];
    request group[$];
    bit [45:0] write_lines[$];
    bit [45:0] line;
    longint issue_of[int];
    longint read_issued;
    longint previous_write;
    longint waited;
    int writes_since;
    int passed;
    int longest;
    int shortest;
    int most_passed;
    bit single;
    int lone_writes[$];
    watchdog_cycles = 40000;
    power_on();
    traffic_decoders = '0;
    program_decoder(0, 24'h000040, 24'd64, 11'd0, 3'd0, 3'd1);
    traffic_decoders = 8'h01;
    set_mode(0);

    // In every channel: single writes, a burst of ten below the lowest high-water mark, and a burst
    // past it. The last two single writes each follow a burst of 31, so they meet the table at the
    // same position as the one before them, at another insertion time.
    lone_writes = '{60, 300, 340, 480, 620};
    for (int channel = 0; channel < 8; channel++) begin
      write_lines.delete();
      for (int index = 0; index < 660; index++) begin
        do line = traffic::line_on_channel(0, channel); while (line inside {write_lines});
        if (index inside {lone_writes} || (index >= 100 && index < 110) || (index >= 180 && index < 210)
            || (index >= 380 && index < 411) || (index >= 520 && index < 551)) begin
          write_lines.push_back(line);
          streams[channel].push_back(traffic::make_request(1'b1, line));
        end else streams[channel].push_back(traffic::make_request(1'b0, line));
      end
    end
    for (int index = 0; index < 660; index++) begin
      for (int channel = 0; channel < 8; channel++) group.push_back(streams[channel][index]);
    end

    // the controllers take a transfer every third cycle, so reads always wait at the head
    set_ready_all(READY_SLOW);
    foreach (mc_slow_period[channel]) mc_slow_period[channel] = 3;
    foreach (issue_log[channel]) issue_log[channel].delete();
    log_issues = 1'b1;
    traffic::enqueue_requests(group);
    drain();
    log_issues = 1'b0;
    set_ready_all(READY_ALWAYS);

    // a write enters the table when the read ahead of it leaves the head, and older writes go first;
    // a lone write finds the output slice full and reads waiting, so only its age lets it go
    longest = 0;
    shortest = 1000;
    most_passed = 0;
    for (int channel = 0; channel < 8; channel++) begin
      issue_of.delete();
      foreach (issue_log[channel][index]) issue_of[int'(issue_log[channel][index].tag)] = issue_log[channel][index].at;
      read_issued = -1;
      previous_write = -1;
      writes_since = 0;
      foreach (streams[channel][number]) begin
        request item;
        item = streams[channel][number];
        if (!issue_of.exists(int'(item.tag))) begin
          fail($sformatf("tag %04x never reached controller %0d", item.tag, channel));
          continue;
        end
        if (!item.write) begin
          read_issued = issue_of[int'(item.tag)];
          writes_since = 0;
          continue;
        end
        writes_since++;
        waited = issue_of[int'(item.tag)] - read_issued - writes_since;
        if (issue_of[int'(item.tag)] > read_issued + writes_since + 64 + 16 && issue_of[int'(item.tag)] > previous_write + 10)
          fail($sformatf("channel %0d write %0d issued %0d channel cycles after it reached the table, the age bound is 64",
                         channel, number, waited));
        single = number inside {lone_writes};
        if (single && waited < 64 - 12)
          fail($sformatf("channel %0d write %0d issued %0d channel cycles after it reached the table while reads waited",
                         channel, number, waited));
        if (single && waited > longest) longest = int'(waited);
        if (single && waited < shortest) shortest = int'(waited);
        passed = 0;
        for (int later = number + 1; later < streams[channel].size(); later++) begin
          if (!streams[channel][later].write && issue_of.exists(int'(streams[channel][later].tag))
              && issue_of[int'(streams[channel][later].tag)] < issue_of[int'(item.tag)])
            passed++;
        end
        if (passed > most_passed) most_passed = passed;
        previous_write = issue_of[int'(item.tag)];
      end
    end
    $display("lone writes issued %0d to %0d channel cycles after reaching the table, up to %0d later reads passed a write",
             shortest, longest, most_passed);
    if (most_passed < 10) fail($sformatf("at most %0d reads passed a write, so the read stream did not hold it", most_passed));
    check_counters();
  endtask

  // second review: mover spacing, data credits, a closed channel, the mode carried with a request
  task automatic test_review();
    request group[$];
    logic [31:0] status;
    flit item;
    int lines_back;
    int channel;
    longint start;
    watchdog_cycles = 60000;
    power_on();
    default_map();
    set_mode(2);

    // several lines for one channel in a row, other channels served in between
    for (int round = 0; round < 4; round++) begin
      channel = rand_below(8);
      group.delete();
      for (int index = 0; index < 9; index++) group.push_back(request_to(index % 3 == 2 ? rand_below(8) : channel, 1'b1));
      traffic::enqueue_requests(group);
    end
    drain();

    // a data credit for each write line that misses
    credit_log.delete();
    log_credits = 1'b1;
    group = '{traffic::make_request(1'b1, traffic::unmapped_line()), traffic::make_request(1'b1, traffic::unmapped_line()), traffic::make_request(1'b1, traffic::unmapped_line()),
              traffic::make_request(1'b0, traffic::unmapped_line())};
    traffic::enqueue(traffic::build_flit(group));
    drain();
    log_credits = 1'b0;
    lines_back = 0;
    foreach (credit_log[index]) lines_back += credit_log[index].lines;
    if (lines_back != 3) fail($sformatf("%0d data credits back for three missed writes", lines_back));

    // a dropped flit returns no credits until its replay commits
    credit_log.delete();
    log_credits = 1'b1;
    group.delete();
    for (int index = 0; index < 3; index++) group.push_back(request_to(rand_below(8), 1'b1));
    item = traffic::build_flit(group);
    item.faults = '{FAULT_CRC};
    traffic::enqueue(item);
    start = cycle;
    while (item.sends < 2 && cycle - start < 500) @(posedge core_clk);
    if (credit_log.size() != 0) fail("credits returned for a dropped flit");
    drain();
    log_credits = 1'b0;

    // a closed channel answers with errors, returns its lines, and opens again
    for (int round = 0; round < 2; round++) begin
      channel = rand_below(8);
      mc_ready_mode[channel] = READY_SLOW;
      mc_slow_period[channel] = 16;
      group.delete();
      for (int index = 0; index < 30; index++) group.push_back(request_to(index % 2 ? channel : rand_below(8), chance(60)));
      traffic::enqueue_requests(group);
      cycles(30);
      sb.channel_reset(channel);
      channel_settling[channel] = 1'b1;
      channel_resets_seen = 1'b1;
      ch_reset_hold[channel] = 1'b1;
      wait_link_idle();
      cycles(80);
      cfg_read(REG_STATUS, status);
      if (status[channel]) fail($sformatf("status %03x shows channel %0d up while its reset is held", status, channel));
      channel_settling[channel] = 1'b0;
      channel_down[channel] = 1'b1;
      group.delete();
      for (int index = 0; index < 24; index++) group.push_back(request_to(index % 3 ? channel : rand_below(8), chance(50)));
      traffic::enqueue_requests(group);
      wait_link_idle();
      start = cycle;
      while (sb.strict_left != 0 && cycle - start < 2000) @(posedge core_clk);
      if (sb.strict_left != 0) fail($sformatf("%0d requests unanswered while channel %0d was down", sb.strict_left, channel));
      channel_down[channel] = 1'b0;
      channel_settling[channel] = 1'b1;
      ch_reset_hold[channel] = 1'b0;
      mc_ready_mode[channel] = READY_ALWAYS;
      wait_channels_up(8'(1 << channel));
      channel_settling[channel] = 1'b0;
      group.delete();
      for (int index = 0; index < 12; index++) group.push_back(request_to(channel, index % 2 == 0));
      traffic::enqueue_requests(group);
      drain();
    end

    // a write keeps the mode of its decode while later requests use the new one
    channel = rand_below(8);
    mc_ready_mode[channel] = READY_SLOW;
    mc_slow_period[channel] = 48;
    for (int mode = 3; mode >= 0; mode--) begin
      set_mode(mode);
      group = '{request_to(channel, 1'b1), request_to(channel, 1'b0), request_to(channel, 1'b1)};
      traffic::enqueue_requests(group);
      wait_link_idle();
      cycles(8);
    end
    mc_ready_mode[channel] = READY_ALWAYS;
    drain();
    check_counters();
  endtask

  // Each stalled channel takes four reads, which fill its issue path and output slice, then 32 writes
  // that fill its match table, a read that waits at the queue head behind them, and a 33rd write that
  // waits at the top for a staging credit. The table holds the writes of a channel in turn, so the
  // oldest write of a full table sits one entry further on in each round, and the channels start
  // four entries apart.
  task automatic fill_match_tables();
    request group[$];
    request last_fill[8];
    longint sent_at[8];
    longint taken_at[8];
    int served[8];
    bit [31:0] places;
    int place;
    int shift;
    int margin;
    longint start;
    longint idle_at;

    // channels four entries apart
    group.delete();
    for (int channel = 1; channel < 8; channel++) begin
      shift = ((4 * channel + sb.served_writes[0] - sb.served_writes[channel]) % 32 + 32) % 32;
      for (int count = 0; count < shift; count++) group.push_back(request_to(channel, 1'b1));
    end
    traffic::enqueue_requests(group);
    drain(3000);

    places = '0;
    margin = 1000;
    for (int round = 0; round < 4; round++) begin
      set_ready_all(READY_LOW);
      for (int channel = 0; channel < 8; channel++) begin
        place = sb.served_writes[channel] % 32;
        if (places[place]) fail($sformatf("round %0d: channel %0d fills its match table from place %0d a second time", round, channel, place));
        places[place] = 1'b1;
        served[channel] = sb.served[channel];
        sent_at[channel] = -1;
        taken_at[channel] = -1;
        group.delete();
        repeat (4) group.push_back(request_to(channel, 1'b0));
        repeat (32) group.push_back(request_to(channel, 1'b1));
        last_fill[channel] = group[$];
        group.push_back(request_to(channel, 1'b0));
        group.push_back(request_to(channel, 1'b1));
        traffic::enqueue_requests(group);
      end

      // A stalled controller still takes a transfer after 60 cycles, and a write leaves the table only
      // at its second transfer. The last write is queued nine cycles after its flit and taken into the
      // table a few ch_clk cycles later, so the table has filled if the first transfer came 24 cycles
      // after that flit or later.
      start = cycle;
      idle_at = -1;
      while (cycle - start < 3000) begin
        @(posedge core_clk);
        foreach (last_fill[channel]) begin
          if (sent_at[channel] < 0 && last_fill[channel].committed) sent_at[channel] = cycle;
          if (taken_at[channel] < 0 && sb.served[channel] != served[channel]) taken_at[channel] = cycle;
        end
        if (idle_at < 0 && link_idle && cycle - start > 2) idle_at = cycle;
        if (idle_at >= 0 && cycle - idle_at >= 40) break;
      end
      foreach (sent_at[channel]) begin
        if (sent_at[channel] < 0) fail($sformatf("round %0d: the writes for channel %0d never left the link", round, channel));
        else if (taken_at[channel] >= 0 && taken_at[channel] - sent_at[channel] < 24)
          fail($sformatf("round %0d: controller %0d took a transfer %0d cycles after its last write left the link, before its match table could fill",
                         round, channel, taken_at[channel] - sent_at[channel]));
        else if (taken_at[channel] >= 0 && taken_at[channel] - sent_at[channel] < margin)
          margin = int'(taken_at[channel] - sent_at[channel]);
      end
      set_ready_all(READY_ALWAYS);
      drain(3000);
    end
    if (places != '1) fail($sformatf("full match tables started from places %08x only", places));
    $display("match tables filled from all 32 places, the first stalled transfer taken at least %0d cycles after the last write left the link",
             margin);
  endtask

  // every match-table entry holds a write with a read of its location behind it, then staging fills up
  task automatic test_partition_limits();
    request group[$];
    bit [45:0] line;
    longint start;
    int held;
    int served[8];
    watchdog_cycles = 20000;
    power_on();
    default_map();
    set_mode(0);

    // the slow controllers keep the output slice busy, so each read meets its write still in the table
    set_ready_all(READY_SLOW);
    foreach (mc_slow_period[index]) mc_slow_period[index] = 4;
    group.delete();
    for (int pair = 0; pair < 34; pair++) begin
      for (int channel = 0; channel < 8; channel++) begin
        line = traffic::line_on_channel(traffic::random_decoder(), channel);
        group.push_back(traffic::make_request(1'b1, line));
        group.push_back(traffic::make_request(1'b0, line));
      end
    end
    traffic::enqueue_requests(group);
    drain(6000);

    // Controllers that take a transfer only when forced let the staging of every partition fill to
    // its 32 lines, and the lines wait there a while before the controllers are released. A line
    // returns its data credit when it is read for the bus, so those credits less the writes taken by
    // the controllers count the lines held in the partitions.
    set_ready_all(READY_LOW);
    foreach (served[index]) served[index] = sb.served[index];
    credit_log.delete();
    log_credits = 1'b1;
    group.delete();
    for (int count = 0; count < 40; count++) begin
      for (int channel = 0; channel < 8; channel++) group.push_back(request_to(channel, 1'b1));
    end
    traffic::enqueue_requests(group);
    start = cycle;
    held = 0;
    while (held < 8 * 32 && cycle - start < 2000) begin
      @(posedge core_clk);
      held = 0;
      foreach (credit_log[index]) held += credit_log[index].lines;
      foreach (served[index]) held -= sb.served[index] - served[index];
    end
    log_credits = 1'b0;
    if (held < 8 * 32) fail($sformatf("the partitions held only %0d lines against 8 x 32 staging credits", held));
    else $display("the partitions held %0d lines %0d cycles after the writes were queued", held, cycle - start);
    cycles(40);
    set_ready_all(READY_ALWAYS);
    drain(4000);

    // with its controller stalled, each partition in turn takes the 128 requests its queue credits allow
    for (int channel = 0; channel < 8; channel++) begin
      mc_ready_mode[channel] = READY_LOW;
      served[channel] = sb.served[channel];
      credit_log.delete();
      log_credits = 1'b1;
      group.delete();
      for (int count = 0; count < 144; count++) group.push_back(request_to(channel, 1'b0));
      traffic::enqueue_requests(group);
      start = cycle;
      held = 0;
      while (held < 128 && cycle - start < 600) begin
        @(posedge core_clk);
        held = 0;
        foreach (credit_log[index]) held += credit_log[index].requests;
        held -= sb.served[channel] - served[channel];
      end
      log_credits = 1'b0;
      if (held < 128) fail($sformatf("partition %0d held only %0d requests against 128 queue credits", channel, held));
      mc_ready_mode[channel] = READY_ALWAYS;
      drain(3000);
    end

    fill_match_tables();
    check_counters();
  endtask

  // Stalled controllers fill every partition's staging, the waiting writes then take the request buffer and
  // their lines, and the link stops on its request credits. The lines in use are bounded by the 64 request
  // credits plus the lines dispatched and not yet read, so the 512 lines are never all taken at once.
  task automatic hold_writes(int packed_writes, int single_writes, output int most_held, output int stopped);
    request group[$];
    int served[8];
    int held;
    int over;
    longint start;
    set_ready_all(READY_LOW);
    foreach (served[index]) served[index] = sb.served[index];
    credit_log.delete();
    log_credits = 1'b1;
    for (int count = 0; count < packed_writes; count++) group.push_back(request_to(count % 8, 1'b1));
    traffic::enqueue_requests(group);
    // single-write flits let the link spend its last request credit
    for (int count = 0; count < single_writes; count++) traffic::enqueue(traffic::build_flit('{request_to(rand_below(8), 1'b1)}));
    start = cycle;
    most_held = 0;
    stopped = 0;
    over = 0;
    while (stopped < 400 && cycle - start < 4000) begin
      @(posedge core_clk);
      held = 0;
      foreach (credit_log[index]) held += credit_log[index].lines;
      foreach (served[index]) held -= sb.served[index] - served[index];
      if (held > most_held) most_held = held;
      // each partition stages 32 lines, and a write freed from staging waits in the output slice
      if (held > 8 * 33) begin
        if (over == 0) fail($sformatf("%0d lines read for the bus and not yet taken by a controller, the partitions hold at most 8 x 33", held));
        over++;
      end
      if (link_queue.size() > 0 && credits_req == 0) stopped++;
    end
    log_credits = 1'b0;
    if (most_held < 8 * 32) fail($sformatf("the partitions held only %0d lines against 8 x 32 staging credits", most_held));
    if (stopped < 400) fail($sformatf("the link ran out of request credits for only %0d cycles", stopped));
  endtask

  task automatic test_held_writes();
    request group[$];
    int most_held;
    int stopped;
    int peaks[4];
    int most;
    int writes;
    longint began;
    longint start;
    watchdog_cycles = 40000;
    power_on();
    default_map();
    set_mode(3);
    began = cycle;
    writes = 0;
    line_watch = 1'b1;
    writes_only = 1'b1;

    // held behind staging credits, then every controller released in the same cycle
    lines_peak = 0;
    hold_writes(8 * 44, 128, most_held, stopped);
    writes += 8 * 44 + 128;
    peaks[0] = lines_peak;
    if (peaks[0] < 64) fail($sformatf("at most %0d lines in use behind the stalled controllers, 64 waiting writes hold 64", peaks[0]));
    $display("stalled controllers: the partitions held %0d lines, the link stopped for %0d cycles", most_held, stopped);
    lines_peak = 0;
    set_ready_all(READY_ALWAYS);
    drain(6000);
    peaks[1] = lines_peak;

    // controllers slower than the link keep the buffer full while every line is taken several times over
    lines_peak = 0;
    set_ready_all(READY_RANDOM, 15);
    group.delete();
    for (int count = 0; count < 3 * 512; count++) group.push_back(request_to(rand_below(8), 1'b1));
    traffic::enqueue_requests(group);
    writes += group.size();
    drain(12000);
    peaks[2] = lines_peak;
    if (peaks[2] < 64) fail($sformatf("at most %0d lines in use behind slow controllers", peaks[2]));

    // queues full of reads hold the writes back with their staging free, so the release sends them to the mover together
    writes_only = 1'b0;
    lines_peak = 0;
    set_ready_all(READY_LOW);
    group.delete();
    for (int count = 0; count < 8 * 128; count++) group.push_back(request_to(count % 8, 1'b0));
    for (int count = 0; count < 8 * 16; count++) group.push_back(request_to(count % 8, 1'b1));
    traffic::enqueue_requests(group);
    for (int count = 0; count < 128; count++) traffic::enqueue(traffic::build_flit('{request_to(rand_below(8), 1'b1)}));
    writes += 8 * 16 + 128;
    start = cycle;
    stopped = 0;
    while (stopped < 100 && cycle - start < 4000) begin
      @(posedge core_clk);
      if (link_queue.size() > 0 && credits_req == 0) stopped++;
    end
    if (stopped < 100) fail("the link never ran out of request credits behind the full queues");
    set_ready_all(READY_ALWAYS);
    drain(8000);
    peaks[3] = lines_peak;
    line_watch = 1'b0;

    most = 0;
    foreach (peaks[index]) if (peaks[index] > most) most = peaks[index];
    $display("lines in use at peak: %0d held, %0d after release, %0d behind slow controllers, %0d behind full queues",
             peaks[0], peaks[1], peaks[2], peaks[3]);
    $display("held_writes: %0d writes in %0d cycles, at most %0d of 512 write-buffer lines in use", writes, cycle - began, most);
    check_counters();
  endtask

  // each run has its own process, so that no single coroutine holds every test
  function automatic bit selected(string name);
    string wanted;
    int unsigned seed;
    if (!$value$plusargs("test=%s", wanted)) wanted = "workload";
    if (wanted != name) return 1'b0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    test_name = name;
    seed_streams(seed);
    sb = new();
    return 1'b1;
  endfunction

  initial if (selected("workload")) begin
    test_workload();
    finish_run();
  end

  initial if (selected("latency")) begin
    test_latency();
    finish_run();
  end

  initial if (selected("crc_replay")) begin
    test_crc_replay();
    finish_run();
  end

  initial if (selected("replay_timeout")) begin
    test_replay_timeout();
    finish_run();
  end

  initial if (selected("parse_full")) begin
    test_parse_full();
    finish_run();
  end

  initial if (selected("hazards")) begin
    test_hazards();
    finish_run();
  end

  initial if (selected("resets")) begin
    test_resets();
    finish_run();
  end

  initial if (selected("reset_write")) begin
    test_reset_write();
    finish_run();
  end

  initial if (selected("config")) begin
    test_config();
    finish_run();
  end

  initial if (selected("sustained")) begin
    test_sustained();
    finish_run();
  end

  initial if (selected("starvation")) begin
    test_starvation();
    finish_run();
  end

  initial if (selected("review")) begin
    test_review();
    finish_run();
  end

  initial if (selected("partition_limits")) begin
    test_partition_limits();
    finish_run();
  end

  initial if (selected("held_writes")) begin
    test_held_writes();
    finish_run();
  end

  initial begin
    string wanted;
    if (!$value$plusargs("test=%s", wanted)) wanted = "workload";
    if (!(wanted inside {"workload", "latency", "crc_replay", "replay_timeout", "parse_full", "hazards", "resets", "reset_write", "config",
                      "sustained", "starvation", "review", "partition_limits", "held_writes"})) begin
      $display("BENCH FAIL: unknown test %s", wanted);
      $finish;
    end
  end

endmodule
