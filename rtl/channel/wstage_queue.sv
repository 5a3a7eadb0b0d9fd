module wstage_queue (
  input  logic         core_clk,
  input  logic         core_clear,
  input  logic         write,
  input  logic         write_half,
  input  logic [255:0] write_data,
  input  logic         credit_enable,
  output logic         credit,
  input  logic         ch_clk,
  input  logic         ch_clear,
  output logic         line_staged,
  input  logic         read,
  input  logic         read_half,
  input  logic         free,
  output logic [255:0] read_data
);

  logic [4:0] write_index;
  logic [5:0] write_gray;
  logic [5:0] write_gray_sync;
  logic [4:0] read_index;
  logic [5:0] read_gray;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] freed_index;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0] freed_gray;
  logic [5:0] freed_gray_sync;

  // core side, a line counts once its second half is written
  gray_counter #(.WIDTH(6)) write_pointer (
    .clk(core_clk),
    .clear(core_clear),
    .advance(write && write_half),
    .index(write_index),
    .gray(write_gray)
  );

  for (genvar i = 0; i < 6; i++) begin : gen_freed_sync
    sync_2ff freed_sync (
      .clk(core_clk),
      .d(freed_gray[i]),
      .q(freed_gray_sync[i])
    );
  end

  credit_return #(.WIDTH(6)) credits (
    .clk(core_clk),
    .enable(credit_enable),
    .freed_gray(freed_gray_sync),
    .credit(credit)
  );

  // channel side, the read pointer moves on once a line's second half is read, and the line is freed, and
  // its credit returned, once that half has entered the output slice (specification, section Credit return)
  for (genvar i = 0; i < 6; i++) begin : gen_write_sync
    sync_2ff write_sync (
      .clk(ch_clk),
      .d(write_gray[i]),
      .q(write_gray_sync[i])
    );
  end

  gray_counter #(.WIDTH(6)) read_pointer (
    .clk(ch_clk),
    .clear(ch_clear),
    .advance(read && read_half),
    .index(read_index),
    .gray(read_gray)
  );

  gray_counter #(.WIDTH(6)) freed_pointer (
    .clk(ch_clk),
    .clear(ch_clear),
    .advance(free),
    .index(freed_index),
    .gray(freed_gray)
  );

  assign line_staged = write_gray_sync != read_gray;

  // four macros side by side, row = line * 2 + half
  for (genvar k = 0; k < 4; k++) begin : gen_bank
    sram_2c_64x64 lines (
      .write_clk(core_clk),
      .write_enable(write),
      .write_addr({write_index, write_half}),
      .write_data(write_data[64*k+63:64*k]),
      .read_clk(ch_clk),
      .read_enable(read),
      .read_addr({read_index, read_half}),
      .read_data(read_data[64*k+63:64*k])
    );
  end

endmodule
