// ------------------------------------------------------------------------------
// predistorter.sv    two-tap memory predistorter with gain tables
// ------------------------------------------------------------------------------

module predistorter (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // Half-band output
  input  logic        hb_valid,
  output logic        hb_ready,
  input  logic [13:0] hb_i,
  input  logic [13:0] hb_q,
  input  logic        hb_frame_start,
  input  logic        hb_mark,

  // DAC FIFO
  output logic        dac_valid,
  input  logic        dac_ready,
  output logic [13:0] dac_word_i,
  output logic [13:0] dac_word_q,
  output logic        dac_frame_start,
  output logic        dac_mark,

  // Table access from the register file
  input  logic [5:0]  tbl_addr,
  input  logic [11:0] tbl_wdata_i,
  input  logic [11:0] tbl_wdata_q,
  input  logic        tbl_write,
  output logic [11:0] tbl_rdata_i,
  output logic [11:0] tbl_rdata_q,

  // Table access from the adaptation loop
  input  logic        loop_active,
  input  logic        loop_read,
  input  logic [4:0]  loop_index0,
  input  logic [4:0]  loop_index1,
  output logic [23:0] loop_entry0,
  output logic [23:0] loop_entry1,
  input  logic        loop_write,
  input  logic [23:0] loop_wdata0,
  input  logic [23:0] loop_wdata1
);

  localparam logic signed [26:0] ROUNDING = 27'sd512;

  function automatic logic [13:0] shift_saturate14(input logic signed [26:0] value);
    logic signed [16:0] shifted;
    shifted = 17'(value >>> 10);
    if (shifted > 17'sd8191) begin
      return 14'h1fff;
    end else if (shifted < -17'sd8192) begin
      return 14'h2000;
    end else begin
      return shifted[13:0];
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Input register
  // ----------------------------------------------------------------------------

  logic               in_valid;
  logic signed [13:0] in_re;
  logic signed [13:0] in_im;
  logic               in_frame_start;
  logic               in_mark;
  logic               index_ready;
  logic               in_load;
  logic               in_clk;

  assign hb_ready = !in_valid || index_ready;
  assign in_load  = hb_ready && hb_valid;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_valid <= 1'b0;
    end else if (hb_ready) begin
      in_valid <= hb_valid;
    end
  end

  clock_gate u_in_gate (
    .clk         (core_clk),
    .enable      (in_load),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_re          <= '0;
      in_im          <= '0;
      in_frame_start <= 1'b0;
      in_mark        <= 1'b0;
    end else begin
      in_re          <= hb_i;
      in_im          <= hb_q;
      in_frame_start <= hb_frame_start;
      in_mark        <= hb_mark;
    end
  end

  // ----------------------------------------------------------------------------
  // Amplitude index
  // ----------------------------------------------------------------------------

  logic               index_valid;
  logic signed [13:0] index_re;
  logic signed [13:0] index_im;
  logic        [4:0]  index_amplitude;
  logic               index_frame_start;
  logic               index_mark;
  logic        [4:0]  in_amplitude;
  logic               mac_load;
  logic               index_load;
  logic               index_clk;

  amplitude_index u_in_index (
    .sample_re (in_re),
    .sample_im (in_im),
    .index     (in_amplitude)
  );

  assign index_ready = !index_valid || mac_load;
  assign index_load  = index_ready && in_valid;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      index_valid <= 1'b0;
    end else if (index_ready) begin
      index_valid <= in_valid;
    end
  end

  clock_gate u_index_gate (
    .clk         (core_clk),
    .enable      (index_load),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      index_re          <= '0;
      index_im          <= '0;
      index_amplitude   <= '0;
      index_frame_start <= 1'b0;
      index_mark        <= 1'b0;
    end else begin
      index_re          <= in_re;
      index_im          <= in_im;
      index_amplitude   <= in_amplitude;
      index_frame_start <= in_frame_start;
      index_mark        <= in_mark;
    end
  end

  // ----------------------------------------------------------------------------
  // Gain tables
  // ----------------------------------------------------------------------------

  logic [4:0]  previous_amplitude;
  logic [23:0] forward_entry0;
  logic [23:0] forward_entry1;
  logic [23:0] config_rdata;

  gain_table u_gain_table (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .forward_index0 (index_amplitude),
    .forward_index1 (previous_amplitude),
    .forward_entry0 (forward_entry0),
    .forward_entry1 (forward_entry1),
    .loop_active    (loop_active),
    .loop_read      (loop_read),
    .loop_index0    (loop_index0),
    .loop_index1    (loop_index1),
    .loop_entry0    (loop_entry0),
    .loop_entry1    (loop_entry1),
    .loop_write     (loop_write),
    .loop_wdata0    (loop_wdata0),
    .loop_wdata1    (loop_wdata1),
    .config_addr    (tbl_addr),
    .config_write   (tbl_write),
    .config_wdata   ({tbl_wdata_i, tbl_wdata_q}),
    .config_rdata   (config_rdata)
  );

  assign tbl_rdata_i = config_rdata[23:12];
  assign tbl_rdata_q = config_rdata[11:0];

  // ----------------------------------------------------------------------------
  // Table read and multiply steps
  // ----------------------------------------------------------------------------

  logic               mac_valid;
  logic        [1:0]  mac_step;
  logic signed [11:0] mac_g0_re;
  logic signed [11:0] mac_g0_im;
  logic signed [11:0] mac_g1_re;
  logic signed [11:0] mac_g1_im;
  logic signed [13:0] mac_x_re;
  logic signed [13:0] mac_x_im;
  logic signed [13:0] mac_p_re;
  logic signed [13:0] mac_p_im;
  logic               mac_frame_start;
  logic               mac_mark;
  logic signed [13:0] previous_re;
  logic signed [13:0] previous_im;
  logic        [1:0]  pending;
  logic        [1:0]  queue_count;
  logic               queue_room;
  logic               mac_clk;

  // A word is started only when the output queue is sure to take it and the
  // word still in the accumulator, because the multiply steps cannot stall.
  assign queue_room = ({1'b0, queue_count} + {1'b0, pending}) <= 3'd1;
  assign mac_load   = index_valid && (!mac_valid || mac_step == 2'd2) && queue_room;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mac_valid <= 1'b0;
      mac_step  <= '0;
    end else if (mac_load) begin
      mac_valid <= 1'b1;
      mac_step  <= '0;
    end else if (mac_valid) begin
      if (mac_step == 2'd2) begin
        mac_valid <= 1'b0;
        mac_step  <= '0;
      end else begin
        mac_step  <= mac_step + 2'd1;
      end
    end
  end

  // Operands
  clock_gate u_mac_gate (
    .clk         (core_clk),
    .enable      (mac_load),
    .test_enable (scan_en),
    .gated_clk   (mac_clk)
  );

  always_ff @(posedge mac_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mac_g0_re          <= '0;
      mac_g0_im          <= '0;
      mac_g1_re          <= '0;
      mac_g1_im          <= '0;
      mac_x_re           <= '0;
      mac_x_im           <= '0;
      mac_p_re           <= '0;
      mac_p_im           <= '0;
      mac_frame_start    <= 1'b0;
      mac_mark           <= 1'b0;
      previous_re        <= '0;
      previous_im        <= '0;
      previous_amplitude <= '0;
    end else begin
      mac_g0_re          <= forward_entry0[23:12];
      mac_g0_im          <= forward_entry0[11:0];
      mac_g1_re          <= forward_entry1[23:12];
      mac_g1_im          <= forward_entry1[11:0];
      mac_x_re           <= index_re;
      mac_x_im           <= index_im;
      mac_p_re           <= previous_re;
      mac_p_im           <= previous_im;
      mac_frame_start    <= index_frame_start;
      mac_mark           <= index_mark;
      previous_re        <= index_re;
      previous_im        <= index_im;
      previous_amplitude <= index_amplitude;
    end
  end

  // Operands by step
  //   step 0: g0r xr, g0r xi, g1i pi
  //   step 1: g0i xi, g0i xr, g1i pr
  //   step 2: g1r pr, g1r pi
  logic signed [11:0] operand_a;
  logic signed [13:0] operand_b1;
  logic signed [13:0] operand_b2;
  logic signed [13:0] operand_b3;
  logic signed [25:0] product1;
  logic signed [25:0] product2;
  logic signed [25:0] product3;

  always_comb begin
    case (mac_step)
      2'd0: begin
        operand_a  = mac_g0_re;
        operand_b1 = mac_x_re;
        operand_b2 = mac_x_im;
        operand_b3 = mac_p_im;
      end
      2'd1: begin
        operand_a  = mac_g0_im;
        operand_b1 = mac_x_im;
        operand_b2 = mac_x_re;
        operand_b3 = mac_p_re;
      end
      default: begin
        operand_a  = mac_g1_re;
        operand_b1 = mac_p_re;
        operand_b2 = mac_p_im;
        operand_b3 = mac_p_re;
      end
    endcase
  end

  assign product1 = operand_a * operand_b1;
  assign product2 = operand_a * operand_b2;
  assign product3 = mac_g1_im * operand_b3;

  // ----------------------------------------------------------------------------
  // Accumulate, round and saturate
  // ----------------------------------------------------------------------------

  logic               sum_valid;
  logic        [1:0]  sum_step;
  logic signed [25:0] sum_product1;
  logic signed [25:0] sum_product2;
  logic signed [25:0] sum_product3;
  logic               sum_frame_start;
  logic               sum_mark;
  logic signed [26:0] accumulator_re;
  logic signed [26:0] accumulator_im;
  logic signed [26:0] total_re;
  logic signed [26:0] total_im;
  logic               push;
  logic        [29:0] push_word;
  logic               sum_clk;
  logic               accumulate;
  logic               accumulator_clk;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= mac_valid;
    end
  end

  // Products
  clock_gate u_sum_gate (
    .clk         (core_clk),
    .enable      (mac_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sum_step        <= '0;
      sum_product1    <= '0;
      sum_product2    <= '0;
      sum_product3    <= '0;
      sum_frame_start <= 1'b0;
      sum_mark        <= 1'b0;
    end else begin
      sum_step        <= mac_step;
      sum_product1    <= product1;
      sum_product2    <= product2;
      sum_product3    <= product3;
      sum_frame_start <= mac_frame_start;
      sum_mark        <= mac_mark;
    end
  end

  // Accumulators
  assign accumulate = sum_valid && (sum_step == 2'd0 || sum_step == 2'd1);

  clock_gate u_accumulator_gate (
    .clk         (core_clk),
    .enable      (accumulate),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      accumulator_re <= '0;
      accumulator_im <= '0;
    end else if (sum_step == 2'd0) begin
      accumulator_re <= ROUNDING + sum_product1 - sum_product3;
      accumulator_im <= ROUNDING + sum_product2;
    end else begin
      accumulator_re <= accumulator_re - sum_product1;
      accumulator_im <= accumulator_im + sum_product2 + sum_product3;
    end
  end

  assign total_re  = accumulator_re + sum_product1;
  assign total_im  = accumulator_im + sum_product2;
  assign push      = sum_valid && sum_step == 2'd2;
  assign push_word = {shift_saturate14(total_re), shift_saturate14(total_im), sum_frame_start, sum_mark};

  // ----------------------------------------------------------------------------
  // Output queue
  // ----------------------------------------------------------------------------

  logic        head_valid;
  logic [29:0] head_word;
  logic        tail_valid;
  logic [29:0] tail_word;
  logic        pop;
  logic        head_load;
  logic        head_clk;
  logic        tail_load;
  logic        tail_clk;

  assign pop         = head_valid && dac_ready;
  assign queue_count = {1'b0, head_valid} + {1'b0, tail_valid};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      if (pop) begin
        head_valid <= tail_valid || push;
        tail_valid <= tail_valid && push;
      end else if (push) begin
        if (head_valid) begin
          tail_valid <= 1'b1;
        end else begin
          head_valid <= 1'b1;
        end
      end
    end
  end

  // Queue words
  assign head_load = pop || (push && !head_valid);
  assign tail_load = pop ? tail_valid : (push && head_valid);

  clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_tail_gate (
    .clk         (core_clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  // The tail is only ever full behind a full head, so an empty head takes the
  // pushed word through the same select.
  always_ff @(posedge head_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      head_word <= '0;
    end else begin
      head_word <= tail_valid ? tail_word : push_word;
    end
  end

  always_ff @(posedge tail_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tail_word <= '0;
    end else begin
      tail_word <= push_word;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pending <= '0;
    end else begin
      pending <= pending + {1'b0, mac_load} - {1'b0, push};
    end
  end

  assign dac_valid       = head_valid;
  assign dac_word_i      = head_word[29:16];
  assign dac_word_q      = head_word[15:2];
  assign dac_frame_start = head_word[1];
  assign dac_mark        = head_word[0];

endmodule
