// ------------------------------------------------------------------------------
// converter_port.sv    DAC and feedback crossing to the converter clock
// ------------------------------------------------------------------------------

module converter_port (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        conv_clk,
  input  logic        conv_rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,

  // Words from the predistorter
  input  logic        dac_valid,
  output logic        dac_ready,
  input  logic [13:0] dac_word_i,
  input  logic [13:0] dac_word_q,
  input  logic        dac_frame_start,
  input  logic        dac_mark,

  // Capture to the adaptation engine
  output logic        fbk_valid,
  output logic [11:0] fbk_i,
  output logic [11:0] fbk_q,
  output logic        fbk_ovr,
  output logic        fbk_first,
  output logic        capture_abort,

  // Control
  output logic        underrun_event,
  input  logic [9:0]  fb_delay,

  // Converter pins
  output logic [13:0] dac_i,
  output logic [13:0] dac_q,
  input  logic [11:0] fb_i,
  input  logic [11:0] fb_q,
  input  logic        fb_ovr
);

  localparam logic [9:0] LAST_SAMPLE = 10'd1023;

  typedef enum logic [1:0] {
    CAPTURE_IDLE,
    CAPTURE_DELAY,
    CAPTURE_RUN
  } capture_state_t;

  logic            conv_reset_held_n;
  logic            conv_reset_synced_n;
  logic            core_side_rst_in_n;
  logic            core_side_rst_n;
  logic            conv_side_rst_n;

  logic            write_open;
  logic            dac_room;
  logic            dac_empty;
  logic [29:0]     dac_word;
  logic            word_frame_start;
  logic            word_mark;
  logic            dac_take;

  logic            underrun_armed;
  logic            underrun_toggle;
  logic            underrun_seen;
  logic            underrun_seen_last;

  logic [11:0]     fb_i_reg;
  logic [11:0]     fb_q_reg;
  logic            fb_ovr_reg;
  capture_state_t  capture_state;
  logic [9:0]      delay_count;
  logic [9:0]      sample_count;
  logic            sample_push;
  logic            feedback_room;
  logic            feedback_empty;
  logic [25:0]     feedback_word;

  logic            port_running;
  logic            port_running_last;

  // ----------------------------------------------------------------------------
  // Port resets
  // ----------------------------------------------------------------------------

  // Either reset empties both FIFOs and drops the capture, so the port logic
  // of each domain takes both resets, each released in its own clock.
  //
  // The core side takes the converter reset's assertion only at core_clk
  // edges, because a fall of dac_ready, fbk_valid or underrun_event between
  // edges would reach core registers that this reset does not clear.
  // u_conv_reset_hold catches a pulse of any length, and u_conv_reset_sync
  // passes it on two to three edges after conv_rst_n falls.
  reset_sync u_conv_reset_hold (
    .clk       (core_clk),
    .rst_n_in  (conv_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (conv_reset_held_n)
  );

  sync_bit u_conv_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (conv_reset_held_n),
    .q     (conv_reset_synced_n)
  );

  // In scan mode the raw port keeps the tester in control, and no scan flop
  // toggles a reset while it shifts.
  assign core_side_rst_in_n = core_rst_n & (scan_mode ? conv_rst_n : conv_reset_synced_n);

  reset_sync u_core_side_reset (
    .clk       (core_clk),
    .rst_n_in  (core_side_rst_in_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_side_rst_n)
  );

  reset_sync u_conv_side_reset (
    .clk       (conv_clk),
    .rst_n_in  (conv_rst_n & core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (conv_side_rst_n)
  );

  // ----------------------------------------------------------------------------
  // DAC FIFO
  // ----------------------------------------------------------------------------

  // dac_ready stays low until the first core edge after the port leaves reset
  always_ff @(posedge core_clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      write_open <= 1'b0;
    end else begin
      write_open <= 1'b1;
    end
  end

  assign dac_ready = write_open & dac_room;

  // The read pointer crosses in three stages, so that a converter reset
  // reaches the core side's port reset before the cleared pointer.
  async_fifo #(
    .WIDTH             (30),
    .DEPTH_LOG2        (3),
    .READ_SYNC_STAGES  (3)
  ) u_dac_fifo (
    .scan_en     (scan_en),
    .write_clk   (core_clk),
    .write_rst_n (core_side_rst_n),
    .write_valid (dac_valid & dac_ready),
    .write_ready (dac_room),
    .write_data  ({dac_frame_start, dac_mark, dac_word_i, dac_word_q}),
    .read_clk    (conv_clk),
    .read_rst_n  (conv_side_rst_n),
    .read_pop    (1'b1),
    .read_empty  (dac_empty),
    .read_data   (dac_word)
  );

  assign word_frame_start = dac_word[29];
  assign word_mark        = dac_word[28];
  assign dac_take         = ~dac_empty;

  // ----------------------------------------------------------------------------
  // DAC output
  // ----------------------------------------------------------------------------

  always_ff @(posedge conv_clk or negedge conv_side_rst_n) begin
    if (!conv_side_rst_n) begin
      dac_i <= 14'd0;
      dac_q <= 14'd0;
    end else if (dac_take) begin
      dac_i <= dac_word[27:14];
      dac_q <= dac_word[13:0];
    end else begin
      dac_i <= 14'd0;
      dac_q <= 14'd0;
    end
  end

  // ----------------------------------------------------------------------------
  // Underrun detection
  // ----------------------------------------------------------------------------

  always_ff @(posedge conv_clk or negedge conv_side_rst_n) begin
    if (!conv_side_rst_n) begin
      underrun_armed  <= 1'b0;
      underrun_toggle <= 1'b0;
    end else begin
      if (dac_take & word_frame_start) begin
        underrun_armed <= 1'b1;
      end
      if (underrun_armed & dac_empty) begin
        underrun_toggle <= ~underrun_toggle;
      end
    end
  end

  // A toggle cleared by the converter reset shows as no event, because it
  // crosses in three stages and the port reset clears the detector after two.
  sync_bit #(
    .STAGES (3)
  ) u_underrun_sync (
    .clk   (core_clk),
    .rst_n (core_side_rst_n),
    .d     (underrun_toggle),
    .q     (underrun_seen)
  );

  always_ff @(posedge core_clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      underrun_seen_last <= 1'b0;
    end else begin
      underrun_seen_last <= underrun_seen;
    end
  end

  assign underrun_event = underrun_seen ^ underrun_seen_last;

  // ----------------------------------------------------------------------------
  // Feedback capture
  // ----------------------------------------------------------------------------

  always_ff @(posedge conv_clk or negedge conv_side_rst_n) begin
    if (!conv_side_rst_n) begin
      fb_i_reg   <= 12'd0;
      fb_q_reg   <= 12'd0;
      fb_ovr_reg <= 1'b0;
    end else begin
      fb_i_reg   <= fb_i;
      fb_q_reg   <= fb_q;
      fb_ovr_reg <= fb_ovr;
    end
  end

  // The edge that drives the marked word onto dac_ loads delay_count with
  // fb_delay, which is held static by control from the trigger until the
  // capture ends. With a count of zero the input register holds the sample
  // taken fb_delay edges after that edge.
  assign sample_push = ((capture_state == CAPTURE_DELAY) & (delay_count == 10'd0))
                     | (capture_state == CAPTURE_RUN);

  always_ff @(posedge conv_clk or negedge conv_side_rst_n) begin
    if (!conv_side_rst_n) begin
      capture_state <= CAPTURE_IDLE;
      delay_count   <= 10'd0;
      sample_count  <= 10'd0;
    end else begin
      case (capture_state)
        CAPTURE_IDLE: begin
          if (dac_take & word_mark) begin
            capture_state <= CAPTURE_DELAY;
            delay_count   <= fb_delay;
          end
        end

        CAPTURE_DELAY: begin
          if (delay_count == 10'd0) begin
            capture_state <= CAPTURE_RUN;
            sample_count  <= 10'd1;
          end else begin
            delay_count <= delay_count - 10'd1;
          end
        end

        CAPTURE_RUN: begin
          sample_count <= sample_count + 10'd1;
          if (sample_count == LAST_SAMPLE) begin
            capture_state <= CAPTURE_IDLE;
          end
        end

        default: capture_state <= CAPTURE_IDLE;
      endcase
    end
  end

  // ----------------------------------------------------------------------------
  // Feedback FIFO
  // ----------------------------------------------------------------------------

  // The core empties it three times faster than it fills, so it never holds
  // more than a few samples and the room check never drops one.
  // The write pointer crosses in three stages for the same reason as the
  // DAC FIFO's read pointer.
  async_fifo #(
    .WIDTH             (26),
    .DEPTH_LOG2        (3),
    .WRITE_SYNC_STAGES (3)
  ) u_feedback_fifo (
    .scan_en     (scan_en),
    .write_clk   (conv_clk),
    .write_rst_n (conv_side_rst_n),
    .write_valid (sample_push & feedback_room),
    .write_ready (feedback_room),
    .write_data  ({capture_state == CAPTURE_DELAY, fb_ovr_reg, fb_i_reg, fb_q_reg}),
    .read_clk    (core_clk),
    .read_rst_n  (core_side_rst_n),
    .read_pop    (1'b1),
    .read_empty  (feedback_empty),
    .read_data   (feedback_word)
  );

  assign fbk_valid = ~feedback_empty;
  assign fbk_first = feedback_word[25];
  assign fbk_ovr   = feedback_word[24];
  assign fbk_i     = feedback_word[23:12];
  assign fbk_q     = feedback_word[11:0];

  // ----------------------------------------------------------------------------
  // Capture abort
  // ----------------------------------------------------------------------------

  // write_open is cleared by the port reset and set again only after its
  // release, so a converter reset of any length is seen at two core edges at
  // least and gives one abort pulse. A core reset clears the detector as well
  // and gives none.
  sync_bit u_port_running_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (write_open),
    .q     (port_running)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      port_running_last <= 1'b0;
    end else begin
      port_running_last <= port_running;
    end
  end

  assign capture_abort = port_running_last & ~port_running;

endmodule
