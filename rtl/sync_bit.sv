// ------------------------------------------------------------------------------
// sync_bit.sv    two- or three-flop synchronizer for one bit
// ------------------------------------------------------------------------------

module sync_bit #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= d;
      stage2 <= stage1;
    end
  end

  // A third stage delays a crossing behind another one of two stages
  if (STAGES == 3) begin : g_third
    logic stage3;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage3 <= 1'b0;
      end else begin
        stage3 <= stage2;
      end
    end

    assign q = stage3;
  end else begin : g_second
    assign q = stage2;
  end

endmodule
