// ------------------------------------------------------------------------------
// adapt_loop.sv    sign-error LMS update of the gain tables
// ------------------------------------------------------------------------------

module adapt_loop (
  input  logic        clk,
  input  logic        pair_clk,
  input  logic        current_clk,
  input  logic        rst_n,
  input  logic        block_start,

  // Pair prepared from the sample memories
  input  logic        prep_valid,
  input  logic [4:0]  prep_index,
  input  logic [23:0] prep_y,
  input  logic [27:0] prep_u,
  input  logic        prep_ovr,
  input  logic [13:0] prep_step_sum,
  input  logic        prep_sum_exact,
  input  logic [13:0] prep_step_difference,
  input  logic        prep_difference_exact,

  // Gain tables
  output logic        loop_read,
  output logic [4:0]  loop_index0,
  output logic [4:0]  loop_index1,
  input  logic [23:0] loop_entry0,
  input  logic [23:0] loop_entry1,
  output logic        loop_write,
  output logic [23:0] loop_wdata0,
  output logic [23:0] loop_wdata1,
  output logic        write_ovr
);

  function automatic logic [11:0] update(input logic signed [11:0] gain,
                                         input logic signed [13:0] term,
                                         input logic               carry);
    logic signed [14:0] sum;
    sum = 15'(gain) + 15'(term) + {14'd0, carry};
    if (sum > 15'sd2047) begin
      return 12'h7ff;
    end else if (sum < -15'sd2048) begin
      return 12'h800;
    end else begin
      return sum[11:0];
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Pair registers
  // ----------------------------------------------------------------------------

  // Loaded once per pair and held through both loop cycles. The y(n) side
  // moves to the y(n-1) side on the next load, and is cleared at block start
  // so that the first pair of every block sees y(-1) = 0. A zero sample has
  // the scaled terms t = -1 with the exact flags set.
  logic               phase_a;
  logic               phase_b;
  logic        [4:0]  index0;
  logic        [4:0]  index1;
  logic signed [11:0] y0_re;
  logic signed [11:0] y0_im;
  logic signed [11:0] y1_re;
  logic signed [11:0] y1_im;
  logic signed [13:0] u_re;
  logic signed [13:0] u_im;
  logic               pair_ovr;
  logic signed [13:0] step0_sum;
  logic               exact0_sum;
  logic signed [13:0] step0_difference;
  logic               exact0_difference;
  logic signed [13:0] step1_sum;
  logic               exact1_sum;
  logic signed [13:0] step1_difference;
  logic               exact1_difference;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_a <= 1'b0;
      phase_b <= 1'b0;
    end else begin
      phase_a <= prep_valid;
      phase_b <= phase_a;
    end
  end

  // y(n) side
  always_ff @(posedge current_clk or negedge rst_n) begin
    if (!rst_n) begin
      index0            <= '0;
      y0_re             <= '0;
      y0_im             <= '0;
      step0_sum         <= '0;
      exact0_sum        <= 1'b0;
      step0_difference  <= '0;
      exact0_difference <= 1'b0;
    end else if (block_start) begin
      index0            <= '0;
      y0_re             <= '0;
      y0_im             <= '0;
      step0_sum         <= -14'sd1;
      exact0_sum        <= 1'b1;
      step0_difference  <= -14'sd1;
      exact0_difference <= 1'b1;
    end else begin
      index0            <= prep_index;
      y0_re             <= prep_y[23:12];
      y0_im             <= prep_y[11:0];
      step0_sum         <= prep_step_sum;
      exact0_sum        <= prep_sum_exact;
      step0_difference  <= prep_step_difference;
      exact0_difference <= prep_difference_exact;
    end
  end

  // y(n-1) side and the pair's reference sample
  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      index1            <= '0;
      y1_re             <= '0;
      y1_im             <= '0;
      u_re              <= '0;
      u_im              <= '0;
      pair_ovr          <= 1'b0;
      step1_sum         <= '0;
      exact1_sum        <= 1'b0;
      step1_difference  <= '0;
      exact1_difference <= 1'b0;
    end else begin
      index1            <= index0;
      y1_re             <= y0_re;
      y1_im             <= y0_im;
      u_re              <= prep_u[27:14];
      u_im              <= prep_u[13:0];
      pair_ovr          <= prep_ovr;
      step1_sum         <= step0_sum;
      exact1_sum        <= exact0_sum;
      step1_difference  <= step0_difference;
      exact1_difference <= exact0_difference;
    end
  end

  assign loop_read   = phase_a;
  assign loop_index0 = index0;
  assign loop_index1 = index1;

  // ----------------------------------------------------------------------------
  // Products in phase A
  // ----------------------------------------------------------------------------

  logic signed [11:0] g0_re;
  logic signed [11:0] g0_im;
  logic signed [11:0] g1_re;
  logic signed [11:0] g1_im;
  logic signed [23:0] g0_re_y0_re;
  logic signed [23:0] g0_im_y0_im;
  logic signed [23:0] g0_re_y0_im;
  logic signed [23:0] g0_im_y0_re;
  logic signed [23:0] g1_re_y1_re;
  logic signed [23:0] g1_im_y1_im;
  logic signed [23:0] g1_re_y1_im;
  logic signed [23:0] g1_im_y1_re;
  logic signed [24:0] product0_re;
  logic signed [24:0] product0_im;
  logic signed [24:0] product1_re;
  logic signed [24:0] product1_im;
  logic signed [11:0] held_g0_re;
  logic signed [11:0] held_g0_im;
  logic signed [11:0] held_g1_re;
  logic signed [11:0] held_g1_im;

  assign g0_re = loop_entry0[23:12];
  assign g0_im = loop_entry0[11:0];
  assign g1_re = loop_entry1[23:12];
  assign g1_im = loop_entry1[11:0];

  assign g0_re_y0_re = g0_re * y0_re;
  assign g0_im_y0_im = g0_im * y0_im;
  assign g0_re_y0_im = g0_re * y0_im;
  assign g0_im_y0_re = g0_im * y0_re;
  assign g1_re_y1_re = g1_re * y1_re;
  assign g1_im_y1_im = g1_im * y1_im;
  assign g1_re_y1_im = g1_re * y1_im;
  assign g1_im_y1_re = g1_im * y1_re;

  // Loaded on every edge of the loop clock. Only the values taken at the end
  // of phase A are used, which keeps an enable mux off the slowest path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product0_re <= '0;
      product0_im <= '0;
      product1_re <= '0;
      product1_im <= '0;
      held_g0_re  <= '0;
      held_g0_im  <= '0;
      held_g1_re  <= '0;
      held_g1_im  <= '0;
    end else begin
      product0_re <= 25'(g0_re_y0_re) - 25'(g0_im_y0_im);
      product0_im <= 25'(g0_re_y0_im) + 25'(g0_im_y0_re);
      product1_re <= 25'(g1_re_y1_re) - 25'(g1_im_y1_im);
      product1_im <= 25'(g1_re_y1_im) + 25'(g1_im_y1_re);
      held_g0_re  <= g0_re;
      held_g0_im  <= g0_im;
      held_g1_re  <= g1_re;
      held_g1_im  <= g1_im;
    end
  end

  // ----------------------------------------------------------------------------
  // Signs and updates in phase B
  // ----------------------------------------------------------------------------

  logic signed [26:0] error_re;
  logic signed [26:0] error_im;
  logic               positive_re;
  logic               positive_im;

  // e / 4 = 256 u - (g0 y(n) + g1 y(n-1)) has the sign of e
  assign error_re    = (27'(u_re) <<< 8) - 27'(product0_re) - 27'(product1_re);
  assign error_im    = (27'(u_im) <<< 8) - 27'(product0_im) - 27'(product1_im);
  assign positive_re = !error_re[26];
  assign positive_im = !error_im[26];

  // The scaled terms are held as t = (x - 1) >>> STEP and a flag that is set
  // when x is a multiple of 2^STEP. Then x >>> STEP = t + flag and
  // (-x) >>> STEP = ~t, so each update is one adder with a carry in. All four
  // updates of each rail are formed while the error is still being summed.
  //   signs (+,+): re + s, im + d
  //   signs (+,-): re + d, im - s
  //   signs (-,+): re - d, im + s
  //   signs (-,-): re - s, im - d
  logic [11:0] g0_re_sum;
  logic [11:0] g0_re_difference;
  logic [11:0] g0_re_difference_negated;
  logic [11:0] g0_re_sum_negated;
  logic [11:0] g0_im_difference;
  logic [11:0] g0_im_sum_negated;
  logic [11:0] g0_im_sum;
  logic [11:0] g0_im_difference_negated;
  logic [11:0] g1_re_sum;
  logic [11:0] g1_re_difference;
  logic [11:0] g1_re_difference_negated;
  logic [11:0] g1_re_sum_negated;
  logic [11:0] g1_im_difference;
  logic [11:0] g1_im_sum_negated;
  logic [11:0] g1_im_sum;
  logic [11:0] g1_im_difference_negated;

  assign g0_re_sum                = update(held_g0_re, step0_sum, exact0_sum);
  assign g0_re_difference         = update(held_g0_re, step0_difference, exact0_difference);
  assign g0_re_difference_negated = update(held_g0_re, ~step0_difference, 1'b0);
  assign g0_re_sum_negated        = update(held_g0_re, ~step0_sum, 1'b0);
  assign g0_im_difference         = update(held_g0_im, step0_difference, exact0_difference);
  assign g0_im_sum_negated        = update(held_g0_im, ~step0_sum, 1'b0);
  assign g0_im_sum                = update(held_g0_im, step0_sum, exact0_sum);
  assign g0_im_difference_negated = update(held_g0_im, ~step0_difference, 1'b0);

  assign g1_re_sum                = update(held_g1_re, step1_sum, exact1_sum);
  assign g1_re_difference         = update(held_g1_re, step1_difference, exact1_difference);
  assign g1_re_difference_negated = update(held_g1_re, ~step1_difference, 1'b0);
  assign g1_re_sum_negated        = update(held_g1_re, ~step1_sum, 1'b0);
  assign g1_im_difference         = update(held_g1_im, step1_difference, exact1_difference);
  assign g1_im_sum_negated        = update(held_g1_im, ~step1_sum, 1'b0);
  assign g1_im_sum                = update(held_g1_im, step1_sum, exact1_sum);
  assign g1_im_difference_negated = update(held_g1_im, ~step1_difference, 1'b0);

  // Select by the error signs
  always_comb begin
    case ({positive_re, positive_im})
      2'b11: begin
        loop_wdata0 = {g0_re_sum, g0_im_difference};
        loop_wdata1 = {g1_re_sum, g1_im_difference};
      end
      2'b10: begin
        loop_wdata0 = {g0_re_difference, g0_im_sum_negated};
        loop_wdata1 = {g1_re_difference, g1_im_sum_negated};
      end
      2'b01: begin
        loop_wdata0 = {g0_re_difference_negated, g0_im_sum};
        loop_wdata1 = {g1_re_difference_negated, g1_im_sum};
      end
      default: begin
        loop_wdata0 = {g0_re_sum_negated, g0_im_difference_negated};
        loop_wdata1 = {g1_re_sum_negated, g1_im_difference_negated};
      end
    endcase
  end

  // The pair's samples and over-range bit stay in the pair registers up to
  // this point, so the write enable can be gated on them without a new stage.
  assign loop_write = phase_b;
  assign write_ovr  = pair_ovr;

endmodule
