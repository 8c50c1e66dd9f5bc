// SRAM controller: spill rows written and read in blocks over a NoBL pipelined SRAM, SECDED(72,64) per row.
module sram_controller
  import groupby_pkg::*;
  import sram_pkg::*;
(
  input  logic                     clk_engine,
  input  logic                     rst_engine_n,
  input  logic                     clk_sram,
  input  logic                     rst_sram_n,

  // WRITE PORT
  input  logic                     write_valid,
  output logic                     write_ready,
  input  logic [SRAM_ROW_BITS-1:0] write_address,
  input  logic                     write_pair,           // write_rows[1] at write_address + 1
  input  row_t                     write_rows [2],
  output logic                     write_idle,

  // READ PORT
  input  logic                     read_request_valid,
  output logic                     read_request_ready,
  input  logic [SRAM_ROW_BITS-1:0] read_request_address,
  input  logic [3:0]               read_request_count,   // 1 to 8 rows
  input  logic [7:0]               read_request_tag,
  output logic [1:0]               read_valid,           // 2'b01 or 2'b11, read_rows[0] first
  output row_t                     read_rows [2],
  output logic [7:0]               read_tag,
  output logic                     read_uncorrectable,   // either row
  output logic [31:0]              corrected_count,

  // FLUSH
  input  logic                     flush,
  output logic                     flush_busy,

  // PADS, clk_sram
  output logic [20:0]              sram_address,
  output logic [35:0]              sram_data_out,
  output logic                     sram_data_enable,
  output logic                     sram_write_n,
  output logic                     sram_advance_n,
  output logic                     sram_enable_n,
  input  logic [35:0]              sram_data_in
);

  // WRITE ENCODE
  write_entry_t   write_entry;
  request_entry_t request_entry;

  for (genvar i = 0; i < 2; i++) begin : g_encode
    secded_encode #(.DATA_BITS(64), .CHECK_BITS(8)) encoder (
      .data     (write_rows[i]),
      .check    (),
      .codeword (write_entry.codewords[i])
    );
  end

  assign write_entry.address = write_address;
  assign write_entry.pair    = write_pair;
  assign request_entry       = '{address: read_request_address, count: read_request_count,
                                 tag: read_request_tag};

  // CROSSINGS
  logic                     write_fifo_flushing;
  logic                     request_fifo_flushing;
  logic                     return_fifo_flushing;
  logic                     sram_write_flushing;
  logic                     sram_request_flushing;
  logic                     sram_return_flushing;
  logic                     hold_flush;
  logic                     crossing_flush;

  logic                     sram_write_valid;
  logic                     sram_write_ready;
  write_entry_t             sram_write_entry;
  logic                     sram_request_valid;
  logic                     sram_request_ready;
  request_entry_t           sram_request_entry;
  logic                     sram_return_valid;
  logic                     sram_return_ready;
  return_entry_t            sram_return_entry;

  logic                     return_valid;
  return_entry_t            return_entry;

  cdc_fifo #(.WIDTH($bits(write_entry_t)), .DEPTH(8)) write_fifo (
    .write_clk(clk_engine), .write_rst_n(rst_engine_n), .write_flush(flush),
    .write_valid(write_valid), .write_ready(write_ready),
    .write_data(write_entry), .write_flushing(write_fifo_flushing),
    .read_clk(clk_sram), .read_rst_n(rst_sram_n), .read_flush(hold_flush),
    .read_valid(sram_write_valid), .read_ready(sram_write_ready),
    .read_data(sram_write_entry), .read_flushing(sram_write_flushing),
    .write_peer_lost(1'b0), .read_peer_lost(1'b0)
  );

  cdc_fifo #(.WIDTH($bits(request_entry_t)), .DEPTH(4)) request_fifo (
    .write_clk(clk_engine), .write_rst_n(rst_engine_n), .write_flush(flush),
    .write_valid(read_request_valid), .write_ready(read_request_ready),
    .write_data(request_entry),
    .write_flushing(request_fifo_flushing),
    .read_clk(clk_sram), .read_rst_n(rst_sram_n), .read_flush(hold_flush),
    .read_valid(sram_request_valid), .read_ready(sram_request_ready),
    .read_data(sram_request_entry), .read_flushing(sram_request_flushing),
    .write_peer_lost(1'b0), .read_peer_lost(1'b0)
  );

  // The engine takes every returned entry, so the read side never stalls and the
  // sequencer bounds the rows in flight by its own return buffer.
  cdc_fifo #(.WIDTH($bits(return_entry_t)), .DEPTH(8)) return_fifo (
    .write_clk(clk_sram), .write_rst_n(rst_sram_n), .write_flush(hold_flush),
    .write_valid(sram_return_valid), .write_ready(sram_return_ready),
    .write_data(sram_return_entry), .write_flushing(sram_return_flushing),
    .read_clk(clk_engine), .read_rst_n(rst_engine_n), .read_flush(flush),
    .read_valid(return_valid), .read_ready(1'b1),
    .read_data(return_entry), .read_flushing(return_fifo_flushing),
    .write_peer_lost(1'b0), .read_peer_lost(1'b0)
  );

  assign crossing_flush = sram_write_flushing || sram_request_flushing || sram_return_flushing;

  // SRAM SIDE
  // The sequencer sits by the right-side pads, away from the crossings, so it takes the
  // SRAM reset through a register of its own.
  logic [7:0] writes_done_gray;
  logic       rst_sequencer_n;

  reset_branch sequencer_reset (.clk(clk_sram), .rst_n(rst_sram_n), .branch_rst_n(rst_sequencer_n));

  sram_bus_sequencer sequencer (
    .clk(clk_sram), .rst_n(rst_sequencer_n),
    .write_valid(sram_write_valid), .write_ready(sram_write_ready), .write_entry(sram_write_entry),
    .request_valid(sram_request_valid), .request_ready(sram_request_ready),
    .request_entry(sram_request_entry),
    .return_valid(sram_return_valid), .return_ready(sram_return_ready),
    .return_data(sram_return_entry),
    .crossing_flush, .hold_flush, .writes_done_gray,
    .sram_address, .sram_data_out, .sram_data_enable, .sram_write_n, .sram_advance_n,
    .sram_enable_n, .sram_data_in
  );

  // WRITE IDLE
  // Rows pushed here are compared with rows whose last beat the sequencer has put
  // on the bus. Both counts restart in every flush, and at most 22 rows are between
  // them, so eight bits do not wrap.
  logic [7:0] rows_pushed;
  logic [7:0] writes_done_seen;
  logic [7:0] writes_done_binary;

  cdc_sync #(.WIDTH(8)) writes_done_sync (
    .clk(clk_engine), .rst_n(rst_engine_n),
    .data_in(writes_done_gray), .data_out(writes_done_seen)
  );

  always_comb
    for (int i = 0; i < 8; i++)
      writes_done_binary[i] = ^(writes_done_seen >> i);

  always_ff @(posedge clk_engine or negedge rst_engine_n)
    if (!rst_engine_n)
      rows_pushed <= '0;
    else if (flush || write_fifo_flushing)
      rows_pushed <= '0;
    else if (write_valid && write_ready)
      rows_pushed <= rows_pushed + (write_pair ? 8'd2 : 8'd1);

  assign write_idle = rows_pushed == writes_done_binary && !write_fifo_flushing;

  // READ CORRECTION
  // The syndromes come with the rows from the SRAM side.
  logic [1:0][63:0] decoded_data;
  logic [1:0]       decoded_corrected;
  logic [1:0]       decoded_uncorrectable;
  logic [1:0]       return_rows;

  assign return_rows = {return_entry.pair, 1'b1};

  for (genvar i = 0; i < 2; i++) begin : g_correct
    logic [secded_pkg::line_count(8)-1:0] syndrome_lines;

    secded_predecode #(.DATA_BITS(64), .CHECK_BITS(8)) predecode (
      .syndrome      (return_entry.rows[i].syndrome),
      .lines         (syndrome_lines),
      .corrected     (decoded_corrected[i]),
      .uncorrectable (decoded_uncorrectable[i])
    );

    secded_correct #(.DATA_BITS(64), .CHECK_BITS(8)) corrector (
      .data           (return_entry.rows[i].data),
      .lines          (syndrome_lines),
      .corrected_data (decoded_data[i])
    );
  end

  logic [1:0] corrected_rows;
  assign corrected_rows = decoded_corrected & ~decoded_uncorrectable & return_rows;

  always_ff @(posedge clk_engine or negedge rst_engine_n)
    if (!rst_engine_n) begin
      read_valid         <= '0;
      read_rows          <= '{default: '0};
      read_tag           <= '0;
      read_uncorrectable <= 1'b0;
      corrected_count    <= '0;
    end else begin
      read_valid         <= (return_valid && !flush) ? return_rows : 2'b00;
      read_rows[0]       <= decoded_data[0];
      read_rows[1]       <= decoded_data[1];
      read_tag           <= return_entry.tag;
      read_uncorrectable <= |(decoded_uncorrectable & return_rows);
      if (return_valid && !flush)
        corrected_count <= corrected_count + 32'(corrected_rows[0]) + 32'(corrected_rows[1]);
    end

  // FLUSH STATUS
  // The return crossing stays in its flush on this side until the sequencer has
  // drained the bus, so its state covers the SRAM side too.
  assign flush_busy = flush || write_fifo_flushing || request_fifo_flushing || return_fifo_flushing;

endmodule
