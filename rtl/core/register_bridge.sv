// Register bus from the USB domain to the engine registers, with the USB-side status registers.
module register_bridge
  import groupby_registers_pkg::*;
(
  input  logic        clk_usb,
  input  logic        rst_usb_n,

  // HOST BUS
  input  logic        request_valid,
  output logic        request_ready,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_data,
  output logic        response_valid,
  output logic [31:0] response_data,
  output logic        response_error,

  // USB-SIDE STATUS
  output logic [3:0]  host_reset,            // engine, rx, tx, sram
  input  logic        rst_engine_n,          // asynchronous levels from reset control
  input  logic        rst_rx_n,
  input  logic        rst_tx_n,
  input  logic        rst_sram_n,

  // ENGINE SIDE
  input  logic        clk_engine,
  input  logic        usb_clock_lost,        // engine domain
  output logic        engine_access,         // one cycle, engine domain
  output logic        engine_write,
  output logic [15:0] engine_address,
  output logic [31:0] engine_data,
  input  logic [31:0] engine_read_data,      // same cycle as engine_access
  input  logic        engine_error,
  input  logic [19:0] cause_record,          // engine domain, bits as STICKY_STATUS
  output logic [19:0] cause_acknowledge,     // the host has read the bit
  input  logic        query_active
);

  // CROSSING FLUSH
  // Only a reset of either side flushes the register crossing. An abort does not, so
  // every accepted request gets its response. A stopped usb_clock counts as the usb
  // side having entered the flush.
  logic usb_running;
  logic engine_running;

  cdc_flush u_flush (
    .write_clk(clk_usb), .write_rst_n(rst_usb_n), .write_flush(1'b0), .write_peer_lost(1'b0),
    .write_running(usb_running), .write_clear(), .write_flushing(),
    .read_clk(clk_engine), .read_rst_n(rst_engine_n), .read_flush(1'b0), .read_peer_lost(usb_clock_lost),
    .read_running(engine_running), .read_clear(), .read_flushing());

  // USB SIDE SYNCHRONIZERS
  // The toggles and the active level pass four flops, two more than the flush request
  // and the reset levels, so a change caused by a reset of the other side arrives
  // after that reset is seen and is never taken as an answer or as the end of a query.
  logic [3:0]  domain_in_reset;
  logic        ack_toggle_usb;
  logic        active_usb;
  logic [19:0] cause_usb;

  cdc_sync #(.WIDTH(4)) u_reset_sync (
    .clk(clk_usb), .rst_n(rst_usb_n),
    .data_in({!rst_sram_n, !rst_tx_n, !rst_rx_n, !rst_engine_n}),
    .data_out(domain_in_reset));

  logic        ack_toggle;                    // engine domain
  logic [31:0] engine_response_data;          // engine domain, stable while the toggle travels
  logic        engine_response_error;
  logic        active_held;                   // engine domain, the state decode registered

  always_ff @(posedge clk_engine or negedge rst_engine_n)
    if (!rst_engine_n) active_held <= 1'b0;
    else               active_held <= query_active;

  cdc_sync #(.WIDTH(2), .STAGES(4)) u_engine_sync (
    .clk(clk_usb), .rst_n(rst_usb_n),
    .data_in({ack_toggle, active_held}),
    .data_out({ack_toggle_usb, active_usb}));

  // Each cause bit is a level on its own, so its bits need not arrive together.
  cdc_sync #(.WIDTH(20)) u_cause_sync (
    .clk(clk_usb), .rst_n(rst_usb_n), .data_in(cause_record), .data_out(cause_usb));

  // USB SIDE REQUEST HANDLING
  // The port opens four cycles after a usb reset, once the engine's causes have been
  // posted again, so even the first read of STICKY_STATUS shows them.
  logic        request_toggle;
  logic        outstanding;
  logic [19:0] cause_seen;
  logic        active_seen;
  logic [31:0] sticky_status;
  logic [2:0]  opening;
  logic        running;                       // low in reset, so no request is taken then

  assign request_ready = running && !outstanding && !response_valid;

  always_ff @(posedge clk_usb or negedge rst_usb_n)
    if (!rst_usb_n) begin
      opening         <= '0;
      running         <= 1'b0;
      request_toggle  <= 1'b0;
      outstanding     <= 1'b0;
      response_valid  <= 1'b0;
      response_data   <= '0;
      response_error  <= 1'b0;
      host_reset      <= '0;
    end else begin
      if (opening != 3'd4) opening <= opening + 1'b1;
      running        <= opening == 3'd4;
      response_valid <= 1'b0;

      if (request_valid && request_ready) begin
        if (request_address < USB_REGISTERS_END) begin
          response_valid <= 1'b1;
          response_error <= 1'b0;
          case (request_address)
            BRIDGE_ID_ADDRESS: begin
              response_data  <= request_write ? 32'd0 : BRIDGE_ID_RESET;
              response_error <= request_write;
            end
            STICKY_STATUS_ADDRESS: response_data <= request_write ? 32'd0 : sticky_status;
            DOMAIN_RESET_ADDRESS: begin
              response_data <= request_write ? 32'd0 : {28'd0, host_reset};
              if (request_write) host_reset <= request_data[3:0];
            end
            VERSION_ADDRESS: begin
              response_data  <= request_write ? 32'd0 : VERSION_RESET;
              response_error <= request_write;
            end
            default: begin
              response_data  <= '0;
              response_error <= 1'b1;
            end
          endcase
        end else if (!usb_running) begin
          response_valid <= 1'b1;
          response_data  <= '0;
          response_error <= 1'b1;
        end else begin
          outstanding    <= 1'b1;
          request_toggle <= !request_toggle;
        end
      end else if (outstanding && !usb_running) begin
        outstanding    <= 1'b0;
        response_valid <= 1'b1;
        response_data  <= '0;
        response_error <= 1'b1;
      end else if (outstanding && ack_toggle_usb == request_toggle) begin
        outstanding    <= 1'b0;
        response_valid <= 1'b1;
        response_data  <= engine_response_data;
        response_error <= engine_response_error;
      end
    end

  // The held request has no reset, so it stays stable when a usb reset meets the
  // engine side taking it. A request accepted just before a usb reset is therefore
  // performed once or not at all, never with a cleared address or data.
  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_data;

  always_ff @(posedge clk_usb)
    if (request_valid && request_ready && request_address >= USB_REGISTERS_END && usb_running) begin
      held_write   <= request_write;
      held_address <= request_address;
      held_data    <= request_data;
    end

  // STICKY STATUS
  // A rising cause bit of the engine sets its sticky bit. Once the host has read the
  // bit set, or cleared it, the acknowledge lets the engine drop the cause, and it
  // falls with it. After a usb reset every cause that the engine still holds rises
  // again, which posts it anew.
  logic sticky_access;
  assign sticky_access = request_valid && request_ready && request_address == STICKY_STATUS_ADDRESS;

  always_ff @(posedge clk_usb or negedge rst_usb_n)
    if (!rst_usb_n) begin
      sticky_status     <= '0;
      cause_seen        <= '0;
      cause_acknowledge <= '0;
      active_seen       <= 1'b0;
    end else begin
      if (sticky_access && request_write)
        sticky_status <= sticky_status & ~request_data;

      cause_seen <= cause_usb;
      for (int bit_index = 0; bit_index < 20; bit_index++) begin
        if (cause_usb[bit_index] && !cause_seen[bit_index])
          sticky_status[bit_index] <= 1'b1;
        if (!cause_seen[bit_index])
          cause_acknowledge[bit_index] <= 1'b0;
        else if (sticky_access && sticky_status[bit_index] && (!request_write || request_data[bit_index]))
          cause_acknowledge[bit_index] <= 1'b1;
      end

      // A domain reset during a query is kept even when the engine itself was reset.
      if (!domain_in_reset[0]) active_seen <= active_usb;
      for (int domain = 0; domain < 4; domain++)
        if (domain_in_reset[domain] && active_seen)
          sticky_status[16 + domain] <= 1'b1;
      if (domain_in_reset[0]) active_seen <= 1'b0;
    end

  // ENGINE SIDE
  // While the crossing is not running the engine side takes the current request toggle
  // as served, so a request still pending across a reset of either side is dropped
  // rather than performed. A new toggle first takes the held request into engine
  // registers, and the access is decoded from those a cycle later, so the crossing
  // ends at a register.
  logic request_toggle_engine;
  logic taken;

  cdc_sync #(.WIDTH(1), .STAGES(4)) u_request_sync (
    .clk(clk_engine), .rst_n(rst_engine_n),
    .data_in(request_toggle), .data_out(request_toggle_engine));

  always_ff @(posedge clk_engine or negedge rst_engine_n)
    if (!rst_engine_n) begin
      taken                 <= 1'b0;
      ack_toggle            <= 1'b0;
      engine_write          <= 1'b0;
      engine_address        <= '0;
      engine_data           <= '0;
      engine_response_data  <= '0;
      engine_response_error <= 1'b0;
    end else begin
      if (taken) begin
        taken                 <= 1'b0;
        ack_toggle            <= !ack_toggle;
        engine_response_data  <= engine_write ? 32'd0 : engine_read_data;
        engine_response_error <= engine_error;
      end else if (!engine_running)
        ack_toggle <= request_toggle_engine;
      else if (request_toggle_engine != ack_toggle) begin
        taken          <= 1'b1;
        engine_write   <= held_write;
        engine_address <= held_address;
        engine_data    <= held_data;
      end
    end

  assign engine_access = taken;

endmodule
