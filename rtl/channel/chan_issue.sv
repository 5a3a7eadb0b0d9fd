module chan_issue (
  input  logic         clk,
  input  logic         clear,
  input  logic         run,
  input  logic         scan_en,
  output logic         idle,
  input  logic         queue_not_empty,
  output logic         queue_pop,
  input  logic [46:0]  queue_entry,
  output logic         table_insert,
  output logic [45:0]  table_insert_entry,
  output logic         table_remove,
  output logic         table_probe_load,
  output logic [29:0]  table_probe,
  input  logic         table_match,
  input  logic         table_not_empty,
  input  logic         table_full,
  input  logic         table_high_water,
  input  logic         table_oldest_aged,
  input  logic [45:0]  table_oldest,
  input  logic         line_staged,
  output logic         stage_read,
  output logic         stage_read_half,
  output logic         stage_free,
  input  logic [255:0] stage_data,
  output logic         mc_valid,
  input  logic         mc_ready,
  output logic         mc_write,
  output logic         mc_last,
  output logic [15:0]  mc_tag,
  output logic         mc_rank,
  output logic [2:0]   mc_bg,
  output logic [1:0]   mc_bank,
  output logic [16:0]  mc_row,
  output logic [6:0]   mc_col,
  output logic [255:0] mc_wdata,
  output logic [9:0]   mc_wecc
);

  logic         fetch_pending;
  logic         head_valid;
  logic         head_free;
  logic         head_load;
  logic         head_clk;
  logic [46:0]  head_entry;
  logic [46:0]  head_next;
  logic [46:0]  ring_entry [2];
  logic [46:0]  ring_head;
  logic [1:0]   ring_fill;
  logic [1:0]   ring_front;
  logic [1:0]   ring_count;
  logic         ring_push;
  logic         ring_pop;
  logic         head_read;
  logic         head_write;
  logic         head_take;
  logic         write_wanted;
  logic         issue_ready;
  logic         second_half;
  logic         write_start;
  logic         write_finish;
  logic         read_issue;
  logic         issue;
  logic         issued_valid;
  logic         issued_read_clk;
  logic         issued_write_clk;
  logic         issued_write;
  logic         issued_last;
  logic [45:0]  issued_read_entry;
  logic [45:0]  issued_write_entry;
  logic [45:0]  issued_entry;
  logic         issued_move;
  logic         encode_valid;
  logic         encode_clk;
  logic         encode_data_clk;
  logic         encode_write;
  logic         encode_last;
  logic [45:0]  encode_entry;
  logic [255:0] encode_data;
  logic [9:0]   encode_ecc;
  logic         encode_move;
  logic [311:0] slice_in;
  logic         main_free;
  logic         main_load;
  logic         main_clk;
  logic [311:0] main_payload;
  logic         skid_valid;
  logic         skid_load;
  logic         skid_clk;
  logic         skid_write;
  logic         skid_last;
  logic [311:0] skid_payload;

  // The pop looks at registered state only, so the head register and a ring of two behind it
  // are needed to hold one pop a cycle with a queue read in flight. Taking the head then
  // steers clock enables and pointers only, and never a data mux.
  assign queue_pop = run && queue_not_empty && ({1'b0, head_valid} + ring_count + {1'b0, fetch_pending}) != 2'd3;

  assign head_free = !head_valid || head_take;
  assign head_load = head_free && (ring_count != 2'd0 || fetch_pending);
  assign ring_pop = head_load && ring_count != 2'd0;
  assign ring_push = fetch_pending && !(head_load && ring_count == 2'd0);
  assign ring_head = ring_front[0] ? ring_entry[0] : ring_entry[1];
  assign head_next = ring_count != 2'd0 ? ring_head : queue_entry;

  always_ff @(posedge clk) begin
    if (clear) begin
      fetch_pending <= 1'b0;
      head_valid <= 1'b0;
      ring_count <= '0;
      ring_fill <= 2'b01;
      ring_front <= 2'b01;
    end else begin
      fetch_pending <= queue_pop;
      head_valid <= head_load || (head_valid && !head_take);
      ring_count <= ring_count + {1'b0, ring_push} - {1'b0, ring_pop};
      if (ring_push) begin
        ring_fill <= {ring_fill[0], ring_fill[1]};
      end
      if (ring_pop) begin
        ring_front <= {ring_front[0], ring_front[1]};
      end
    end
  end

  clock_gate head_gate (
    .clk(clk),
    .enable(head_load),
    .scan_en(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_entry <= head_next;
  end

  for (genvar i = 0; i < 2; i++) begin : gen_ring
    logic        ring_clk;
    logic [46:0] ring_slot;

    clock_gate ring_gate (
      .clk(clk),
      .enable(ring_push && ring_fill[i]),
      .scan_en(scan_en),
      .gated_clk(ring_clk)
    );

    always_ff @(posedge ring_clk) begin
      ring_slot <= queue_entry;
    end

    assign ring_entry[i] = ring_slot;
  end

  // read and write arbitration
  assign head_read = head_valid && !head_entry[46];
  assign head_write = head_valid && head_entry[46];
  assign table_probe_load = head_load;
  assign table_probe = head_next[29:0];
  assign table_insert_entry = head_entry[45:0];

  assign write_wanted = table_match || table_high_water || !head_read || table_oldest_aged;
  assign write_start = run && issue_ready && !second_half && table_not_empty && line_staged && write_wanted;
  assign write_finish = issue_ready && second_half;
  assign read_issue = run && issue_ready && !second_half && head_read && !table_match && !write_start;
  assign table_insert = run && head_write && !table_full;
  assign table_remove = write_finish;
  assign head_take = read_issue || table_insert;
  assign stage_read = issue_ready && (second_half || (run && table_not_empty && line_staged));
  assign stage_read_half = second_half;
  assign issue = write_start || write_finish || read_issue;

  always_ff @(posedge clk) begin
    if (clear) begin
      second_half <= 1'b0;
    end else if (write_start) begin
      second_half <= 1'b1;
    end else if (write_finish) begin
      second_half <= 1'b0;
    end
  end

  // issue register, staging data appears on the macro outputs
  assign encode_move = encode_valid && !skid_valid;
  assign issued_move = issued_valid && (!encode_valid || encode_move);
  assign issue_ready = !issued_valid || issued_move;

  always_ff @(posedge clk) begin
    if (clear) begin
      issued_valid <= 1'b0;
    end else if (issue) begin
      issued_valid <= 1'b1;
    end else if (issued_move) begin
      issued_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      issued_write <= !read_issue;
      issued_last <= !write_start;
    end
  end

  // The staging read and both payload captures are speculative and selected one stage later,
  // so the match result drives only a few flops in the cycle it is formed.
  clock_gate issued_read_gate (
    .clk(clk),
    .enable(issue_ready && head_read),
    .scan_en(scan_en),
    .gated_clk(issued_read_clk)
  );

  always_ff @(posedge issued_read_clk) begin
    issued_read_entry <= head_entry[45:0];
  end

  clock_gate issued_write_gate (
    .clk(clk),
    .enable(issue_ready && table_not_empty),
    .scan_en(scan_en),
    .gated_clk(issued_write_clk)
  );

  always_ff @(posedge issued_write_clk) begin
    issued_write_entry <= table_oldest;
  end

  assign issued_entry = issued_write ? issued_write_entry : issued_read_entry;

  // encode register, check bits are formed from registered data
  always_ff @(posedge clk) begin
    if (clear) begin
      encode_valid <= 1'b0;
    end else if (issued_move) begin
      encode_valid <= 1'b1;
    end else if (encode_move) begin
      encode_valid <= 1'b0;
    end
  end

  clock_gate encode_gate (
    .clk(clk),
    .enable(issued_move),
    .scan_en(scan_en),
    .gated_clk(encode_clk)
  );

  always_ff @(posedge encode_clk) begin
    encode_write <= issued_write;
    encode_last <= issued_last;
    encode_entry <= issued_entry;
  end

  clock_gate encode_data_gate (
    .clk(clk),
    .enable(issued_move && issued_write),
    .scan_en(scan_en),
    .gated_clk(encode_data_clk)
  );

  always_ff @(posedge encode_data_clk) begin
    encode_data <= stage_data;
  end

  secded_encode ecc (
    .data(encode_data),
    .check(encode_ecc)
  );

  // two-entry output slice; a write's staging line is freed as its second half enters it
  assign stage_free = encode_move && encode_write && encode_last;

  assign slice_in = {encode_entry, encode_ecc, encode_data};
  assign main_free = !mc_valid || mc_ready;
  assign main_load = main_free && (skid_valid || encode_valid);
  assign skid_load = !main_free && encode_move;

  always_ff @(posedge clk) begin
    if (clear) begin
      mc_valid <= 1'b0;
      mc_write <= 1'b0;
      mc_last <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (main_free) begin
        mc_valid <= skid_valid || encode_valid;
        skid_valid <= 1'b0;
      end else if (encode_move) begin
        skid_valid <= 1'b1;
      end
      if (main_load) begin
        mc_write <= skid_valid ? skid_write : encode_write;
        mc_last <= skid_valid ? skid_last : encode_last;
      end
    end
  end

  clock_gate main_gate (
    .clk(clk),
    .enable(main_load),
    .scan_en(scan_en),
    .gated_clk(main_clk)
  );

  always_ff @(posedge main_clk) begin
    main_payload <= skid_valid ? skid_payload : slice_in;
  end

  clock_gate skid_gate (
    .clk(clk),
    .enable(skid_load),
    .scan_en(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_write <= encode_write;
    skid_last <= encode_last;
    skid_payload <= slice_in;
  end

  assign {mc_tag, mc_rank, mc_bg, mc_bank, mc_row, mc_col, mc_wecc, mc_wdata} = main_payload;

  assign idle = !second_half && !issued_valid && !encode_valid && !mc_valid && !skid_valid;

endmodule
