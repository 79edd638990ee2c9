// ------------------------------------------------------------------------------
// reset_x_tb.sv    control outputs known once the resets act
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 9.708;
  localparam real CONV_PERIOD = 33.068;

  // Reset sequence, ns
  localparam real CHECK_FROM   = 1.0;
  localparam real CORE_RELEASE = 203.1;
  localparam real CONV_RELEASE = 411.7;
  localparam real CORE_PULSE   = 8000.0;
  localparam real CONV_PULSE   = 14000.0;
  localparam real PULSE_LENGTH = 150.0;
  localparam real RUN_END      = 20000.0;

  logic core_clk   = 1'b0;
  logic conv_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic conv_rst_n = 1'b0;

  wire        sym_ready;
  wire        sts_valid;
  wire [15:0] sts_data;
  wire [13:0] dac_i;
  wire [13:0] dac_q;
  wire [7:0]  scan_out;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(CONV_PERIOD / 2) conv_clk = ~conv_clk;

  // ----------------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------------

  turtledove_exc dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .sym_valid  (1'b0),
    .sym_data   (20'd0),
    .sym_sof    (1'b0),
    .sym_type   (1'b0),
    .sym_ready  (sym_ready),
    .sts_valid  (sts_valid),
    .sts_data   (sts_data),
    .sts_ready  (1'b1),
    .conv_clk   (conv_clk),
    .conv_rst_n (conv_rst_n),
    .dac_i      (dac_i),
    .dac_q      (dac_q),
    .fb_i       (12'd0),
    .fb_q       (12'd0),
    .fb_ovr     (1'b0),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------------

  bit  checking;
  int  samples;
  int  unknown [string];
  real first_unknown [string];
  real last_unknown [string];

  task automatic check(string name, logic [13:0] value);
    samples++;
    if ($isunknown(value)) begin
      if (!unknown.exists(name)) first_unknown[name] = $realtime;
      unknown[name]++;
      last_unknown[name] = $realtime;
    end
  endtask

  task automatic check_core();
    check("sym_ready", sym_ready);
    check("sts_valid", sts_valid);
    for (int k = 0; k < 7; k++) check($sformatf("scan_out[%0d]", k), scan_out[k]);
  endtask

  task automatic check_conv();
    check("dac_i", dac_i);
    check("dac_q", dac_q);
    check("scan_out[7]", scan_out[7]);
  endtask

  // Each output is sampled at its own clock's falling edge, half a period
  // after the registers that drive it change.
  always @(negedge core_clk) if (checking) check_core();
  always @(negedge conv_clk) if (checking) check_conv();

  // ----------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------

  // Both resets are asserted from the start, released apart, then pulsed
  // once each alone. The first sample comes before any clock edge, since
  // the assertion acts without one.
  initial begin
    #(CHECK_FROM);
    checking = 1'b1;
    check_core();
    check_conv();
    #(CORE_RELEASE - CHECK_FROM)   core_rst_n = 1'b1;
    #(CONV_RELEASE - CORE_RELEASE) conv_rst_n = 1'b1;
    #(CORE_PULSE - CONV_RELEASE)   core_rst_n = 1'b0;
    #(PULSE_LENGTH)                core_rst_n = 1'b1;
    #(CONV_PULSE - CORE_PULSE - PULSE_LENGTH) conv_rst_n = 1'b0;
    #(PULSE_LENGTH)                conv_rst_n = 1'b1;
    #(RUN_END - CONV_PULSE - PULSE_LENGTH);

    $display("%0d samples of the control outputs from %0.1f to %0.1f ns", samples, CHECK_FROM, RUN_END);
    foreach (unknown[name]) begin
      $display("%s unknown in %0d samples, from %0.3f to %0.3f ns", name, unknown[name],
               first_unknown[name], last_unknown[name]);
    end
    if (samples == 0 || unknown.num() != 0) $error("%0d control outputs are unknown after reset", unknown.num());
    else                                    $display("reset X check passed");
    $finish;
  end

endmodule
