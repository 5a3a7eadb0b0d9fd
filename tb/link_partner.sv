`timescale 1ns/1ps
module link_partner (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         flit_ready,
  output logic         flit_valid,
  output logic         flit_sof,
  output logic [511:0] flit_data,
  output logic [15:0]  flit_hdr,
  output logic [31:0]  flit_crc,
  input  logic [3:0]   crd_req,
  input  logic [1:0]   crd_data,
  input  logic         replay_req,
  input  logic [7:0]   replay_seq,
  input  logic         miss_valid,
  input  logic [15:0]  miss_tag,
  input  logic         miss_write,
  input  logic         miss_error
);
  import hdm_ref_pkg::*;
  import bench_pkg::*;

  // a flit that starts too soon after a dropped one is dropped with it, so a clean expected flit waits
  localparam int FOLLOW_GAP = 6;

  flit history[int];
  transmission current;
  transmission truncated;
  int send_seq;
  int top_seq;
  bit replay_pending;
  int replay_from;

  // returned credits become usable later
  longint ripe_at[$];
  int ripe_req[$];
  int ripe_data[$];
  longint spend_req_at[$];

  // prediction of the receiver
  bit waiting;
  int expected;
  bit pulse_due;
  longint pulse_deadline;
  bit last_dropped;
  longint last_drop_cycle;
  bit doomed;

  int reset_age;
  int release_age;
  bit ready_seen;

  initial begin
    flit_valid = 1'b0;
    flit_sof = 1'b0;
    flit_data = '0;
    flit_hdr = '0;
    flit_crc = '0;
    reset_link();
    reset_age = 0;
    release_age = 0;
  end

  function automatic void reset_link();
    history.delete();
    current = null;
    truncated = null;
    send_seq = 0;
    top_seq = 0;
    replay_pending = 1'b0;
    replay_from = 0;
    ripe_at.delete();
    ripe_req.delete();
    ripe_data.delete();
    spend_req_at.delete();
    waiting = 1'b0;
    expected = 0;
    pulse_due = 1'b0;
    pulse_deadline = 0;
    last_dropped = 1'b0;
    last_drop_cycle = 0;
    doomed = 1'b0;
    ready_seen = 1'b0;
    credits_req = 64;
    credits_data = 512;
    spent_req = 0;
    spent_data = 0;
    flits_committed = 0;
    flits_dropped = 0;
    replay_pulses = 0;
    link_queue.delete();
  endfunction

  // returned credits
  function automatic void collect_credits();
    longint usable;
    if (crd_req > 4'd9) fail($sformatf("lnk_crd_req returned %0d credits in one cycle", crd_req));
    if (crd_req == 0 && crd_data == 0) return;
    spent_req -= int'(crd_req);
    spent_data -= int'(crd_data);
    if (spent_req < 0) fail($sformatf("request credits returned exceed those spent by %0d", -spent_req));
    if (spent_data < 0) fail($sformatf("data credits returned exceed those spent by %0d", -spent_data));
    if (log_credits) credit_log.push_back('{cycle, int'(crd_req), int'(crd_data)});
    usable = cycle + longint'(credit_delay);
    for (int count = 0; count < int'(crd_req); count++) begin
      longint spent_at;
      spent_at = spend_req_at.size() > 0 ? spend_req_at.pop_front() : cycle;
      if (credit_loop > 0 && spent_at + longint'(credit_loop) > usable) begin
        ripe_at.push_back(spent_at + longint'(credit_loop));
        ripe_req.push_back(1);
        ripe_data.push_back(0);
      end else begin
        ripe_at.push_back(usable);
        ripe_req.push_back(1);
        ripe_data.push_back(0);
      end
    end
    if (crd_data != 0) begin
      ripe_at.push_back(usable);
      ripe_req.push_back(0);
      ripe_data.push_back(int'(crd_data));
    end
  endfunction

  function automatic void ripen();
    for (int index = 0; index < ripe_at.size(); index++) begin
      if (ripe_at[index] <= cycle) begin
        credits_req += ripe_req[index];
        credits_data += ripe_data[index];
        ripe_at.delete(index);
        ripe_req.delete(index);
        ripe_data.delete(index);
        index--;
      end
    end
  endfunction

  function automatic int unwrap(logic [7:0] seq);
    return top_seq - ((top_seq - int'(seq)) & 255);
  endfunction

  function automatic bit limit_moved();
    return limit_moved_at > last_pulse_cycle;
  endfunction

  // cycles in which the next repeated request may come
  function automatic void repeat_window(output longint earliest, output longint latest);
    int limit;
    if (limit_moved()) begin
      earliest = last_pulse_cycle + longint'(limit_moved_from < limit_moved_to ? limit_moved_from : limit_moved_to) - 3;
      latest = last_pulse_cycle + longint'(limit_moved_to);
      if (latest < limit_moved_at) latest = limit_moved_at;
      latest += longint'(LIMIT_SETTLE);
    end else begin
      limit = registers::replay_timeout_cycles();
      earliest = last_pulse_cycle + longint'(limit) - 3;
      latest = last_pulse_cycle + longint'(limit) + 3;
    end
  endfunction

  function automatic string limit_text();
    if (limit_moved())
      return $sformatf("timeout moved from %0d to %0d at %0d cycles after the last request", limit_moved_from, limit_moved_to,
                       limit_moved_at - last_pulse_cycle);
    return $sformatf("timeout is %0d", registers::replay_timeout_cycles());
  endfunction

  function automatic void take_pulse();
    int from;
    longint gap;
    longint earliest;
    longint latest;
    from = unwrap(replay_seq);
    replay_pulses++;
    replay_request_cycles.push_back(cycle);
    if (!waiting) fail($sformatf("replay request from %0d while no flit was dropped", from));
    else begin
      if (from != expected) fail($sformatf("replay request from %0d, expected %0d", from, expected));
      if (pulse_due) pulse_due = 1'b0;
      else begin
        gap = cycle - last_pulse_cycle;
        pulse_gap_log.push_back(gap);
        repeat_window(earliest, latest);
        if (cycle < earliest || cycle > latest) fail($sformatf("replay request repeated after %0d cycles, %s", gap, limit_text()));
      end
    end
    last_pulse_cycle = cycle;
    if (from < top_seq - 255 || from > top_seq) fail($sformatf("replay request from %0d outside the flits sent", from));
    else begin
      replay_pending = 1'b1;
      replay_from = from;
    end
  endfunction

  function automatic void check_pulses();
    longint earliest;
    longint latest;
    if (pulse_due && cycle > pulse_deadline) begin
      fail($sformatf("no replay request after flit %0d was dropped", expected));
      pulse_due = 1'b0;
      last_pulse_cycle = cycle;
    end
    repeat_window(earliest, latest);
    if (waiting && !pulse_due && cycle > latest) begin
      fail($sformatf("replay request not repeated within %0d cycles, %s", cycle - last_pulse_cycle, limit_text()));
      last_pulse_cycle = cycle;
    end
  endfunction

  // receiver outcome of a finished transmission
  function automatic void drop_one();
    flits_dropped++;
    last_dropped = 1'b1;
    last_drop_cycle = cycle;
    if (!waiting) begin
      waiting = 1'b1;
      pulse_due = 1'b1;
      pulse_deadline = cycle + 12;
    end
  endfunction

  function automatic void finish(transmission sent);
    flit source;
    source = sent.source;
    if (sent.clean && !doomed && source.seq == expected) begin
      expected++;
      waiting = 1'b0;
      last_dropped = 1'b0;
      flits_committed++;
      source.committed = 1'b1;
      source.last_cycle = cycle;
      foreach (source.requests[index]) source.requests[index].committed = 1'b1;
    end else drop_one();
    doomed = 1'b0;
  endfunction

  function automatic bit clean_expected(transmission sent);
    return sent.clean && sent.source.seq == expected;
  endfunction

  // pick the next transmission: replay first, then new flits
  function automatic void start_next();
    flit source;
    if (replay_pending) begin
      send_seq = replay_from;
      replay_pending = 1'b0;
    end
    if (truncated != null && send_seq < top_seq && history[send_seq].seq == expected
        && history[send_seq].sends >= history[send_seq].faults.size()) begin
      // the flit after an aborted one is lost with it, so a filler goes first
      source = traffic::build_empty_flit();
      source.seq = top_seq;
      source.sends = 0;
      source.charged = 4'h0;
      source.first_cycle = -1;
      history[top_seq] = source;
      top_seq++;
      current = traffic::make_transmission(source);
      source.sends++;
      return;
    end
    if (send_seq < top_seq) source = history[send_seq];
    else if (link_queue.size() > 0 && flit_ready) begin
      source = link_queue.pop_front();
      source.seq = top_seq;
      source.sends = 0;
      source.charged = 4'h0;
      source.first_cycle = -1;
      history[top_seq] = source;
      if (history.exists(top_seq - 256)) history.delete(top_seq - 256);
      top_seq++;
    end else if (truncated != null && flit_ready) begin
      // a truncated flit stays open until the next sof
      link_queue.push_back(traffic::build_empty_flit());
      return;
    end else return;
    send_seq++;
    current = traffic::make_transmission(source);
    source.sends++;
  endfunction

  // credits are spent beat by beat, once for each beat of a flit
  function automatic bit can_charge(transmission sent);
    int need_req;
    int need_data;
    bit [3:0] beats;
    flit source;
    source = sent.source;
    beats = sent.length < 4 && sent.beat == 0 ? 4'hF : 4'(1 << sent.beat);
    beats &= ~source.charged;
    need_req = 0;
    need_data = 0;
    for (int beat = 0; beat < 4; beat++) begin
      if (!beats[beat]) continue;
      need_req += source.beat_requests[beat];
      need_data += source.beat_kinds[beat] && source.kind == 4'h1 ? 1 : 0;
    end
    if (credits_req < need_req || credits_data < need_data) return 1'b0;
    credits_req -= need_req;
    credits_data -= need_data;
    spent_req += need_req;
    spent_data += need_data;
    source.charged |= beats;
    for (int count = 0; count < need_req; count++) spend_req_at.push_back(cycle);
    return 1'b1;
  endfunction

  task automatic drive_idle();
    flit_valid <= 1'b0;
    flit_sof <= gap_percent > 0 ? 1'(rand32(STREAM_LINK)) : 1'b0;
  endtask

  // one beat, or an idle cycle
  task automatic drive_next();
    int beat;
    flit source;
    if (current == null) start_next();
    if (current == null) begin
      drive_idle();
      return;
    end
    source = current.source;
    beat = current.beat;
    if (beat == 0 && source.stray_before && source.sends == 1 && current.fault != FAULT_SKIP) begin
      source.stray_before = 1'b0;
      flit_valid <= 1'b1;
      flit_sof <= 1'b0;
      flit_data <= rand512(STREAM_LINK);
      flit_hdr <= 16'(rand32(STREAM_LINK));
      flit_crc <= rand32(STREAM_LINK);
      return;
    end
    if (beat == 0 && clean_expected(current) && last_dropped && cycle < last_drop_cycle + FOLLOW_GAP) begin
      drive_idle();
      return;
    end
    if (gap_percent > 0 && chance(gap_percent, STREAM_LINK)) begin
      drive_idle();
      return;
    end
    if (!flit_ready && current.fault != FAULT_SKIP) begin
      drive_idle();
      return;
    end
    if (!can_charge(current)) begin
      // credits only come back after the replay, so a waiting new flit gives way to it
      if (replay_pending && beat == 0) begin
        source.sends--;
        current = null;
      end else if (replay_pending) begin
        current.length = beat;
        truncated = current;
        current = null;
      end
      drive_idle();
      return;
    end
    if (current.fault == FAULT_SKIP) drive_idle();
    else begin
      if (beat == 0 && truncated != null) begin
        truncated = null;
        drop_one();
        doomed = 1'b1;
      end
      flit_valid <= 1'b1;
      flit_sof <= beat == 0;
      flit_data <= current.beats[512*beat +: 512];
      flit_hdr <= beat == 0 ? current.hdr : 16'(rand32(STREAM_LINK));
      flit_crc <= beat == 3 ? current.crc : rand32(STREAM_LINK);
      if (beat == 0 && source.first_cycle < 0) source.first_cycle = cycle;
    end
    current.beat++;
    if (current.beat == current.length) begin
      if (current.fault == FAULT_SKIP) ;
      else if (current.length < 4) truncated = current;
      else finish(current);
      current = null;
    end
  endtask

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (reset_age == 0) reset_link();
      reset_age++;
      release_age = 0;
      if (reset_age > 2) begin
        if (flit_ready) fail("lnk_flit_ready high during core reset");
        if (crd_req != 0 || crd_data != 0) fail("credits returned during core reset");
        if (replay_req) fail("lnk_replay_req during core reset");
        if (miss_valid) fail("lnk_miss_valid during core reset");
      end
      flit_valid <= 1'b0;
      link_idle = 1'b0;
    end else begin
      reset_age = 0;
      if (!ready_seen) begin
        release_age++;
        if (flit_ready) begin
          ready_seen = 1'b1;
          ready_rise_cycles = release_age;
          if (release_age < 4 || release_age > 8)
            fail($sformatf("lnk_flit_ready rose %0d cycles after core reset, expected after 4", release_age));
        end else if (release_age == 64) fail("lnk_flit_ready did not rise after core reset");
        if (crd_req != 0 || crd_data != 0) fail("credits returned before lnk_flit_ready rose");
      end else if (!flit_ready) begin
        fail("lnk_flit_ready fell outside a core reset");
        ready_seen = 1'b0;
      end
      collect_credits();
      ripen();
      if (miss_valid) sb.observe_miss(miss_tag, miss_write, miss_error);
      if (replay_req) take_pulse();
      check_pulses();
      drive_next();
      link_idle = link_queue.size() == 0 && send_seq == top_seq && !replay_pending && !waiting && ready_seen;
      if (current != null || truncated != null) link_idle = 1'b0;
    end
  end

endmodule
