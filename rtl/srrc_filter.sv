// ------------------------------------------------------------------------------
// srrc_filter.sv    root-raised-cosine interpolator by two
// ------------------------------------------------------------------------------

module srrc_filter
  import dsp_constants_pkg::*;
#(
  parameter int TAPS = 65
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // Symbols from the header sequencer
  input  logic        sym_valid,
  output logic        sym_ready,
  input  logic [15:0] sym_i,
  input  logic [15:0] sym_q,
  input  logic        sym_frame_start,
  input  logic        sym_mark,

  // Samples to the half-band interpolator
  output logic        srrc_valid,
  input  logic        srrc_ready,
  output logic [15:0] srrc_i,
  output logic [15:0] srrc_q,
  output logic        srrc_frame_start,
  output logic        srrc_mark
);

  // ----------------------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------------------

  localparam int HALF        = (TAPS - 1) / 4;
  localparam int LINE        = 2 * HALF + 1;
  localparam int SLOTS       = 6;
  localparam int MULTIPLIERS = (HALF + SLOTS) / SLOTS;
  localparam int OUTPUTS     = 2;

  // The largest phase sum is 32768 x 2848 at 77 taps, so 28 bits hold every partial sum.
  localparam int SUM_WIDTH   = 28;

  // Unsupported lengths stop elaboration on a missing module, since the RTL carries no system tasks.
  if (TAPS < 49 || TAPS > 81 || (TAPS - 1) % 4 != 0) begin : g_taps_check
    srrc_filter_taps_must_be_4m_plus_1_from_49_to_81 u_taps_check ();
  end

  // ----------------------------------------------------------------------------
  // Coefficient of one multiplier slot
  // ----------------------------------------------------------------------------

  // Multiplier k takes pairs 6k to 6k+5 of a phase, pair n holding taps n and 2*HALF-phase-n of
  // the phase. Pair HALF of phase 0 is the centre tap alone.
  function automatic logic signed [11:0] slot_coefficient(input int multiplier,
                                                          input int phase,
                                                          input int count);
    int pair;
    pair = SLOTS * multiplier + count;
    if (pair < HALF) begin
      return srrc_tap(TAPS, 2 * pair + phase);
    end
    if (pair == HALF && phase == 0) begin
      return srrc_tap(TAPS, 2 * HALF);
    end
    return 12'sd0;
  endfunction

  function automatic logic slot_used(input int multiplier, input int phase, input int count);
    int pair;
    pair = SLOTS * multiplier + count;
    return pair < HALF || (pair == HALF && phase == 0);
  endfunction

  // Slot 0 of phase 0 has a pair on every multiplier
  function automatic logic single_coefficient(input int multiplier);
    for (int p = 0; p < 2; p++) begin
      for (int c = 0; c < SLOTS; c++) begin
        if (slot_used(multiplier, p, c) && slot_coefficient(multiplier, p, c) != slot_coefficient(multiplier, 0, 0)) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  // Smallest signed width that holds every coefficient of a multiplier
  function automatic int coefficient_width(input int multiplier);
    int width;
    int value;
    width = 1;
    for (int p = 0; p < 2; p++) begin
      for (int c = 0; c < SLOTS; c++) begin
        value = slot_coefficient(multiplier, p, c);
        while (value < -(1 << (width - 1)) || value >= (1 << (width - 1))) begin
          width++;
        end
      end
    end
    return width;
  endfunction

  // ----------------------------------------------------------------------------
  // Slot sequencer
  // ----------------------------------------------------------------------------

  logic       busy;
  logic       phase;
  logic [2:0] count;
  logic [1:0] outstanding;
  logic       last_slot;
  logic       credit;
  logic       issue;
  logic       accept;
  logic       pop;

  assign last_slot = count == 3'(SLOTS - 1);
  assign credit    = outstanding < 2'(OUTPUTS);
  assign issue     = busy & (count != 3'd0 | credit);
  assign sym_ready = ~busy | (phase & last_slot);
  assign accept    = sym_valid & sym_ready;
  assign pop       = srrc_valid & srrc_ready;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy  <= 1'b0;
      phase <= 1'b0;
      count <= 3'd0;
    end else if (accept) begin
      busy  <= 1'b1;
      phase <= 1'b0;
      count <= 3'd0;
    end else if (issue) begin
      if (last_slot) begin
        count <= 3'd0;
        phase <= ~phase;
        busy  <= ~phase;
      end else begin
        count <= count + 3'd1;
      end
    end
  end

  // An output may start when the accumulator or the output register will be free for it
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      outstanding <= 2'd0;
    end else begin
      outstanding <= outstanding + 2'(issue & count == 3'd0) - 2'(pop);
    end
  end

  // ----------------------------------------------------------------------------
  // Delay line
  // ----------------------------------------------------------------------------

  logic               line_clk;
  logic signed [15:0] line_i [LINE];
  logic signed [15:0] line_q [LINE];
  logic               symbol_start;
  logic               symbol_mark;

  clock_gate u_line_gate (
    .clk         (core_clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int k = 0; k < LINE; k++) begin
        line_i[k] <= 16'sd0;
        line_q[k] <= 16'sd0;
      end
      symbol_start <= 1'b0;
      symbol_mark  <= 1'b0;
    end else begin
      line_i[0] <= sym_i;
      line_q[0] <= sym_q;
      for (int k = 1; k < LINE; k++) begin
        line_i[k] <= line_i[k-1];
        line_q[k] <= line_q[k-1];
      end
      symbol_start <= sym_frame_start;
      symbol_mark  <= sym_mark;
    end
  end

  // ----------------------------------------------------------------------------
  // Operand select and pre-add
  // ----------------------------------------------------------------------------

  logic                        pair_issue;
  logic                        pair_first;
  logic                        pair_last;
  logic signed [16:0]          pair_i [MULTIPLIERS];
  logic signed [16:0]          pair_q [MULTIPLIERS];
  logic signed [11:0]          pair_coefficient [MULTIPLIERS];
  logic                        pair_clk;

  clock_gate u_pair_gate (
    .clk         (core_clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  // Pair and coefficient are loaded at the same edge, so each product row switches once a slot
  for (genvar k = 0; k < MULTIPLIERS; k++) begin : g_lane
    localparam int WIDTH = coefficient_width(k);

    logic signed [15:0]      near_i;
    logic signed [15:0]      near_q;
    logic signed [15:0]      far_i;
    logic signed [15:0]      far_q;
    logic signed [WIDTH-1:0] next_coefficient;
    logic                    next_used;
    logic                    lane_clk;

    always_comb begin
      near_i = 16'sd0;
      near_q = 16'sd0;
      for (int c = 0; c < SLOTS; c++) begin
        if (count == 3'(c) && SLOTS * k + c <= HALF) begin
          near_i = line_i[SLOTS * k + c];
          near_q = line_q[SLOTS * k + c];
        end
      end
    end

    always_comb begin
      far_i = 16'sd0;
      far_q = 16'sd0;
      for (int p = 0; p < 2; p++) begin
        for (int c = 0; c < SLOTS; c++) begin
          if (phase == 1'(p) && count == 3'(c) && SLOTS * k + c < HALF) begin
            far_i = line_i[2 * HALF - p - SLOTS * k - c];
            far_q = line_q[2 * HALF - p - SLOTS * k - c];
          end
        end
      end
    end

    always_comb begin
      next_coefficient = '0;
      next_used        = 1'b0;
      for (int p = 0; p < 2; p++) begin
        for (int c = 0; c < SLOTS; c++) begin
          if (phase == 1'(p) && count == 3'(c) && slot_used(k, p, c)) begin
            next_coefficient = WIDTH'(slot_coefficient(k, p, c));
            next_used        = 1'b1;
          end
        end
      end
    end

    // Only the last multiplier has slots without a pair. There it holds both operands
    // and a registered flag zeroes its coefficient, which costs fewer clock pins than
    // loading zero.
    if (k == MULTIPLIERS - 1) begin : g_isolated
      logic used;

      clock_gate u_lane_gate (
        .clk         (core_clk),
        .enable      (issue & next_used),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
      );

      always_ff @(posedge pair_clk) begin
        used <= next_used;
      end

      // A multiplier left with one coefficient takes it as a constant
      if (single_coefficient(k)) begin : g_constant
        assign pair_coefficient[k] = used ? slot_coefficient(k, 0, 0) : 12'sd0;
      end else begin : g_loaded
        logic signed [WIDTH-1:0] coefficient;

        always_ff @(posedge lane_clk) begin
          coefficient <= next_coefficient;
        end

        assign pair_coefficient[k] = used ? 12'(coefficient) : 12'sd0;
      end
    end else begin : g_shared
      logic signed [WIDTH-1:0] coefficient;

      assign lane_clk = pair_clk;

      always_ff @(posedge lane_clk) begin
        coefficient <= next_coefficient;
      end

      assign pair_coefficient[k] = 12'(coefficient);
    end

    // Each lane keeps its pair in registers of its own, because the lanes
    // load on different clocks and an array written on several clocks reads
    // as a memory to the sign-off RTL reader.
    logic signed [16:0] lane_pair_i;
    logic signed [16:0] lane_pair_q;

    always_ff @(posedge lane_clk) begin
      lane_pair_i <= 17'(near_i) + 17'(far_i);
      lane_pair_q <= 17'(near_q) + 17'(far_q);
    end

    assign pair_i[k] = lane_pair_i;
    assign pair_q[k] = lane_pair_q;
  end

  // ----------------------------------------------------------------------------
  // Slot tags
  // ----------------------------------------------------------------------------

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pair_issue <= 1'b0;
      pair_last  <= 1'b0;
    end else begin
      pair_issue <= issue;
      pair_last  <= issue & last_slot;
    end
  end

  // Read only in issued slots, so it needs no faster clock than the pairs
  always_ff @(posedge pair_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pair_first <= 1'b0;
    end else begin
      pair_first <= count == 3'd0;
    end
  end

  // ----------------------------------------------------------------------------
  // Multiply and accumulate
  // ----------------------------------------------------------------------------

  logic signed [SUM_WIDTH-1:0] sum_i;
  logic signed [SUM_WIDTH-1:0] sum_q;
  logic signed [SUM_WIDTH-1:0] acc_i;
  logic signed [SUM_WIDTH-1:0] acc_q;
  logic                        acc_full;
  logic                        acc_start;
  logic                        acc_mark;
  logic                        move;
  logic                        accumulator_clk;

  // Each output starts from the rounding offset, so rounding later is a plain shift
  always_comb begin
    sum_i = pair_first ? SUM_WIDTH'(512) : acc_i;
    sum_q = pair_first ? SUM_WIDTH'(512) : acc_q;
    for (int k = 0; k < MULTIPLIERS; k++) begin
      sum_i = sum_i + SUM_WIDTH'(pair_i[k]) * SUM_WIDTH'(pair_coefficient[k]);
      sum_q = sum_q + SUM_WIDTH'(pair_q[k]) * SUM_WIDTH'(pair_coefficient[k]);
    end
  end

  // A slot that was not issued would reload the accumulator with its own value
  clock_gate u_accumulator_gate (
    .clk         (core_clk),
    .enable      (pair_issue),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    acc_i <= sum_i;
    acc_q <= sum_q;
  end

  // Flags belong to the phase 0 output. The sequencer is in phase 1 only after the last
  // slot of phase 0, and no symbol can be accepted in that slot, so the line still holds
  // the flags of that output.
  always_ff @(posedge accumulator_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acc_start <= 1'b0;
      acc_mark  <= 1'b0;
    end else if (pair_last) begin
      acc_start <= phase & symbol_start;
      acc_mark  <= phase & symbol_mark;
    end
  end

  // A finished sum waits in the accumulator until the output register is free. The credit
  // count keeps the next output's first slot from arriving before that move.
  assign move = acc_full & ~srrc_valid;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acc_full <= 1'b0;
    end else begin
      acc_full <= pair_last | (acc_full & ~move);
    end
  end

  // ----------------------------------------------------------------------------
  // Saturate and output register
  // ----------------------------------------------------------------------------

  function automatic logic [15:0] saturate(input logic signed [SUM_WIDTH-11:0] value);
    if (value > 32767) begin
      return 16'h7fff;
    end
    if (value < -32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  logic output_clk;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      srrc_valid <= 1'b0;
    end else begin
      srrc_valid <= move | (srrc_valid & ~pop);
    end
  end

  clock_gate u_output_gate (
    .clk         (core_clk),
    .enable      (move),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    srrc_i <= saturate(acc_i[SUM_WIDTH-1:10]);
    srrc_q <= saturate(acc_q[SUM_WIDTH-1:10]);
  end

  always_ff @(posedge output_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      srrc_frame_start <= 1'b0;
      srrc_mark        <= 1'b0;
    end else begin
      srrc_frame_start <= acc_start;
      srrc_mark        <= acc_mark;
    end
  end

endmodule
