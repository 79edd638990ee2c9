// ------------------------------------------------------------------------------
// turtledove_exc.sv    DTMB frame generator and adaptive predistorter
// ------------------------------------------------------------------------------

module turtledove_exc #(
  parameter int SRRC_TAPS = 65
) (
  // Core clock and reset
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Symbol stream from the mapper
  input  logic        sym_valid,
  input  logic [19:0] sym_data,
  input  logic        sym_sof,
  input  logic        sym_type,
  output logic        sym_ready,

  // Status stream
  output logic        sts_valid,
  output logic [15:0] sts_data,
  input  logic        sts_ready,

  // Converter clock and reset
  input  logic        conv_clk,
  input  logic        conv_rst_n,

  // DAC
  output logic [13:0] dac_i,
  output logic [13:0] dac_q,

  // Feedback ADC
  input  logic [11:0] fb_i,
  input  logic [11:0] fb_q,
  input  logic        fb_ovr,

  // Scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

endmodule
