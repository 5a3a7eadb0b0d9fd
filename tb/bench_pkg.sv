`timescale 1ns/1ps
package bench_pkg;
  import hdm_ref_pkg::*;

  // run state
  string test_name = "";
  int errors = 0;
  longint cycle = 0;
  longint watchdog_cycles = 100000;

  function automatic void fail(string text);
    errors++;
    if (errors <= 25) $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
  endfunction

  // random streams, one for each part of the bench
  localparam int STREAM_TEST = 0;
  localparam int STREAM_LINK = 1;
  localparam int STREAM_AXI = 2;
  localparam int STREAM_MC = 3;
  longint unsigned rng[12];

  function automatic void seed_streams(int unsigned seed);
    for (int index = 0; index < 12; index++) begin
      rng[index] = (64'h9E3779B97F4A7C15 * longint'(index + 1)) ^ {32'h5DEECE66, seed};
      if (rng[index] == 0) rng[index] = 64'h1;
    end
  endfunction

  function automatic int unsigned rand32(int stream = 0);
    longint unsigned state;
    state = rng[stream];
    state = state ^ (state >> 12);
    state = state ^ (state << 25);
    state = state ^ (state >> 27);
    rng[stream] = state;
    return 32'((state * 64'h2545F4914F6CDD1D) >> 32);
  endfunction

  function automatic int unsigned rand_below(int unsigned limit, int stream = 0);
    if (limit == 0) return 0;
    return rand32(stream) % limit;
  endfunction

  function automatic bit chance(int percent, int stream = 0);
    return rand_below(100, stream) < percent;
  endfunction

  function automatic logic [511:0] rand512(int stream = 0);
    logic [511:0] value;
    for (int word = 0; word < 16; word++) value[32*word +: 32] = rand32(stream);
    return value;
  endfunction

  // configuration shadow and register rules
  localparam logic [31:0] ID_VALUE = 32'h48444D31;
  decoder_t shadow_dec[8];
  bit commit_written[8] = '{default: 1'b0};
  bit [1:0] shadow_mode = 2'd0;
  bit [15:0] shadow_timeout = 16'd512;

  // requests and their predicted outcome
  typedef enum int {OUTCOME_ISSUE, OUTCOME_MISS, OUTCOME_ERROR} outcome_t;

  class request;
    int unsigned order = 0;
    bit write = 1'b0;
    bit [15:0] tag = '0;
    bit [45:0] host_line = '0;
    bit [511:0] data = '0;
    outcome_t outcome = OUTCOME_ISSUE;
    bit [2:0] channel = '0;
    bit [29:0] line = '0;
    bit [1:0] mode = '0;
    dram_addr_t dram = '0;
    bit [9:0] ecc_low = '0;
    bit [9:0] ecc_high = '0;
    bit may_lose = 1'b0;
    bit may_error = 1'b0;
    bit may_miss = 1'b0;
    bit committed = 1'b0;
    bit no_issue = 1'b0;
    int flit_id = 0;
  endclass

  // link faults, one for each transmission of a flit
  typedef enum int {
    FAULT_NONE, FAULT_CRC, FAULT_DATA, FAULT_HEADER, FAULT_SEQUENCE, FAULT_BEAT_KIND, FAULT_ALL_HEADERS,
    FAULT_OPCODE, FAULT_SLOT_KIND, FAULT_FLIT_KIND, FAULT_EXTRA_RWD, FAULT_SKIP, FAULT_TRUNCATE
  } fault_t;

  class flit;
    int id = 0;
    int seq = 0;
    bit [3:0] kind = '0;
    bit [3:0] beat_kinds = '0;
    bit [2047:0] beats = '0;
    int beat_requests[4] = '{default: 0};
    int request_slots[$];
    int empty_slots[$];
    request requests[$];
    fault_t faults[$];
    bit stray_before = 1'b0;
    int sends = 0;
    bit [3:0] charged = '0;
    bit committed = 1'b0;
    longint first_cycle = 0;
    longint last_cycle = 0;
  endclass

  class transmission;
    flit source;
    fault_t fault = FAULT_NONE;
    bit [15:0] hdr = '0;
    bit [2047:0] beats = '0;
    bit [31:0] crc = '0;
    int length = 0;
    int beat = 0;
    bit clean = 1'b0;
  endclass

  int next_flit_id = 0;

  function automatic int capacity_left(int count, int writes);
    return 4 * (4 - writes) - count;
  endfunction

  // channel and configuration state the prediction follows
  bit [7:0] channel_down = '0;
  bit [7:0] channel_settling = '0;
  bit cfg_settling = 1'b0;

  // scoreboard
  class scoreboard;
    request by_tag[int];
    request reads[8][$];
    request writes[8][$];
    int unsigned next_order;
    int served[8];
    int served_writes[8];
    int misses;
    int channel_errors;
    int lost;
    int strict_left;
    int checked;
    int unsigned last_miss;
    int unsigned last_error[8];
    bit miss_seen;
    bit [7:0] error_seen;

    function new();
      next_order = 0;
      misses = 0;
      channel_errors = 0;
      lost = 0;
      miss_seen = 1'b0;
      error_seen = '0;
      strict_left = 0;
      checked = 0;
      foreach (served[index]) served[index] = 0;
      foreach (served_writes[index]) served_writes[index] = 0;
    endfunction

    function automatic bit strict(request item);
      return !item.may_lose;
    endfunction

    function automatic void add(request item);
      if (by_tag.exists(int'(item.tag))) fail($sformatf("bench reused tag %04x", item.tag));
      item.order = next_order++;
      by_tag[int'(item.tag)] = item;
      if (item.outcome != OUTCOME_MISS) begin
        if (item.write) writes[item.channel].push_back(item);
        else reads[item.channel].push_back(item);
      end
      if (strict(item)) strict_left++;
    endfunction

    function automatic void retire(request item);
      if (strict(item)) strict_left--;
      by_tag.delete(int'(item.tag));
    endfunction

    function automatic void unlink(request item);
      if (item.outcome == OUTCOME_MISS) return;
      if (item.write) begin
        foreach (writes[item.channel][index]) if (writes[item.channel][index] == item) begin
          writes[item.channel].delete(index);
          break;
        end
      end else begin
        foreach (reads[item.channel][index]) if (reads[item.channel][index] == item) begin
          reads[item.channel].delete(index);
          break;
        end
      end
    endfunction

    function automatic void loosen(request item, bit lose, bit error, bit miss);
      if (strict(item) && lose) strict_left--;
      item.may_lose |= lose;
      item.may_error |= error;
      item.may_miss |= miss;
    endfunction

    // core reset: anything outstanding may be lost
    function automatic void core_reset();
      foreach (by_tag[tag]) loosen(by_tag[tag], 1'b1, 1'b1, 1'b0);
      miss_seen = 1'b0;
      error_seen = '0;
    endfunction

    function automatic void channel_reset(int channel);
      foreach (by_tag[tag]) begin
        if (by_tag[tag].outcome != OUTCOME_MISS && by_tag[tag].channel == 3'(channel))
          loosen(by_tag[tag], 1'b1, 1'b1, 1'b0);
      end
    endfunction

    function automatic void cfg_reset();
      foreach (by_tag[tag]) begin
        if (by_tag[tag].outcome != OUTCOME_MISS) loosen(by_tag[tag], 1'b0, 1'b0, 1'b1);
      end
    endfunction

    function automatic string describe(request item);
      return $sformatf("tag %04x %s line %012x order %0d", item.tag, item.write ? "write" : "read",
                       {item.host_line, 6'b0}, item.order);
    endfunction

    function automatic void observe_mc(int channel, bit write, bit [15:0] tag, dram_addr_t dram,
                                       bit [511:0] data, bit [9:0] ecc_low, bit [9:0] ecc_high);
      request item;
      int position;
      if (!by_tag.exists(int'(tag))) begin
        fail($sformatf("channel %0d issued unknown or repeated tag %04x (%s)", channel, tag, write ? "write" : "read"));
        return;
      end
      item = by_tag[int'(tag)];
      if (!item.committed) fail($sformatf("channel %0d issued %s before its flit committed", channel, describe(item)));
      if (item.outcome == OUTCOME_MISS) fail($sformatf("channel %0d issued %s, which hits no decoder", channel, describe(item)));
      if (item.outcome == OUTCOME_ERROR) fail($sformatf("channel %0d issued %s while the channel was down", channel, describe(item)));
      if (item.outcome != OUTCOME_ISSUE) return;
      if (item.no_issue) fail($sformatf("channel %0d issued %s after a later request", channel, describe(item)));
      if (item.channel != 3'(channel)) fail($sformatf("%s went to channel %0d, expected %0d", describe(item), channel, item.channel));
      if (item.write != write) fail($sformatf("%s issued with write %0d", describe(item), write));
      // in the cycles around a configuration reset the mode may already read its reset value
      if (item.dram != dram && item.may_miss && decompose(item.line, 2'd0) == dram) item.dram = dram;
      if (item.dram != dram)
        fail($sformatf("%s mode %0d address rank %0d bg %0d bank %0d row %05x col %02x, expected rank %0d bg %0d bank %0d row %05x col %02x",
                       describe(item), item.mode, dram.rank, dram.bg, dram.bank, dram.row, dram.col,
                       item.dram.rank, item.dram.bg, item.dram.bank, item.dram.row, item.dram.col));
      if (write) begin
        if (data != item.data) fail($sformatf("%s data differs on channel %0d", describe(item), channel));
        if (ecc_low != item.ecc_low || ecc_high != item.ecc_high)
          fail($sformatf("%s check bits %03x %03x, expected %03x %03x", describe(item), ecc_low, ecc_high,
                         item.ecc_low, item.ecc_high));
      end

      // order among reads or among writes of the channel
      position = -1;
      if (write) begin
        foreach (writes[channel][index]) if (writes[channel][index] == item) begin
          position = index;
          break;
        end
      end else begin
        foreach (reads[channel][index]) if (reads[channel][index] == item) begin
          position = index;
          break;
        end
      end
      if (position < 0) begin
        fail($sformatf("%s not queued for channel %0d", describe(item), channel));
      end else begin
        request list[$];
        request kept[$];
        list = write ? writes[channel] : reads[channel];
        for (int index = 0; index < list.size(); index++) begin
          if (index == position) continue;
          if (index < position) begin
            if (list[index].may_lose || list[index].may_error) list[index].no_issue = 1'b1;
            else fail($sformatf("channel %0d issued %s ahead of %s", channel, describe(item), describe(list[index])));
          end
          kept.push_back(list[index]);
        end
        if (write) writes[channel] = kept;
        else reads[channel] = kept;
      end

      // one line keeps its order across reads and writes
      if (write) begin
        foreach (reads[channel][index]) begin
          request other;
          other = reads[channel][index];
          if (other.order < item.order && other.dram == item.dram && !other.may_lose)
            fail($sformatf("channel %0d write %s passed the older read %s of its line", channel, describe(item), describe(other)));
        end
      end else begin
        foreach (writes[channel][index]) begin
          request other;
          other = writes[channel][index];
          if (other.order < item.order && other.dram == item.dram && !other.may_lose)
            fail($sformatf("channel %0d read %s passed the queued write %s of its line", channel, describe(item), describe(other)));
        end
      end
      served[channel]++;
      if (write) served_writes[channel]++;
      checked++;
      retire(item);
    endfunction

    function automatic void observe_miss(bit [15:0] tag, bit write, bit error);
      request item;
      if (!by_tag.exists(int'(tag))) begin
        fail($sformatf("miss port gave unknown or repeated tag %04x", tag));
        return;
      end
      item = by_tag[int'(tag)];
      if (!item.committed) fail($sformatf("miss port gave %s before its flit committed", describe(item)));
      if (item.write != write) fail($sformatf("miss port gave %s with write %0d", describe(item), write));
      // misses leave in request order, and so do the errors of one channel
      if (!error) begin
        if (miss_seen && item.order < last_miss) fail($sformatf("miss port gave %s after a younger miss", describe(item)));
        miss_seen = 1'b1;
        last_miss = item.order;
      end else if (item.outcome != OUTCOME_MISS) begin
        if (error_seen[item.channel] && item.order < last_error[item.channel])
          fail($sformatf("miss port gave %s after a younger error of channel %0d", describe(item), item.channel));
        error_seen[item.channel] = 1'b1;
        last_error[item.channel] = item.order;
      end
      if (!error) begin
        if (!(item.outcome == OUTCOME_MISS || item.may_miss))
          fail($sformatf("miss port gave %s as hitting no decoder, expected %s", describe(item),
                         item.outcome == OUTCOME_ERROR ? "a channel error" : $sformatf("channel %0d", item.channel)));
        misses++;
      end else begin
        if (!(item.outcome == OUTCOME_ERROR || (item.outcome == OUTCOME_ISSUE && item.may_error)))
          fail($sformatf("miss port gave %s as a channel error, expected %s", describe(item),
                         item.outcome == OUTCOME_MISS ? "a decoder miss" : $sformatf("channel %0d", item.channel)));
        channel_errors++;
      end
      checked++;
      unlink(item);
      retire(item);
    endfunction

    function automatic int pending_on(int channel);
      return reads[channel].size() + writes[channel].size();
    endfunction

    function automatic void final_check();
      int shown;
      shown = 0;
      foreach (by_tag[tag]) begin
        if (by_tag[tag].may_lose) lost++;
        else begin
          if (shown < 8) fail($sformatf("%s was never served (%s)", describe(by_tag[tag]),
                                        by_tag[tag].outcome == OUTCOME_MISS ? "expected a miss" :
                                        by_tag[tag].outcome == OUTCOME_ERROR ? "expected a channel error" :
                                        $sformatf("expected on channel %0d", by_tag[tag].channel)));
          else errors++;
          shown++;
        end
      end
    endfunction
  endclass

  scoreboard sb;

  // request construction
  int unsigned next_tag = 0;

  bit [7:0] traffic_decoders = 8'h01;

  // link partner controls
  flit link_queue[$];
  int credit_delay = 4;
  int credit_loop = 0;
  int gap_percent = 0;
  bit link_idle = 1'b1;
  int flits_committed = 0;
  int flits_dropped = 0;
  int replay_pulses = 0;
  int credits_req = 64;
  int credits_data = 512;
  int spent_req = 0;
  int spent_data = 0;
  longint ready_rise_cycles = -1;
  longint last_pulse_cycle = 0;
  longint pulse_gap_log[$];
  longint replay_request_cycles[$];

  // a limit written or reset while the receiver waits acts from the change on. The request comes 7 core cycles after
  // a write starts and 4 after a configuration reset is asserted, and the allowance covers the slower write orders.
  localparam int LIMIT_SETTLE = 12;
  longint limit_moved_at = -1;
  int limit_moved_from = 512;
  int limit_moved_to = 512;
  bit log_credits = 1'b0;
  typedef struct {
    longint at;
    int requests;
    int lines;
  } credit_event_t;
  credit_event_t credit_log[$];

  // controller models
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_SLOW = 2;
  localparam int READY_LOW = 3;
  localparam int READY_STALL = 4;
  int mc_ready_mode[8] = '{default: READY_ALWAYS};
  int mc_ready_percent[8] = '{default: 70};
  int mc_slow_period[8] = '{default: 32};
  longint mc_cycle[8] = '{default: 0};
  bit mc_half_open[8] = '{default: 1'b0};
  bit log_issues = 1'b0;
  typedef struct {
    longint at;
    bit write;
    bit [15:0] tag;
  } issue_event_t;
  issue_event_t issue_log[8][$];

  // channel resets come from the controller side
  int ch_reset_request[8] = '{default: 20};
  bit ch_reset_hold[8] = '{default: 1'b0};
  int reset_after_offer[8] = '{default: -1};
  int mc_stall_cycles[8] = '{default: 0};
  bit write_offer_seen[8] = '{default: 1'b0};
  realtime write_offer_at[8];

  // configuration bus
  class axil_txn;
    bit write = 1'b0;
    bit [11:0] address = '0;
    bit [31:0] data = '0;
    bit [3:0] strobe = 4'hF;
    int order = 0;
    bit done = 1'b0;
    bit aborted = 1'b0;
    bit [1:0] resp = '0;
    bit [31:0] rdata = '0;
  endclass
  axil_txn axil_queue[$];


  // register rules the bench predicts
  class registers;
    // a configuration reset clears every field
    static function void shadow_cfg_reset();
      for (int index = 0; index < 8; index++) begin
        shadow_dec[index] = '0;
        commit_written[index] = 1'b0;
      end
      shadow_mode = 2'd0;
      shadow_timeout = 16'd512;
    endfunction

    // the timer runs between 64 and 960 cycles, so sequence numbers cannot alias between requests
    static function int timeout_cycles(bit [15:0] value);
      if (value < 16'd64) return 64;
      if (value > 16'd960) return 960;
      return int'(value);
    endfunction

    static function int replay_timeout_cycles();
      return timeout_cycles(shadow_timeout);
    endfunction

    static function bit [15:0] timeout_after_write(logic [31:0] data, logic [3:0] strobe);
      logic [31:0] mask;
      mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
      return 16'(({16'b0, shadow_timeout} & ~mask) | (data & mask));
    endfunction

    static function void note_timeout_change(bit [15:0] value);
      limit_moved_at = cycle;
      limit_moved_from = replay_timeout_cycles();
      limit_moved_to = timeout_cycles(value);
    endfunction

    static function bit decoder_register(int address);
      return address >= 'h100 && address < 'h200 && (address & 'h1F) < 'h10;
    endfunction

    static function logic [31:0] control_value(int index);
      decoder_t decoder;
      decoder = shadow_dec[index];
      return {20'b0, decoder.error, decoder.lock, decoder.committed, commit_written[index], 1'b0, decoder.ig, 1'b0, decoder.iw};
    endfunction

    static function void shadow_write(int address, logic [31:0] data, logic [3:0] strobe = 4'hF);
      int index;
      decoder_t decoder;
      logic [31:0] mask;
      logic [31:0] value;
      mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
      if (address == 'h004) begin
        value = ({30'b0, shadow_mode} & ~mask) | (data & mask);
        shadow_mode = value[1:0];
      end
      if (address == 'h008) shadow_timeout = timeout_after_write(data, strobe);
      if (!decoder_register(address)) return;
      index = (address - 'h100) >> 5;
      decoder = shadow_dec[index];
      if (decoder.lock) return;
      case (address & 'h1F)
        'h00: begin
          value = ({8'b0, decoder.base} & ~mask) | (data & mask);
          if (!decoder.committed) decoder.base = value[23:0];
        end
        'h04: begin
          value = ({8'b0, decoder.size} & ~mask) | (data & mask);
          if (!decoder.committed) decoder.size = value[23:0];
        end
        'h08: begin
          value = ({21'b0, decoder.dpa_base} & ~mask) | (data & mask);
          if (!decoder.committed) decoder.dpa_base = value[10:0];
        end
        default: begin
          value = (control_value(index) & ~mask) | (data & mask);
          if (strobe[1]) commit_written[index] = value[8];
          if (decoder.committed) begin
            if (strobe[1] && !value[8]) decoder.committed = 1'b0;
            else if (strobe[1] && value[10]) decoder.lock = 1'b1;
          end else begin
            decoder.iw = value[2:0];
            decoder.ig = value[6:4];
            if (strobe[1] && value[8]) begin
              decoder.committed = commit_legal(decoder);
              decoder.error = !decoder.committed;
            end
          end
        end
      endcase
      shadow_dec[index] = decoder;
    endfunction

    // expected read value; counters and status are checked elsewhere
    static function bit shadow_read(int address, output logic [31:0] value);
      int index;
      decoder_t decoder;
      value = '0;
      if (address == 'h000) value = ID_VALUE;
      else if (address == 'h004) value = {30'b0, shadow_mode};
      else if (address == 'h008) value = {16'b0, shadow_timeout};
      else if (address >= 'h00C && address <= 'h024) return 1'b0;
      else if (decoder_register(address)) begin
        index = (address - 'h100) >> 5;
        decoder = shadow_dec[index];
        case (address & 'h1F)
          'h00: value = {8'b0, decoder.base};
          'h04: value = {8'b0, decoder.size};
          'h08: value = {21'b0, decoder.dpa_base};
          default: value = control_value(index);
        endcase
      end
      return 1'b1;
    endfunction
  endclass

  // flit and request construction, and the outcome each request should have
  class traffic;
    static function logic [127:0] request_slot(request item, int stream);
      logic [127:0] slot;
      slot[127:96] = rand32(stream);
      slot[95:68] = 28'(rand32(stream));
      slot[67:22] = item.host_line;
      slot[21:6] = item.tag;
      slot[5:2] = 4'h1;
      slot[1:0] = item.write ? 2'd2 : 2'd1;
      return slot;
    endfunction

    static function logic [127:0] empty_slot(int stream);
      logic [127:0] slot;
      for (int word = 0; word < 4; word++) slot[32*word +: 32] = rand32(stream);
      slot[1:0] = 2'd0;
      return slot;
    endfunction

    static function bit place_requests(flit item, bit [3:0] kinds, int spare_percent);
      int next;
      int pending;
      int spare;
      int header_slots;
      int rwd_order[$];
      int data_index;
      item.request_slots.delete();
      item.empty_slots.delete();
      header_slots = 0;
      for (int beat = 0; beat < 4; beat++) if (!kinds[beat]) header_slots += 4;
      spare = header_slots - item.requests.size();
      if (spare < 0) return 1'b0;
      next = 0;
      pending = 0;
      data_index = 0;
      for (int beat = 0; beat < 4; beat++) begin
        item.beat_requests[beat] = 0;
        if (kinds[beat]) begin
          if (pending == 0) return 1'b0;
          pending--;
          item.beats[512*beat +: 512] = item.requests[rwd_order[data_index]].data;
          data_index++;
          continue;
        end
        for (int slot = 0; slot < 4; slot++) begin
          bit take;
          take = next < item.requests.size();
          if (take && spare > 0 && chance(spare_percent, STREAM_LINK)) begin
            take = 1'b0;
            spare--;
          end
          if (take) begin
            item.beats[512*beat + 128*slot +: 128] = request_slot(item.requests[next], STREAM_LINK);
            item.request_slots.push_back(4*beat + slot);
            item.beat_requests[beat]++;
            if (item.requests[next].write) begin
              rwd_order.push_back(next);
              pending++;
            end
            next++;
          end else begin
            item.beats[512*beat + 128*slot +: 128] = empty_slot(STREAM_LINK);
            item.empty_slots.push_back(4*beat + slot);
          end
        end
      end
      return next == item.requests.size() && pending == 0;
    endfunction

    static function flit build_flit(request requests[$], int spare_percent = 20);
      flit item;
      int writes;
      bit [3:0] kinds;
      bit placed;
      item = new();
      item.id = next_flit_id++;
      item.kind = 4'h1;
      item.requests = requests;
      writes = 0;
      foreach (requests[index]) if (requests[index].write) writes++;
      placed = 1'b0;
      for (int attempt = 0; attempt < 6 && !placed; attempt++) begin
        kinds = 4'b0;
        for (int count = 0; count < writes; count++) begin
          int beat;
          do beat = 1 + rand_below(3, STREAM_LINK); while (kinds[beat]);
          kinds[beat] = 1'b1;
        end
        placed = place_requests(item, kinds, spare_percent);
      end
      if (!placed) begin
        kinds = 4'b0;
        for (int count = 0; count < writes; count++) kinds[3 - count] = 1'b1;
        placed = place_requests(item, kinds, 0);
      end
      if (!placed) fail($sformatf("flit %0d cannot hold %0d requests with %0d writes", item.id, requests.size(), writes));
      item.beat_kinds = kinds;
      foreach (requests[index]) requests[index].flit_id = item.id;
      return item;
    endfunction

    static function flit build_empty_flit();
      flit item;
      item = new();
      item.id = next_flit_id++;
      item.kind = 4'h0;
      item.beat_kinds = 4'h0;
      for (int beat = 0; beat < 4; beat++) item.beats[512*beat +: 512] = rand512(STREAM_LINK);
      return item;
    endfunction

    static function transmission make_transmission(flit item);
      transmission sent;
      int pick;
      int slot;
      sent = new();
      sent.source = item;
      sent.fault = item.sends < item.faults.size() ? item.faults[item.sends] : FAULT_NONE;
      sent.length = 4;
      sent.beat = 0;
      sent.clean = sent.fault == FAULT_NONE;
      sent.beats = item.beats;
      sent.hdr = {8'(item.seq), item.beat_kinds, item.kind};
      sent.crc = crc32_flit(sent.hdr, sent.beats);
      pick = int'(rand_below(2048, STREAM_LINK));
      case (sent.fault)
        FAULT_CRC: sent.crc[pick % 32] = !sent.crc[pick % 32];
        FAULT_DATA: sent.beats[pick] = !sent.beats[pick];
        FAULT_HEADER: sent.hdr[pick % 16] = !sent.hdr[pick % 16];
        FAULT_SEQUENCE: sent.hdr[15:8] = sent.hdr[15:8] + 8'(1 + pick % 255);
        FAULT_BEAT_KIND: sent.hdr[4 + pick % 4] = !sent.hdr[4 + pick % 4];
        FAULT_ALL_HEADERS: sent.hdr[7:4] = 4'b0;
        FAULT_OPCODE, FAULT_SLOT_KIND: begin
          if (item.request_slots.size() == 0) fail("opcode fault on a flit without requests");
          else begin
            slot = item.request_slots[pick % item.request_slots.size()];
            if (sent.fault == FAULT_OPCODE) sent.beats[128*slot + 2 + pick % 4] = !sent.beats[128*slot + 2 + pick % 4];
            else sent.beats[128*slot +: 2] = 2'd3;
          end
        end
        FAULT_FLIT_KIND: sent.hdr[3:0] = 4'(2 + pick % 14);
        FAULT_EXTRA_RWD: begin
          if (item.empty_slots.size() > 0) begin
            slot = item.empty_slots[pick % item.empty_slots.size()];
            sent.beats[128*slot +: 6] = {4'h1, 2'd2};
          end else begin
            slot = item.request_slots[0];
            sent.beats[128*slot +: 2] = sent.beats[128*slot +: 2] == 2'd2 ? 2'd1 : 2'd2;
          end
        end
        FAULT_TRUNCATE: sent.length = 1 + pick % 3;
        default: ;
      endcase
      if (sent.fault inside {FAULT_SEQUENCE, FAULT_BEAT_KIND, FAULT_ALL_HEADERS, FAULT_OPCODE, FAULT_SLOT_KIND,
                             FAULT_FLIT_KIND, FAULT_EXTRA_RWD})
        sent.crc = crc32_flit(sent.hdr, sent.beats);
      // a fault that changes nothing leaves the flit clean
      if (sent.fault != FAULT_SKIP && sent.fault != FAULT_TRUNCATE && sent.hdr == {8'(item.seq), item.beat_kinds, item.kind}
          && sent.beats == item.beats && sent.crc == crc32_flit(sent.hdr, sent.beats))
        sent.clean = 1'b1;
      return sent;
    endfunction

    static function void predict(request item);
      mapping_t map;
      map = map_request(shadow_dec, item.host_line, shadow_mode);
      item.mode = shadow_mode;
      item.may_lose = 1'b0;
      item.may_error = 1'b0;
      item.may_miss = 1'b0;
      if (!map.hit) begin
        item.outcome = OUTCOME_MISS;
        return;
      end
      item.outcome = OUTCOME_ISSUE;
      item.channel = map.channel;
      item.line = map.line;
      item.dram = map.dram;
      if (item.write) begin
        item.ecc_low = secded_check(item.data[255:0]);
        item.ecc_high = secded_check(item.data[511:256]);
      end
      if (channel_down[map.channel]) item.outcome = OUTCOME_ERROR;
      if (channel_settling[map.channel]) begin
        item.may_lose = 1'b1;
        item.may_error = 1'b1;
      end
      if (cfg_settling) item.may_miss = 1'b1;
    endfunction

    static function bit [15:0] free_tag();
      bit [15:0] tag;
      do begin
        tag = 16'(next_tag);
        next_tag++;
      end while (sb.by_tag.exists(int'(tag)));
      return tag;
    endfunction

    static function request make_request(bit write, bit [45:0] host_line);
      request item;
      item = new();
      item.write = write;
      item.host_line = host_line;
      item.tag = free_tag();
      item.data = write ? rand512(STREAM_TEST) : '0;
      return item;
    endfunction

    static function bit [45:0] line_in_decoder(int index);
      decoder_t decoder;
      bit [45:0] line;
      decoder = shadow_dec[index];
      line[45:22] = decoder.base + 24'(rand_below(int'(decoder.size), STREAM_TEST));
      line[21:0] = 22'(rand32(STREAM_TEST));
      return line;
    endfunction

    static function mapping_t map_line(bit [45:0] line);
      return map_request(shadow_dec, line, shadow_mode);
    endfunction

    static function bit [45:0] line_on_channel(int index, int channel);
      bit [45:0] line;
      for (int attempt = 0; attempt < 400; attempt++) begin
        line = line_in_decoder(index);
        if (map_line(line).channel == 3'(channel) && map_line(line).hit) return line;
      end
      fail($sformatf("no line of decoder %0d found on channel %0d", index, channel));
      return line;
    endfunction

    static function int random_decoder();
      int index;
      if (traffic_decoders == 0) return -1;
      do index = rand_below(8, STREAM_TEST); while (!traffic_decoders[index]);
      return index;
    endfunction

    static function bit [45:0] random_hit_line();
      return line_in_decoder(random_decoder());
    endfunction

    static function bit [45:0] unmapped_line();
      bit [45:0] line;
      for (int attempt = 0; attempt < 1000; attempt++) begin
        line = {14'(rand32(STREAM_TEST)), rand32(STREAM_TEST)};
        if (decode(shadow_dec, line) < 0) return line;
      end
      fail("no unmapped line found");
      return line;
    endfunction

    static function void enqueue(flit item);
      foreach (item.requests[index]) begin
        item.requests[index].committed = 1'b0;
        item.requests[index].no_issue = 1'b0;
        predict(item.requests[index]);
        sb.add(item.requests[index]);
      end
      link_queue.push_back(item);
    endfunction

    static function void enqueue_requests(request requests[$], int per_flit = 16);
      request group[$];
      int writes;
      writes = 0;
      foreach (requests[index]) begin
        int next_writes;
        next_writes = writes + (requests[index].write ? 1 : 0);
        if (group.size() > 0 && (next_writes > 3 || group.size() + 1 > 4 * (4 - next_writes) || group.size() >= per_flit)) begin
          enqueue(build_flit(group));
          group.delete();
          writes = 0;
          next_writes = requests[index].write ? 1 : 0;
        end
        group.push_back(requests[index]);
        writes = next_writes;
      end
      if (group.size() > 0) enqueue(build_flit(group));
    endfunction
  endclass

  function automatic void finish_run();
    sb.final_check();
    $display("%s: %0d requests checked at the controller and miss ports, %0d lost to resets, %0d flits committed since the last core reset, %0.1f us",
             test_name, sb.checked, sb.lost, flits_committed, $realtime / 1000.0);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    $finish;
  endfunction

endpackage
