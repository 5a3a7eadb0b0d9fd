// Bound into the write buffer of the bench. Every line is in exactly one place: the free map, a bank's
// spare queue or in use between its write and its return to the map. A pick is still in the map in its
// cycle and must be. Each macro reads exactly the line the mover sends, from the bank of that line.
module wbuf_lines (
  input logic              core_clk,
  input logic              rst_n,
  input logic              alloc_data_valid,
  input logic [1:0][255:0] free_map,
  input logic [1:0]        spare_valid,
  input logic [1:0][7:0]   spare_row,
  input logic [1:0]        second_valid,
  input logic [1:0][7:0]   second_row,
  input logic [1:0]        pick_valid,
  input logic [1:0][7:0]   pick_row,
  input logic [1:0]        bank_write,
  input logic [1:0]        bank_read,
  input logic [1:0][7:0]   bank_address,
  input logic              send_valid,
  input logic [8:0]        send_line,
  input logic [511:0]      line_set
);

  logic [511:0]    in_use = '0;
  longint unsigned writes = 0;
  longint unsigned reads = 0;
  longint unsigned errors = 0;
  longint unsigned no_spare = 0;
  longint unsigned no_spare_free = 0;
  int              most = 0;

  task automatic error(input string text);
    errors++;
    if (errors <= 5) begin
      $display("LINES %s at %0t", text, $time);
    end
  endtask

  always_ff @(posedge core_clk) begin
    int used;
    int listed;
    int free_rows;
    logic [511:0] held;
    if (!rst_n) begin
      in_use <= '0;
    end else begin
      held = '0;
      listed = 0;
      free_rows = 0;
      for (int b = 0; b < 2; b++) begin
        for (int r = 0; r < 256; r++) begin
          free_rows += int'(free_map[b][r]);
        end
        if (pick_valid[b] && !free_map[b][pick_row[b]]) begin
          error($sformatf("pick of row %0d in bank %0d not in the map", pick_row[b], b));
        end
        if (second_valid[b] && !spare_valid[b]) begin
          error($sformatf("second row without a spare in bank %0d", b));
        end
        for (int q = 0; q < 2; q++) begin
          logic       valid;
          logic [7:0] row;
          valid = q == 0 ? spare_valid[b] : second_valid[b];
          row = q == 0 ? spare_row[b] : second_row[b];
          if (valid) begin
            listed++;
            if (free_map[b][row] || held[{row, 1'(b)}] || in_use[{row, 1'(b)}]) begin
              error($sformatf("row %0d of bank %0d queued twice, in the map or in use", row, b));
            end
            held[{row, 1'(b)}] = 1'b1;
          end
        end
      end
      used = 0;
      for (int i = 0; i < 512; i++) begin
        used += int'(in_use[i]);
        if (in_use[i] && free_map[i % 2][i / 2]) begin
          error($sformatf("line %0d in use and in the map", i));
        end
      end
      most = used > most ? used : most;
      if (free_rows + listed + used != 512) begin
        error($sformatf("%0d lines counted (map %0d, queued %0d, in use %0d)", free_rows + listed + used,
                        free_rows, listed, used));
      end
      if (alloc_data_valid && spare_valid == '0) begin
        no_spare++;
        if (free_rows != 0) begin
          no_spare_free++;
        end
      end

      for (int b = 0; b < 2; b++) begin
        if (bank_read[b] != (send_valid && send_line[0] == 1'(b))) begin
          error($sformatf("bank %0d read %0b with the send of line %0d valid %0b", b, bank_read[b], send_line,
                          send_valid));
        end else if (bank_read[b] && bank_address[b] != send_line[8:1]) begin
          error($sformatf("bank %0d read row %0d for line %0d", b, bank_address[b], send_line));
        end
      end
      reads += longint'(send_valid);

      for (int i = 0; i < 512; i++) begin
        if (line_set[i] && !in_use[i]) begin
          error($sformatf("line %0d freed while not in use", i));
        end
      end
      for (int b = 0; b < 2; b++) begin
        if (bank_write[b]) begin
          writes++;
          if (line_set[{spare_row[b], 1'(b)}]) begin
            error($sformatf("line %0d written and freed in one cycle", {spare_row[b], 1'(b)}));
          end
        end
      end
      in_use <= (in_use & ~line_set) | (bank_write[0] ? 512'(1) << {spare_row[0], 1'b0} : '0)
                                     | (bank_write[1] ? 512'(1) << {spare_row[1], 1'b1} : '0);
    end
  end

  final begin
    $display("LINES writes %0d, reads %0d, most in use %0d, beats without a spare %0d (with free rows %0d), errors %0d",
             writes, reads, most, no_spare, no_spare_free, errors);
  end

endmodule

bind wbuf wbuf_lines u_lines (.*);
