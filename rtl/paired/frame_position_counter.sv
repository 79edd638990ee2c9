// ------------------------------------------------------------------------------
// frame_position_counter.sv    paired-word address of consecutive frame points
// ------------------------------------------------------------------------------

module frame_position_counter #(
  parameter int DIGIT4_STEP = 11,
  parameter bit REVERSED    = 1'b0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       restart,
  input  logic       advance,
  output logic [10:0] word,
  output logic        half
);

  // ----------------------------------------------------------------------------
  // Digit tables
  // ----------------------------------------------------------------------------

  // The 27-point digit runs as an index v. Fill stores v = 11 k mod 27 as the
  // position. Drain reads v = n mod 27 = ma + 3 mb + 9 mc from mc + 3 mb + 9 ma.
  typedef logic [11:0] weight_table_t [32];

  function automatic weight_table_t build_weights();
    weight_table_t table_value;
    int position;
    for (int v = 0; v < 32; v++) begin
      position = v;
      if (REVERSED) begin
        position = 9 * (v % 3) + 3 * ((v / 3) % 3) + v / 9;
      end
      table_value[v] = (v < 27) ? 12'(140 * position) : 12'd0;
    end
    return table_value;
  endfunction

  localparam weight_table_t DIGIT4_WEIGHT = build_weights();
  localparam logic [6:0]    DIGIT3_WEIGHT [8] = '{7'd0, 7'd20, 7'd40, 7'd60, 7'd80, 7'd100, 7'd120, 7'd0};

  // ----------------------------------------------------------------------------
  // Digits
  // ----------------------------------------------------------------------------

  logic [1:0] digit1;
  logic [2:0] digit2;
  logic [2:0] digit3;
  logic [4:0] digit4;
  logic [1:0] next_digit1;
  logic [2:0] next_digit2;
  logic [2:0] next_digit3;
  logic [4:0] next_digit4;
  logic [5:0] digit4_sum;
  logic       digit_clk;

  // Restart stands for point 0 now, so the digits move on to point 1
  always_comb begin
    if (restart) begin
      next_digit1 = 2'd1;
      next_digit2 = 3'd1;
      next_digit3 = 3'd1;
      next_digit4 = 5'(DIGIT4_STEP);
      digit4_sum  = 6'd0;
    end else begin
      next_digit1 = digit1 + 2'd1;
      next_digit2 = (digit2 == 3'd4) ? 3'd0 : digit2 + 3'd1;
      next_digit3 = (digit3 == 3'd6) ? 3'd0 : digit3 + 3'd1;
      digit4_sum  = {1'b0, digit4} + 6'(DIGIT4_STEP);
      next_digit4 = (digit4_sum >= 6'd27) ? 5'(digit4_sum - 6'd27) : digit4_sum[4:0];
    end
  end

  clock_gate u_digit_gate (
    .clk         (clk),
    .enable      (restart | advance),
    .test_enable (scan_en),
    .gated_clk   (digit_clk)
  );

  always_ff @(posedge digit_clk or negedge rst_n) begin
    if (!rst_n) begin
      digit1 <= 2'd0;
      digit2 <= 3'd0;
      digit3 <= 3'd0;
      digit4 <= 5'd0;
    end else begin
      digit1 <= next_digit1;
      digit2 <= next_digit2;
      digit3 <= next_digit3;
      digit4 <= next_digit4;
    end
  end

  // ----------------------------------------------------------------------------
  // Address
  // ----------------------------------------------------------------------------

  logic [11:0] position;

  assign position = {7'd0, digit2, digit1} + {5'd0, DIGIT3_WEIGHT[digit3]} + DIGIT4_WEIGHT[digit4];

  // Points whose d1 differ by two share a word, the lower in the low half
  assign word = restart ? 11'd0 : {position[0], position[11:2]};
  assign half = restart ? 1'b0 : position[1];

endmodule
