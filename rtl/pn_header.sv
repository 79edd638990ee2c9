// ------------------------------------------------------------------------------
// pn_header.sv    PN header generator and output frame sequencer
// ------------------------------------------------------------------------------

module pn_header (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Current header registers, for frames without a buffer
  input  logic        hdr_mode,
  input  logic [13:0] hdr_boost,

  // Drain side of the frame buffer
  input  logic        frame_ready,
  input  logic        frame_mode,
  input  logic [13:0] frame_boost,
  input  logic        frame_capture,
  output logic        frame_take,
  input  logic        body_valid,
  output logic        body_ready,
  input  logic [15:0] body_i,
  input  logic [15:0] body_q,

  // Events
  output logic        frame_out_event,
  output logic        frame_missed_event,
  output logic        flagged_take_event,

  // Symbol stream to the shaping chain
  output logic        sym_valid,
  input  logic        sym_ready,
  output logic [15:0] sym_i,
  output logic [15:0] sym_q,
  output logic        sym_frame_start,
  output logic        sym_mark
);

  // ----------------------------------------------------------------------------
  // PN sequences
  // ----------------------------------------------------------------------------

  // Bit k of a state is s[n + k], so bit 0 is the chip sent next. PN420 uses
  // the low eight bits.
  function automatic logic [8:0] pn_forward(input logic [8:0] state, input logic mode);
    if (mode) begin
      return {state[7] ^ state[2] ^ state[1] ^ state[0], state[8:1]};
    end
    return {1'b0, state[7] ^ state[3] ^ state[2] ^ state[0], state[7:1]};
  endfunction

  function automatic logic [8:0] pn_backward(input logic [8:0] state, input logic mode);
    if (mode) begin
      return {state[7:0], state[8] ^ state[6] ^ state[1] ^ state[0]};
    end
    return {1'b0, state[6:0], state[7] ^ state[6] ^ state[2] ^ state[1]};
  endfunction

  // Phase-zero states, the first eight or nine chips of the header with the
  // first chip in bit 0
  localparam logic [8:0]  PN420_ZERO       = 9'h00d;
  localparam logic [8:0]  PN945_ZERO       = 9'h1df;
  localparam logic [7:0]  PN420_MIDDLE     = 8'd112;
  localparam logic [7:0]  PN945_MIDDLE     = 8'd100;
  localparam logic [7:0]  PN420_LAST_FRAME = 8'd224;
  localparam logic [7:0]  PN945_LAST_FRAME = 8'd199;
  localparam logic [11:0] PN420_LAST       = 12'd419;
  localparam logic [11:0] PN945_LAST       = 12'd944;
  localparam logic [11:0] BODY_LAST        = 12'd3779;

  // Cycles between the last body symbol and the decision on the next frame,
  // so that the drained buffer is seen as EMPTY before frame_ready is read.
  localparam logic [11:0] SETTLE_LAST      = 12'd2;

  typedef enum logic [1:0] {
    WAIT_FIRST,
    FRAME_START,
    HEADER,
    BODY
  } sequence_state_t;

  sequence_state_t sequence_state;

  logic [11:0] symbol_count;
  logic        decide;
  logic        next_mode;
  logic        restart;
  logic [7:0]  phase_now;
  logic [8:0]  zero_now;
  logic [8:0]  plus_now;
  logic [8:0]  minus_now;
  logic [8:0]  start_now;

  logic        frame_from_buffer;
  logic        frame_mode_now;
  logic [13:0] frame_boost_now;
  logic        frame_capture_now;
  logic        last_mode;
  logic [7:0]  frame_phase;
  logic [8:0]  plus_start;
  logic [8:0]  minus_start;
  logic [8:0]  lfsr;

  logic        emit;
  logic        header_last;
  logic [15:0] positive_boost;
  logic [15:0] negative_boost;
  logic [15:0] header_value;
  logic [15:0] next_i;
  logic [15:0] next_q;

  // ----------------------------------------------------------------------------
  // Frame decision
  // ----------------------------------------------------------------------------

  // The first frame waits for a READY buffer, every later frame starts on time
  assign decide = ((sequence_state == WAIT_FIRST) & frame_ready)
                | ((sequence_state == FRAME_START) & (symbol_count == SETTLE_LAST));

  assign next_mode = frame_ready ? frame_mode : hdr_mode;

  // Frame i (phase_now) starts at header phase +(j + 1) / 2 for odd j and -j / 2
  // for even j, where j = i up to the middle frame and is mirrored after it, so
  // j has the parity of i. plus_start and minus_start hold both candidates for
  // the frame being decided, and after each frame one of them moves by one
  // chip, outward before the middle frame and inward after it.
  assign restart   = (next_mode != last_mode);
  assign phase_now = restart ? 8'd0 : frame_phase;
  assign zero_now  = next_mode ? PN945_ZERO : PN420_ZERO;
  assign plus_now  = restart ? zero_now : plus_start;
  assign minus_now = restart ? zero_now : minus_start;
  assign start_now = phase_now[0] ? plus_now : minus_now;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_take         <= 1'b0;
      flagged_take_event <= 1'b0;
      frame_missed_event <= 1'b0;
      frame_from_buffer  <= 1'b0;
      frame_mode_now     <= 1'b0;
      frame_boost_now    <= 14'd0;
      frame_capture_now  <= 1'b0;
      last_mode          <= 1'b0;
      frame_phase        <= 8'd0;
      plus_start         <= PN420_ZERO;
      minus_start        <= PN420_ZERO;
    end else begin
      frame_take         <= decide & frame_ready;
      flagged_take_event <= decide & frame_ready & frame_capture;
      frame_missed_event <= decide & ~frame_ready;

      if (decide) begin
        frame_from_buffer <= frame_ready;
        frame_mode_now    <= next_mode;
        frame_boost_now   <= frame_ready ? frame_boost : hdr_boost;
        frame_capture_now <= frame_ready & frame_capture;
        last_mode         <= next_mode;

        plus_start  <= plus_now;
        minus_start <= minus_now;
        if (phase_now == (next_mode ? PN945_LAST_FRAME : PN420_LAST_FRAME)) begin
          frame_phase <= 8'd0;
          plus_start  <= zero_now;
          minus_start <= zero_now;
        end else begin
          frame_phase <= phase_now + 8'd1;
          if (phase_now < (next_mode ? PN945_MIDDLE : PN420_MIDDLE)) begin
            if (phase_now[0]) begin
              minus_start <= pn_backward(minus_now, next_mode);
            end else begin
              plus_start <= pn_forward(plus_now, next_mode);
            end
          end else if (phase_now[0]) begin
            plus_start <= pn_backward(plus_now, next_mode);
          end else begin
            minus_start <= pn_forward(minus_now, next_mode);
          end
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Symbol sequencer
  // ----------------------------------------------------------------------------

  // The output register is refilled only once empty, so sym_ready reaches no
  // further than its valid bit. Two cycles per symbol is ample for the chain.
  assign body_ready = (sequence_state == BODY) & frame_from_buffer & ~sym_valid;

  always_comb begin
    emit = 1'b0;
    case (sequence_state)
      HEADER:  emit = ~sym_valid;
      BODY:    emit = ~sym_valid & (body_valid | ~frame_from_buffer);
      default: emit = 1'b0;
    endcase
  end

  assign header_last = (symbol_count == (frame_mode_now ? PN945_LAST : PN420_LAST));

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sequence_state <= WAIT_FIRST;
      symbol_count   <= 12'd0;
      lfsr           <= 9'd0;
    end else begin
      case (sequence_state)
        WAIT_FIRST, FRAME_START: begin
          if (decide) begin
            sequence_state <= HEADER;
            symbol_count   <= 12'd0;
            lfsr           <= start_now;
          end else if (sequence_state == FRAME_START) begin
            symbol_count <= symbol_count + 12'd1;
          end
        end

        HEADER: begin
          if (emit) begin
            lfsr <= pn_forward(lfsr, frame_mode_now);
            if (header_last) begin
              sequence_state <= BODY;
              symbol_count   <= 12'd0;
            end else begin
              symbol_count <= symbol_count + 12'd1;
            end
          end
        end

        BODY: begin
          if (emit) begin
            if (symbol_count == BODY_LAST) begin
              sequence_state <= FRAME_START;
              symbol_count   <= 12'd0;
            end else begin
              symbol_count <= symbol_count + 12'd1;
            end
          end
        end

        default: sequence_state <= WAIT_FIRST;
      endcase
    end
  end

  // ----------------------------------------------------------------------------
  // Output register
  // ----------------------------------------------------------------------------

  // PN bit 0 maps to +B and bit 1 to -B on both rails
  assign positive_boost = {2'd0, frame_boost_now};
  assign negative_boost = 16'd0 - positive_boost;
  assign header_value   = lfsr[0] ? negative_boost : positive_boost;

  always_comb begin
    next_i = 16'd0;
    next_q = 16'd0;
    if (sequence_state == HEADER) begin
      next_i = header_value;
      next_q = header_value;
    end else if (frame_from_buffer) begin
      next_i = body_i;
      next_q = body_q;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sym_valid       <= 1'b0;
      sym_i           <= 16'd0;
      sym_q           <= 16'd0;
      sym_frame_start <= 1'b0;
      sym_mark        <= 1'b0;
    end else if (emit) begin
      sym_valid       <= 1'b1;
      sym_i           <= next_i;
      sym_q           <= next_q;
      sym_frame_start <= (sequence_state == HEADER) & (symbol_count == 12'd0);
      sym_mark        <= (sequence_state == HEADER) & (symbol_count == 12'd0) & frame_capture_now;
    end else if (sym_ready) begin
      sym_valid <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------------
  // Events
  // ----------------------------------------------------------------------------

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_out_event <= 1'b0;
    end else begin
      frame_out_event <= sym_valid & sym_ready & sym_frame_start;
    end
  end

endmodule
