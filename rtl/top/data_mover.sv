module data_mover (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [7:0]  push_valid,
  input  logic [71:0] push_line,
  input  logic [7:0]  chan_open,

  input  logic        bank_blocked,
  input  logic        blocked_bank,
  input  logic        discard_enable,

  output logic        send_valid,
  output logic [2:0]  send_chan,
  output logic [8:0]  send_line,
  output logic        discard_valid,
  output logic [8:0]  discard_line,
  output logic [7:0]  queue_filled,

  output logic [1:0]  bank_ready,
  output logic        first_bank,
  output logic [15:0] bank_row
);

  // line queues, one per channel
  logic [7:0][5:0] write_pointer;
  logic [7:0][5:0] read_pointer;
  logic [7:0][8:0] head_line;
  logic [7:0]      head_bank;
  logic [7:0]      head_filled;
  logic [7:0]      pop;

  for (genvar c = 0; c < 8; c++) begin : g_queue
    logic [31:0][8:0] line;

    for (genvar r = 0; r < 32; r++) begin : g_row
      logic       row_clk;
      logic [8:0] held;

      clock_gate u_row_gate (
        .clk       (core_clk),
        .enable    (push_valid[c] && write_pointer[c][4:0] == 5'(r)),
        .scan_en   (scan_en),
        .gated_clk (row_clk)
      );

      always_ff @(posedge row_clk) begin
        held <= push_line[9 * c +: 9];
      end

      assign line[r] = held;
    end

    // The head line is held in its own register, so the send choice doesn't wait for the queue read.
    logic [8:0] next_line;
    logic       next_empty;

    assign next_line = line[5'(read_pointer[c] + 6'd1)];
    assign next_empty = write_pointer[c] == read_pointer[c] + 6'd1;

    always_ff @(posedge core_clk) begin
      if (pop[c]) begin
        head_line[c] <= next_empty ? push_line[9 * c +: 9] : next_line;
      end else if (!head_filled[c]) begin
        head_line[c] <= push_line[9 * c +: 9];
      end
    end

    assign head_bank[c] = head_line[c][0];
    assign queue_filled[c] = head_filled[c];
  end

  // Whether a queue holds a line is a register of its own, loaded from the next pointers. Compared from
  // the pointers, it began the longest paths into the write buffer's free map and to the macros' enable
  // and address once the search and the block were off them; these missed setup at SS by 286.7 ps and
  // 230.2 ps (T14 ECO).
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_filled <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        head_filled[c] <= write_pointer[c] + 6'(push_valid[c]) != read_pointer[c] + 6'(pop[c]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (push_valid[c]) begin
          write_pointer[c] <= write_pointer[c] + 6'd1;
        end
        if (pop[c]) begin
          read_pointer[c] <= read_pointer[c] + 6'd1;
        end
      end
    end
  end

  // send arbitration
  // A channel sent to in the last cycle waits one cycle, because its ingress takes a line in two.
  logic [7:0] sent_last;
  logic [7:0] eligible;
  logic [7:0] upper;
  logic [7:0] grant;
  logic [2:0] priority_chan;

  // the first requesting channel from the priority channel on
  function automatic logic [7:0] first_in_turn(input logic [7:0] request, input logic [7:0] from);
    logic [7:0] turn;
    turn = |(request & from) ? request & from : request;
    return turn & ~(turn - 8'd1);
  endfunction

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      eligible[c] = queue_filled[c] && chan_open[c] && !sent_last[c]
                    && !(bank_blocked && head_bank[c] == blocked_bank);
      upper[c] = 3'(c) >= priority_chan;
    end
    grant = first_in_turn(eligible, upper);
    send_valid = |grant;
    send_chan = '0;
    send_line = '0;
    for (int c = 0; c < 8; c++) begin
      send_chan = send_chan | (grant[c] ? 3'(c) : 3'd0);
      send_line = send_line | (grant[c] ? head_line[c] : 9'd0);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sent_last <= '0;
      priority_chan <= '0;
    end else begin
      sent_last <= grant;
      if (send_valid) begin
        priority_chan <= send_chan + 3'd1;
      end
    end
  end

  // discard of closed channels
  // The discard line is that of the first closed channel whether or not the discard is enabled, which
  // keeps the enable off the line's path into the free map. With the search off the map's loop, that
  // path is the longest into free_map, whose inputs missed setup at SS by 286.7 ps (T14 ECO).
  logic [7:0] closed_filled;
  logic [7:0] closed_first;
  logic [7:0] discard_grant;

  always_comb begin
    closed_filled = queue_filled & ~chan_open;
    closed_first = closed_filled & ~(closed_filled - 8'd1);
    discard_grant = discard_enable ? closed_first : 8'd0;
    discard_valid = |discard_grant;
    discard_line = '0;
    for (int c = 0; c < 8; c++) begin
      discard_line = discard_line | (closed_first[c] ? head_line[c] : 9'd0);
    end
  end

  assign pop = grant | discard_grant;

  // the read each bank would make, from registered state only
  // The send above waits for the bank a data beat blocks. The read of bank b is the first channel of
  // bank b in turn, whether or not the other bank is blocked, so the macros' enable and address are
  // found without the block and select by it last. Through the send choice they missed setup at SS by
  // up to 230.2 ps (T14 ECO).
  always_comb begin
    logic [7:0] ready;
    logic [7:0] ready_grant;
    ready = queue_filled & chan_open & ~sent_last;
    ready_grant = first_in_turn(ready, upper);
    first_bank = |(ready_grant & head_bank);
    for (int b = 0; b < 2; b++) begin
      logic [7:0] in_bank;
      logic [7:0] bank_grant;
      for (int c = 0; c < 8; c++) begin
        in_bank[c] = ready[c] && head_bank[c] == 1'(b);
      end
      bank_grant = first_in_turn(in_bank, upper);
      bank_ready[b] = |in_bank;
      bank_row[8 * b +: 8] = '0;
      for (int c = 0; c < 8; c++) begin
        bank_row[8 * b +: 8] = bank_row[8 * b +: 8] | (bank_grant[c] ? head_line[c][8:1] : 8'd0);
      end
    end
  end

endmodule
