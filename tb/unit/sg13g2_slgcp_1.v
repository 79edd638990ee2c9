// ------------------------------------------------------------------------------
// sg13g2_slgcp_1.v    behavioural clock-gate cell for Verilator benches
// ------------------------------------------------------------------------------

module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  reg enable_latch;

  // Transparent while the clock is low, as in the kit cell
  always @(*) begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
