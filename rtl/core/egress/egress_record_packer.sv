// Egress record packer: batch boundaries and the byte stream of a batch in 8-byte words.
module egress_record_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         enable,

  // CODED RECORDS
  input  logic         coded_valid,
  output logic         coded_ready,
  input  logic [31:0]  coded_key,
  input  logic [31:0]  coded_key_delta,
  input  logic [1:0]   coded_key_length,
  input  logic [1:0]   coded_delta_length,
  input  logic [5:0]   coded_header,
  input  logic [31:0]  coded_count,
  input  logic [2:0]   coded_count_length,
  input  logic [127:0] coded_values,
  input  logic [4:0]   coded_length_full,
  input  logic [4:0]   coded_length_delta,
  input  logic         coder_busy,
  input  logic         records_end,          // pulse, after the last record was taken

  // REPLAY BUFFER SLOT
  input  logic         slot_free,            // the slot of the next batch is free
  output logic         write_enable,
  output logic [6:0]   write_word,
  output logic [63:0]  write_data,
  output logic         close,                // the open batch is complete
  output logic [10:0]  close_bytes,
  output logic [7:0]   close_records,
  output logic         idle
);

  localparam int BATCH_BYTES = 1024;

  // PACKING STAGE STATE
  // The buffer holds the open batch's bytes that are not yet written, fill of them,
  // bytes above fill zero. The packing stage holds a record only when it is taken in
  // that cycle, or a close of the open batch.
  logic [255:0] buffer;
  logic [5:0]   fill, fill_after, fill_next;
  logic         full_word, close_now, accept;
  logic         d_valid, d_close;
  logic [199:0] d_record;               // zero unless a record is held
  logic [4:0]   d_length;
  logic [10:0]  d_close_bytes;
  logic [7:0]   d_close_records;

  assign full_word  = fill[5:3] != '0;
  assign close_now  = d_valid && d_close && !full_word;
  assign accept     = d_valid && !d_close;
  assign fill_after = full_word ? fill - 6'd8 : close_now ? 6'd0 : fill;
  assign fill_next  = fill_after + (accept ? 6'(d_length) : 6'd0);

  // BATCH DECISION
  // A record is coded as the next one of the open batch if it fits there. Otherwise a
  // close goes ahead of it, and the record follows with its full key as the first one
  // of a new batch. A record is let into the packing stage only if the buffer will
  // have room for it there, and a first record only once the slot of its batch is free.
  logic [10:0]  batch_bytes, batch_space;
  logic [7:0]   batch_records;
  logic         end_pending;
  logic [4:0]   length;
  logic         first, fits, room, take, close_batch, end_batch, end_empty;
  logic [1:0]   key_code;
  logic [31:0]  key_field;
  logic [183:0] tail;
  logic [199:0] record_bytes;

  // The space left in the batch is kept beside its byte count, so the fit test is a
  // single compare.
  assign first        = batch_records == '0;
  assign fits         = 11'(coded_length_delta) <= batch_space;
  assign length       = first ? coded_length_full : coded_length_delta;
  assign key_code     = first ? coded_key_length : coded_delta_length;
  assign key_field    = first ? coded_key : coded_key_delta;

  assign room        = enable && !(d_valid && d_close) && fill_next[5:4] == '0;
  assign take        = coded_valid && (first || fits) && room && slot_free;
  assign close_batch = enable && coded_valid && !first && !fits && !(d_valid && d_close);
  assign end_batch   = enable && end_pending && !coded_valid && !coder_busy && !first && !(d_valid && d_close);
  assign end_empty   = end_pending && !coded_valid && !coder_busy && first;
  assign coded_ready = take;

  // Bytes above a field's length are zero, so the fields are joined with an OR.
  always_comb begin
    tail         = (184'(coded_count) << {key_code, 3'd0})
                 | (184'(coded_values) << {3'(key_code) + coded_count_length, 3'd0});
    record_bytes = {tail, key_field[7:0], coded_header, key_code}
                 | {160'd0, key_field[31:8], 16'd0};
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      batch_bytes   <= '0;
      batch_space   <= 11'(BATCH_BYTES);
      batch_records <= '0;
      end_pending   <= 1'b0;
    end else if (clear) begin
      batch_bytes   <= '0;
      batch_space   <= 11'(BATCH_BYTES);
      batch_records <= '0;
      end_pending   <= 1'b0;
    end else begin
      if (records_end) end_pending <= 1'b1;
      if (take) begin
        batch_bytes   <= first ? 11'(coded_length_full) : batch_bytes + 11'(coded_length_delta);
        batch_space   <= (first ? 11'(BATCH_BYTES) : batch_space) - 11'(length);
        batch_records <= batch_records + 8'd1;
      end else if (close_batch || end_batch || end_empty) begin
        batch_bytes   <= '0;
        batch_space   <= 11'(BATCH_BYTES);
        batch_records <= '0;
        if (!close_batch) end_pending <= 1'b0;
      end
    end

  // PACKING STAGE
  // A whole word is written whenever one is held. A record arrives only with at most
  // 7 bytes left after the cycle's write, so its offset is fill[2:0] in either case.
  assign write_enable  = enable && (full_word || (close_now && fill != '0));
  assign write_data    = buffer[63:0];
  assign close         = enable && close_now;
  assign close_bytes   = d_close_bytes;
  assign close_records = d_close_records;
  assign idle          = !d_valid && !end_pending && first && fill == '0;

  always_ff @(posedge clk)
    if (close_batch || end_batch) begin
      d_close_bytes   <= batch_bytes;
      d_close_records <= batch_records;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      d_valid    <= 1'b0;
      d_close    <= 1'b0;
      d_record   <= '0;
      d_length   <= '0;
      buffer     <= '0;
      fill       <= '0;
      write_word <= '0;
    end else if (clear) begin
      d_valid    <= 1'b0;
      d_close    <= 1'b0;
      d_record   <= '0;
      d_length   <= '0;
      buffer     <= '0;
      fill       <= '0;
      write_word <= '0;
    end else if (enable) begin
      d_valid  <= take || close_batch || end_batch || (d_valid && d_close && !close_now);
      d_close  <= close_batch || end_batch || (d_valid && d_close && !close_now);
      d_record <= take ? record_bytes : '0;
      d_length <= length;

      buffer <= ((full_word || close_now) ? buffer >> 64 : buffer) | (256'(d_record) << {fill[2:0], 3'd0});
      fill   <= fill_next;

      if (close_now)         write_word <= '0;
      else if (write_enable) write_word <= write_word + 1'b1;
    end

endmodule
