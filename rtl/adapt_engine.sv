// ------------------------------------------------------------------------------
// adapt_engine.sv    block capture and gain table adaptation
// ------------------------------------------------------------------------------

module adapt_engine (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // Predistorter output transfers
  input  logic        dac_valid,
  input  logic        dac_ready,
  input  logic [13:0] dac_word_i,
  input  logic [13:0] dac_word_q,
  input  logic        dac_mark,

  // Feedback samples
  input  logic        fbk_valid,
  input  logic [11:0] fbk_i,
  input  logic [11:0] fbk_q,
  input  logic        fbk_ovr,
  input  logic        fbk_first,
  input  logic        capture_abort,

  // Register file
  input  logic [3:0]  step,
  output logic        capturing,
  output logic        adapting,
  output logic        block_done_event,
  output logic [10:0] ovr_count,

  // Gain tables
  output logic        loop_active,
  output logic        loop_read,
  output logic [4:0]  loop_index0,
  output logic [4:0]  loop_index1,
  input  logic [23:0] loop_entry0,
  input  logic [23:0] loop_entry1,
  output logic        loop_write,
  output logic [23:0] loop_wdata0,
  output logic [23:0] loop_wdata1
);

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    CAPTURE = 2'd1,
    ADAPT   = 2'd2
  } state_t;

  state_t      state;
  logic        block_start;
  logic [3:0]  step_held;
  logic [10:0] read_count;
  logic        read_wait;
  logic        read_issue;
  logic [9:0]  write_count;
  logic [10:0] ovr_running;
  logic        write_ovr;

  assign capturing   = (state == CAPTURE);
  assign adapting    = (state == ADAPT);
  assign loop_active = adapting;

  // ----------------------------------------------------------------------------
  // Capture
  // ----------------------------------------------------------------------------

  logic        ref_take;
  logic        fb_take;
  logic [10:0] ref_count;
  logic [10:0] fb_count;
  logic        ref_full;
  logic        fb_full;
  logic        ref_clk;
  logic        fb_clk;
  logic        ref_wvalid;
  logic [9:0]  ref_waddr;
  logic [31:0] ref_wdata;
  logic        fb_wvalid;
  logic [9:0]  fb_waddr;
  logic [31:0] fb_wdata;

  assign ref_full = ref_count[10];
  assign fb_full  = fb_count[10];
  assign ref_take = dac_valid && dac_ready && ((state == IDLE && dac_mark) || (state == CAPTURE && !ref_full));
  assign fb_take  = fbk_valid && state == CAPTURE && !fb_full && (fb_count != 11'd0 || fbk_first);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ref_count  <= '0;
      fb_count   <= '0;
      ref_wvalid <= 1'b0;
      fb_wvalid  <= 1'b0;
    end else begin
      ref_wvalid <= ref_take;
      fb_wvalid  <= fb_take;
      if (state == IDLE) begin
        ref_count <= {10'd0, ref_take};
        fb_count  <= '0;
      end else begin
        if (ref_take) begin
          ref_count <= ref_count + 11'd1;
        end
        if (fb_take) begin
          fb_count <= fb_count + 11'd1;
        end
      end
    end
  end

  // Write data registers on gated clocks
  clock_gate u_ref_gate (
    .clk         (core_clk),
    .enable      (ref_take),
    .test_enable (scan_en),
    .gated_clk   (ref_clk)
  );

  clock_gate u_fb_gate (
    .clk         (core_clk),
    .enable      (fb_take),
    .test_enable (scan_en),
    .gated_clk   (fb_clk)
  );

  always_ff @(posedge ref_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ref_waddr <= '0;
      ref_wdata <= '0;
    end else begin
      ref_waddr <= (state == IDLE) ? 10'd0 : ref_count[9:0];
      ref_wdata <= {4'd0, dac_word_i, dac_word_q};
    end
  end

  always_ff @(posedge fb_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fb_waddr <= '0;
      fb_wdata <= '0;
    end else begin
      fb_waddr <= fb_count[9:0];
      fb_wdata <= {7'd0, fbk_ovr, fbk_i, fbk_q};
    end
  end

  // ----------------------------------------------------------------------------
  // Block state
  // ----------------------------------------------------------------------------

  logic block_complete;
  logic block_end;

  // A block whose samples have all arrived is adapted even if the converter
  // side resets while the last words are still being written.
  assign block_complete = ref_full && fb_full;
  assign block_end      = loop_write && write_count == 10'd1023;

  // The event comes with the last write, so that the block count, the over-range
  // count, the tables and the status bit all change at the same edge.
  assign block_done_event = block_end;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state       <= IDLE;
      block_start <= 1'b0;
      step_held   <= '0;
      ovr_count   <= '0;
    end else begin
      block_start <= 1'b0;
      case (state)
        IDLE: begin
          if (ref_take) begin
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          if (capture_abort && !block_complete) begin
            state <= IDLE;
          end else if (block_complete && !ref_wvalid && !fb_wvalid) begin
            state       <= ADAPT;
            block_start <= 1'b1;
            step_held   <= step;
          end
        end
        ADAPT: begin
          if (block_end) begin
            state     <= IDLE;
            ovr_count <= ovr_running + {10'd0, write_ovr};
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ----------------------------------------------------------------------------
  // Sample memories
  // ----------------------------------------------------------------------------

  logic [31:0] ref_rdata;
  logic [31:0] fb_rdata;

  sram_1024x32 ref_ram (
    .clk    (core_clk),
    .enable (ref_wvalid || read_issue),
    .write  (ref_wvalid),
    .addr   (ref_wvalid ? ref_waddr : read_count[9:0]),
    .wdata  (ref_wdata),
    .wmask  ('1),
    .rdata  (ref_rdata)
  );

  sram_1024x32 fb_ram (
    .clk    (core_clk),
    .enable (fb_wvalid || read_issue),
    .write  (fb_wvalid),
    .addr   (fb_wvalid ? fb_waddr : read_count[9:0]),
    .wdata  (fb_wdata),
    .wmask  ('1),
    .rdata  (fb_rdata)
  );

  // ----------------------------------------------------------------------------
  // Pair fetch
  // ----------------------------------------------------------------------------

  // One read every other cycle, matching the two-cycle loop. Reads start
  // after block_start has cleared the count of the previous block.
  assign read_issue = adapting && !block_start && !read_count[10] && !read_wait;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_count <= '0;
      read_wait  <= 1'b0;
    end else if (block_start) begin
      read_count <= '0;
      read_wait  <= 1'b0;
    end else begin
      read_wait <= read_issue;
      if (read_issue) begin
        read_count <= read_count + 11'd1;
      end
    end
  end

  // Memory outputs are registered with no logic in front, because the
  // macro access time takes most of the cycle at the slow corner.
  logic               read_valid;
  logic               raw_valid;
  logic signed [13:0] raw_u_re;
  logic signed [13:0] raw_u_im;
  logic signed [11:0] raw_y_re;
  logic signed [11:0] raw_y_im;
  logic               raw_ovr;
  logic               raw_clk;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_valid <= 1'b0;
      raw_valid  <= 1'b0;
    end else begin
      read_valid <= read_issue;
      raw_valid  <= read_valid;
    end
  end

  // Loaded only with the word of a read, because nothing uses the registers
  // in other cycles. This gate and those of the loop stay open during reset,
  // so that a clock edge resets their registers also where the synchronized
  // reset never falls.
  clock_gate u_raw_gate (
    .clk         (core_clk),
    .enable      (read_valid | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (raw_clk)
  );

  always_ff @(posedge raw_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      raw_u_re <= '0;
      raw_u_im <= '0;
      raw_y_re <= '0;
      raw_y_im <= '0;
      raw_ovr  <= 1'b0;
    end else begin
      raw_u_re <= ref_rdata[27:14];
      raw_u_im <= ref_rdata[13:0];
      raw_y_re <= fb_rdata[23:12];
      raw_y_im <= fb_rdata[11:0];
      raw_ovr  <= fb_rdata[24];
    end
  end

  // Index of Y = 4 y and the scaled update terms
  logic        [4:0]  raw_index;
  logic signed [12:0] raw_sum;
  logic signed [12:0] raw_difference;
  logic signed [13:0] raw_sum_less;
  logic signed [13:0] raw_difference_less;
  logic        [12:0] step_mask;
  logic        [13:0] step_sum;
  logic        [13:0] step_difference;
  logic               sum_exact;
  logic               difference_exact;

  amplitude_index u_feedback_index (
    .sample_re ({raw_y_re, 2'b00}),
    .sample_im ({raw_y_im, 2'b00}),
    .index     (raw_index)
  );

  assign raw_sum             = 13'(raw_y_re) + 13'(raw_y_im);
  assign raw_difference      = 13'(raw_y_re) - 13'(raw_y_im);
  assign raw_sum_less        = 14'(raw_sum) - 14'sd1;
  assign raw_difference_less = 14'(raw_difference) - 14'sd1;
  assign step_mask           = ~(13'h1fff << step_held);
  assign step_sum            = raw_sum_less >>> step_held;
  assign step_difference     = raw_difference_less >>> step_held;
  assign sum_exact           = (raw_sum & step_mask) == 13'd0;
  assign difference_exact    = (raw_difference & step_mask) == 13'd0;

  // ----------------------------------------------------------------------------
  // Update loop
  // ----------------------------------------------------------------------------

  logic loop_clk;
  logic pair_clk;
  logic current_clk;

  // The loop runs only in the adapt state. The state ends at the edge that
  // closes pair 1023, when no pair is left in the fetch pipeline, so both
  // phases stop at 0 and the loop holds until the next block start.
  clock_gate u_loop_gate (
    .clk         (core_clk),
    .enable      (adapting | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (loop_clk)
  );

  // Pair registers, on their own load conditions
  clock_gate u_pair_gate (
    .clk         (core_clk),
    .enable      (raw_valid | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  clock_gate u_current_gate (
    .clk         (core_clk),
    .enable      (block_start | raw_valid | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  adapt_loop u_loop (
    .clk                   (loop_clk),
    .pair_clk              (pair_clk),
    .current_clk           (current_clk),
    .rst_n                 (core_rst_n),
    .block_start           (block_start),
    .prep_valid            (raw_valid),
    .prep_index            (raw_index),
    .prep_y                ({raw_y_re, raw_y_im}),
    .prep_u                ({raw_u_re, raw_u_im}),
    .prep_ovr              (raw_ovr),
    .prep_step_sum         (step_sum),
    .prep_sum_exact        (sum_exact),
    .prep_step_difference  (step_difference),
    .prep_difference_exact (difference_exact),
    .loop_read             (loop_read),
    .loop_index0           (loop_index0),
    .loop_index1           (loop_index1),
    .loop_entry0           (loop_entry0),
    .loop_entry1           (loop_entry1),
    .loop_write            (loop_write),
    .loop_wdata0           (loop_wdata0),
    .loop_wdata1           (loop_wdata1),
    .write_ovr             (write_ovr)
  );

  // ----------------------------------------------------------------------------
  // Write count and over-range count
  // ----------------------------------------------------------------------------

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_count <= '0;
      ovr_running <= '0;
    end else if (block_start) begin
      write_count <= '0;
      ovr_running <= '0;
    end else if (loop_write) begin
      write_count <= write_count + 10'd1;
      ovr_running <= ovr_running + {10'd0, write_ovr};
    end
  end

endmodule
