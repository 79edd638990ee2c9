// ------------------------------------------------------------------------------
// ifft_datapath.sv    radix-4/5/7/3 butterflies, twiddles and rounding
// ------------------------------------------------------------------------------

module ifft_datapath
  import dsp_constants_pkg::*;
  import ifft_order_pkg::*;
(
  input  logic        core_clk,
  input  logic        clk,
  input  logic        scan_en,
  input  logic        busy,
  input  logic [2:0]  pass,
  input  logic [31:0] read_point,
  input  logic        bank_write,
  input  logic [2:0]  bank_index,
  input  logic        snapshot_load,
  input  logic        group_reverse,
  input  logic [3:0]  group_twiddle,
  output logic [31:0] write_point
);

  // ----------------------------------------------------------------------------
  // Constant tables
  // ----------------------------------------------------------------------------

  // Kinds: 0 radix 4, 1 radix 5, 2 radix 7, 3 radix 3
  typedef logic signed [15:0] coefficient_table_t [128];
  typedef logic signed [15:0] twiddle_table_t [32];

  function automatic int radix_of(input int kind);
    case (kind)
      0:       return 4;
      1:       return 5;
      2:       return 7;
      default: return 3;
    endcase
  endfunction

  function automatic logic signed [15:0] root_real(input int radix, input int index);
    case (radix)
      3:       return DFT3_RE[index];
      5:       return DFT5_RE[index];
      7:       return DFT7_RE[index];
      default: return DFT4_RE[index];
    endcase
  endfunction

  function automatic logic signed [15:0] root_imag(input int radix, input int index);
    case (radix)
      3:       return DFT3_IM[index];
      5:       return DFT5_IM[index];
      7:       return DFT7_IM[index];
      default: return DFT4_IM[index];
    endcase
  endfunction

  // Slot 0 forms out[0], odd slots the real-coefficient half of a pair and
  // even slots the imaginary half, each lane k weighting input pair (k, r - k).
  // Entry {kind, slot, lane}.
  function automatic coefficient_table_t build_coefficients();
    coefficient_table_t table_value;
    int radix;
    int harmonic;
    for (int index = 0; index < 128; index++) begin
      table_value[index] = 16'sd0;
    end
    for (int kind = 0; kind < 4; kind++) begin
      radix = radix_of(kind);
      for (int slot = 0; slot < 8; slot++) begin
        for (int lane = 0; lane < 3; lane++) begin
          if (radix != 4 && slot < radix && lane < (radix - 1) / 2) begin
            if (slot == 0) begin
              table_value[32*kind+4*slot+lane] = 16'sd16384;
            end else if (slot % 2 == 1) begin
              harmonic = ((lane + 1) * output_order(radix, slot)) % radix;
              table_value[32*kind+4*slot+lane] = root_real(radix, harmonic);
            end else begin
              harmonic = ((lane + 1) * output_order(radix, slot - 1)) % radix;
              table_value[32*kind+4*slot+lane] = root_imag(radix, harmonic);
            end
          end
        end
      end
    end
    return table_value;
  endfunction

  function automatic twiddle_table_t build_twiddles(input bit imaginary);
    twiddle_table_t table_value;
    for (int e = 0; e < 32; e++) begin
      table_value[e] = 16'sd0;
      if (e < 27) begin
        table_value[e] = imaginary ? TWIDDLE27_IM[e] : TWIDDLE27_RE[e];
      end
    end
    return table_value;
  endfunction

  localparam coefficient_table_t COEFFICIENT = build_coefficients();
  localparam twiddle_table_t     TWIDDLE_RE  = build_twiddles(1'b0);
  localparam twiddle_table_t     TWIDDLE_IM  = build_twiddles(1'b1);

  // ----------------------------------------------------------------------------
  // Pass settings
  // ----------------------------------------------------------------------------

  logic        radix4;
  logic        radix5;
  logic        radix7;
  logic        twiddle_pass;
  logic [1:0]  kind;
  logic [2:0]  lane_enable;
  logic [34:0] round_constant;
  logic        shift_by_16;

  assign radix4       = (pass == 3'd0);
  assign radix5       = (pass == 3'd1);
  assign radix7       = (pass == 3'd2);
  assign twiddle_pass = (pass == 3'd3) | (pass == 3'd4);
  assign kind         = radix4 ? 2'd0 : radix5 ? 2'd1 : radix7 ? 2'd2 : 2'd3;
  assign lane_enable  = radix7 ? 3'b111 : radix5 ? 3'b011 : radix4 ? 3'b000 : 3'b001;
  assign shift_by_16  = (pass <= 3'd2);

  // Rounding half of 2^16 or 2^15 for the pass result, of 2^14 for P
  always_comb begin
    if (shift_by_16) begin
      round_constant = 35'd1 << 15;
    end else if (twiddle_pass) begin
      round_constant = 35'd1 << 13;
    end else begin
      round_constant = 35'd1 << 14;
    end
  end

  // ----------------------------------------------------------------------------
  // Input bank
  // ----------------------------------------------------------------------------

  logic signed [15:0] bank_re [7];
  logic signed [15:0] bank_im [7];

  // The bank and snapshot gates take core_clk, not the busy clock, to avoid
  // two gates in series. Their enables come from the tokens, which are clear
  // whenever busy is low, so they need no busy term.
  for (genvar i = 0; i < 7; i++) begin : g_bank
    logic bank_load;
    logic real_clk;
    logic imag_clk;

    assign bank_load = bank_write & (bank_index == 3'(i));

    clock_gate u_real_gate (
      .clk         (core_clk),
      .enable      (bank_load),
      .test_enable (scan_en),
      .gated_clk   (real_clk)
    );

    clock_gate u_imag_gate (
      .clk         (core_clk),
      .enable      (bank_load),
      .test_enable (scan_en),
      .gated_clk   (imag_clk)
    );

    logic signed [15:0] real_part;
    logic signed [15:0] imag_part;

    always_ff @(posedge real_clk) begin
      real_part <= read_point[31:16];
    end

    always_ff @(posedge imag_clk) begin
      imag_part <= read_point[15:0];
    end

    assign bank_re[i] = real_part;
    assign bank_im[i] = imag_part;
  end

  // ----------------------------------------------------------------------------
  // Group snapshot
  // ----------------------------------------------------------------------------

  logic signed [15:0] high_re [3];
  logic signed [15:0] high_im [3];
  logic signed [15:0] low_re  [3];
  logic signed [15:0] low_im  [3];

  logic signed [15:0] base_re;
  logic signed [15:0] base_im;
  logic signed [15:0] pair_low_re  [3];
  logic signed [15:0] pair_low_im  [3];
  logic signed [15:0] pair_high_re [3];
  logic signed [15:0] pair_high_im [3];
  logic               reverse;
  logic [3:0]         twiddle;
  logic               group_clk;
  logic               base_real_clk;
  logic               base_imag_clk;

  // Input pairs (k, r - k), for radix 4 the pairs (1, 3) and (0, 2)
  always_comb begin
    low_re[0]  = bank_re[1];
    low_im[0]  = bank_im[1];
    high_re[0] = radix7 ? bank_re[6] : radix5 ? bank_re[4] : radix4 ? bank_re[3] : bank_re[2];
    high_im[0] = radix7 ? bank_im[6] : radix5 ? bank_im[4] : radix4 ? bank_im[3] : bank_im[2];

    low_re[1]  = radix4 ? bank_re[0] : bank_re[2];
    low_im[1]  = radix4 ? bank_im[0] : bank_im[2];
    high_re[1] = radix7 ? bank_re[5] : radix5 ? bank_re[3] : bank_re[2];
    high_im[1] = radix7 ? bank_im[5] : radix5 ? bank_im[3] : bank_im[2];

    low_re[2]  = bank_re[3];
    low_im[2]  = bank_im[3];
    high_re[2] = bank_re[4];
    high_im[2] = bank_im[4];
  end

  // One gate per 16-bit word of the snapshot
  clock_gate u_group_gate (
    .clk         (core_clk),
    .enable      (snapshot_load),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  clock_gate u_base_real_gate (
    .clk         (core_clk),
    .enable      (snapshot_load),
    .test_enable (scan_en),
    .gated_clk   (base_real_clk)
  );

  clock_gate u_base_imag_gate (
    .clk         (core_clk),
    .enable      (snapshot_load),
    .test_enable (scan_en),
    .gated_clk   (base_imag_clk)
  );

  always_ff @(posedge group_clk) begin
    reverse <= group_reverse;
    twiddle <= group_twiddle;
  end

  always_ff @(posedge base_real_clk) begin
    base_re <= bank_re[0];
  end

  always_ff @(posedge base_imag_clk) begin
    base_im <= bank_im[0];
  end

  for (genvar k = 0; k < 3; k++) begin : g_pair
    logic low_real_clk;
    logic low_imag_clk;
    logic high_real_clk;
    logic high_imag_clk;

    clock_gate u_low_real_gate (
      .clk         (core_clk),
      .enable      (snapshot_load),
      .test_enable (scan_en),
      .gated_clk   (low_real_clk)
    );

    clock_gate u_low_imag_gate (
      .clk         (core_clk),
      .enable      (snapshot_load),
      .test_enable (scan_en),
      .gated_clk   (low_imag_clk)
    );

    clock_gate u_high_real_gate (
      .clk         (core_clk),
      .enable      (snapshot_load),
      .test_enable (scan_en),
      .gated_clk   (high_real_clk)
    );

    clock_gate u_high_imag_gate (
      .clk         (core_clk),
      .enable      (snapshot_load),
      .test_enable (scan_en),
      .gated_clk   (high_imag_clk)
    );

    logic signed [15:0] low_real;
    logic signed [15:0] low_imag;
    logic signed [15:0] high_real;
    logic signed [15:0] high_imag;

    always_ff @(posedge low_real_clk) begin
      low_real <= low_re[k];
    end

    always_ff @(posedge low_imag_clk) begin
      low_imag <= low_im[k];
    end

    always_ff @(posedge high_real_clk) begin
      high_real <= high_re[k];
    end

    always_ff @(posedge high_imag_clk) begin
      high_imag <= high_im[k];
    end

    assign pair_low_re[k]  = low_real;
    assign pair_low_im[k]  = low_imag;
    assign pair_high_re[k] = high_real;
    assign pair_high_im[k] = high_imag;
  end

  // Slot within the group window, held at 7 once the groups stop
  logic [2:0] slot;

  always_ff @(posedge clk) begin
    if (snapshot_load) begin
      slot <= 3'd0;
    end else if (slot != 3'd7) begin
      slot <= slot + 3'd1;
    end
  end

  // ----------------------------------------------------------------------------
  // Multiplier operands
  // ----------------------------------------------------------------------------

  logic [1:0]         radix4_output;
  logic               real_half;
  logic signed [16:0] lane_re [3];
  logic signed [16:0] lane_im [3];
  logic signed [17:0] lane_zero_re;
  logic signed [17:0] lane_zero_im;

  logic signed [17:0] operand_next [6];
  logic signed [15:0] coefficient_next [3];
  logic signed [17:0] operand_zero_re;
  logic signed [17:0] operand_zero_im;

  logic signed [34:0] result_re;
  logic signed [34:0] result_im;
  logic [4:0]         exponent;
  logic [2:0]         slot_delay [4];
  logic signed [17:0] twiddle_input_re;
  logic signed [17:0] twiddle_input_im;

  // Real halves take pair sums, imaginary halves pair differences. Radix 4
  // takes sums for even outputs and differences for odd ones.
  assign radix4_output = reverse ? 2'd3 - slot[1:0] : slot[1:0];
  assign real_half     = radix4 ? ~radix4_output[0] : (slot == 3'd0) | slot[0];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      if (real_half) begin
        lane_re[k] = 17'(pair_low_re[k]) + 17'(pair_high_re[k]);
        lane_im[k] = 17'(pair_low_im[k]) + 17'(pair_high_im[k]);
      end else begin
        lane_re[k] = 17'(pair_low_re[k]) - 17'(pair_high_re[k]);
        lane_im[k] = 17'(pair_low_im[k]) - 17'(pair_high_im[k]);
      end
    end
  end

  // Lane zero carries 16384 in[0] into every real half, or a whole radix-4 output
  always_comb begin
    if (radix4) begin
      case (radix4_output)
        2'd0: begin
          lane_zero_re = 18'(lane_re[1]) + 18'(lane_re[0]);
          lane_zero_im = 18'(lane_im[1]) + 18'(lane_im[0]);
        end
        2'd1: begin
          lane_zero_re = 18'(lane_re[1]) - 18'(lane_im[0]);
          lane_zero_im = 18'(lane_im[1]) + 18'(lane_re[0]);
        end
        2'd2: begin
          lane_zero_re = 18'(lane_re[1]) - 18'(lane_re[0]);
          lane_zero_im = 18'(lane_im[1]) - 18'(lane_im[0]);
        end
        default: begin
          lane_zero_re = 18'(lane_re[1]) + 18'(lane_im[0]);
          lane_zero_im = 18'(lane_im[1]) - 18'(lane_re[0]);
        end
      endcase
    end else if (real_half) begin
      lane_zero_re = 18'(base_re);
      lane_zero_im = 18'(base_im);
    end else begin
      lane_zero_re = 18'sd0;
      lane_zero_im = 18'sd0;
    end
  end

  assign twiddle_input_re = result_re[31:14];
  assign twiddle_input_im = result_im[31:14];

  // Coefficients are looked up a cycle early and registered beside the
  // operands, so both multiplier inputs switch at the same edge and the
  // partial products settle once. In the twiddle passes lane 1 multiplies P
  // by the real part of W27^e and lane 2 by the imaginary part.
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      operand_next[2*k]   = 18'(lane_re[k]);
      operand_next[2*k+1] = 18'(lane_im[k]);
      coefficient_next[k] = COEFFICIENT[{kind, slot, 2'(k)}];
    end
    if (twiddle_pass) begin
      for (int k = 1; k < 3; k++) begin
        operand_next[2*k]   = twiddle_input_re;
        operand_next[2*k+1] = twiddle_input_im;
      end
      coefficient_next[1] = TWIDDLE_RE[exponent];
      coefficient_next[2] = TWIDDLE_IM[exponent];
    end
  end

  always_ff @(posedge clk) begin
    operand_zero_re <= lane_zero_re;
    operand_zero_im <= lane_zero_im;
  end

  // ----------------------------------------------------------------------------
  // Products and lane sums
  // ----------------------------------------------------------------------------

  logic [2:0]         lane_on;
  logic signed [33:0] product [6];
  logic signed [17:0] product_zero_re;
  logic signed [17:0] product_zero_im;
  logic signed [33:0] accumulate_re;
  logic signed [33:0] accumulate_im;
  logic signed [33:0] held1_re;
  logic signed [33:0] held1_im;
  logic signed [33:0] held2_re;
  logic signed [33:0] held2_im;

  // Lanes that the pass reads. The enables follow the pass one edge late,
  // which is safe because a pass takes its first group several cycles later.
  always_ff @(posedge clk) begin
    lane_on[0] <= ~radix4;
    lane_on[1] <= radix5 | radix7 | twiddle_pass;
    lane_on[2] <= radix7 | twiddle_pass;
  end

  // A lane that the pass does not read holds its operands, coefficient and
  // products. Like the bank gates, the lane gates take core_clk with busy in
  // the enable, so that no gate stands behind another.
  for (genvar k = 0; k < 3; k++) begin : g_lane
    logic lane_clk;

    clock_gate u_lane_gate (
      .clk         (core_clk),
      .enable      (busy & lane_on[k]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    logic signed [17:0] operand_re;
    logic signed [17:0] operand_im;
    logic signed [15:0] coefficient;
    logic signed [33:0] product_re;
    logic signed [33:0] product_im;

    always_ff @(posedge lane_clk) begin
      operand_re  <= operand_next[2*k];
      operand_im  <= operand_next[2*k+1];
      coefficient <= coefficient_next[k];
    end

    always_ff @(posedge lane_clk) begin
      product_re <= operand_re * coefficient;
      product_im <= operand_im * coefficient;
    end

    assign product[2*k]   = product_re;
    assign product[2*k+1] = product_im;
  end

  always_ff @(posedge clk) begin
    product_zero_re <= operand_zero_re;
    product_zero_im <= operand_zero_im;
  end

  always_ff @(posedge clk) begin
    accumulate_re <= (34'(product_zero_re) <<< 14)
                   + (lane_enable[0] ? product[0] : 34'sd0)
                   + (lane_enable[1] ? product[2] : 34'sd0)
                   + (lane_enable[2] ? product[4] : 34'sd0);
    accumulate_im <= (34'(product_zero_im) <<< 14)
                   + (lane_enable[0] ? product[1] : 34'sd0)
                   + (lane_enable[1] ? product[3] : 34'sd0)
                   + (lane_enable[2] ? product[5] : 34'sd0);
    held1_re      <= accumulate_re;
    held1_im      <= accumulate_im;
    held2_re      <= held1_re;
    held2_im      <= held1_im;
  end

  // ----------------------------------------------------------------------------
  // Output combination
  // ----------------------------------------------------------------------------

  logic [3:0]         twiddle_delay [4];
  logic [2:0]         output_slot;
  logic signed [33:0] first_re;
  logic signed [33:0] first_im;
  logic signed [33:0] second_re;
  logic signed [33:0] second_im;
  logic               negate_re;
  logic               negate_im;

  always_ff @(posedge clk) begin
    slot_delay[0]    <= slot;
    twiddle_delay[0] <= twiddle;
    for (int d = 1; d < 4; d++) begin
      slot_delay[d]    <= slot_delay[d-1];
      twiddle_delay[d] <= twiddle_delay[d-1];
    end
  end

  assign output_slot = slot_delay[3];

  // An odd slot writes A + jB as soon as B is summed, the next slot A - jB.
  // A negated term is inverted here and its carry joins the rounding constant.
  always_comb begin
    second_re = 34'sd0;
    second_im = 34'sd0;
    negate_re = 1'b0;
    negate_im = 1'b0;
    if (radix4) begin
      first_re = held2_re;
      first_im = held2_im;
    end else if (output_slot == 3'd0) begin
      first_re = held1_re;
      first_im = held1_im;
    end else if (output_slot[0]) begin
      first_re  = held1_re;
      first_im  = held1_im;
      second_re = ~accumulate_im;
      second_im = accumulate_re;
      negate_re = 1'b1;
    end else begin
      first_re  = held2_re;
      first_im  = held2_im;
      second_re = held1_im;
      second_im = ~held1_re;
      negate_im = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    result_re <= 35'(first_re) + 35'(second_re) + $signed(round_constant | 35'(negate_re));
    result_im <= 35'(first_im) + 35'(second_im) + $signed(round_constant | 35'(negate_im));
    case (output_slot)
      3'd0:    exponent <= 5'd0;
      3'd1:    exponent <= {1'b0, twiddle_delay[3]};
      default: exponent <= {twiddle_delay[3], 1'b0};
    endcase
  end

  // ----------------------------------------------------------------------------
  // Rounding and saturation
  // ----------------------------------------------------------------------------

  function automatic logic signed [15:0] saturate16(input logic signed [34:0] value);
    if (value > 35'sd32767) begin
      return 16'sd32767;
    end
    if (value < -35'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  logic signed [34:0] twiddle_sum_re;
  logic signed [34:0] twiddle_sum_im;
  logic signed [34:0] scaled_re;
  logic signed [34:0] scaled_im;

  assign twiddle_sum_re = 35'(product[2]) - 35'(product[5]) + 35'sd16384;
  assign twiddle_sum_im = 35'(product[4]) + 35'(product[3]) + 35'sd16384;

  always_comb begin
    if (twiddle_pass) begin
      scaled_re = twiddle_sum_re >>> 15;
      scaled_im = twiddle_sum_im >>> 15;
    end else if (shift_by_16) begin
      scaled_re = result_re >>> 16;
      scaled_im = result_im >>> 16;
    end else begin
      scaled_re = result_re >>> 15;
      scaled_im = result_im >>> 15;
    end
  end

  always_ff @(posedge clk) begin
    write_point <= {saturate16(scaled_re), saturate16(scaled_im)};
  end

endmodule
