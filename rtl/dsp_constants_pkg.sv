// ------------------------------------------------------------------------------
// dsp_constants_pkg.sv    generated DSP constants, do not edit
// ------------------------------------------------------------------------------
// Written by model/gen_constants.py --sv

package dsp_constants_pkg;

  // DFT constants, Q1.14, exp(+j 2 pi j / radix)
  localparam logic signed [15:0] DFT4_RE [4] = '{16'sd16384, 16'sd0, -16'sd16384, 16'sd0};
  localparam logic signed [15:0] DFT4_IM [4] = '{16'sd0, 16'sd16384, 16'sd0, -16'sd16384};
  localparam logic signed [15:0] DFT5_RE [5] = '{16'sd16384, 16'sd5063, -16'sd13255, -16'sd13255, 16'sd5063};
  localparam logic signed [15:0] DFT5_IM [5] = '{16'sd0, 16'sd15582, 16'sd9630, -16'sd9630, -16'sd15582};
  localparam logic signed [15:0] DFT7_RE [7] = '{16'sd16384, 16'sd10215, -16'sd3646, -16'sd14761, -16'sd14761, -16'sd3646, 16'sd10215};
  localparam logic signed [15:0] DFT7_IM [7] = '{16'sd0, 16'sd12810, 16'sd15973, 16'sd7109, -16'sd7109, -16'sd15973, -16'sd12810};
  localparam logic signed [15:0] DFT3_RE [3] = '{16'sd16384, -16'sd8192, -16'sd8192};
  localparam logic signed [15:0] DFT3_IM [3] = '{16'sd0, 16'sd14189, -16'sd14189};

  // Twiddles W27^e, Q1.14
  localparam logic signed [15:0] TWIDDLE27_RE [27] = '{16'sd16384, 16'sd15942, 16'sd14641, 16'sd12551, 16'sd9784, 16'sd6489, 16'sd2845, -16'sd953, -16'sd4699, -16'sd8192, -16'sd11243, -16'sd13689, -16'sd15396, -16'sd16273, -16'sd16273, -16'sd15396, -16'sd13689, -16'sd11243, -16'sd8192, -16'sd4699, -16'sd953, 16'sd2845, 16'sd6489, 16'sd9784, 16'sd12551, 16'sd14641, 16'sd15942};
  localparam logic signed [15:0] TWIDDLE27_IM [27] = '{16'sd0, 16'sd3778, 16'sd7353, 16'sd10531, 16'sd13142, 16'sd15044, 16'sd16135, 16'sd16356, 16'sd15696, 16'sd14189, 16'sd11917, 16'sd9003, 16'sd5604, 16'sd1902, -16'sd1902, -16'sd5604, -16'sd9003, -16'sd11917, -16'sd14189, -16'sd15696, -16'sd16356, -16'sd16135, -16'sd15044, -16'sd13142, -16'sd10531, -16'sd7353, -16'sd3778};

  // Root-raised-cosine taps by length, zero padded to 81
  localparam logic signed [11:0] SRRC49 [81] = '{12'sd10, -12'sd16, -12'sd10, 12'sd20, 12'sd11, -12'sd24, -12'sd11, 12'sd29, 12'sd12, -12'sd35, -12'sd12, 12'sd43, 12'sd13, -12'sd53, -12'sd13, 12'sd67, 12'sd13, -12'sd89, -12'sd14, 12'sd128, 12'sd14, -12'sd216, -12'sd14, 12'sd653, 12'sd1041, 12'sd653, -12'sd14, -12'sd216, 12'sd14, 12'sd128, -12'sd14, -12'sd89, 12'sd13, 12'sd67, -12'sd13, -12'sd53, 12'sd13, 12'sd43, -12'sd12, -12'sd35, 12'sd12, 12'sd29, -12'sd11, -12'sd24, 12'sd11, 12'sd20, -12'sd10, -12'sd16, 12'sd10, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0};
  localparam logic signed [11:0] SRRC53 [81] = '{-12'sd9, 12'sd13, 12'sd10, -12'sd16, -12'sd10, 12'sd20, 12'sd11, -12'sd24, -12'sd11, 12'sd29, 12'sd12, -12'sd35, -12'sd12, 12'sd43, 12'sd13, -12'sd53, -12'sd13, 12'sd67, 12'sd13, -12'sd89, -12'sd14, 12'sd127, 12'sd14, -12'sd215, -12'sd14, 12'sd650, 12'sd1036, 12'sd650, -12'sd14, -12'sd215, 12'sd14, 12'sd127, -12'sd14, -12'sd89, 12'sd13, 12'sd67, -12'sd13, -12'sd53, 12'sd13, 12'sd43, -12'sd12, -12'sd35, 12'sd12, 12'sd29, -12'sd11, -12'sd24, 12'sd11, 12'sd20, -12'sd10, -12'sd16, 12'sd10, 12'sd13, -12'sd9, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0};
  localparam logic signed [11:0] SRRC57 [81] = '{12'sd8, -12'sd11, -12'sd9, 12'sd13, 12'sd10, -12'sd16, -12'sd10, 12'sd20, 12'sd11, -12'sd24, -12'sd11, 12'sd29, 12'sd12, -12'sd35, -12'sd12, 12'sd43, 12'sd13, -12'sd53, -12'sd13, 12'sd67, 12'sd13, -12'sd89, -12'sd14, 12'sd127, 12'sd14, -12'sd216, -12'sd14, 12'sd652, 12'sd1039, 12'sd652, -12'sd14, -12'sd216, 12'sd14, 12'sd127, -12'sd14, -12'sd89, 12'sd13, 12'sd67, -12'sd13, -12'sd53, 12'sd13, 12'sd43, -12'sd12, -12'sd35, 12'sd12, 12'sd29, -12'sd11, -12'sd24, 12'sd11, 12'sd20, -12'sd10, -12'sd16, 12'sd10, 12'sd13, -12'sd9, -12'sd11, 12'sd8, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0};
  localparam logic signed [11:0] SRRC61 [81] = '{-12'sd8, 12'sd9, 12'sd8, -12'sd11, -12'sd9, 12'sd13, 12'sd10, -12'sd16, -12'sd10, 12'sd20, 12'sd11, -12'sd24, -12'sd11, 12'sd29, 12'sd12, -12'sd35, -12'sd12, 12'sd43, 12'sd13, -12'sd53, -12'sd13, 12'sd67, 12'sd13, -12'sd89, -12'sd14, 12'sd127, 12'sd14, -12'sd215, -12'sd14, 12'sd651, 12'sd1038, 12'sd651, -12'sd14, -12'sd215, 12'sd14, 12'sd127, -12'sd14, -12'sd89, 12'sd13, 12'sd67, -12'sd13, -12'sd53, 12'sd13, 12'sd43, -12'sd12, -12'sd35, 12'sd12, 12'sd29, -12'sd11, -12'sd24, 12'sd11, 12'sd20, -12'sd10, -12'sd16, 12'sd10, 12'sd13, -12'sd9, -12'sd11, 12'sd8, 12'sd9, -12'sd8, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0};
  localparam logic signed [11:0] SRRC65 [81] = '{12'sd7, -12'sd7, -12'sd8, 12'sd9, 12'sd8, -12'sd11, -12'sd9, 12'sd13, 12'sd10, -12'sd16, -12'sd10, 12'sd20, 12'sd11, -12'sd24, -12'sd11, 12'sd29, 12'sd12, -12'sd35, -12'sd12, 12'sd43, 12'sd13, -12'sd53, -12'sd13, 12'sd67, 12'sd13, -12'sd89, -12'sd14, 12'sd127, 12'sd14, -12'sd215, -12'sd14, 12'sd651, 12'sd1038, 12'sd651, -12'sd14, -12'sd215, 12'sd14, 12'sd127, -12'sd14, -12'sd89, 12'sd13, 12'sd67, -12'sd13, -12'sd53, 12'sd13, 12'sd43, -12'sd12, -12'sd35, 12'sd12, 12'sd29, -12'sd11, -12'sd24, 12'sd11, 12'sd20, -12'sd10, -12'sd16, 12'sd10, 12'sd13, -12'sd9, -12'sd11, 12'sd8, 12'sd9, -12'sd8, -12'sd7, 12'sd7, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0};
  localparam logic signed [11:0] SRRC69 [81] = '{-12'sd6, 12'sd5, 12'sd7, -12'sd7, -12'sd8, 12'sd9, 12'sd8, -12'sd11, -12'sd9, 12'sd13, 12'sd10, -12'sd16, -12'sd10, 12'sd20, 12'sd11, -12'sd24, -12'sd11, 12'sd29, 12'sd12, -12'sd35, -12'sd12, 12'sd43, 12'sd13, -12'sd53, -12'sd13, 12'sd67, 12'sd13, -12'sd89, -12'sd14, 12'sd127, 12'sd14, -12'sd216, -12'sd14, 12'sd652, 12'sd1039, 12'sd652, -12'sd14, -12'sd216, 12'sd14, 12'sd127, -12'sd14, -12'sd89, 12'sd13, 12'sd67, -12'sd13, -12'sd53, 12'sd13, 12'sd43, -12'sd12, -12'sd35, 12'sd12, 12'sd29, -12'sd11, -12'sd24, 12'sd11, 12'sd20, -12'sd10, -12'sd16, 12'sd10, 12'sd13, -12'sd9, -12'sd11, 12'sd8, 12'sd9, -12'sd8, -12'sd7, 12'sd7, 12'sd5, -12'sd6, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0};
  localparam logic signed [11:0] SRRC73 [81] = '{12'sd6, -12'sd4, -12'sd6, 12'sd5, 12'sd7, -12'sd7, -12'sd8, 12'sd9, 12'sd8, -12'sd11, -12'sd9, 12'sd13, 12'sd10, -12'sd16, -12'sd10, 12'sd20, 12'sd11, -12'sd24, -12'sd11, 12'sd29, 12'sd12, -12'sd35, -12'sd12, 12'sd43, 12'sd13, -12'sd53, -12'sd13, 12'sd67, 12'sd13, -12'sd89, -12'sd14, 12'sd127, 12'sd14, -12'sd215, -12'sd14, 12'sd651, 12'sd1037, 12'sd651, -12'sd14, -12'sd215, 12'sd14, 12'sd127, -12'sd14, -12'sd89, 12'sd13, 12'sd67, -12'sd13, -12'sd53, 12'sd13, 12'sd43, -12'sd12, -12'sd35, 12'sd12, 12'sd29, -12'sd11, -12'sd24, 12'sd11, 12'sd20, -12'sd10, -12'sd16, 12'sd10, 12'sd13, -12'sd9, -12'sd11, 12'sd8, 12'sd9, -12'sd8, -12'sd7, 12'sd7, 12'sd5, -12'sd6, -12'sd4, 12'sd6, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0, 12'sd0};
  localparam logic signed [11:0] SRRC77 [81] = '{-12'sd5, 12'sd3, 12'sd6, -12'sd4, -12'sd6, 12'sd5, 12'sd7, -12'sd7, -12'sd8, 12'sd9, 12'sd8, -12'sd11, -12'sd9, 12'sd13, 12'sd10, -12'sd16, -12'sd10, 12'sd20, 12'sd11, -12'sd24, -12'sd11, 12'sd29, 12'sd12, -12'sd35, -12'sd12, 12'sd43, 12'sd13, -12'sd53, -12'sd13, 12'sd67, 12'sd13, -12'sd89, -12'sd14, 12'sd128, 12'sd14, -12'sd216, -12'sd14, 12'sd652, 12'sd1039, 12'sd652, -12'sd14, -12'sd216, 12'sd14, 12'sd128, -12'sd14, -12'sd89, 12'sd13, 12'sd67, -12'sd13, -12'sd53, 12'sd13, 12'sd43, -12'sd12, -12'sd35, 12'sd12, 12'sd29, -12'sd11, -12'sd24, 12'sd11, 12'sd20, -12'sd10, -12'sd16, 12'sd10, 12'sd13, -12'sd9, -12'sd11, 12'sd8, 12'sd9, -12'sd8, -12'sd7, 12'sd7, 12'sd5, -12'sd6, -12'sd4, 12'sd6, 12'sd3, -12'sd5, 12'sd0, 12'sd0, 12'sd0, 12'sd0};
  localparam logic signed [11:0] SRRC81 [81] = '{12'sd4, -12'sd2, -12'sd5, 12'sd3, 12'sd6, -12'sd4, -12'sd6, 12'sd5, 12'sd7, -12'sd7, -12'sd8, 12'sd9, 12'sd8, -12'sd11, -12'sd9, 12'sd13, 12'sd10, -12'sd16, -12'sd10, 12'sd20, 12'sd11, -12'sd24, -12'sd11, 12'sd29, 12'sd12, -12'sd35, -12'sd12, 12'sd43, 12'sd13, -12'sd53, -12'sd13, 12'sd67, 12'sd13, -12'sd89, -12'sd14, 12'sd127, 12'sd14, -12'sd215, -12'sd14, 12'sd650, 12'sd1036, 12'sd650, -12'sd14, -12'sd215, 12'sd14, 12'sd127, -12'sd14, -12'sd89, 12'sd13, 12'sd67, -12'sd13, -12'sd53, 12'sd13, 12'sd43, -12'sd12, -12'sd35, 12'sd12, 12'sd29, -12'sd11, -12'sd24, 12'sd11, 12'sd20, -12'sd10, -12'sd16, 12'sd10, 12'sd13, -12'sd9, -12'sd11, 12'sd8, 12'sd9, -12'sd8, -12'sd7, 12'sd7, 12'sd5, -12'sd6, -12'sd4, 12'sd6, 12'sd3, -12'sd5, -12'sd2, 12'sd4};

  function automatic logic signed [11:0] srrc_tap(input int taps, input int index);
    case (taps)
      49: return SRRC49[index];
      53: return SRRC53[index];
      57: return SRRC57[index];
      61: return SRRC61[index];
      65: return SRRC65[index];
      69: return SRRC69[index];
      73: return SRRC73[index];
      77: return SRRC77[index];
      81: return SRRC81[index];
      default: return 12'sd0;
    endcase
  endfunction

  // Half-band taps, Q1.14
  localparam logic signed [15:0] HALFBAND [19] = '{16'sd11, 16'sd0, -16'sd151, 16'sd0, 16'sd709, 16'sd0, -16'sd2396, 16'sd0, 16'sd10016, 16'sd16384, 16'sd10016, 16'sd0, -16'sd2396, 16'sd0, 16'sd709, 16'sd0, -16'sd151, 16'sd0, 16'sd11};

endpackage
