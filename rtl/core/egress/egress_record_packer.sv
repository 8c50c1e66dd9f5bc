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
  input  logic [159:0] coded_tail,
  input  logic [4:0]   coded_tail_length,
  input  logic         coder_busy,
  input  logic         records_end,          // pulse, after the last record was taken

  // REPLAY BUFFER SLOT
  input  logic         slot_free,            // a slot can take a new batch
  output logic         write_enable,
  output logic [6:0]   write_word,
  output logic [63:0]  write_data,
  output logic         close,                // the open batch is complete
  output logic [10:0]  close_bytes,
  output logic [7:0]   close_records,
  output logic         idle
);

  localparam int BATCH_BYTES = 1024;

  // BATCH DECISION
  // A record is coded as the next one of the open batch if it fits there, and
  // otherwise with its full key as the first one of a new batch, behind a close.
  logic [10:0]  batch_bytes;
  logic [7:0]   batch_records;
  logic         end_pending;
  logic [5:0]   length_delta, length_full;
  logic [4:0]   length;
  logic         first, fits, use_full, close_before;
  logic [1:0]   key_code;
  logic [31:0]  key_field;
  logic [199:0] record_bytes;
  logic         decide, end_token;

  logic         d_valid, d_end, d_close_before;
  logic [199:0] d_record;
  logic [4:0]   d_length;
  logic [10:0]  d_close_bytes;
  logic [7:0]   d_close_records;
  logic         d_done;

  assign length_delta = 6'(coded_tail_length) + 6'(coded_delta_length) + 6'd2;
  assign length_full  = 6'(coded_tail_length) + 6'(coded_key_length) + 6'd2;
  assign first        = batch_records == '0;
  assign fits         = 12'(batch_bytes) + 12'(length_delta) <= 12'(BATCH_BYTES);
  assign use_full     = first || !fits;
  assign close_before = !first && !fits;
  assign length       = 5'(use_full ? length_full : length_delta);
  assign key_code     = use_full ? coded_key_length : coded_delta_length;
  assign key_field    = use_full ? coded_key : coded_key_delta;

  // Bytes above a field's length are zero, so the fields are joined with an OR.
  always_comb begin
    record_bytes = {coded_tail, 40'd0} >> {~key_code, 3'd0};
    record_bytes[39:0] = record_bytes[39:0] | {key_field, coded_header, key_code};
  end

  assign coded_ready = enable && (!d_valid || d_done);
  assign decide      = coded_valid && coded_ready;
  assign end_token   = enable && end_pending && !coded_valid && !coder_busy && (!d_valid || d_done);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      batch_bytes   <= '0;
      batch_records <= '0;
      end_pending   <= 1'b0;
    end else if (clear) begin
      batch_bytes   <= '0;
      batch_records <= '0;
      end_pending   <= 1'b0;
    end else begin
      if (records_end) end_pending <= 1'b1;
      if (decide) begin
        batch_bytes   <= use_full ? 11'(length_full) : batch_bytes + 11'(length_delta);
        batch_records <= use_full ? 8'd1 : batch_records + 8'd1;
      end else if (end_token) begin
        batch_bytes   <= '0;
        batch_records <= '0;
        end_pending   <= 1'b0;
      end
    end

  // PACKING STAGE
  // The buffer holds the open batch's bytes that are not yet written, fill of them,
  // bytes above fill zero. A whole word is written whenever one is held, and a record
  // is taken while at most 7 bytes are left after the cycle's write, so the record's
  // offset is fill[2:0] in either case.
  logic [255:0] buffer;
  logic [5:0]   fill;
  logic         open, full_word, close_now, accept;

  assign full_word = fill[5:3] != '0;
  assign close_now = enable && d_valid && (d_end || d_close_before) && !full_word;
  assign accept    = enable && d_valid && !d_end && !d_close_before && fill[5:4] == '0
                     && (open || slot_free);
  assign d_done    = accept || (close_now && d_end);

  assign write_enable  = enable && (full_word || (close_now && fill != '0));
  assign write_data    = buffer[63:0];
  assign close         = close_now;
  assign close_bytes   = d_close_bytes;
  assign close_records = d_close_records;
  assign idle          = !d_valid && !open && !end_pending && first && fill == '0;

  always_ff @(posedge clk)
    if (decide) begin
      d_record        <= record_bytes;
      d_length        <= length;
      d_close_bytes   <= batch_bytes;
      d_close_records <= batch_records;
    end else if (end_token) begin
      d_close_bytes   <= batch_bytes;
      d_close_records <= batch_records;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      d_valid        <= 1'b0;
      d_end          <= 1'b0;
      d_close_before <= 1'b0;
      buffer         <= '0;
      fill           <= '0;
      open           <= 1'b0;
      write_word     <= '0;
    end else if (clear) begin
      d_valid        <= 1'b0;
      d_end          <= 1'b0;
      d_close_before <= 1'b0;
      buffer         <= '0;
      fill           <= '0;
      open           <= 1'b0;
      write_word     <= '0;
    end else begin
      if (decide) begin
        d_valid        <= 1'b1;
        d_end          <= 1'b0;
        d_close_before <= close_before;
      end else if (end_token) begin
        d_valid        <= !first;
        d_end          <= 1'b1;
        d_close_before <= 1'b0;
      end else if (d_done)
        d_valid <= 1'b0;
      else if (close_now)
        d_close_before <= 1'b0;

      if (write_enable || close_now)
        buffer <= (buffer >> 64) | (accept ? 256'(d_record) << {fill[2:0], 3'd0} : '0);
      else if (accept)
        buffer <= buffer | (256'(d_record) << {fill[2:0], 3'd0});

      fill <= (full_word ? fill - 6'd8 : close_now ? 6'd0 : fill) + (accept ? 6'(d_length) : 6'd0);

      if (close_now)         write_word <= '0;
      else if (write_enable) write_word <= write_word + 1'b1;

      if (close_now)   open <= 1'b0;
      else if (accept) open <= 1'b1;
    end

endmodule
