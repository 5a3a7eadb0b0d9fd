module hdm_decode (
  input  logic         core_clk,
  input  logic         rst_n,

  // only the request fields of each slot are read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [511:0] beat_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [3:0]   alloc_valid,
  input  logic [3:0]   alloc_write,
  input  logic         alloc_ok,

  input  logic [7:0]   dec_committed,
  input  logic [191:0] dec_base,
  input  logic [199:0] dec_limit,
  input  logic [23:0]  dec_iw,
  input  logic [23:0]  dec_ig,
  input  logic [87:0]  dec_dpa_base,
  input  logic [1:0]   decomp_mode,

  output logic [3:0]   dec_valid,
  output logic [3:0]   dec_write,
  output logic [35:0]  dec_list,
  output logic [63:0]  dec_tag,
  output logic [119:0] dec_line,
  output logic [1:0]   dec_mode
);

  // Magnitude compare as a balanced tree of (less, equal) pairs, written out because
  // the default carry chain maps to about twice the depth.
  function automatic logic below(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] less;
    logic [31:0] equal;
    less = ~a & b;
    equal = ~(a ^ b);
    for (int span = 1; span < 32; span = span * 2) begin
      for (int i = 0; i < 32; i = i + 2 * span) begin
        less[i] = less[i + span] | (equal[i + span] & less[i]);
        equal[i] = equal[i + span] & equal[i];
      end
    end
    return less[0];
  endfunction

  // Decoder fields in the form stage 2 uses. With w = log2(ways), the offset bits above
  // the removed ones plus the dpa base are (hpa - base * 2^28 + dpa_base * 2^(28+w)) >> w,
  // so one add per lane covers both. In a committed decoder the sum fits in address
  // bits 42:28, so 15 bits are kept. These follow the configuration one cycle late, which is in time
  // because a request reaches stage 2 one cycle after it has seen the committed bit.
  logic [7:0][14:0] adjust_d;
  logic [7:0][4:0]  shift_select_d;
  logic [7:0][6:0]  keep_low_d;
  logic [7:0][14:0] adjust_q;
  logic [7:0][4:0]  shift_select_q;
  logic [7:0][6:0]  keep_low_q;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      logic [2:0] shift;
      // a committed decoder never holds more than 16 ways
      shift = dec_iw[3 * n + 2] ? 3'd4 : {1'b0, dec_iw[3 * n +: 2]};
      adjust_d[n] = ({4'd0, dec_dpa_base[11 * n +: 11]} << shift) - dec_base[24 * n +: 15];
      shift_select_d[n] = 5'd1 << shift;
      for (int i = 0; i < 7; i++) begin
        keep_low_d[n][i] = dec_ig[3 * n +: 3] > 3'(i);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    adjust_q <= adjust_d;
    shift_select_q <= shift_select_d;
    keep_low_q <= keep_low_d;
  end

  // stage 1: range compares and the lowest hit
  logic [3:0][7:0] first_d;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [23:0] hpa_high;
      logic [7:0]  hit;
      hpa_high = beat_data[128 * lane + 44 +: 24];
      for (int n = 0; n < 8; n++) begin
        hit[n] = dec_committed[n]
                 && !below({8'd0, hpa_high}, {8'd0, dec_base[24 * n +: 24]})
                 && below({8'd0, hpa_high}, {7'd0, dec_limit[25 * n +: 25]});
      end
      for (int n = 0; n < 8; n++) begin
        first_d[lane][n] = hit[n] && (hit & ((8'd1 << n) - 8'd1)) == 8'd0;
      end
    end
  end

  logic [3:0]       hit_q;
  logic [3:0][7:0]  first_q;
  logic [3:0][36:0] address_q;
  logic [3:0][15:0] tag_q;

  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      hit_q[lane] <= |first_d[lane];
      first_q[lane] <= first_d[lane];
      address_q[lane] <= beat_data[128 * lane + 22 +: 37];
      tag_q[lane] <= beat_data[128 * lane + 6 +: 16];
    end
  end

  // stage 2: offset and dpa, interleave removal, channel hash
  logic [3:0][2:0]  chan_d;
  logic [3:0][8:0]  list_d;
  logic [3:0][29:0] line_d;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [14:0] adjust;
      logic [4:0]  shift_select;
      logic [6:0]  keep_low;
      logic [36:0] offset;
      logic [32:0] shifted;
      logic [32:0] dpa_line;
      adjust = '0;
      shift_select = '0;
      keep_low = '0;
      for (int n = 0; n < 8; n++) begin
        adjust = adjust | ({15{first_q[lane][n]}} & adjust_q[n]);
        shift_select = shift_select | ({5{first_q[lane][n]}} & shift_select_q[n]);
        keep_low = keep_low | ({7{first_q[lane][n]}} & keep_low_q[n]);
      end

      // Offset bit k is address bit k+6. Bits at and above the granule move down by log2(ways).
      offset = {address_q[lane][36:22] + adjust, address_q[lane][21:0]};
      for (int k = 0; k < 33; k++) begin
        shifted[k] = |(shift_select & offset[k +: 5]);
      end
      dpa_line = {shifted[32:9], offset[8:0]};
      for (int k = 2; k < 9; k++) begin
        dpa_line[k] = keep_low[k - 2] ? offset[k] : shifted[k];
      end

      for (int b = 0; b < 3; b++) begin
        logic [10:0] group_bits;
        for (int g = 0; g < 11; g++) begin
          group_bits[g] = dpa_line[3 * g + b];
        end
        chan_d[lane][b] = ^group_bits;
      end
      line_d[lane] = dpa_line[32:3];

      // The request buffer's list (channel, or 8 for a miss) leaves here one-hot, because its placement
      // compared these lists lane against lane from dec_hit on and missed its slot gates by 282.6 ps at SS
      // (T14 ECO). dec_chan had 104 ps of slack at its input there, room for this decode.
      for (int l = 0; l < 8; l++) begin
        list_d[lane][l] = hit_q[lane] && chan_d[lane] == 3'(l);
      end
      list_d[lane][8] = !hit_q[lane];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      dec_valid <= '0;
    end else begin
      dec_valid <= alloc_valid & {4{alloc_ok}};
    end
  end

  always_ff @(posedge core_clk) begin
    dec_write <= alloc_write;
    dec_mode <= decomp_mode;
    for (int lane = 0; lane < 4; lane++) begin
      dec_tag[16 * lane +: 16] <= tag_q[lane];
      dec_list[9 * lane +: 9] <= list_d[lane];
      dec_line[30 * lane +: 30] <= line_d[lane];
    end
  end

endmodule
