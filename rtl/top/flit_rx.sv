module flit_rx (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  output logic         lnk_flit_ready,
  input  logic         lnk_flit_valid,
  input  logic         lnk_flit_sof,
  input  logic [511:0] lnk_flit_data,
  input  logic [15:0]  lnk_flit_hdr,
  input  logic [31:0]  lnk_flit_crc,
  output logic         lnk_replay_req,
  output logic [7:0]   lnk_replay_seq,

  output logic         beat_valid,
  output logic         beat_start,
  output logic         beat_last,
  output logic         beat_is_data,
  output logic [3:0]   beat_flit_kind,
  output logic         beat_failed,
  output logic [511:0] beat_data,

  input  logic         parse_error,
  input  logic [3:0]   alloc_valid,
  input  logic         alloc_data_valid,
  input  logic         alloc_ok,
  input  logic         line_ok,

  output logic         flit_commit,
  output logic         flit_drop,

  input  logic [15:0]  replay_timeout,
  output logic         replay_wait,
  output logic [31:0]  cnt_committed,
  output logic [31:0]  cnt_dropped,
  output logic [31:0]  cnt_replays
);

  localparam logic [31:0] CRC_POLY = 32'hEDB88320;

  // Row j lists the terms of next-state bit j after the reflected CRC has taken
  // a stream of input bits, first bit at column 32. Columns [31:0] are the old state.
  function automatic logic [31:0][559:0] crc_matrix(input int stream_bits);
    logic [31:0][559:0] row;
    logic [559:0] feedback;
    for (int j = 0; j < 32; j++) begin
      row[j] = 560'(1) << j;
    end
    for (int i = 0; i < stream_bits; i++) begin
      feedback = row[0];
      feedback[32 + i] = ~feedback[32 + i];
      for (int j = 0; j < 31; j++) begin
        row[j] = CRC_POLY[j] ? row[j + 1] ^ feedback : row[j + 1];
      end
      row[31] = CRC_POLY[31] ? feedback : '0;
    end
    return row;
  endfunction

  // beat alone, and header followed by beat 0
  localparam logic [31:0][559:0] BEAT_MATRIX = crc_matrix(512);
  localparam logic [31:0][559:0] HEADER_MATRIX = crc_matrix(528);

  // port registers
  logic         port_clk;
  logic         port_valid_q;
  logic         port_sof_q;
  logic [511:0] port_data_q;
  logic [15:0]  port_hdr_q;
  logic [31:0]  port_crc_q;
  logic         ready_q;
  logic [1:0]   wake_q;

  clock_gate u_port_gate (
    .clk       (core_clk),
    .enable    (lnk_flit_valid),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data_q <= lnk_flit_data;
    port_crc_q <= lnk_flit_crc;
    if (lnk_flit_sof) begin
      port_hdr_q <= lnk_flit_hdr;
    end
  end

  always_ff @(posedge core_clk) begin
    port_sof_q <= lnk_flit_sof;
    if (!rst_n) begin
      port_valid_q <= 1'b0;
    end else begin
      port_valid_q <= lnk_flit_valid & ready_q;
    end
  end

  // ready four cycles after reset
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      wake_q <= '0;
      ready_q <= 1'b0;
    end else if (!ready_q) begin
      wake_q <= wake_q + 2'd1;
      ready_q <= wake_q == 2'd3;
    end
  end

  assign lnk_flit_ready = ready_q;

  // beat count and framing
  logic       open_q;
  logic [1:0] next_beat_q;
  logic [1:0] beat_index;

  assign beat_start = port_valid_q & port_sof_q;
  assign beat_valid = port_valid_q & (port_sof_q | open_q);
  assign beat_index = port_sof_q ? 2'd0 : next_beat_q;
  assign beat_last = beat_index == 2'd3;
  assign beat_is_data = port_hdr_q[4 + beat_index];
  assign beat_flit_kind = port_hdr_q[3:0];
  assign beat_data = port_data_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      next_beat_q <= '0;
    end else if (beat_valid) begin
      open_q <= !beat_last;
      next_beat_q <= beat_index + 2'd1;
    end
  end

  // P1 copy of the beat position
  logic       p1_valid_q;
  logic       p1_start_q;
  logic       p1_last_q;
  logic       seq_match_q;
  logic [7:0] expected_q;

  always_ff @(posedge core_clk) begin
    p1_start_q <= beat_start;
    p1_last_q <= beat_last;
    seq_match_q <= port_hdr_q[15:8] == expected_q;
    if (!rst_n) begin
      p1_valid_q <= 1'b0;
    end else begin
      p1_valid_q <= beat_valid;
    end
  end

  // crc partial sums at P1
  logic [31:0] beat_sum;
  logic [31:0] header_sum;
  logic [31:0] crc_part_q;
  logic [31:0] crc_extra_q;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      beat_sum[j] = ^(port_data_q & BEAT_MATRIX[j][543:32]);
      header_sum[j] = ^(port_hdr_q & HEADER_MATRIX[j][47:32]) ^ (^HEADER_MATRIX[j][31:0]);
    end
  end

  // The header term and the received CRC go into their own register, which keeps the
  // beat position out of the wide tree. A good flit leaves a zero state.
  always_ff @(posedge core_clk) begin
    crc_part_q <= beat_sum;
    crc_extra_q <= (beat_start ? header_sum : '0) ^ (beat_last ? ~port_crc_q : '0);
  end

  // crc running state, kept already multiplied by the beat matrix so that the
  // compare waits for one xor level only
  logic [31:0] crc_ahead_q;
  logic [31:0] crc_state_d;
  logic        crc_match;

  assign crc_state_d = crc_part_q ^ crc_extra_q ^ (p1_start_q ? '0 : crc_ahead_q);
  assign crc_match = crc_state_d == '0;

  always_ff @(posedge core_clk) begin
    if (p1_valid_q) begin
      for (int j = 0; j < 32; j++) begin
        crc_ahead_q[j] <= ^(crc_state_d & BEAT_MATRIX[j][31:0]);
      end
    end
  end

  // flit failure
  logic fail_q;
  logic wait_q;
  logic alloc_refused;
  logic build_fail;
  logic flit_done;
  logic commit_d;
  logic abort;
  logic drop_d;

  assign alloc_refused = (|alloc_valid & !alloc_ok) | (alloc_data_valid & !line_ok);
  assign build_fail = fail_q | parse_error | alloc_refused;
  assign flit_done = p1_valid_q & p1_last_q;
  assign commit_d = flit_done & !build_fail & crc_match & seq_match_q;
  assign abort = beat_start & open_q;
  assign drop_d = (flit_done & !commit_d) | abort;

  // A flit whose beat 0 is already at the port when a drop is decided goes with it,
  // because its first allocation falls after the decision. The partner leaves an idle
  // cycle before a replay for this reason.
  assign beat_failed = port_sof_q ? drop_d : build_fail;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fail_q <= 1'b0;
    end else if (beat_start) begin
      fail_q <= drop_d;
    end else begin
      fail_q <= build_fail;
    end
  end

  // decisions at E2
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      flit_commit <= 1'b0;
      flit_drop <= 1'b0;
    end else begin
      flit_commit <= commit_d;
      flit_drop <= drop_d;
    end
  end

  // sequence and replay
  logic [15:0] timer_q;
  logic [15:0] timer_next;
  logic [15:0] timeout_limit;
  logic        replay_pulse;
  logic [7:0]  replay_seq_q;

  logic        timeout_short;
  logic        timeout_long;
  logic        timer_due;

  // the limit is held to 64..960 cycles; above 960 the partner could send 256 flits between two replay requests and a sequence number could alias
  assign timeout_short = ~|replay_timeout[15:6];
  assign timeout_long = replay_timeout > 16'd960;
  assign timeout_limit = timeout_short ? 16'd64 : (timeout_long ? 16'd960 : replay_timeout);
  assign timer_next = timer_q + 16'd1;
  // at or past the limit, since REPLAY_TIMEOUT may be written, or reset to 512, below the running count
  assign timer_due = timer_next >= timeout_limit;

  // The timer idles at zero in RUN, so it never waits for the late commit and drop.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      expected_q <= '0;
      wait_q <= 1'b0;
      timer_q <= '0;
      replay_pulse <= 1'b0;
    end else begin
      if (commit_d) begin
        expected_q <= expected_q + 8'd1;
      end
      wait_q <= wait_q ? !commit_d : drop_d;
      replay_pulse <= wait_q ? !commit_d && timer_due : drop_d;
      if (!wait_q || timer_due) begin
        timer_q <= '0;
      end else begin
        timer_q <= timer_next;
      end
    end
  end

  // number held from one request to the next
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      replay_seq_q <= '0;
    end else if (!wait_q && drop_d) begin
      replay_seq_q <= expected_q;
    end
  end

  assign lnk_replay_req = replay_pulse;
  assign lnk_replay_seq = replay_seq_q;
  assign replay_wait = wait_q;

  // counters
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cnt_committed <= '0;
      cnt_dropped <= '0;
      cnt_replays <= '0;
    end else begin
      if (flit_commit) begin
        cnt_committed <= cnt_committed + 32'd1;
      end
      if (flit_drop) begin
        cnt_dropped <= cnt_dropped + 32'd1;
      end
      if (replay_pulse) begin
        cnt_replays <= cnt_replays + 32'd1;
      end
    end
  end

endmodule
