// ------------------------------------------------------------------------------
// pn_header_tb.sv    unit testbench of the PN header generator
// ------------------------------------------------------------------------------

`timescale 1ns / 1ps

module pn_header_tb;

  localparam real PERIOD      = 9.708;
  localparam int  BODY_LENGTH = 3780;
  localparam int  IDLE_LIMIT  = 400;

  // First 96 chips of the phase-zero headers, first chip in the top bit
  localparam logic [95:0] PN420_HEAD = 96'hB0A5E9FEA1CF0D9A3DC7407C;
  localparam logic [95:0] PN945_HEAD = 96'hFB946DFF3259AD7E9A7C9CDC;

  // ----------------------------------------------------------------------------
  // Device under test
  // ----------------------------------------------------------------------------

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        hdr_mode = 1'b0;
  logic [13:0] hdr_boost = '0;
  logic        frame_ready = 1'b0;
  logic        frame_mode = 1'b0;
  logic [13:0] frame_boost = '0;
  logic        frame_capture = 1'b0;
  logic        frame_take;
  logic        body_valid = 1'b0;
  logic        body_ready;
  logic [15:0] body_i = '0;
  logic [15:0] body_q = '0;
  logic        frame_out_event;
  logic        frame_missed_event;
  logic        flagged_take_event;
  logic        sym_valid;
  logic        sym_ready = 1'b0;
  logic [15:0] sym_i;
  logic [15:0] sym_q;
  logic        sym_frame_start;
  logic        sym_mark;

  pn_header dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .hdr_mode           (hdr_mode),
    .hdr_boost          (hdr_boost),
    .frame_ready        (frame_ready),
    .frame_mode         (frame_mode),
    .frame_boost        (frame_boost),
    .frame_capture      (frame_capture),
    .frame_take         (frame_take),
    .body_valid         (body_valid),
    .body_ready         (body_ready),
    .body_i             (body_i),
    .body_q             (body_q),
    .frame_out_event    (frame_out_event),
    .frame_missed_event (frame_missed_event),
    .flagged_take_event (flagged_take_event),
    .sym_valid          (sym_valid),
    .sym_ready          (sym_ready),
    .sym_i              (sym_i),
    .sym_q              (sym_q),
    .sym_frame_start    (sym_frame_start),
    .sym_mark           (sym_mark)
  );

  always #(PERIOD / 2.0) core_clk = ~core_clk;

  // ----------------------------------------------------------------------------
  // Reference
  // ----------------------------------------------------------------------------

  typedef struct packed {
    logic        mode;
    logic        from_buffer;
    logic        capture;
    logic [13:0] boost;
    logic [7:0]  index;
    logic [15:0] serial;
  } frame_t;

  // Phase-zero sequences, PN420 in the first 255 entries of row 0
  logic chips [2][511];

  function automatic int period_of(input logic mode);
    return mode ? 511 : 255;
  endfunction

  function automatic int frames_of(input logic mode);
    return mode ? 200 : 225;
  endfunction

  function automatic int header_length(input logic mode);
    return mode ? 945 : 420;
  endfunction

  // Phase 0, +1, -1, +2, -2, ... up to the middle frame, then back down
  function automatic int phase_of(input logic mode, input int index);
    int middle;
    int j;
    middle = frames_of(mode) / 2;
    j = (index <= middle) ? index : 2 * middle - index;
    if (j % 2 == 1) begin
      return (j + 1) / 2;
    end
    return (period_of(mode) - j / 2) % period_of(mode);
  endfunction

  function automatic logic rule_chip(input logic mode, input int index, input int n);
    return chips[mode][(n + phase_of(mode, index)) % period_of(mode)];
  endfunction

  // First eight chips of later frames, or -1
  function automatic int typed_first_byte(input logic mode, input int index);
    if (!mode) begin
      case (index)
        1:       return 'h61;
        2:       return 'hD8;
        111:     return 'h9A;
        112:     return 'h83;
        113:     return 'h9A;
        224:     return 'hB0;
        default: return -1;
      endcase
    end
    case (index)
      1:       return 'hF7;
      2:       return 'h7D;
      default: return -1;
    endcase
  endfunction

  function automatic logic [15:0] body_word(input logic [15:0] serial, input int n, input logic rail);
    return rail ? ~(16'(serial) * 16'd31 + 16'(3 * n)) : 16'(serial) * 16'd7919 + 16'(n);
  endfunction

  initial begin
    for (int n = 0; n < 9; n++) begin
      chips[0][n] = PN420_HEAD[95 - n];
      chips[1][n] = PN945_HEAD[95 - n];
    end
    for (int n = 8; n < 255; n++) begin
      chips[0][n] = chips[0][n - 1] ^ chips[0][n - 5] ^ chips[0][n - 6] ^ chips[0][n - 8];
    end
    for (int n = 9; n < 511; n++) begin
      chips[1][n] = chips[1][n - 2] ^ chips[1][n - 7] ^ chips[1][n - 8] ^ chips[1][n - 9];
    end
  end

  // ----------------------------------------------------------------------------
  // Monitor
  // ----------------------------------------------------------------------------

  frame_t decided [$];
  frame_t current;

  int cycle = 0;
  int idle_cycles = 0;
  int passed = 0;
  int failures = 0;
  int count = 0;
  bit in_frame = 1'b0;
  int frames_done = 0;
  int out_events = 0;
  int typed_checks [2][3];

  function automatic void fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("pn_header_tb: cycle %0d: %s", cycle, message);
    end
  endfunction

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    sym_ready <= $urandom_range(9) != 0;
  end

  function automatic void check_header_symbol();
    logic        chip;
    logic [15:0] want;
    int          typed;
    bit          good;
    chip  = rule_chip(current.mode, int'(current.index), count);
    want  = chip ? 16'd0 - {2'd0, current.boost} : {2'd0, current.boost};
    good  = (sym_i === want) && (sym_q === want) && (sym_mark === ((count == 0) && current.capture));
    typed = typed_first_byte(current.mode, int'(current.index));
    if (current.index == 0 && count < 96) begin
      good &= (current.mode ? PN945_HEAD[95 - count] : PN420_HEAD[95 - count]) == chip;
      typed_checks[current.mode][0]++;
    end else if (typed >= 0 && count < 8) begin
      good &= typed[7 - count] == chip;
      if (current.index <= 2) begin
        typed_checks[current.mode][2'(current.index)]++;
      end
    end
    if (good) begin
      passed++;
    end else begin
      fail($sformatf("PN%0d frame %0d chip %0d is (%0d, %0d) mark %b, expected %0d",
                     header_length(current.mode), current.index, count, $signed(sym_i), $signed(sym_q), sym_mark,
                     $signed(want)));
    end
  endfunction

  function automatic void check_body_symbol();
    int          n;
    logic [15:0] want_i;
    logic [15:0] want_q;
    n      = count - header_length(current.mode);
    want_i = current.from_buffer ? body_word(current.serial, n, 1'b0) : 16'd0;
    want_q = current.from_buffer ? body_word(current.serial, n, 1'b1) : 16'd0;
    if (sym_i === want_i && sym_q === want_q && !sym_mark) begin
      passed++;
    end else begin
      fail($sformatf("frame %0d body symbol %0d is (%h, %h), expected (%h, %h)", current.serial, n, sym_i, sym_q,
                     want_i, want_q));
    end
  endfunction

  always @(posedge core_clk) begin
    idle_cycles <= idle_cycles + 1;
    out_events  <= out_events + int'(frame_out_event);
    if (sym_valid && sym_ready) begin
      idle_cycles <= 0;
      if (sym_frame_start) begin
        if (in_frame) begin
          fail($sformatf("frame %0d cut after %0d symbols", current.serial, count));
        end
        if (decided.size() == 0) begin
          fail("frame start before its decision");
        end else begin
          current  = decided.pop_front();
          in_frame = 1'b1;
          count    = 0;
        end
      end
      if (!in_frame) begin
        fail("symbol outside a frame");
      end else begin
        if (count < header_length(current.mode)) begin
          check_header_symbol();
        end else begin
          check_body_symbol();
        end
        count++;
        if (count == header_length(current.mode) + BODY_LENGTH) begin
          in_frame = 1'b0;
          frames_done++;
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Plan
  // ----------------------------------------------------------------------------

  // Missed frames take their mode from hdr_mode, buffered frames from
  // frame_mode, while hdr_mode keeps the mode of the last missed frame.
  logic        plan_mode [$];
  logic        plan_buffer [$];
  logic [13:0] plan_boost [$];

  task automatic add_frames(input logic mode, input int frames, input int buffer_percent);
    for (int k = 0; k < frames; k++) begin
      plan_mode.push_back(mode);
      plan_buffer.push_back($urandom_range(99) < buffer_percent);
      plan_boost.push_back(14'($urandom_range(16383, 1)));
    end
  endtask

  // ----------------------------------------------------------------------------
  // Driver
  // ----------------------------------------------------------------------------

  // Signals change 1 ns after the edge, so no process races the sampling edge
  task automatic next_cycle();
    @(posedge core_clk);
    #1;
  endtask

  task automatic offer(input int k);
    if (k >= plan_mode.size()) begin
      frame_ready = 1'b0;
    end else if (plan_buffer[k]) begin
      frame_ready   = 1'b1;
      frame_mode    = plan_mode[k];
      frame_boost   = plan_boost[k];
      frame_capture = ($urandom_range(3) == 0);
    end else begin
      frame_ready   = 1'b0;
      frame_mode    = ~plan_mode[k];
      frame_boost   = 14'($urandom);
      frame_capture = 1'b1;
      hdr_mode      = plan_mode[k];
      hdr_boost     = plan_boost[k];
    end
  endtask

  task automatic drain(input logic [15:0] serial);
    bit taken;
    for (int n = 0; n < BODY_LENGTH; n++) begin
      while ($urandom_range(99) >= 80) begin
        next_cycle();
      end
      body_valid = 1'b1;
      body_i     = body_word(serial, n, 1'b0);
      body_q     = body_word(serial, n, 1'b1);
      do begin
        taken = body_ready;
        next_cycle();
      end while (!taken);
      body_valid = 1'b0;
      body_i     = 16'($urandom);
      body_q     = 16'($urandom);
    end
  endtask

  logic last_mode = 1'b0;
  int   next_index = 0;
  int   restarts = 0;
  int   wraps [2];

  initial begin
    frame_t frame;
    bit     restart;

    // PN420 from reset past a wrap, PN945 by a buffered frame past a wrap,
    // then mode changes mid-superframe by missed and by buffered frames
    add_frames(1'b0, 3, 100);
    add_frames(1'b0, 227, 50);
    add_frames(1'b1, 3, 100);
    add_frames(1'b1, 202, 50);
    add_frames(1'b0, 1, 0);
    add_frames(1'b0, 3, 50);
    add_frames(1'b1, 1, 0);
    add_frames(1'b1, 2, 50);
    add_frames(1'b0, 1, 100);
    add_frames(1'b0, 2, 50);

    // The bench's own sequences must give the typed heads
    for (int n = 0; n < 96; n++) begin
      if (chips[0][n] != PN420_HEAD[95 - n] || chips[1][n] != PN945_HEAD[95 - n]) begin
        fail($sformatf("reference chip %0d differs from the typed head", n));
      end
    end

    offer(0);
    repeat (3) next_cycle();
    core_rst_n = 1'b1;

    for (int k = 0; k < plan_mode.size(); k++) begin
      while (!frame_take && !frame_missed_event) begin
        next_cycle();
      end
      if (frame_take != plan_buffer[k] || (frame_take && frame_missed_event)) begin
        fail($sformatf("frame %0d: take %b missed %b, %s expected", k, frame_take, frame_missed_event,
                       plan_buffer[k] ? "take" : "missed"));
      end
      if (flagged_take_event != (frame_take && frame_capture)) begin
        fail($sformatf("frame %0d: flagged take %b with capture %b", k, flagged_take_event, frame_capture));
      end

      restart = (plan_mode[k] != last_mode);
      if (restart && next_index != 0) begin
        restarts++;
      end
      if (!restart && next_index == 0 && k > 0) begin
        wraps[plan_mode[k]]++;
      end
      frame.mode        = plan_mode[k];
      frame.from_buffer = plan_buffer[k];
      frame.capture     = plan_buffer[k] & frame_capture;
      frame.boost       = plan_boost[k];
      frame.index       = 8'(restart ? 0 : next_index);
      frame.serial      = 16'(k);
      decided.push_back(frame);
      next_index = (int'(frame.index) == frames_of(frame.mode) - 1) ? 0 : int'(frame.index) + 1;
      last_mode  = frame.mode;

      offer(k + 1);
      next_cycle();
      if (frame.from_buffer) begin
        drain(frame.serial);
      end
    end
  end

  // ----------------------------------------------------------------------------
  // End of run
  // ----------------------------------------------------------------------------

  always @(posedge core_clk) begin
    if (idle_cycles == IDLE_LIMIT) begin
      fail($sformatf("no symbol for %0d cycles after %0d frames", IDLE_LIMIT, frames_done));
      $display("pn_header_tb: %0d passed, %0d failed", passed, failures);
      $fatal(1, "pn_header_tb failed");
    end
  end

  initial begin
    @(posedge core_rst_n);
    while (frames_done < plan_mode.size()) begin
      next_cycle();
    end

    for (int mode = 0; mode < 2; mode++) begin
      for (int index = 0; index < 3; index++) begin
        if (typed_checks[mode][index] == 0) begin
          fail($sformatf("PN%0d frame %0d was never checked against its typed chips", header_length(1'(mode)), index));
        end
      end
      if (wraps[mode] == 0) begin
        fail($sformatf("PN%0d never wrapped", header_length(1'(mode))));
      end
    end
    if (out_events != frames_done) begin
      fail($sformatf("%0d frame_out_event pulses for %0d frames", out_events, frames_done));
    end
    if (restarts < 4) begin
      fail($sformatf("%0d mode changes mid-superframe", restarts));
    end

    $display("pn_header_tb: %0d frames, %0d mode changes mid-superframe, wraps PN420 %0d PN945 %0d", frames_done,
             restarts, wraps[0], wraps[1]);
    $display("pn_header_tb: %0d passed, %0d failed", passed, failures);
    if (failures != 0) begin
      $fatal(1, "pn_header_tb failed");
    end
    $finish;
  end

endmodule
