// ------------------------------------------------------------------------------
// ifft_walker.sv    reflected mixed-radix walk over the paired IFFT words
// ------------------------------------------------------------------------------

module ifft_walker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        advance,
  input  logic [2:0]  pass,
  output logic        active,
  output logic [2:0]  digit,
  output logic [2:0]  slot,
  output logic        reverse,
  output logic        group_last,
  output logic        walk_last,
  output logic [11:0] base,
  output logic [3:0]  twiddle_base
);

  // Digits in pass order: d1, d2, d3, then the 27-point digits p2, p1, p0.
  // d1 stops at 1, because a word also holds the point of d1 + 2.
  localparam int DIGITS = 6;
  localparam logic [2:0]  LAST_VALUE [DIGITS] = '{3'd1, 3'd4, 3'd6, 3'd2, 3'd2, 3'd2};
  localparam logic [11:0] STRIDE     [DIGITS] = '{12'd1, 12'd4, 12'd20, 12'd1260, 12'd420, 12'd140};

  logic [2:0]        position [DIGITS];
  logic [DIGITS-1:0] backward;
  logic [DIGITS-1:0] at_end;
  logic [DIGITS-1:0] step;
  logic [DIGITS-1:0] turn;
  logic              carry;
  logic [11:0]       base_step;
  logic              base_down;
  logic              walk_clk;

  // ----------------------------------------------------------------------------
  // Step selection
  // ----------------------------------------------------------------------------

  always_comb begin
    for (int x = 0; x < DIGITS; x++) begin
      at_end[x] = backward[x] ? (position[x] == 3'd0) : (position[x] == LAST_VALUE[x]);
    end
  end

  // The pass digit runs fastest and the others follow in index order. A digit
  // at its end turns round instead of wrapping, so every step moves exactly one
  // digit by one.
  always_comb begin
    step      = '0;
    turn      = '0;
    base_step = 12'd0;
    base_down = 1'b0;
    carry     = at_end[pass];

    step[pass] = ~at_end[pass];
    turn[pass] = at_end[pass];

    for (int x = 0; x < DIGITS; x++) begin
      if (x != int'(pass)) begin
        step[x] = carry & ~at_end[x];
        turn[x] = carry & at_end[x];
        carry   = carry & at_end[x];
        if (step[x]) begin
          base_step = STRIDE[x];
          base_down = backward[x];
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Walk state
  // ----------------------------------------------------------------------------

  // Each position is held until the next advance
  clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (start | (active & advance)),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n) begin
      active   <= 1'b0;
      backward <= '0;
      base     <= 12'd0;
      for (int x = 0; x < DIGITS; x++) begin
        position[x] <= 3'd0;
      end
    end else if (start) begin
      active   <= 1'b1;
      backward <= '0;
      base     <= 12'd0;
      for (int x = 0; x < DIGITS; x++) begin
        position[x] <= 3'd0;
      end
    end else begin
      if (walk_last) begin
        active <= 1'b0;
      end

      backward <= backward ^ turn;
      base     <= base_down ? base - base_step : base + base_step;
      for (int x = 0; x < DIGITS; x++) begin
        if (step[x]) begin
          position[x] <= backward[x] ? position[x] - 3'd1 : position[x] + 3'd1;
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Outputs
  // ----------------------------------------------------------------------------

  assign digit      = position[pass];
  assign reverse    = backward[pass];
  assign slot       = reverse ? LAST_VALUE[pass] - digit : digit;
  assign group_last = at_end[pass];
  assign walk_last  = &at_end;

  // Twiddle exponent per unit of output digit: k' in pass 4, 3 kc in pass 5
  always_comb begin
    case (pass)
      3'd3:    twiddle_base = {2'd0, position[5][1:0]} + 4'd3 * {2'd0, position[4][1:0]};
      3'd4:    twiddle_base = 4'd3 * {2'd0, position[5][1:0]};
      default: twiddle_base = 4'd0;
    endcase
  end

endmodule
