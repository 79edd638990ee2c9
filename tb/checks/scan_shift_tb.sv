// ------------------------------------------------------------------------------
// scan_shift_tb.sv    flush a pattern through every scan chain
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  import scan_chains::*;

  localparam real SHIFT_PERIOD = 40.0;
  localparam int  PATTERN_BITS = 96;

  logic        core_clk = 1'b0;
  logic        conv_clk = 1'b0;
  logic [7:0]  scan_in  = '0;
  wire  [7:0]  scan_out;

  // ----------------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------------

  // Both resets stay released, since scan_mode hands them to the pins.
  turtledove_exc dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .sym_valid  (1'b0),
    .sym_data   (20'd0),
    .sym_sof    (1'b0),
    .sym_type   (1'b0),
    .sym_ready  (),
    .sts_valid  (),
    .sts_data   (),
    .sts_ready  (1'b0),
    .conv_clk   (conv_clk),
    .conv_rst_n (1'b1),
    .dac_i      (),
    .dac_q      (),
    .fb_i       (12'd0),
    .fb_q       (12'd0),
    .fb_ovr     (1'b0),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Pattern
  // ----------------------------------------------------------------------------

  // Each chain gets its own sequence, so that crossed chains show too.
  function automatic logic pattern(int chain, int index);
    logic [31:0] state;
    state = 32'h9e37_79b9 * (chain + 1) + 32'h85eb_ca6b * (index + 1);
    state = state ^ (state >> 15);
    state = state * 32'h2c1b_3c6d;
    state = state ^ (state >> 12);
    return state[7];
  endfunction

  // ----------------------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------------------

  int errors [CHAINS];
  int checked [CHAINS];
  int failed;

  // Only the chains on one clock shift, and the other clock stays low, so
  // that a chain which strays into the other domain loses its pattern.
  task automatic shift(int clock);
    int longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (CHAIN_CLOCK[k] == clock && CHAIN_LENGTH[k] > longest) longest = CHAIN_LENGTH[k];
    end

    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        if (CHAIN_CLOCK[k] == clock) scan_in[k] = pattern(k, cycle);
      end
      #(SHIFT_PERIOD / 2);
      if (clock == 0) core_clk = 1'b1;
      else            conv_clk = 1'b1;
      #(SHIFT_PERIOD / 4);

      // After edge cycle + 1, the chain's last flop holds the bit applied
      // CHAIN_LENGTH edges earlier.
      for (int k = 0; k < CHAINS; k++) begin
        int bit_index = cycle + 1 - CHAIN_LENGTH[k];
        logic expected;
        if (CHAIN_CLOCK[k] != clock || bit_index < 0 || bit_index >= PATTERN_BITS) continue;
        expected = pattern(k, bit_index) ^ CHAIN_INVERTS[k];
        checked[k]++;
        if (scan_out[k] !== expected) begin
          if (errors[k] == 0) begin
            $display("chain %0d: scan_out is %b after %0d edges, %b expected (bit %0d of the pattern)",
                     k, scan_out[k], cycle + 1, expected, bit_index);
          end
          errors[k]++;
        end
      end

      #(SHIFT_PERIOD / 4);
      core_clk = 1'b0;
      conv_clk = 1'b0;
    end
  endtask

  // ----------------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------------

  initial begin
    shift(0);
    shift(1);

    $display("chain  clock     length  checked  errors");
    for (int k = 0; k < CHAINS; k++) begin
      $display("%5d  %s  %6d  %7d  %6d", k, CHAIN_CLOCK[k] ? "conv_clk" : "core_clk",
               CHAIN_LENGTH[k], checked[k], errors[k]);
      if (errors[k] != 0 || checked[k] != PATTERN_BITS) failed++;
    end

    if (failed != 0) $error("%0d scan chains do not shift", failed);
    else             $display("scan shift passed on %0d chains", CHAINS);
    $finish;
  end

endmodule
