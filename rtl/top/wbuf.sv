module wbuf (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         alloc_data_valid,
  input  logic [511:0] alloc_data,
  output logic         line_ok,
  output logic         line_valid,
  output logic [8:0]   line_index,

  input  logic         flit_commit,
  input  logic         flit_drop,

  input  logic [7:0]   push_valid,
  input  logic [71:0]  push_line,
  input  logic [7:0]   chan_open,
  output logic [7:0]   mover_busy,
  input  logic         free_valid,
  input  logic [8:0]   free_line,

  output logic [511:0] wd_data,
  output logic [7:0]   wd_valid,
  output logic [1:0]   lnk_crd_data
);

  // free lines and the next free rows of each bank
  // Each bank keeps a queue of two free rows (spare, then second), fed by a row picked a cycle ahead
  // from the registered map. The pick leaves the map and joins the queue in the cycle after the search,
  // and the search skips it meanwhile, so the map's next value needs only the registered pick. With the
  // search in the map's own loop (map, search, decode, map), free_map missed setup at SS by 286.7 ps
  // (T14 ECO). A pick is made only when the queue will have room for it. The pick is also held decoded
  // into its high and low row digits, which keeps the decode off the search's input.
  logic [1:0][255:0] free_map;
  logic [1:0]        spare_valid;
  logic [1:0][7:0]   spare_row;
  logic [1:0]        second_valid;
  logic [1:0][7:0]   second_row;
  logic [1:0]        pick_valid;
  logic [1:0][7:0]   pick_row;
  logic [1:0][15:0]  pick_high;
  logic [1:0][15:0]  pick_low;
  logic [1:0][255:0] pick_clear;
  logic [1:0]        search_found;
  logic [1:0][7:0]   search_row;

  for (genvar b = 0; b < 2; b++) begin : g_search
    always_comb begin
      for (int r = 0; r < 256; r++) begin
        pick_clear[b][r] = pick_high[b][r / 16] && pick_low[b][r % 16];
      end
    end

    find_first #(.WIDTH(256)) u_search (
      .bits  (free_map[b] & ~pick_clear[b]),
      .found (search_found[b]),
      .index (search_row[b])
    );
  end

  // lines of the undecided flit, and lines of a dropped flit waiting to be freed
  logic [3:0]      slot_pending;
  logic [3:0]      slot_release;
  logic [3:0][8:0] slot_line;
  logic [3:0]      slot_empty;
  logic [3:0]      slot_take;
  logic [3:0]      release_pick;
  logic            release_valid;
  logic [8:0]      release_line;

  assign slot_empty = ~(slot_pending | slot_release);
  assign slot_take = slot_empty & ~(slot_empty - 4'd1);
  assign release_pick = slot_release & ~(slot_release - 4'd1);
  assign release_valid = |slot_release;

  always_comb begin
    release_line = '0;
    for (int s = 0; s < 4; s++) begin
      release_line = release_line | (release_pick[s] ? slot_line[s] : 9'd0);
    end
  end

  // data beat
  // The beat's bank is chosen from registered state alone: the bank with a free row, or the
  // preferred one when both have. The mover then avoids that bank for the cycle, which keeps
  // the mover's choice off the beat's path to the macros.
  // The choice is a register of its own, loaded from the next spare flags, and each bank reads the
  // line the mover picks for that bank without the block. From spare_valid through the mover's send
  // choice, the macros' address and enable missed setup at SS by up to 230.2 ps (T14 ECO).
  logic        send_valid;
  logic [2:0]  send_chan;
  logic [8:0]  send_line;
  logic        discard_valid;
  logic [8:0]  discard_line;
  logic [7:0]  queue_filled;
  logic [1:0]  read_ready;
  logic        read_first;
  logic [15:0] read_row;
  logic        prefer_bank;
  logic        write_bank;
  logic [8:0]  write_line;

  assign line_ok = alloc_data_valid && |spare_valid && |slot_empty;
  assign write_line = {spare_row[write_bank], write_bank};

  data_mover u_mover (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .push_valid     (push_valid),
    .push_line      (push_line),
    .chan_open      (chan_open),
    .bank_blocked   (alloc_data_valid),
    .blocked_bank   (write_bank),
    .discard_enable (!free_valid && !release_valid),
    .send_valid     (send_valid),
    .send_chan      (send_chan),
    .send_line      (send_line),
    .discard_valid  (discard_valid),
    .discard_line   (discard_line),
    .queue_filled   (queue_filled),
    .bank_ready     (read_ready),
    .first_bank     (read_first),
    .bank_row       (read_row)
  );

  // macros: bank is line bit 0, row is line[8:1], macro k holds bits [128k+127:128k]
  logic [1:0]        bank_write;
  logic [1:0]        bank_read;
  logic [1:0][7:0]   bank_address;
  logic [1:0][511:0] bank_data;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_write[b] = line_ok && write_bank == 1'(b);
    assign bank_read[b] = read_ready[b] && (alloc_data_valid ? write_bank != 1'(b) : read_first == 1'(b));
    assign bank_address[b] = bank_write[b] ? spare_row[b] : read_row[8 * b +: 8];

    for (genvar k = 0; k < 4; k++) begin : g_macro
      sram_1p_256x128 u_sram (
        .clk          (core_clk),
        .enable       (bank_write[b] | bank_read[b]),
        .write_enable (bank_write[b]),
        .address      (bank_address[b]),
        .write_data   (alloc_data[128 * k +: 128]),
        .read_data    (bank_data[b][128 * k +: 128])
      );
    end
  end

  // read stage and broadcast bus register
  logic       read_valid;
  logic [2:0] read_chan;
  logic [8:0] read_line;
  logic       bus_clk;

  always_ff @(posedge core_clk) begin
    read_chan <= send_chan;
    read_line <= send_line;
    if (!rst_n) begin
      read_valid <= 1'b0;
      wd_valid <= '0;
    end else begin
      read_valid <= send_valid;
      wd_valid <= read_valid ? 8'd1 << read_chan : 8'd0;
    end
  end

  clock_gate u_bus_gate (
    .clk       (core_clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    wd_data <= bank_data[read_line[0]];
  end

  assign mover_busy = queue_filled | push_valid | wd_valid | (read_valid ? 8'd1 << read_chan : 8'd0);

  // Freed lines enter the free map through two ports: the line read for the bus, a cycle after
  // its read, and one other line, where a miss or channel error goes first, then a released
  // line, then a discarded one. A discard is enabled exactly when neither of the others is there,
  // so the third term is taken straight from the closed channels' queues.
  logic       other_valid;
  logic [8:0] other_line;
  logic       release_taken;

  assign release_taken = release_valid && !free_valid;
  assign other_valid = free_valid || release_valid || |(queue_filled & ~chan_open);
  assign other_line = free_valid ? free_line : release_valid ? release_line : discard_line;

  function automatic logic [511:0] decode_line(input logic valid, input logic [8:0] line);
    logic [15:0] high;
    logic [31:0] low;
    for (int k = 0; k < 16; k++) begin
      high[k] = valid && line[8:5] == 4'(k);
    end
    for (int k = 0; k < 32; k++) begin
      low[k] = line[4:0] == 5'(k);
    end
    for (int i = 0; i < 512; i++) begin
      decode_line[i] = high[i / 32] && low[i % 32];
    end
  endfunction

  logic [511:0]      line_set;
  logic [1:0][255:0] free_set;

  assign line_set = decode_line(read_valid, read_line) | decode_line(other_valid, other_line);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int r = 0; r < 256; r++) begin
        free_set[b][r] = line_set[2 * r + b];
      end
    end
  end

  // spare queues: a write takes the spare, and the pick joins behind what is left
  logic [1:0]      spare_next_valid;
  logic [1:0][7:0] spare_next_row;
  logic [1:0]      second_next_valid;
  logic [1:0][7:0] second_next_row;
  logic            prefer_next;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      spare_next_valid[b] = bank_write[b] ? second_valid[b] : spare_valid[b];
      spare_next_row[b] = bank_write[b] ? second_row[b] : spare_row[b];
      second_next_valid[b] = second_valid[b] && !bank_write[b];
      second_next_row[b] = second_row[b];
      if (pick_valid[b] && !spare_next_valid[b]) begin
        spare_next_valid[b] = 1'b1;
        spare_next_row[b] = pick_row[b];
      end else if (pick_valid[b]) begin
        second_next_valid[b] = 1'b1;
        second_next_row[b] = pick_row[b];
      end
    end
    prefer_next = line_ok ? !write_bank : prefer_bank;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      free_map <= '1;
      spare_valid <= '0;
      spare_row <= '0;
      second_valid <= '0;
      second_row <= '0;
      pick_valid <= '0;
      pick_row <= '0;
      pick_high <= '0;
      pick_low <= '0;
      prefer_bank <= 1'b0;
      write_bank <= 1'b0;
    end else begin
      free_map <= (free_map & ~pick_clear) | free_set;
      spare_valid <= spare_next_valid;
      spare_row <= spare_next_row;
      second_valid <= second_next_valid;
      second_row <= second_next_row;
      pick_valid <= search_found & ~second_next_valid;
      pick_row <= search_row;
      for (int b = 0; b < 2; b++) begin
        for (int k = 0; k < 16; k++) begin
          pick_high[b][k] <= search_found[b] && !second_next_valid[b] && search_row[b][7:4] == 4'(k);
          pick_low[b][k] <= search_row[b][3:0] == 4'(k);
        end
      end
      prefer_bank <= prefer_next;
      write_bank <= spare_next_valid[1] && (!spare_next_valid[0] || prefer_next);
    end
  end

  // slot states follow the flit decisions
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slot_pending <= '0;
      slot_release <= '0;
    end else begin
      slot_pending <= ((flit_commit || flit_drop) ? 4'd0 : slot_pending) | (line_ok ? slot_take : 4'd0);
      slot_release <= (slot_release & ~(release_taken ? release_pick : 4'd0))
                      | (flit_drop ? slot_pending : 4'd0);
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < 4; s++) begin
      if (line_ok && slot_take[s]) begin
        slot_line[s] <= write_line;
      end
    end
  end

  // line report to the request buffer
  always_ff @(posedge core_clk) begin
    line_index <= write_line;
    if (!rst_n) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= line_ok;
    end
  end

  // data credits: lines sent, freed by a miss or error, or discarded; released lines return none
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lnk_crd_data <= '0;
    end else begin
      lnk_crd_data <= 2'(read_valid) + 2'(free_valid || discard_valid);
    end
  end

endmodule
