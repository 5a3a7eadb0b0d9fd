module req_buffer #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [3:0]   alloc_valid,
  input  logic [3:0]   alloc_write,
  output logic         alloc_ok,

  input  logic [3:0]   dec_valid,
  input  logic [3:0]   dec_write,
  input  logic [35:0]  dec_list,
  input  logic [63:0]  dec_tag,
  input  logic [119:0] dec_line,
  input  logic [1:0]   dec_mode,

  input  logic         line_valid,
  input  logic [8:0]   line_index,

  input  logic         flit_commit,
  input  logic         flit_drop,

  input  logic [7:0]   chan_up_in,
  input  logic [7:0]   req_crd_in,
  input  logic [7:0]   wd_crd_in,
  input  logic [7:0]   req_drop,
  output logic [7:0]   req_valid,
  output logic [7:0]   req_write,
  output logic [127:0] req_tag,
  output logic [239:0] req_addr,
  output logic [15:0]  req_mode,

  output logic [7:0]   push_valid,
  output logic [71:0]  push_line,
  output logic [7:0]   chan_open,
  input  logic [7:0]   mover_busy,
  output logic         free_valid,
  output logic [8:0]   free_line,

  output logic [3:0]   lnk_crd_req,
  output logic         lnk_miss_valid,
  output logic [15:0]  lnk_miss_tag,
  output logic         lnk_miss_write,
  output logic         lnk_miss_error,

  output logic [31:0]  cnt_misses,
  output logic [31:0]  cnt_chan_errors,
  output logic [31:0]  cnt_discards
);

  localparam logic [3:0] MISS_LIST = 4'd8;

  // partition status
  // The partitions' credit pulses and chan_up are registered where they enter, because they come from
  // the far partitions. Credits then count a cycle late, and a channel going down is seen a cycle later,
  // when a request already dispatched to it is discarded and counted by the partition.
  logic [7:0] chan_up;
  logic [7:0] req_crd;
  logic [7:0] wd_crd;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      chan_up <= '0;
      req_crd <= '0;
      wd_crd <= '0;
    end else begin
      chan_up <= chan_up_in;
      req_crd <= req_crd_in;
      wd_crd <= wd_crd_in;
    end
  end

  localparam int SLOT_BITS = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS = SLOT_BITS + 1;
  localparam int REFILL_PORTS = 2;

  function automatic logic [63:0] decode_entry(input logic [5:0] entry);
    logic [7:0] high;
    logic [7:0] low;
    for (int k = 0; k < 8; k++) begin
      high[k] = entry[5:3] == 3'(k);
      low[k] = entry[2:0] == 3'(k);
    end
    for (int r = 0; r < 64; r++) begin
      decode_entry[r] = high[r / 8] && low[r % 8];
    end
  endfunction

  // request word: write, tag, channel line address, mode
  typedef struct packed {
    logic        write;
    logic [15:0] tag;
    logic [29:0] line;
    logic [1:0]  mode;
  } request_t;

  // allocation at P1 from a pool of free entries
  // The pool is a queue of up to eight entries taken from the free map a cycle ahead, and it is
  // refilled from its registered count only, so the picker's depth stays off the allocation path.
  logic [3:0]       pool_count;
  logic [2:0]       pool_head;
  logic [7:0][5:0]  pool_slot;
  logic [3:0][5:0]  pool_entry;
  logic [63:0]      free_map;
  logic [63:0]      pending;
  logic [2:0]       alloc_need;
  logic [3:0][1:0]  alloc_rank;
  logic [2:0]       alloc_taken;

  always_comb begin
    alloc_need = '0;
    for (int i = 0; i < 4; i++) begin
      alloc_rank[i] = alloc_need[1:0];
      alloc_need = alloc_need + 3'(alloc_valid[i]);
    end
    for (int k = 0; k < 4; k++) begin
      pool_entry[k] = pool_slot[pool_head + 3'(k)];
    end
  end

  assign alloc_ok = 4'(alloc_need) <= pool_count;
  assign alloc_taken = alloc_ok ? alloc_need : 3'd0;

  // pool refill from the free map
  logic [3:0]       pick_found;
  logic [3:0][5:0]  pick_entry;
  logic [3:0][63:0] pick_onehot;
  logic [3:0]       pick_load;
  logic [2:0]       pick_added;
  logic [2:0]       pool_tail;
  logic [63:0]      pick_taken;
  logic [63:0]      grant_map;

  find_first_four u_pick (
    .bits   (free_map),
    .found  (pick_found),
    .index  (pick_entry),
    .onehot (pick_onehot)
  );

  assign pool_tail = pool_head + pool_count[2:0];

  always_comb begin
    pick_added = '0;
    pick_taken = '0;
    grant_map = '0;
    for (int j = 0; j < 4; j++) begin
      pick_load[j] = pick_found[j] && 4'(j) < 4'd8 - pool_count;
      pick_added = pick_added + 3'(pick_load[j]);
      pick_taken = pick_taken | (pick_load[j] ? pick_onehot[j] : 64'd0);
      if (3'(j) < alloc_taken) begin
        grant_map = grant_map | decode_entry(pool_entry[j]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pool_count <= '0;
      pool_head <= '0;
    end else begin
      pool_count <= pool_count - 4'(alloc_taken) + 4'(pick_added);
      pool_head <= pool_head + alloc_taken;
    end
    for (int j = 0; j < 4; j++) begin
      if (pick_load[j]) begin
        pool_slot[pool_tail + 3'(j)] <= pick_entry[j];
      end
    end
  end

  // lane entries at P2
  logic [3:0][5:0] lane_entry;

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 4; i++) begin
      lane_entry[i] <= pool_entry[alloc_rank[i]];
    end
  end

  // rwd entries waiting for their lines, in rwd order
  logic [2:0][5:0] await_entry;
  logic [1:0]      await_count;
  logic            attach_valid;
  logic [5:0]      attach_entry;
  logic [2:0][5:0] await_next_entry;
  logic [1:0]      await_next_count;

  assign attach_valid = line_valid && await_count != 2'd0;
  assign attach_entry = await_entry[0];

  // rwd lanes join behind the entries kept, each at its rank; a decision keeps none
  always_comb begin
    logic [3:0]      push;
    logic [3:0][1:0] rank;
    logic [2:0]      pushes;
    logic [2:0]      total;
    logic [1:0]      base;
    logic [2:0][5:0] kept;
    pushes = '0;
    for (int i = 0; i < 4; i++) begin
      push[i] = alloc_valid[i] && alloc_write[i];
      rank[i] = pushes[1:0];
      pushes = pushes + 3'(push[i]);
    end
    kept = attach_valid ? {6'd0, await_entry[2:1]} : await_entry;
    base = (flit_commit || flit_drop) ? 2'd0 : await_count - 2'(attach_valid);
    for (int k = 0; k < 3; k++) begin
      await_next_entry[k] = 2'(k) < base ? kept[k] : 6'd0;
      for (int i = 0; i < 4; i++) begin
        if (push[i] && 3'(rank[i]) + 3'(base) == 3'(k)) begin
          await_next_entry[k] = pool_entry[alloc_rank[i]];
        end
      end
    end
    total = 3'(base) + (alloc_ok ? pushes : 3'd0);
    await_next_count = total > 3'd3 ? 2'd3 : total[1:0];
  end

  always_ff @(posedge core_clk) begin
    await_entry <= await_next_entry;
    if (!rst_n) begin
      await_count <= '0;
    end else begin
      await_count <= await_next_count;
    end
  end

  // lane placement at P2
  // A list's requests go straight into its head queue while that queue has room and nothing of
  // the list waits in the array; the rest are written into the array. Room is taken from the
  // registered count, so a pop in the same cycle is not counted. Lanes are placed even in the
  // cycle of a drop, which keeps the drop off this path; the list update then ignores them and
  // their entries return through the pending map. Whether a list has entries in the array, the
  // room for each lane rank and the write slot of each queue are registers of their own, loaded
  // from the next counts, so that placement only selects registered bits.
  // Placement works list by list on the decoder's one-hot lists. Comparing the lanes' lists pair by
  // pair for their ranks, from dec_hit on, missed setup at SS by 282.6 ps at the slot gates, 182.0 ps
  // at the link gates and 146.3 ps at row_next (T14 ECO).
  request_t [3:0]       lane_request;
  logic [8:0][3:0]      list_lanes;
  logic [8:0][3:0][3:0] list_rank;
  logic [8:0][3:0]      list_first;
  logic [8:0][3:0]      list_later;
  logic [8:0][3:0]      list_more;
  logic [8:0][3:0]      list_stored;
  logic [3:0]           lane_stored;

  logic [8:0][6:0]            list_count;
  logic [8:0][6:0]            list_ccount;
  logic [8:0][COUNT_BITS-1:0] queue_count;
  logic [8:0][SLOT_BITS-1:0]  queue_read;
  logic [8:0]                 array_filled;
  logic [8:0][3:0]            queue_room;
  logic [8:0][SLOT_BITS-1:0]  queue_write;

  // room for the lane of each rank behind a queue of this count
  function automatic logic [3:0] queue_room_of(input logic [COUNT_BITS-1:0] count);
    for (int k = 0; k < 4; k++) begin
      queue_room_of[k] = 3'(k) + 3'(count) < 3'(QUEUE_DEPTH);
    end
  endfunction

  // lanes of each list, with their ranks, the first lane, later lanes and the lane count
  // Counts are kept as thermometers (bit k: more than k lanes), which map to a few and-or levels
  // where a sum mapped to a chain of xors.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lane_request[i] = {dec_write[i], dec_tag[16 * i +: 16], dec_line[30 * i +: 30], dec_mode};
    end
    lane_stored = '0;
    for (int l = 0; l < 9; l++) begin
      logic [4:0] seen;
      logic [3:0] room;
      seen = 5'b00001;
      room = queue_room[l];
      for (int i = 0; i < 4; i++) begin
        logic [3:0] rank;
        list_lanes[l][i] = dec_valid[i] && dec_list[9 * i + l];
        rank = seen[3:0] & ~seen[4:1];
        list_rank[l][i] = rank;
        list_first[l][i] = list_lanes[l][i] && rank[0];
        list_stored[l][i] = list_lanes[l][i] && (array_filled[l] || !(|(rank & room)));
        lane_stored[i] = lane_stored[i] || list_stored[l][i];
        seen = seen | (list_lanes[l][i] ? seen << 1 : 5'd0);
      end
      list_more[l] = seen[4:1];
      for (int i = 0; i < 4; i++) begin
        list_later[l][i] = 1'b0;
        for (int j = i + 1; j < 4; j++) begin
          list_later[l][i] = list_later[l][i] || list_lanes[l][j];
        end
      end
    end
  end

  // entry array: request word, next pointer, write-buffer line
  request_t [63:0]  entry_request;
  logic [63:0][5:0] entry_next;
  logic [63:0][8:0] entry_wline;
  logic [63:0]      next_enable;
  logic [63:0][5:0] next_value;

  for (genvar r = 0; r < 64; r++) begin : g_row
    logic [3:0] lane_hit;
    logic       row_clk;
    logic       link_clk;
    logic       wline_clk;
    request_t   row_data;
    request_t   row_request;
    logic [5:0] row_next;
    logic [8:0] row_wline;

    // Every valid lane writes the row of its own entry, stored or direct. The entry was taken from the
    // pool for that request alone and stays its own until the request leaves, and only a stored entry's row
    // is ever read (refill), so the rows of direct lanes are written unread. The gate's enable then needs
    // only registered bits: split into direct and stored lanes, it ran from the decoder's dec_hit through
    // the list select, the lane rank and the room check, and missed setup by 320.2 ps at SS (T14 ECO).
    always_comb begin
      row_data = '0;
      for (int i = 0; i < 4; i++) begin
        lane_hit[i] = dec_valid[i] && lane_entry[i] == 6'(r);
        row_data = row_data | (lane_hit[i] ? lane_request[i] : '0);
      end
    end

    clock_gate u_row_gate (
      .clk       (core_clk),
      .enable    (|lane_hit),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    clock_gate u_link_gate (
      .clk       (core_clk),
      .enable    (next_enable[r]),
      .scan_en   (scan_en),
      .gated_clk (link_clk)
    );

    clock_gate u_wline_gate (
      .clk       (core_clk),
      .enable    (attach_valid && attach_entry == 6'(r)),
      .scan_en   (scan_en),
      .gated_clk (wline_clk)
    );

    always_ff @(posedge row_clk) begin
      row_request <= row_data;
    end

    always_ff @(posedge link_clk) begin
      row_next <= next_value[r];
    end

    always_ff @(posedge wline_clk) begin
      row_wline <= line_index;
    end

    assign entry_request[r] = row_request;
    assign entry_next[r] = row_next;
    assign entry_wline[r] = row_wline;
  end

  // array part of each list: lanes written to the array join behind its tail
  logic [8:0][5:0] array_head;
  logic [8:0][5:0] array_tail;
  logic [8:0][5:0] array_ctail;
  logic [8:0][2:0] list_add;
  logic [8:0][2:0] direct_add;
  logic [8:0][5:0] store_first;
  logic [8:0][5:0] store_last;
  logic [8:0]      store_any;

  // The first lanes of a list, up to the room in its queue, go direct, so the split needs only
  // the lane count of each list.
  always_comb begin
    for (int l = 0; l < 9; l++) begin
      logic [2:0] room;
      list_add[l] = '0;
      store_first[l] = '0;
      store_last[l] = '0;
      store_any[l] = 1'b0;
      for (int i = 0; i < 4; i++) begin
        list_add[l] = list_add[l] + 3'(list_lanes[l][i]);
      end
      room = 3'(QUEUE_DEPTH) - 3'(queue_count[l]);
      direct_add[l] = array_filled[l] ? 3'd0 : list_add[l] < room ? list_add[l] : room;
      for (int i = 3; i >= 0; i--) begin
        if (list_stored[l][i]) begin
          store_first[l] = lane_entry[i];
          store_any[l] = 1'b1;
        end
      end
      for (int i = 0; i < 4; i++) begin
        if (list_stored[l][i]) begin
          store_last[l] = lane_entry[i];
        end
      end
    end
  end

  // A list's stored lanes are those past its room, so every later lane of a list with a stored lane
  // is stored too. Links are found from the lane ranks, and only the link behind a stored lane waits
  // for the split.
  always_comb begin
    logic [8:0][5:0] tail_link;
    logic [3:0]      link_later;
    logic [3:0][5:0] link_to;
    for (int l = 0; l < 9; l++) begin
      tail_link[l] = '0;
      for (int i = 0; i < 4; i++) begin
        tail_link[l] = tail_link[l] | (list_first[l][i] ? lane_entry[i] : 6'd0);
      end
    end
    for (int i = 0; i < 4; i++) begin
      link_later[i] = 1'b0;
      link_to[i] = '0;
      for (int l = 0; l < 9; l++) begin
        logic [5:0] to;
        to = '0;
        for (int j = 3; j > i; j--) begin
          if (list_lanes[l][j]) begin
            to = lane_entry[j];
          end
        end
        link_later[i] = link_later[i] || (list_stored[l][i] && list_later[l][i]);
        link_to[i] = link_to[i] | (list_stored[l][i] ? to : 6'd0);
      end
    end
    for (int r = 0; r < 64; r++) begin
      next_enable[r] = 1'b0;
      next_value[r] = '0;
      // first lane behind the array tail
      for (int l = 0; l < 9; l++) begin
        if (array_filled[l] && list_more[l][0] && array_tail[l] == 6'(r)) begin
          next_enable[r] = 1'b1;
          next_value[r] = next_value[r] | tail_link[l];
        end
      end
      // next lane of the list behind a stored lane
      for (int i = 0; i < 4; i++) begin
        if (link_later[i] && lane_entry[i] == 6'(r)) begin
          next_enable[r] = 1'b1;
          next_value[r] = next_value[r] | link_to[i];
        end
      end
    end
  end

  // refill: each port moves the oldest stored request of one list into its head queue
  // One port scans up from a rotating start and the other scans down, so the two grants are
  // found side by side and differ whenever two lists wait. Grants are made a cycle ahead from
  // registered state, counting the grants in flight; a grant is checked again when it is
  // carried out, and a drop cancels it.
  logic [8:0]                     refill_need;
  logic [3:0]                     refill_priority;
  logic [REFILL_PORTS-1:0]        grant_valid;
  logic [REFILL_PORTS-1:0][3:0]   grant_list;
  logic [REFILL_PORTS-1:0]        grant_valid_q;
  logic [REFILL_PORTS-1:0][3:0]   grant_list_q;
  logic [8:0]                     in_flight;
  logic [REFILL_PORTS-1:0]        refill_ready;
  logic [REFILL_PORTS-1:0]        refill_valid;
  logic [REFILL_PORTS-1:0][3:0]   refill_list;
  logic [REFILL_PORTS-1:0][5:0]   refill_entry;
  request_t [REFILL_PORTS-1:0]    refill_request;
  logic [REFILL_PORTS-1:0][5:0]   refill_next;
  logic [REFILL_PORTS-1:0][8:0]   refill_wline;
  logic [8:0]                     refill_grant;

  always_comb begin
    in_flight = '0;
    for (int p = 0; p < REFILL_PORTS; p++) begin
      in_flight[grant_list_q[p]] = in_flight[grant_list_q[p]] | grant_valid_q[p];
    end
    for (int l = 0; l < 9; l++) begin
      refill_need[l] = list_count[l] - 7'(queue_count[l]) > 7'(in_flight[l])
                       && 4'(queue_count[l]) + 4'(in_flight[l]) < 4'(QUEUE_DEPTH);
    end
    grant_valid = '0;
    grant_list = '0;
    for (int k = 0; k < 9; k++) begin
      logic [3:0] up;
      logic [3:0] down;
      up = 4'(5'(refill_priority) + 5'(k) >= 5'd9 ? 5'(refill_priority) + 5'(k) - 5'd9
                                                  : 5'(refill_priority) + 5'(k));
      down = 4'(5'(refill_priority) + 5'd8 - 5'(k) >= 5'd9 ? 5'(refill_priority) + 5'd8 - 5'(k) - 5'd9
                                                         : 5'(refill_priority) + 5'd8 - 5'(k));
      if (!grant_valid[0] && refill_need[up]) begin
        grant_valid[0] = 1'b1;
        grant_list[0] = up;
      end
      if (!grant_valid[1] && refill_need[down]) begin
        grant_valid[1] = 1'b1;
        grant_list[1] = down;
      end
    end
    if (grant_list[1] == grant_list[0]) begin
      grant_valid[1] = 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    grant_list_q <= grant_list;
    if (!rst_n) begin
      grant_valid_q <= '0;
      refill_priority <= '0;
    end else begin
      grant_valid_q <= grant_valid;
      if (grant_valid[0]) begin
        refill_priority <= grant_list[0] == 4'd8 ? 4'd0 : grant_list[0] + 4'd1;
      end
    end
  end

  always_comb begin
    refill_grant = '0;
    for (int p = 0; p < REFILL_PORTS; p++) begin
      refill_list[p] = grant_list_q[p];
      refill_ready[p] = grant_valid_q[p] && array_filled[grant_list_q[p]]
                        && queue_count[grant_list_q[p]] != COUNT_BITS'(QUEUE_DEPTH);
      refill_valid[p] = refill_ready[p] && !flit_drop;
      refill_entry[p] = array_head[grant_list_q[p]];
      refill_grant[grant_list_q[p]] = refill_grant[grant_list_q[p]] | refill_valid[p];
    end
  end

  for (genvar p = 0; p < REFILL_PORTS; p++) begin : g_refill
    always_comb begin
      logic [63:0] select;
      logic [8:0]  wline;
      select = decode_entry(refill_entry[p]);
      refill_request[p] = '0;
      refill_next[p] = '0;
      wline = '0;
      for (int r = 0; r < 64; r++) begin
        refill_request[p] = refill_request[p] | (select[r] ? entry_request[r] : '0);
        refill_next[p] = refill_next[p] | (select[r] ? entry_next[r] : 6'd0);
        wline = wline | (select[r] ? entry_wline[r] : 9'd0);
      end
      refill_wline[p] = (attach_valid && attach_entry == refill_entry[p]) ? line_index : wline;
    end
  end

  // refill data stage
  // A refilled request is written into its head slot a cycle after it is read from the array, which
  // keeps the array read off the slot's input. The slot is counted at once, and dispatch waits while
  // the head slot is still being filled.
  logic [REFILL_PORTS-1:0]                fill_valid;
  logic [REFILL_PORTS-1:0][3:0]           fill_list;
  logic [REFILL_PORTS-1:0][SLOT_BITS-1:0] fill_slot;
  request_t [REFILL_PORTS-1:0]            fill_request;
  logic [REFILL_PORTS-1:0][5:0]           fill_entry;
  logic [REFILL_PORTS-1:0][8:0]           fill_wline_held;
  logic [REFILL_PORTS-1:0][8:0]           fill_wline;
  logic [8:0]                             head_filling;

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < REFILL_PORTS; p++) begin
      fill_list[p] <= refill_list[p];
      fill_slot[p] <= queue_write[refill_list[p]];
      fill_request[p] <= refill_request[p];
      fill_entry[p] <= refill_entry[p];
      fill_wline_held[p] <= refill_wline[p];
    end
    if (!rst_n) begin
      fill_valid <= '0;
    end else begin
      fill_valid <= refill_valid;
    end
  end

  // a line attached while the fill waits is folded in here
  always_comb begin
    head_filling = '0;
    for (int p = 0; p < REFILL_PORTS; p++) begin
      fill_wline[p] = (attach_valid && attach_entry == fill_entry[p]) ? line_index : fill_wline_held[p];
      if (fill_valid[p] && fill_slot[p] == queue_read[fill_list[p]]) begin
        head_filling[fill_list[p]] = 1'b1;
      end
    end
  end

  // head queues; the head of a channel feeds its dispatch register
  request_t [8:0]  head_request;
  logic [8:0][5:0] head_entry;
  logic [8:0][8:0] head_wline;

  for (genvar l = 0; l < 9; l++) begin : g_queue
    request_t [QUEUE_DEPTH-1:0]  slot_request;
    logic [QUEUE_DEPTH-1:0][5:0] slot_entry;
    logic [QUEUE_DEPTH-1:0][8:0] slot_wline;

    for (genvar j = 0; j < QUEUE_DEPTH; j++) begin : g_slot
      logic [REFILL_PORTS-1:0] fill_hit;
      logic [3:0]              rank_hit;
      logic [3:0]              lane_hit;
      logic                    refill_hit;
      logic                    lane_take;
      logic                    attach_hit;
      logic                    data_clk;
      logic                    wline_clk;
      request_t                data;
      logic [5:0]              entry;
      logic [8:0]              wline;
      request_t                held_request;
      logic [5:0]              held_entry;
      logic [8:0]              held_wline;

      // A slot being written takes no attach for the entry it held before.
      always_comb begin
        data = '0;
        entry = '0;
        wline = '0;
        for (int p = 0; p < REFILL_PORTS; p++) begin
          fill_hit[p] = fill_valid[p] && fill_list[p] == 4'(l) && fill_slot[p] == SLOT_BITS'(j);
          data = data | (fill_hit[p] ? fill_request[p] : '0);
          entry = entry | (fill_hit[p] ? fill_entry[p] : 6'd0);
          wline = wline | (fill_hit[p] ? fill_wline[p] : 9'd0);
        end
        refill_hit = |fill_hit;

        // the direct lane of each rank that would land here, from registered state only
        for (int k = 0; k < 4; k++) begin
          rank_hit[k] = !array_filled[l] && queue_room[l][k]
                        && queue_write[l] + SLOT_BITS'(k) == SLOT_BITS'(j);
        end
        for (int i = 0; i < 4; i++) begin
          lane_hit[i] = list_lanes[l][i] && |(rank_hit & list_rank[l][i]);
          data = data | (lane_hit[i] ? lane_request[i] : '0);
          entry = entry | (lane_hit[i] ? lane_entry[i] : 6'd0);
        end

        // The ranks of a list's lanes run from 0 up, so some lane lands here exactly when the list has
        // more lanes than the rank that would land here.
        lane_take = |(rank_hit & list_more[l]);
        attach_hit = attach_valid && held_entry == attach_entry && !refill_hit && !lane_take;
      end

      clock_gate u_data_gate (
        .clk       (core_clk),
        .enable    (refill_hit || lane_take),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
      );

      clock_gate u_wline_gate (
        .clk       (core_clk),
        .enable    (refill_hit || attach_hit),
        .scan_en   (scan_en),
        .gated_clk (wline_clk)
      );

      always_ff @(posedge data_clk) begin
        held_request <= data;
        held_entry <= entry;
      end

      always_ff @(posedge wline_clk) begin
        held_wline <= refill_hit ? wline : line_index;
      end

      assign slot_request[j] = held_request;
      assign slot_entry[j] = held_entry;
      assign slot_wline[j] = held_wline;
    end

    assign head_request[l] = slot_request[queue_read[l]];
    assign head_entry[l] = slot_entry[queue_read[l]];
    assign head_wline[l] = slot_wline[queue_read[l]];
  end

  // dispatch register at E3: the oldest committed request of each channel, against its credits
  logic [7:0] dispatch_go;
  logic [7:0] dispatch_write;
  logic [7:0] queue_ok;
  logic [7:0] stage_ok;

  for (genvar c = 0; c < 8; c++) begin : g_dispatch
    logic       head_ready;
    logic       credit_ok;
    logic       dispatch_clk;
    logic [8:0] wline;
    request_t   held;
    logic [8:0] held_wline;

    assign head_ready = queue_count[c] != '0 && !head_filling[c]
                        && (list_ccount[c] != 7'd0 || flit_commit);
    assign credit_ok = queue_ok[c] && (!head_request[c].write || stage_ok[c]);
    assign dispatch_go[c] = head_ready && credit_ok && chan_open[c] && chan_up[c];
    assign dispatch_write[c] = head_request[c].write;
    assign wline = (attach_valid && attach_entry == head_entry[c]) ? line_index : head_wline[c];

    clock_gate u_dispatch_gate (
      .clk       (core_clk),
      .enable    (dispatch_go[c]),
      .scan_en   (scan_en),
      .gated_clk (dispatch_clk)
    );

    always_ff @(posedge dispatch_clk) begin
      held <= head_request[c];
      held_wline <= wline;
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        req_valid[c] <= 1'b0;
      end else begin
        req_valid[c] <= dispatch_go[c];
      end
    end

    assign req_write[c] = held.write;
    assign req_tag[16 * c +: 16] = held.tag;
    assign req_addr[30 * c +: 30] = held.line;
    assign req_mode[2 * c +: 2] = held.mode;
    assign push_valid[c] = req_valid[c] && held.write;
    assign push_line[9 * c +: 9] = held_wline;
  end

  // miss port: misses, and committed requests of closed channels, one a cycle in turn
  logic [8:0] miss_ready;
  logic [3:0] miss_priority;
  logic       miss_go;
  logic [3:0] miss_list;

  always_comb begin
    for (int l = 0; l < 9; l++) begin
      miss_ready[l] = list_ccount[l] != 7'd0 && queue_count[l] != '0 && !head_filling[l]
                      && (l == 8 || !chan_open[l]);
    end
    miss_go = 1'b0;
    miss_list = '0;
    for (int k = 0; k < 9; k++) begin
      logic [3:0] l;
      l = 4'(5'(miss_priority) + 5'(k) >= 5'd9 ? 5'(miss_priority) + 5'(k) - 5'd9
                                               : 5'(miss_priority) + 5'(k));
      if (!miss_go && miss_ready[l]) begin
        miss_go = 1'b1;
        miss_list = l;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    lnk_miss_tag <= head_request[miss_list].tag;
    lnk_miss_write <= head_request[miss_list].write;
    lnk_miss_error <= miss_list != MISS_LIST;
    free_line <= head_wline[miss_list];
    if (!rst_n) begin
      lnk_miss_valid <= 1'b0;
      free_valid <= 1'b0;
      miss_priority <= '0;
    end else begin
      lnk_miss_valid <= miss_go;
      free_valid <= miss_go && head_request[miss_list].write;
      if (miss_go) begin
        miss_priority <= miss_list == MISS_LIST ? 4'd0 : miss_list + 4'd1;
      end
    end
  end

  // list and head queue update
  // Counts cover the head queue and the array part together; committed requests come first.
  logic [8:0][5:0]            array_next_head;
  logic [8:0][5:0]            array_next_tail;
  logic [8:0][5:0]            array_next_ctail;
  logic [8:0][6:0]            list_next_count;
  logic [8:0][6:0]            list_next_ccount;
  logic [8:0][COUNT_BITS-1:0] queue_next_count;
  logic [8:0][SLOT_BITS-1:0]  queue_next_read;
  logic [8:0]                 list_pop;
  logic [8:0][5:0]            array_head_next;
  logic [8:0]                 array_next_filled;
  logic [8:0][3:0]            queue_next_room;
  logic [8:0][SLOT_BITS-1:0]  queue_next_write;

  always_comb begin
    for (int l = 0; l < 9; l++) begin
      array_head_next[l] = '0;
      for (int p = 0; p < REFILL_PORTS; p++) begin
        if (refill_valid[p] && refill_list[p] == 4'(l)) begin
          array_head_next[l] = refill_next[p];
        end
      end
      list_pop[l] = miss_go && miss_list == 4'(l);
      if (l < 8) begin
        list_pop[l] = list_pop[l] || dispatch_go[l];
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 9; l++) begin
      logic [6:0]            pop;
      logic [6:0]            array_count;
      logic [6:0]            joined;
      logic [COUNT_BITS-1:0] kept;
      logic [COUNT_BITS-1:0] queue_left;
      logic [COUNT_BITS-1:0] queue_sum;
      logic                  wrapped;
      pop = 7'(list_pop[l]);
      array_count = list_count[l] - 7'(queue_count[l]);

      if (array_count > 7'(refill_grant[l])) begin
        array_next_head[l] = refill_grant[l] ? array_head_next[l] : array_head[l];
      end else begin
        array_next_head[l] = store_first[l];
      end

      joined = list_count[l] + 7'(list_add[l]) - pop;
      kept = queue_count[l] - COUNT_BITS'(list_pop[l]);
      queue_next_read[l] = queue_read[l] + SLOT_BITS'(list_pop[l]);

      array_next_ctail[l] = array_ctail[l];
      if (flit_drop) begin
        list_next_count[l] = list_ccount[l] - pop;
        list_next_ccount[l] = list_ccount[l] - pop;
        array_next_tail[l] = array_ctail[l];
        queue_next_count[l] = 7'(kept) > list_next_count[l] ? COUNT_BITS'(list_next_count[l]) : kept;
      end else begin
        list_next_count[l] = joined;
        list_next_ccount[l] = flit_commit ? joined : list_ccount[l] - pop;
        array_next_tail[l] = store_any[l] ? store_last[l] : array_tail[l];
        if (flit_commit) begin
          array_next_ctail[l] = array_next_tail[l];
        end
        queue_next_count[l] = kept + COUNT_BITS'(direct_add[l]) + COUNT_BITS'(refill_grant[l]);
      end

      // The registered flags follow the next counts. A pop takes a request from the head queue and
      // the list alike, and the queue never holds more than its depth, so the pop leaves the filled
      // flag and the write slot as they are and only selects the room flags. A pop with no committed
      // request, in a cycle with both a commit and a drop, wraps the list count and is handled apart.
      queue_left = 7'(queue_count[l]) > list_ccount[l] ? COUNT_BITS'(list_ccount[l]) : queue_count[l];
      queue_sum = queue_count[l] + COUNT_BITS'(direct_add[l]) + COUNT_BITS'(refill_grant[l]);
      wrapped = list_pop[l] && list_ccount[l] == 7'd0;
      if (flit_drop) begin
        array_next_filled[l] = list_ccount[l] > 7'(queue_count[l]) || wrapped;
        queue_next_write[l] = wrapped ? queue_write[l] : queue_read[l] + SLOT_BITS'(queue_left);
        queue_next_room[l] = !list_pop[l] ? queue_room_of(queue_left)
                           : queue_room_of((list_ccount[l] == 7'd0 ? queue_count[l] : queue_left)
                                           - COUNT_BITS'(1));
      end else begin
        array_next_filled[l] = list_count[l] + 7'(list_add[l]) != 7'(queue_sum);
        queue_next_write[l] = queue_write[l] + SLOT_BITS'(direct_add[l]) + SLOT_BITS'(refill_grant[l]);
        queue_next_room[l] = list_pop[l] ? queue_room_of(queue_sum - COUNT_BITS'(1))
                                         : queue_room_of(queue_sum);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      array_head <= '0;
      array_tail <= '0;
      array_ctail <= '0;
      list_count <= '0;
      list_ccount <= '0;
      queue_count <= '0;
      queue_read <= '0;
      array_filled <= '0;
      queue_room <= {9{queue_room_of('0)}};
      queue_write <= '0;
    end else begin
      array_head <= array_next_head;
      array_tail <= array_next_tail;
      array_ctail <= array_next_ctail;
      list_count <= list_next_count;
      list_ccount <= list_next_ccount;
      queue_count <= queue_next_count;
      queue_read <= queue_next_read;
      array_filled <= array_next_filled;
      queue_room <= queue_next_room;
      queue_write <= queue_next_write;
    end
  end

  // entries freed by dispatch, by the miss port and by a drop
  logic [63:0] release_map;

  always_comb begin
    release_map = flit_drop ? pending : 64'd0;
    for (int c = 0; c < 8; c++) begin
      if (dispatch_go[c]) begin
        release_map = release_map | decode_entry(head_entry[c]);
      end
    end
    if (miss_go) begin
      release_map = release_map | decode_entry(head_entry[miss_list]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      free_map <= '1;
      pending <= '0;
    end else begin
      free_map <= (free_map & ~pick_taken) | release_map;
      pending <= ((flit_commit || flit_drop) ? 64'd0 : pending) | grant_map;
    end
  end

  // channel open state and partition credits
  logic [7:0][3:0] up_cycles;
  logic [7:0][7:0] queue_credit;
  logic [7:0][5:0] stage_credit;
  logic [7:0]      reopen;
  logic [7:0][7:0] queue_credit_next;
  logic [7:0][5:0] stage_credit_next;

  // credit left after this cycle, from comparisons on the registered count
  function automatic logic credit_ok_next(input logic load, input logic open, input logic returned,
                                          input logic used, input logic above_zero, input logic above_one);
    if (load) begin
      return 1'b1;
    end else if (!open || returned == used) begin
      return above_zero;
    end else if (returned) begin
      return 1'b1;
    end else begin
      return above_one;
    end
  endfunction

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      reopen[c] = !chan_open[c] && chan_up[c] && up_cycles[c] == 4'd8 && !mover_busy[c];
      queue_credit_next[c] = queue_credit[c];
      stage_credit_next[c] = stage_credit[c];
      if (reopen[c]) begin
        queue_credit_next[c] = 8'd128;
        stage_credit_next[c] = 6'd32;
      end else if (chan_open[c]) begin
        queue_credit_next[c] = queue_credit[c] + 8'(req_crd[c]) - 8'(dispatch_go[c]);
        stage_credit_next[c] = stage_credit[c] + 6'(wd_crd[c]) - 6'(dispatch_go[c] && dispatch_write[c]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      chan_open <= '0;
      up_cycles <= '0;
      queue_credit <= '0;
      stage_credit <= '0;
      queue_ok <= '0;
      stage_ok <= '0;
    end else begin
      queue_credit <= queue_credit_next;
      stage_credit <= stage_credit_next;
      for (int c = 0; c < 8; c++) begin
        queue_ok[c] <= credit_ok_next(reopen[c], chan_open[c], req_crd[c], dispatch_go[c],
                                      queue_credit[c] != 8'd0, queue_credit[c] != 8'd1);
        stage_ok[c] <= credit_ok_next(reopen[c], chan_open[c], wd_crd[c], dispatch_go[c] && dispatch_write[c],
                                      stage_credit[c] != 6'd0, stage_credit[c] != 6'd1);
        if (!chan_up[c]) begin
          chan_open[c] <= 1'b0;
          up_cycles[c] <= '0;
        end else if (!chan_open[c]) begin
          chan_open[c] <= reopen[c];
          if (up_cycles[c] != 4'd8) begin
            up_cycles[c] <= up_cycles[c] + 4'd1;
          end
        end
      end
    end
  end

  // link credits and counters
  logic [7:0] drop_seen;
  logic [3:0] drop_total;
  logic [3:0] credit_total;

  always_comb begin
    drop_total = '0;
    credit_total = 4'(lnk_miss_valid);
    for (int c = 0; c < 8; c++) begin
      drop_total = drop_total + 4'(drop_seen[c]);
      credit_total = credit_total + 4'(req_valid[c]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      drop_seen <= '0;
      lnk_crd_req <= '0;
      cnt_misses <= '0;
      cnt_chan_errors <= '0;
      cnt_discards <= '0;
    end else begin
      drop_seen <= req_drop;
      lnk_crd_req <= credit_total;
      cnt_misses <= cnt_misses + 32'(lnk_miss_valid && !lnk_miss_error);
      cnt_chan_errors <= cnt_chan_errors + 32'(lnk_miss_valid && lnk_miss_error);
      cnt_discards <= cnt_discards + 32'(drop_total);
    end
  end

endmodule
