// ------------------------------------------------------------------------------
// amplitude_index.sv    gain table index of a complex sample
// ------------------------------------------------------------------------------

module amplitude_index (
  input  logic signed [13:0] sample_re,
  input  logic signed [13:0] sample_im,
  output logic        [4:0]  index
);

  logic [13:0] magnitude_re;
  logic [13:0] magnitude_im;
  logic [13:0] larger;
  logic [13:0] smaller;
  logic [14:0] metric;

  // Magnitudes, 8192 still fits unsigned
  assign magnitude_re = sample_re[13] ? 14'(-sample_re) : 14'(sample_re);
  assign magnitude_im = sample_im[13] ? 14'(-sample_im) : 14'(sample_im);

  // max + min / 2
  assign larger  = (magnitude_re > magnitude_im) ? magnitude_re : magnitude_im;
  assign smaller = (magnitude_re > magnitude_im) ? magnitude_im : magnitude_re;
  assign metric  = {1'b0, larger} + {2'b00, smaller[13:1]};

  // Step of 256, clamped to the last entry
  assign index = (metric[14:13] != 2'b00) ? 5'd31 : metric[12:8];

endmodule
