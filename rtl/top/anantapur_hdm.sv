module anantapur_hdm (
  input  logic           core_clk,
  input  logic           cfg_clk,
  input  logic           scan_clk,
  input  logic           ch_clk0,
  input  logic           ch_clk1,
  input  logic           ch_clk2,
  input  logic           ch_clk3,
  input  logic           ch_clk4,
  input  logic           ch_clk5,
  input  logic           ch_clk6,
  input  logic           ch_clk7,
  input  logic           core_rst_n,
  input  logic           cfg_rst_n,
  input  logic           ch_rst_n0,
  input  logic           ch_rst_n1,
  input  logic           ch_rst_n2,
  input  logic           ch_rst_n3,
  input  logic           ch_rst_n4,
  input  logic           ch_rst_n5,
  input  logic           ch_rst_n6,
  input  logic           ch_rst_n7,
  input  logic           scan_mode,
  input  logic           scan_en,

  // chains 16 to 18 belong to the top and are stitched after the floorplan
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [18:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [18:0]    scan_out,

  output logic           lnk_flit_ready,
  input  logic           lnk_flit_valid,
  input  logic           lnk_flit_sof,
  input  logic [511:0]   lnk_flit_data,
  input  logic [15:0]    lnk_flit_hdr,
  input  logic [31:0]    lnk_flit_crc,
  output logic [3:0]     lnk_crd_req,
  output logic [1:0]     lnk_crd_data,
  output logic           lnk_replay_req,
  output logic [7:0]     lnk_replay_seq,
  output logic           lnk_miss_valid,
  output logic [15:0]    lnk_miss_tag,
  output logic           lnk_miss_write,
  output logic           lnk_miss_error,

  input  logic           s_axil_awvalid,
  output logic           s_axil_awready,
  input  logic [11:0]    s_axil_awaddr,
  input  logic           s_axil_wvalid,
  output logic           s_axil_wready,
  input  logic [31:0]    s_axil_wdata,
  input  logic [3:0]     s_axil_wstrb,
  output logic           s_axil_bvalid,
  input  logic           s_axil_bready,
  output logic [1:0]     s_axil_bresp,
  input  logic           s_axil_arvalid,
  output logic           s_axil_arready,
  input  logic [11:0]    s_axil_araddr,
  output logic           s_axil_rvalid,
  input  logic           s_axil_rready,
  output logic [31:0]    s_axil_rdata,
  output logic [1:0]     s_axil_rresp,

  output logic           mc0_valid,
  input  logic           mc0_ready,
  output logic           mc0_write,
  output logic           mc0_last,
  output logic [15:0]    mc0_tag,
  output logic           mc0_rank,
  output logic [2:0]     mc0_bg,
  output logic [1:0]     mc0_bank,
  output logic [16:0]    mc0_row,
  output logic [6:0]     mc0_col,
  output logic [255:0]   mc0_wdata,
  output logic [9:0]     mc0_wecc,

  output logic           mc1_valid,
  input  logic           mc1_ready,
  output logic           mc1_write,
  output logic           mc1_last,
  output logic [15:0]    mc1_tag,
  output logic           mc1_rank,
  output logic [2:0]     mc1_bg,
  output logic [1:0]     mc1_bank,
  output logic [16:0]    mc1_row,
  output logic [6:0]     mc1_col,
  output logic [255:0]   mc1_wdata,
  output logic [9:0]     mc1_wecc,

  output logic           mc2_valid,
  input  logic           mc2_ready,
  output logic           mc2_write,
  output logic           mc2_last,
  output logic [15:0]    mc2_tag,
  output logic           mc2_rank,
  output logic [2:0]     mc2_bg,
  output logic [1:0]     mc2_bank,
  output logic [16:0]    mc2_row,
  output logic [6:0]     mc2_col,
  output logic [255:0]   mc2_wdata,
  output logic [9:0]     mc2_wecc,

  output logic           mc3_valid,
  input  logic           mc3_ready,
  output logic           mc3_write,
  output logic           mc3_last,
  output logic [15:0]    mc3_tag,
  output logic           mc3_rank,
  output logic [2:0]     mc3_bg,
  output logic [1:0]     mc3_bank,
  output logic [16:0]    mc3_row,
  output logic [6:0]     mc3_col,
  output logic [255:0]   mc3_wdata,
  output logic [9:0]     mc3_wecc,

  output logic           mc4_valid,
  input  logic           mc4_ready,
  output logic           mc4_write,
  output logic           mc4_last,
  output logic [15:0]    mc4_tag,
  output logic           mc4_rank,
  output logic [2:0]     mc4_bg,
  output logic [1:0]     mc4_bank,
  output logic [16:0]    mc4_row,
  output logic [6:0]     mc4_col,
  output logic [255:0]   mc4_wdata,
  output logic [9:0]     mc4_wecc,

  output logic           mc5_valid,
  input  logic           mc5_ready,
  output logic           mc5_write,
  output logic           mc5_last,
  output logic [15:0]    mc5_tag,
  output logic           mc5_rank,
  output logic [2:0]     mc5_bg,
  output logic [1:0]     mc5_bank,
  output logic [16:0]    mc5_row,
  output logic [6:0]     mc5_col,
  output logic [255:0]   mc5_wdata,
  output logic [9:0]     mc5_wecc,

  output logic           mc6_valid,
  input  logic           mc6_ready,
  output logic           mc6_write,
  output logic           mc6_last,
  output logic [15:0]    mc6_tag,
  output logic           mc6_rank,
  output logic [2:0]     mc6_bg,
  output logic [1:0]     mc6_bank,
  output logic [16:0]    mc6_row,
  output logic [6:0]     mc6_col,
  output logic [255:0]   mc6_wdata,
  output logic [9:0]     mc6_wecc,

  output logic           mc7_valid,
  input  logic           mc7_ready,
  output logic           mc7_write,
  output logic           mc7_last,
  output logic [15:0]    mc7_tag,
  output logic           mc7_rank,
  output logic [2:0]     mc7_bg,
  output logic [1:0]     mc7_bank,
  output logic [16:0]    mc7_row,
  output logic [6:0]     mc7_col,
  output logic [255:0]   mc7_wdata,
  output logic [9:0]     mc7_wecc
);

  // clock roots: scan_clk replaces the functional clocks in shift mode
  // Each partition takes core_clock on both its core_clk and its scan_clk pins. In shift mode both carry
  // scan_clk from one branch of the tree, so the partition's core and channel sides are clocked together, as
  // its own shift timing assumes; in functional mode the partition's own mux passes ch_clk instead.
  logic core_clock;
  logic cfg_clock;

  clock_mux u_core_clock_mux (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .sel     (scan_mode),
    .clk_out (core_clock)
  );

  clock_mux u_cfg_clock_mux (
    .clk0    (cfg_clk),
    .clk1    (scan_clk),
    .sel     (scan_mode),
    .clk_out (cfg_clock)
  );

  // reset registers
  logic core_reset_n;
  logic cfg_reset_n;

  always_ff @(posedge core_clock) begin
    core_reset_n <= core_rst_n;
  end

  always_ff @(posedge cfg_clock) begin
    cfg_reset_n <= cfg_rst_n;
  end

  assign scan_out[18:16] = '0;

  // flit input, unpack and decode
  logic         beat_valid;
  logic         beat_start;
  logic         beat_last;
  logic         beat_is_data;
  logic [3:0]   beat_flit_kind;
  logic         beat_failed;
  logic [511:0] beat_data;
  logic         parse_error;
  logic [3:0]   alloc_valid;
  logic [3:0]   alloc_write;
  logic         alloc_ok;
  logic         alloc_data_valid;
  logic [511:0] alloc_data;
  logic         line_ok;
  logic         flit_commit;
  logic         flit_drop;
  logic [3:0]   dec_valid;
  logic [3:0]   dec_write;
  logic [35:0]  dec_list;
  logic [63:0]  dec_tag;
  logic [119:0] dec_line;
  logic [1:0]   dec_mode;

  // configuration
  logic [7:0]   dec_committed;
  logic [191:0] dec_base;
  logic [199:0] dec_limit;
  logic [23:0]  dec_iw;
  logic [23:0]  dec_ig;
  logic [87:0]  dec_dpa_base;
  logic [1:0]   decomp_mode;
  logic [15:0]  replay_timeout;
  logic         replay_wait;
  logic [31:0]  cnt_committed;
  logic [31:0]  cnt_dropped;
  logic [31:0]  cnt_replays;
  logic [31:0]  cnt_misses;
  logic [31:0]  cnt_chan_errors;
  logic [31:0]  cnt_discards;

  // request buffer, write buffer and partitions
  logic         line_valid;
  logic [8:0]   line_index;
  logic [7:0]   push_valid;
  logic [71:0]  push_line;
  logic [7:0]   chan_open;
  logic [7:0]   mover_busy;
  logic         free_valid;
  logic [8:0]   free_line;
  logic [7:0]   req_valid;
  logic [7:0]   req_write;
  logic [127:0] req_tag;
  logic [239:0] req_addr;
  logic [15:0]  req_mode;
  logic [7:0]   req_crd;
  logic [7:0]   req_drop;
  logic [7:0]   wd_valid;
  logic [511:0] wd_data;
  logic [7:0]   wd_crd;
  logic [7:0]   chan_up;

  flit_rx u_flit_rx (
    .core_clk         (core_clock),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .lnk_flit_ready   (lnk_flit_ready),
    .lnk_flit_valid   (lnk_flit_valid),
    .lnk_flit_sof     (lnk_flit_sof),
    .lnk_flit_data    (lnk_flit_data),
    .lnk_flit_hdr     (lnk_flit_hdr),
    .lnk_flit_crc     (lnk_flit_crc),
    .lnk_replay_req   (lnk_replay_req),
    .lnk_replay_seq   (lnk_replay_seq),
    .beat_valid       (beat_valid),
    .beat_start       (beat_start),
    .beat_last        (beat_last),
    .beat_is_data     (beat_is_data),
    .beat_flit_kind   (beat_flit_kind),
    .beat_failed      (beat_failed),
    .beat_data        (beat_data),
    .parse_error      (parse_error),
    .alloc_valid      (alloc_valid),
    .alloc_data_valid (alloc_data_valid),
    .alloc_ok         (alloc_ok),
    .line_ok          (line_ok),
    .flit_commit      (flit_commit),
    .flit_drop        (flit_drop),
    .replay_timeout   (replay_timeout),
    .replay_wait      (replay_wait),
    .cnt_committed    (cnt_committed),
    .cnt_dropped      (cnt_dropped),
    .cnt_replays      (cnt_replays)
  );

  slot_unpack u_slot_unpack (
    .core_clk         (core_clock),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_start       (beat_start),
    .beat_last        (beat_last),
    .beat_is_data     (beat_is_data),
    .beat_flit_kind   (beat_flit_kind),
    .beat_failed      (beat_failed),
    .beat_data        (beat_data),
    .alloc_valid      (alloc_valid),
    .alloc_write      (alloc_write),
    .alloc_data_valid (alloc_data_valid),
    .alloc_data       (alloc_data),
    .parse_error      (parse_error)
  );

  hdm_decode u_hdm_decode (
    .core_clk      (core_clock),
    .rst_n         (core_reset_n),
    .beat_data     (beat_data),
    .alloc_valid   (alloc_valid),
    .alloc_write   (alloc_write),
    .alloc_ok      (alloc_ok),
    .dec_committed (dec_committed),
    .dec_base      (dec_base),
    .dec_limit     (dec_limit),
    .dec_iw        (dec_iw),
    .dec_ig        (dec_ig),
    .dec_dpa_base  (dec_dpa_base),
    .decomp_mode   (decomp_mode),
    .dec_valid     (dec_valid),
    .dec_write     (dec_write),
    .dec_list      (dec_list),
    .dec_tag       (dec_tag),
    .dec_line      (dec_line),
    .dec_mode      (dec_mode)
  );

  cfg_regs u_cfg_regs (
    .cfg_clk         (cfg_clock),
    .cfg_rst_n       (cfg_reset_n),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .cnt_committed   (cnt_committed),
    .cnt_dropped     (cnt_dropped),
    .cnt_replays     (cnt_replays),
    .cnt_misses      (cnt_misses),
    .cnt_chan_errors (cnt_chan_errors),
    .cnt_discards    (cnt_discards),
    .chan_up         (chan_up),
    .replay_wait     (replay_wait),
    .dec_committed   (dec_committed),
    .dec_base        (dec_base),
    .dec_limit       (dec_limit),
    .dec_iw          (dec_iw),
    .dec_ig          (dec_ig),
    .dec_dpa_base    (dec_dpa_base),
    .decomp_mode     (decomp_mode),
    .replay_timeout  (replay_timeout)
  );

  req_buffer u_req_buffer (
    .core_clk        (core_clock),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .alloc_valid     (alloc_valid),
    .alloc_write     (alloc_write),
    .alloc_ok        (alloc_ok),
    .dec_valid       (dec_valid),
    .dec_write       (dec_write),
    .dec_list        (dec_list),
    .dec_tag         (dec_tag),
    .dec_line        (dec_line),
    .dec_mode        (dec_mode),
    .line_valid      (line_valid),
    .line_index      (line_index),
    .flit_commit     (flit_commit),
    .flit_drop       (flit_drop),
    .chan_up_in      (chan_up),
    .req_crd_in      (req_crd),
    .wd_crd_in       (wd_crd),
    .req_drop        (req_drop),
    .req_valid       (req_valid),
    .req_write       (req_write),
    .req_tag         (req_tag),
    .req_addr        (req_addr),
    .req_mode        (req_mode),
    .push_valid      (push_valid),
    .push_line       (push_line),
    .chan_open       (chan_open),
    .mover_busy      (mover_busy),
    .free_valid      (free_valid),
    .free_line       (free_line),
    .lnk_crd_req     (lnk_crd_req),
    .lnk_miss_valid  (lnk_miss_valid),
    .lnk_miss_tag    (lnk_miss_tag),
    .lnk_miss_write  (lnk_miss_write),
    .lnk_miss_error  (lnk_miss_error),
    .cnt_misses      (cnt_misses),
    .cnt_chan_errors (cnt_chan_errors),
    .cnt_discards    (cnt_discards)
  );

  wbuf u_wbuf (
    .core_clk         (core_clock),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .alloc_data_valid (alloc_data_valid),
    .alloc_data       (alloc_data),
    .line_ok          (line_ok),
    .line_valid       (line_valid),
    .line_index       (line_index),
    .flit_commit      (flit_commit),
    .flit_drop        (flit_drop),
    .push_valid       (push_valid),
    .push_line        (push_line),
    .chan_open        (chan_open),
    .mover_busy       (mover_busy),
    .free_valid       (free_valid),
    .free_line        (free_line),
    .wd_data          (wd_data),
    .wd_valid         (wd_valid),
    .lnk_crd_data     (lnk_crd_data)
  );

  // partitions: 0 to 3 north, 4 to 7 south
  hdm_channel u_chan0 (
    .core_clk   (core_clock),
    .core_rst_n (core_reset_n),
    .req_valid  (req_valid[0]),
    .req_write  (req_write[0]),
    .req_tag    (req_tag[15:0]),
    .req_addr   (req_addr[29:0]),
    .req_mode   (req_mode[1:0]),
    .req_crd    (req_crd[0]),
    .req_drop   (req_drop[0]),
    .wd_valid   (wd_valid[0]),
    .wd_data    (wd_data),
    .wd_crd     (wd_crd[0]),
    .chan_up    (chan_up[0]),
    .ch_clk     (ch_clk0),
    .ch_rst_n   (ch_rst_n0),
    .mc_valid   (mc0_valid),
    .mc_ready   (mc0_ready),
    .mc_write   (mc0_write),
    .mc_last    (mc0_last),
    .mc_tag     (mc0_tag),
    .mc_rank    (mc0_rank),
    .mc_bg      (mc0_bg),
    .mc_bank    (mc0_bank),
    .mc_row     (mc0_row),
    .mc_col     (mc0_col),
    .mc_wdata   (mc0_wdata),
    .mc_wecc    (mc0_wecc),
    .scan_clk   (core_clock),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0])
  );

  hdm_channel u_chan1 (
    .core_clk   (core_clock),
    .core_rst_n (core_reset_n),
    .req_valid  (req_valid[1]),
    .req_write  (req_write[1]),
    .req_tag    (req_tag[31:16]),
    .req_addr   (req_addr[59:30]),
    .req_mode   (req_mode[3:2]),
    .req_crd    (req_crd[1]),
    .req_drop   (req_drop[1]),
    .wd_valid   (wd_valid[1]),
    .wd_data    (wd_data),
    .wd_crd     (wd_crd[1]),
    .chan_up    (chan_up[1]),
    .ch_clk     (ch_clk1),
    .ch_rst_n   (ch_rst_n1),
    .mc_valid   (mc1_valid),
    .mc_ready   (mc1_ready),
    .mc_write   (mc1_write),
    .mc_last    (mc1_last),
    .mc_tag     (mc1_tag),
    .mc_rank    (mc1_rank),
    .mc_bg      (mc1_bg),
    .mc_bank    (mc1_bank),
    .mc_row     (mc1_row),
    .mc_col     (mc1_col),
    .mc_wdata   (mc1_wdata),
    .mc_wecc    (mc1_wecc),
    .scan_clk   (core_clock),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2])
  );

  hdm_channel u_chan2 (
    .core_clk   (core_clock),
    .core_rst_n (core_reset_n),
    .req_valid  (req_valid[2]),
    .req_write  (req_write[2]),
    .req_tag    (req_tag[47:32]),
    .req_addr   (req_addr[89:60]),
    .req_mode   (req_mode[5:4]),
    .req_crd    (req_crd[2]),
    .req_drop   (req_drop[2]),
    .wd_valid   (wd_valid[2]),
    .wd_data    (wd_data),
    .wd_crd     (wd_crd[2]),
    .chan_up    (chan_up[2]),
    .ch_clk     (ch_clk2),
    .ch_rst_n   (ch_rst_n2),
    .mc_valid   (mc2_valid),
    .mc_ready   (mc2_ready),
    .mc_write   (mc2_write),
    .mc_last    (mc2_last),
    .mc_tag     (mc2_tag),
    .mc_rank    (mc2_rank),
    .mc_bg      (mc2_bg),
    .mc_bank    (mc2_bank),
    .mc_row     (mc2_row),
    .mc_col     (mc2_col),
    .mc_wdata   (mc2_wdata),
    .mc_wecc    (mc2_wecc),
    .scan_clk   (core_clock),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4])
  );

  hdm_channel u_chan3 (
    .core_clk   (core_clock),
    .core_rst_n (core_reset_n),
    .req_valid  (req_valid[3]),
    .req_write  (req_write[3]),
    .req_tag    (req_tag[63:48]),
    .req_addr   (req_addr[119:90]),
    .req_mode   (req_mode[7:6]),
    .req_crd    (req_crd[3]),
    .req_drop   (req_drop[3]),
    .wd_valid   (wd_valid[3]),
    .wd_data    (wd_data),
    .wd_crd     (wd_crd[3]),
    .chan_up    (chan_up[3]),
    .ch_clk     (ch_clk3),
    .ch_rst_n   (ch_rst_n3),
    .mc_valid   (mc3_valid),
    .mc_ready   (mc3_ready),
    .mc_write   (mc3_write),
    .mc_last    (mc3_last),
    .mc_tag     (mc3_tag),
    .mc_rank    (mc3_rank),
    .mc_bg      (mc3_bg),
    .mc_bank    (mc3_bank),
    .mc_row     (mc3_row),
    .mc_col     (mc3_col),
    .mc_wdata   (mc3_wdata),
    .mc_wecc    (mc3_wecc),
    .scan_clk   (core_clock),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6])
  );

  hdm_channel u_chan4 (
    .core_clk   (core_clock),
    .core_rst_n (core_reset_n),
    .req_valid  (req_valid[4]),
    .req_write  (req_write[4]),
    .req_tag    (req_tag[79:64]),
    .req_addr   (req_addr[149:120]),
    .req_mode   (req_mode[9:8]),
    .req_crd    (req_crd[4]),
    .req_drop   (req_drop[4]),
    .wd_valid   (wd_valid[4]),
    .wd_data    (wd_data),
    .wd_crd     (wd_crd[4]),
    .chan_up    (chan_up[4]),
    .ch_clk     (ch_clk4),
    .ch_rst_n   (ch_rst_n4),
    .mc_valid   (mc4_valid),
    .mc_ready   (mc4_ready),
    .mc_write   (mc4_write),
    .mc_last    (mc4_last),
    .mc_tag     (mc4_tag),
    .mc_rank    (mc4_rank),
    .mc_bg      (mc4_bg),
    .mc_bank    (mc4_bank),
    .mc_row     (mc4_row),
    .mc_col     (mc4_col),
    .mc_wdata   (mc4_wdata),
    .mc_wecc    (mc4_wecc),
    .scan_clk   (core_clock),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[9:8]),
    .scan_out   (scan_out[9:8])
  );

  hdm_channel u_chan5 (
    .core_clk   (core_clock),
    .core_rst_n (core_reset_n),
    .req_valid  (req_valid[5]),
    .req_write  (req_write[5]),
    .req_tag    (req_tag[95:80]),
    .req_addr   (req_addr[179:150]),
    .req_mode   (req_mode[11:10]),
    .req_crd    (req_crd[5]),
    .req_drop   (req_drop[5]),
    .wd_valid   (wd_valid[5]),
    .wd_data    (wd_data),
    .wd_crd     (wd_crd[5]),
    .chan_up    (chan_up[5]),
    .ch_clk     (ch_clk5),
    .ch_rst_n   (ch_rst_n5),
    .mc_valid   (mc5_valid),
    .mc_ready   (mc5_ready),
    .mc_write   (mc5_write),
    .mc_last    (mc5_last),
    .mc_tag     (mc5_tag),
    .mc_rank    (mc5_rank),
    .mc_bg      (mc5_bg),
    .mc_bank    (mc5_bank),
    .mc_row     (mc5_row),
    .mc_col     (mc5_col),
    .mc_wdata   (mc5_wdata),
    .mc_wecc    (mc5_wecc),
    .scan_clk   (core_clock),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:10]),
    .scan_out   (scan_out[11:10])
  );

  hdm_channel u_chan6 (
    .core_clk   (core_clock),
    .core_rst_n (core_reset_n),
    .req_valid  (req_valid[6]),
    .req_write  (req_write[6]),
    .req_tag    (req_tag[111:96]),
    .req_addr   (req_addr[209:180]),
    .req_mode   (req_mode[13:12]),
    .req_crd    (req_crd[6]),
    .req_drop   (req_drop[6]),
    .wd_valid   (wd_valid[6]),
    .wd_data    (wd_data),
    .wd_crd     (wd_crd[6]),
    .chan_up    (chan_up[6]),
    .ch_clk     (ch_clk6),
    .ch_rst_n   (ch_rst_n6),
    .mc_valid   (mc6_valid),
    .mc_ready   (mc6_ready),
    .mc_write   (mc6_write),
    .mc_last    (mc6_last),
    .mc_tag     (mc6_tag),
    .mc_rank    (mc6_rank),
    .mc_bg      (mc6_bg),
    .mc_bank    (mc6_bank),
    .mc_row     (mc6_row),
    .mc_col     (mc6_col),
    .mc_wdata   (mc6_wdata),
    .mc_wecc    (mc6_wecc),
    .scan_clk   (core_clock),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[13:12]),
    .scan_out   (scan_out[13:12])
  );

  hdm_channel u_chan7 (
    .core_clk   (core_clock),
    .core_rst_n (core_reset_n),
    .req_valid  (req_valid[7]),
    .req_write  (req_write[7]),
    .req_tag    (req_tag[127:112]),
    .req_addr   (req_addr[239:210]),
    .req_mode   (req_mode[15:14]),
    .req_crd    (req_crd[7]),
    .req_drop   (req_drop[7]),
    .wd_valid   (wd_valid[7]),
    .wd_data    (wd_data),
    .wd_crd     (wd_crd[7]),
    .chan_up    (chan_up[7]),
    .ch_clk     (ch_clk7),
    .ch_rst_n   (ch_rst_n7),
    .mc_valid   (mc7_valid),
    .mc_ready   (mc7_ready),
    .mc_write   (mc7_write),
    .mc_last    (mc7_last),
    .mc_tag     (mc7_tag),
    .mc_rank    (mc7_rank),
    .mc_bg      (mc7_bg),
    .mc_bank    (mc7_bank),
    .mc_row     (mc7_row),
    .mc_col     (mc7_col),
    .mc_wdata   (mc7_wdata),
    .mc_wecc    (mc7_wecc),
    .scan_clk   (core_clock),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:14]),
    .scan_out   (scan_out[15:14])
  );

endmodule
