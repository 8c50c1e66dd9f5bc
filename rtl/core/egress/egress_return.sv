// Egress return-pair receiver: four sampling phases, the phase picked on commas, message check.
module egress_return (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  samples,             // sample 0 first
  output logic        message_valid,
  output logic [7:0]  message_type,
  output logic [15:0] message_sequence,
  output logic        return_up
);

  logic [3:0]      phase_valid, phase_control, phase_error, phase_sync, phase_clean;
  logic [3:0][7:0] phase_data;

  for (genvar p = 0; p < 4; p++) begin : phase
    egress_return_phase receive (
      .clk, .rst_n, .sample(samples[p]),
      .symbol_valid(phase_valid[p]), .symbol_data(phase_data[p]), .symbol_control(phase_control[p]),
      .symbol_error(phase_error[p]), .in_sync(phase_sync[p]), .clean(phase_clean[p])
    );
  end

  // PHASE SELECTION
  // The data edge is located by counting transitions between neighbouring samples.
  // Edge position k lies between sample k-1 and sample k, so phase k+2 sits in the
  // middle of the bit. The selected phase moves there before the drifting edge
  // reaches it, and falls back to any clean phase when it loses sync. A selection in
  // sync is kept even while it is not clean, because a line error costs every phase
  // its clean status at once, and a move then only drops the message in progress.
  logic       last_sample;
  logic [3:0] transition;
  logic [3:0] edge_count [4];
  logic [1:0] edge_position, centre;
  logic [1:0] selected, candidate;
  logic       switch_phase;
  logic [2:0] length;                     // symbols of the message so far, 0 when idle

  assign transition = samples ^ {samples[2:0], last_sample};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      last_sample   <= 1'b0;
      edge_position <= '0;
      for (int k = 0; k < 4; k++) edge_count[k] <= '0;
    end else begin
      last_sample <= samples[3];
      if (|(transition & {&edge_count[3], &edge_count[2], &edge_count[1], &edge_count[0]})) begin
        for (int k = 0; k < 4; k++) begin
          edge_count[k] <= '0;
          if (&edge_count[k]) edge_position <= 2'(k);
        end
      end else
        for (int k = 0; k < 4; k++)
          if (transition[k]) edge_count[k] <= edge_count[k] + 1'b1;
    end

  // The phase decision runs on a four-cycle round. The status of the phases around
  // the selected one is registered in the first cycle, the decision in the second,
  // and the switch lands in the third, so no step reads a selection that has just
  // changed. The edge moves far slower than a round.
  logic [1:0] step;
  logic [3:1] around;                     // clean status of selected + k
  logic       selected_sync, centre_clean, near_edge;
  logic [1:0] centre_from_selected;
  logic       switch_planned;
  logic [1:0] planned;

  assign centre = edge_position + 2'd2;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      step                 <= '0;
      around               <= '0;
      selected_sync        <= 1'b0;
      centre_clean         <= 1'b0;
      near_edge            <= 1'b0;
      centre_from_selected <= '0;
    end else begin
      step                 <= step + 1'b1;
      for (int k = 1; k < 4; k++) around[k] <= phase_clean[selected + 2'(k)];
      selected_sync        <= phase_sync[selected];
      centre_clean         <= phase_clean[centre];
      near_edge            <= selected == edge_position || selected == edge_position + 2'd3;
      centre_from_selected <= centre - selected;
    end

  // A selection in sync moves to a clean centre when the edge comes near it, and only
  // between messages. Otherwise the first clean phase of centre, opposite, next and
  // previous is taken.
  always_comb begin
    logic [1:0] move;
    move         = '0;
    switch_phase = 1'b0;
    if (selected_sync) begin
      if (near_edge && centre_clean && length == '0) begin
        move         = centre_from_selected;
        switch_phase = 1'b1;
      end
    end else if (centre_clean) begin
      move         = centre_from_selected;
      switch_phase = centre_from_selected != 2'd0;
    end else if (around[2]) begin
      move         = 2'd2;
      switch_phase = 1'b1;
    end else if (around[1]) begin
      move         = 2'd1;
      switch_phase = 1'b1;
    end else if (around[3]) begin
      move         = 2'd3;
      switch_phase = 1'b1;
    end
    candidate = selected + move;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      switch_planned <= 1'b0;
      planned        <= '0;
    end else begin
      switch_planned <= step == 2'd1 && switch_phase;
      planned        <= candidate;
    end

  // MESSAGE ASSEMBLY
  // The symbol of the selected phase is registered before it is assembled. The one
  // registered in the cycle of a switch belongs to the old phase and is dropped.
  logic [7:0]  held_type, held_high, crc_type, crc_high, crc_low, crc_expected;
  logic        symbol_valid, symbol_control, symbol_error, symbol_sync;
  logic [7:0]  symbol_data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      symbol_valid   <= 1'b0;
      symbol_control <= 1'b0;
      symbol_error   <= 1'b0;
      symbol_sync    <= 1'b0;
      symbol_data    <= '0;
    end else begin
      symbol_valid   <= phase_valid[selected] && !switch_planned;
      symbol_control <= phase_control[selected];
      symbol_error   <= phase_error[selected];
      symbol_sync    <= phase_sync[selected];
      symbol_data    <= phase_data[selected];
    end

  crc8 crc_over_type (.crc_in(8'h00),    .data(held_type),   .crc_out(crc_type));
  crc8 crc_over_high (.crc_in(crc_type), .data(held_high),   .crc_out(crc_high));
  crc8 crc_over_low  (.crc_in(crc_high), .data(message_sequence[7:0]), .crc_out(crc_low));

  // The CRC over the three held bytes is registered. The last of them is held a
  // symbol time before the CRC byte arrives.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) crc_expected <= '0;
    else        crc_expected <= crc_low;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      selected         <= '0;
      length           <= '0;
      held_type        <= '0;
      held_high        <= '0;
      message_valid    <= 1'b0;
      message_type     <= '0;
      message_sequence <= '0;
    end else begin
      message_valid <= 1'b0;
      if (switch_planned) begin
        selected <= planned;
        length   <= '0;
      end else if (symbol_valid) begin
        if (symbol_error || !symbol_sync) length <= '0;
        else if (symbol_control) length <= (symbol_data == 8'hBC) ? 3'd1 : 3'd0;
        else if (length != 0)
          unique case (length)
            3'd1: begin held_type <= symbol_data; length <= 3'd2; end
            3'd2: begin held_high <= symbol_data; length <= 3'd3; end
            3'd3: begin message_sequence <= {held_high, symbol_data}; length <= 3'd4; end
            default: begin
              message_type  <= held_type;
              message_valid <= symbol_data == crc_expected;
              length        <= '0;
            end
          endcase
      end
    end

  // The registered sync of the selected phase, because the level crosses to the engine
  assign return_up = selected_sync;

endmodule
