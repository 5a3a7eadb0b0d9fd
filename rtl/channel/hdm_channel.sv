module hdm_channel #(
  parameter int MATCH_DEPTH = 32
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         req_valid,
  input  logic         req_write,
  input  logic [15:0]  req_tag,
  input  logic [29:0]  req_addr,
  input  logic [1:0]   req_mode,
  output logic         req_crd,
  output logic         req_drop,
  input  logic         wd_valid,
  input  logic [511:0] wd_data,
  output logic         wd_crd,
  output logic         chan_up,
  input  logic         ch_clk,
  input  logic         ch_rst_n,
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
  output logic [9:0]   mc_wecc,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   scan_out
);

  localparam int WRITE_AGE_LIMIT = 64;

  logic         channel_clk;
  logic         core_reset_n;
  logic         core_clear;
  logic         channel_run;
  logic         channel_clear;
  logic         pointer_clear;
  logic         channel_idle;
  logic         queue_push;
  logic [46:0]  queue_entry;
  logic         queue_pop;
  logic         queue_not_empty;
  logic [46:0]  queue_head;
  logic         stage_write;
  logic         stage_half;
  logic [255:0] stage_write_data;
  logic         line_staged;
  logic         stage_read;
  logic         stage_read_half;
  logic         stage_free;
  logic [255:0] stage_read_data;
  logic         table_insert;
  logic [45:0]  table_insert_entry;
  logic         table_remove;
  logic         table_probe_load;
  logic [29:0]  table_probe;
  logic         table_match;
  logic         table_not_empty;
  logic         table_full;
  logic         table_high_water;
  logic         table_oldest_aged;
  logic [45:0]  table_oldest;

  // chains are stitched after the floorplan
  assign scan_out = 2'b00;

  clock_mux channel_clock_mux (
    .clk0(ch_clk),
    .clk1(scan_clk),
    .sel(scan_mode),
    .clk_out(channel_clk)
  );

  chan_reset handshake (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .core_reset_n(core_reset_n),
    .chan_up(chan_up),
    .core_clear(core_clear),
    .ch_clk(channel_clk),
    .ch_rst_n(ch_rst_n),
    .channel_idle(channel_idle),
    .channel_run(channel_run),
    .channel_clear(channel_clear),
    .pointer_clear(pointer_clear)
  );

  chan_ingress ingress (
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .chan_up(chan_up),
    .core_clear(core_clear),
    .scan_en(scan_en),
    .req_valid(req_valid),
    .req_write(req_write),
    .req_tag(req_tag),
    .req_addr(req_addr),
    .req_mode(req_mode),
    .req_drop(req_drop),
    .wd_valid(wd_valid),
    .wd_data(wd_data),
    .queue_push(queue_push),
    .queue_entry(queue_entry),
    .stage_write(stage_write),
    .stage_half(stage_half),
    .stage_data(stage_write_data)
  );

  req_queue request_queue (
    .core_clk(core_clk),
    .core_clear(core_clear),
    .push(queue_push),
    .push_entry(queue_entry),
    .credit_enable(chan_up),
    .credit(req_crd),
    .ch_clk(channel_clk),
    .ch_clear(pointer_clear),
    .pop(queue_pop),
    .not_empty(queue_not_empty),
    .pop_entry(queue_head)
  );

  wstage_queue staging (
    .core_clk(core_clk),
    .core_clear(core_clear),
    .write(stage_write),
    .write_half(stage_half),
    .write_data(stage_write_data),
    .credit_enable(chan_up),
    .credit(wd_crd),
    .ch_clk(channel_clk),
    .ch_clear(pointer_clear),
    .line_staged(line_staged),
    .read(stage_read),
    .read_half(stage_read_half),
    .free(stage_free),
    .read_data(stage_read_data)
  );

  match_table #(
    .DEPTH(MATCH_DEPTH),
    .AGE_LIMIT(WRITE_AGE_LIMIT)
  ) pending_writes (
    .clk(channel_clk),
    .clear(channel_clear),
    .scan_en(scan_en),
    .insert(table_insert),
    .insert_entry(table_insert_entry),
    .remove(table_remove),
    .probe_load(table_probe_load),
    .probe_line(table_probe),
    .match(table_match),
    .not_empty(table_not_empty),
    .full(table_full),
    .high_water(table_high_water),
    .oldest_aged(table_oldest_aged),
    .oldest_entry(table_oldest)
  );

  chan_issue issue_unit (
    .clk(channel_clk),
    .clear(channel_clear),
    .run(channel_run),
    .scan_en(scan_en),
    .idle(channel_idle),
    .queue_not_empty(queue_not_empty),
    .queue_pop(queue_pop),
    .queue_entry(queue_head),
    .table_insert(table_insert),
    .table_insert_entry(table_insert_entry),
    .table_remove(table_remove),
    .table_probe_load(table_probe_load),
    .table_probe(table_probe),
    .table_match(table_match),
    .table_not_empty(table_not_empty),
    .table_full(table_full),
    .table_high_water(table_high_water),
    .table_oldest_aged(table_oldest_aged),
    .table_oldest(table_oldest),
    .line_staged(line_staged),
    .stage_read(stage_read),
    .stage_read_half(stage_read_half),
    .stage_free(stage_free),
    .stage_data(stage_read_data),
    .mc_valid(mc_valid),
    .mc_ready(mc_ready),
    .mc_write(mc_write),
    .mc_last(mc_last),
    .mc_tag(mc_tag),
    .mc_rank(mc_rank),
    .mc_bg(mc_bg),
    .mc_bank(mc_bank),
    .mc_row(mc_row),
    .mc_col(mc_col),
    .mc_wdata(mc_wdata),
    .mc_wecc(mc_wecc)
  );

endmodule
