// USB FIFO bridge: 32-bit synchronous FIFO words to and from register-bus requests.
module usb_fifo_bridge (
  input  logic        clk_usb,
  input  logic        rst_usb_n,

  // PAD REGISTERS
  input  logic [31:0] data_in,          // input registers of the data pins
  input  logic        txe_seen_n,       // chip can take a word
  input  logic        rxf_seen_n,       // chip holds a word for us
  output logic [31:0] data_out_next,    // to the output registers
  output logic        drive_next,       // to every data pin's tristate register
  output logic        wr_n_next,
  output logic        rd_n_next,
  output logic        oe_n_next,

  // REGISTER BUS
  output logic        request_valid,
  input  logic        request_ready,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic        response_valid,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  localparam logic [7:0] RESPONSE_MARK = 8'hA5;

  // Every chip signal passes one register each way, and these registers are in the
  // I/O cells (fpga_usb_pads). The bridge hands them the next value of each output
  // and keeps its own copy of that value, because the I/O cell's register cannot be
  // read back. A strobe is therefore one cycle long and its result is judged two
  // edges later from the registered status, which costs a word every three cycles
  // and needs no replay buffer.
  logic        usb_wr_n;
  logic        usb_rd_n;
  logic        usb_oe_n;
  logic [31:0] data_out;
  logic        drive;

  // COMMAND AND RESPONSE
  // A command is a header word ({write, 15 reserved bits, address}) and, for a
  // write, one data word. Each request is answered with a header word
  // ({RESPONSE_MARK, 7 zero bits, error, address}) and a data word. One request is
  // outstanding at a time, so the response needs no queue.
  typedef enum logic [3:0] {
    IDLE, READ_ENABLE, READ_STROBE, READ_CHECK, READ_RELEASE,
    REQUEST, RESPONSE, WRITE_STROBE, WRITE_HOLD, WRITE_CHECK
  } state_t;

  state_t      state;
  logic        have_header;
  logic [31:0] response_word [2];
  logic        response_index;

  state_t      state_next;
  logic        have_header_next;
  logic        request_valid_next;
  logic        request_write_next;
  logic [15:0] request_address_next;
  logic [31:0] request_data_next;
  logic [31:0] response_word_next [2];
  logic        response_index_next;

  // NEXT STATE
  always_comb begin
    state_next           = state;
    wr_n_next            = usb_wr_n;
    rd_n_next            = usb_rd_n;
    oe_n_next            = usb_oe_n;
    drive_next           = drive;
    data_out_next        = data_out;
    have_header_next     = have_header;
    request_valid_next   = request_valid;
    request_write_next   = request_write;
    request_address_next = request_address;
    request_data_next    = request_data;
    response_word_next   = response_word;
    response_index_next  = response_index;

    unique case (state)
      IDLE:
        if (!rxf_seen_n) begin
          oe_n_next  = 1'b0;
          state_next = READ_ENABLE;
        end

      // READ ONE WORD
      READ_ENABLE: begin
        rd_n_next  = 1'b0;
        state_next = READ_STROBE;
      end
      READ_STROBE: begin
        rd_n_next  = 1'b1;
        state_next = READ_CHECK;
      end
      READ_CHECK:
        if (rxf_seen_n) begin
          state_next = READ_ENABLE;
        end else if (!have_header) begin
          request_write_next   = data_in[31];
          request_address_next = data_in[15:0];
          have_header_next     = data_in[31];
          oe_n_next            = !data_in[31];
          state_next           = data_in[31] ? READ_ENABLE : READ_RELEASE;
        end else begin
          request_data_next = data_in;
          have_header_next  = 1'b0;
          oe_n_next         = 1'b1;
          state_next        = READ_RELEASE;
        end
      READ_RELEASE: begin
        request_valid_next = 1'b1;
        state_next         = REQUEST;
      end

      // REGISTER ACCESS
      REQUEST:
        if (request_ready) begin
          request_valid_next = 1'b0;
          state_next         = RESPONSE;
        end
      RESPONSE:
        if (response_valid) begin
          response_word_next[0] = {RESPONSE_MARK, 7'd0, response_error, request_address};
          response_word_next[1] = response_data;
          response_index_next   = 1'b0;
          state_next            = WRITE_STROBE;
        end

      // WRITE ONE WORD
      // The data lines and their drive take no part of usb_txe_n, so the flag's pad
      // feeds only the strobe and the state. With both, its path fanned out to all 32
      // data pads across the top edge and set the usb_clock limit.
      WRITE_STROBE: begin
        drive_next    = 1'b1;
        data_out_next = response_word[response_index];
        if (!txe_seen_n) begin
          wr_n_next  = 1'b0;
          state_next = WRITE_HOLD;
        end
      end
      WRITE_HOLD: begin
        wr_n_next  = 1'b1;
        state_next = WRITE_CHECK;
      end
      // The drive falls after the last word whether or not it moved, and a repeated
      // strobe raises it again with the data, while usb_wr_n is high.
      WRITE_CHECK: begin
        drive_next = !response_index;
        if (txe_seen_n) begin
          state_next = WRITE_STROBE;
        end else if (!response_index) begin
          response_index_next = 1'b1;
          state_next          = WRITE_STROBE;
        end else begin
          state_next = IDLE;
        end
      end

      default:
        state_next = IDLE;
    endcase
  end

  // STATE REGISTERS
  always_ff @(posedge clk_usb or negedge rst_usb_n)
    if (!rst_usb_n) begin
      state            <= IDLE;
      usb_wr_n         <= 1'b1;
      usb_rd_n         <= 1'b1;
      usb_oe_n         <= 1'b1;
      drive            <= 1'b0;
      data_out         <= '0;
      have_header      <= 1'b0;
      request_valid    <= 1'b0;
      request_write    <= 1'b0;
      request_address  <= '0;
      request_data     <= '0;
      response_word[0] <= '0;
      response_word[1] <= '0;
      response_index   <= 1'b0;
    end else begin
      state           <= state_next;
      usb_wr_n        <= wr_n_next;
      usb_rd_n        <= rd_n_next;
      usb_oe_n        <= oe_n_next;
      drive           <= drive_next;
      data_out        <= data_out_next;
      have_header     <= have_header_next;
      request_valid   <= request_valid_next;
      request_write   <= request_write_next;
      request_address <= request_address_next;
      request_data    <= request_data_next;
      response_word   <= response_word_next;
      response_index  <= response_index_next;
    end

endmodule
