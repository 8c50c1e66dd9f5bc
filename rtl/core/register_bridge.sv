// Register bus from the USB domain to the engine registers, with the USB-side status registers.
module register_bridge (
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
  output logic        engine_access,         // one cycle, engine domain
  output logic        engine_write,
  output logic [15:0] engine_address,
  output logic [31:0] engine_data,
  input  logic [31:0] engine_read_data,      // same cycle as engine_access
  input  logic        engine_error,
  input  logic        query_end_toggle,      // engine domain, flips when a query ends
  input  logic [7:0]  query_end_status,      // stable while the toggle travels
  input  logic        query_active
);

  localparam logic [31:0] BRIDGE_ID = 32'h4742_5931;

  // USB SIDE SYNCHRONIZERS
  logic [3:0] domain_in_reset;
  logic       end_toggle_usb;
  logic       active_usb;
  logic       ack_toggle_usb;

  cdc_sync #(.WIDTH(4)) u_reset_sync (
    .clk(clk_usb), .rst_n(rst_usb_n),
    .data_in({!rst_sram_n, !rst_tx_n, !rst_rx_n, !rst_engine_n}),
    .data_out(domain_in_reset));

  logic        ack_toggle;                    // engine domain
  logic [31:0] engine_response_data;          // engine domain, stable while the toggle travels
  logic        engine_response_error;
  cdc_sync #(.WIDTH(3)) u_engine_sync (
    .clk(clk_usb), .rst_n(rst_usb_n),
    .data_in({ack_toggle, query_active, query_end_toggle}),
    .data_out({ack_toggle_usb, active_usb, end_toggle_usb}));

  // USB SIDE REQUEST HANDLING
  // The request toggle returns to zero while the engine is in reset, which matches
  // the engine side's reset value, so a request lost in a reset is never replayed.
  logic        request_toggle;
  logic        outstanding;
  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_data;
  logic        end_toggle_seen;
  logic        active_seen;
  logic [31:0] sticky_status;

  logic running;                              // low in reset, so no request is taken then

  assign request_ready = running && !outstanding && !response_valid;

  always_ff @(posedge clk_usb or negedge rst_usb_n)
    if (!rst_usb_n) begin
      running         <= 1'b0;
      request_toggle  <= 1'b0;
      outstanding     <= 1'b0;
      response_valid  <= 1'b0;
      response_data   <= '0;
      response_error  <= 1'b0;
      host_reset      <= '0;
      held_write      <= 1'b0;
      held_address    <= '0;
      held_data       <= '0;
    end else begin
      running        <= 1'b1;
      response_valid <= 1'b0;

      if (request_valid && request_ready) begin
        if (request_address < 16'h0100) begin
          response_valid <= 1'b1;
          response_error <= 1'b0;
          case (request_address)
            16'h0000: begin
              response_data  <= request_write ? 32'd0 : BRIDGE_ID;
              response_error <= request_write;
            end
            16'h0004: response_data <= request_write ? 32'd0 : sticky_status;
            16'h0008: begin
              response_data <= request_write ? 32'd0 : {28'd0, host_reset};
              if (request_write) host_reset <= request_data[3:0];
            end
            default: begin
              response_data  <= '0;
              response_error <= 1'b1;
            end
          endcase
        end else if (domain_in_reset[0]) begin
          response_valid <= 1'b1;
          response_data  <= '0;
          response_error <= 1'b1;
        end else begin
          outstanding    <= 1'b1;
          held_write     <= request_write;
          held_address   <= request_address;
          held_data      <= request_data;
          request_toggle <= !request_toggle;
        end
      end else if (outstanding && domain_in_reset[0]) begin
        outstanding    <= 1'b0;
        request_toggle <= 1'b0;
        response_valid <= 1'b1;
        response_data  <= '0;
        response_error <= 1'b1;
      end else if (outstanding && ack_toggle_usb == request_toggle) begin
        outstanding    <= 1'b0;
        response_valid <= 1'b1;
        response_data  <= engine_response_data;
        response_error <= engine_response_error;
      end else if (!outstanding && domain_in_reset[0]) begin
        request_toggle <= 1'b0;
      end
    end

  // STICKY STATUS
  always_ff @(posedge clk_usb or negedge rst_usb_n)
    if (!rst_usb_n) begin
      sticky_status   <= '0;
      end_toggle_seen <= 1'b0;
      active_seen     <= 1'b0;
    end else begin
      if (request_valid && request_ready && request_write && request_address == 16'h0004)
        sticky_status <= sticky_status & ~request_data;

      end_toggle_seen <= end_toggle_usb;
      if (end_toggle_usb != end_toggle_seen && query_end_status != 8'd0 && query_end_status < 8'd16)
        sticky_status[query_end_status[4:0]] <= 1'b1;

      // A domain reset during a query is kept even when the engine itself was reset.
      if (!domain_in_reset[0]) active_seen <= active_usb;
      for (int domain = 0; domain < 4; domain++)
        if (domain_in_reset[domain] && active_seen)
          sticky_status[16 + domain] <= 1'b1;
      if (domain_in_reset[0]) active_seen <= 1'b0;
    end

  // ENGINE SIDE
  // After a reset the engine side first takes the current request toggle as served,
  // so a request that was pending across the reset is dropped rather than performed.
  // A new toggle first takes the held request into engine registers, and the access
  // is decoded from those a cycle later, so the crossing ends at a register.
  logic        request_toggle_engine;
  logic        primed;
  logic        taken;

  cdc_sync #(.WIDTH(1)) u_request_sync (
    .clk(clk_engine), .rst_n(rst_engine_n),
    .data_in(request_toggle), .data_out(request_toggle_engine));

  always_ff @(posedge clk_engine or negedge rst_engine_n)
    if (!rst_engine_n) begin
      primed                <= 1'b0;
      taken                 <= 1'b0;
      ack_toggle            <= 1'b0;
      engine_write          <= 1'b0;
      engine_address        <= '0;
      engine_data           <= '0;
      engine_response_data  <= '0;
      engine_response_error <= 1'b0;
    end else begin
      primed <= 1'b1;
      if (!primed)
        ack_toggle <= request_toggle_engine;
      else if (taken) begin
        taken                 <= 1'b0;
        ack_toggle            <= !ack_toggle;
        engine_response_data  <= engine_write ? 32'd0 : engine_read_data;
        engine_response_error <= engine_error;
      end else if (request_toggle_engine != ack_toggle) begin
        taken          <= 1'b1;
        engine_write   <= held_write;
        engine_address <= held_address;
        engine_data    <= held_data;
      end
    end

  assign engine_access = taken;

endmodule
