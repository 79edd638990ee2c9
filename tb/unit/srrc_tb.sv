// ------------------------------------------------------------------------------
// srrc_tb.sv    unit testbench of the SRRC interpolator
// ------------------------------------------------------------------------------

`timescale 1ns / 1ps

module srrc_tb;

  parameter int TAPS = 65;

  localparam real PERIOD      = 9.708;
  localparam int  MAX_SYMBOLS = 4096;
  localparam int  WARM_UP     = 37;
  localparam int  INTERVAL    = 6;
  localparam int  TIME_OUT    = 400000;

  // ----------------------------------------------------------------------------
  // Device under test
  // ----------------------------------------------------------------------------

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        sym_valid = 1'b0;
  logic        sym_ready;
  logic [15:0] sym_i = '0;
  logic [15:0] sym_q = '0;
  logic        sym_frame_start = 1'b0;
  logic        sym_mark = 1'b0;
  logic        srrc_valid;
  logic        srrc_ready = 1'b0;
  logic [15:0] srrc_i;
  logic [15:0] srrc_q;
  logic        srrc_frame_start;
  logic        srrc_mark;

  srrc_filter #(
    .TAPS (TAPS)
  ) dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (1'b0),
    .sym_valid        (sym_valid),
    .sym_ready        (sym_ready),
    .sym_i            (sym_i),
    .sym_q            (sym_q),
    .sym_frame_start  (sym_frame_start),
    .sym_mark         (sym_mark),
    .srrc_valid       (srrc_valid),
    .srrc_ready       (srrc_ready),
    .srrc_i           (srrc_i),
    .srrc_q           (srrc_q),
    .srrc_frame_start (srrc_frame_start),
    .srrc_mark        (srrc_mark)
  );

  always #(PERIOD / 2.0) core_clk = ~core_clk;

  // ----------------------------------------------------------------------------
  // Vectors
  // ----------------------------------------------------------------------------

  logic [31:0] meta     [8];
  logic [31:0] inputs   [MAX_SYMBOLS];
  logic [31:0] expected [2 * MAX_SYMBOLS];
  logic [1:0]  flags    [MAX_SYMBOLS];

  string vector_dir;
  int    symbols;
  int    valid_percent = 70;
  int    ready_percent = 60;
  bit    full_rate = 1'b0;

  // ----------------------------------------------------------------------------
  // Monitor
  // ----------------------------------------------------------------------------

  int          cycle = 0;
  bit          checking = 1'b0;
  int          received = 0;
  int          matched = 0;
  int          failures = 0;
  int          first_output = -1;
  int          last_output = -1;
  bit          held = 1'b0;
  logic [33:0] held_word;

  function automatic void fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("srrc_tb: cycle %0d: %s", cycle, message);
    end
  endfunction

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    srrc_ready <= !checking || full_rate || $urandom_range(99) < ready_percent;
  end

  // An output that was offered and not taken must stay as it is
  always @(posedge core_clk) begin
    if (checking && held && (!srrc_valid || held_word != {srrc_i, srrc_q, srrc_frame_start, srrc_mark})) begin
      fail("output changed before it was taken");
    end
    held      <= srrc_valid && !srrc_ready;
    held_word <= {srrc_i, srrc_q, srrc_frame_start, srrc_mark};
    if (checking && srrc_valid && srrc_ready) begin
      check_output();
    end
  end

  // Flags belong to w[2i] of the flagged symbol and never to w[2i+1]
  function automatic void check_output();
    logic [1:0] want_flags;
    if (received >= 2 * symbols) begin
      fail($sformatf("unexpected output %0d", received));
      return;
    end
    want_flags = received % 2 == 0 ? flags[received / 2] : 2'b00;
    if ({srrc_i, srrc_q} !== expected[received] || {srrc_frame_start, srrc_mark} !== want_flags) begin
      fail($sformatf("output %0d is (%0d, %0d, %b), expected (%0d, %0d, %b)", received,
                     $signed(srrc_i), $signed(srrc_q), {srrc_frame_start, srrc_mark},
                     $signed(expected[received][31:16]), $signed(expected[received][15:0]), want_flags));
    end else begin
      matched++;
    end
    if (first_output < 0) begin
      first_output = cycle;
    end
    last_output = cycle;
    received++;
  endfunction

  // ----------------------------------------------------------------------------
  // Driver
  // ----------------------------------------------------------------------------

  // Signals change 1 ns after the edge, so no process races the sampling edge
  task automatic next_cycle();
    @(posedge core_clk);
    #1;
  endtask

  task automatic send_symbol(input logic [31:0] data, input logic [1:0] symbol_flags);
    bit taken;
    while ($urandom_range(99) >= valid_percent) begin
      next_cycle();
    end
    sym_valid       = 1'b1;
    sym_i           = data[31:16];
    sym_q           = data[15:0];
    sym_frame_start = symbol_flags[1];
    sym_mark        = symbol_flags[0];
    do begin
      taken = sym_ready;
      next_cycle();
    end while (!taken);
    sym_valid       = 1'b0;
    sym_i           = 16'($urandom);
    sym_q           = 16'($urandom);
    sym_frame_start = ($urandom_range(1) == 1);
    sym_mark        = ($urandom_range(1) == 1);
  endtask

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      $fatal(1, "+vectors=DIR is required");
    end
    void'($value$plusargs("valid_percent=%d", valid_percent));
    void'($value$plusargs("ready_percent=%d", ready_percent));
    full_rate = $test$plusargs("full_rate");
    if (full_rate) begin
      valid_percent = 100;
    end

    $readmemh({vector_dir, "/meta.hex"}, meta);
    symbols = int'(meta[0]);
    if (symbols < 1 || symbols > MAX_SYMBOLS || int'(meta[1]) != TAPS) begin
      $fatal(1, "srrc_tb: meta.hex gives %0d symbols at %0d taps, the bench has TAPS %0d",
             symbols, meta[1], TAPS);
    end
    $readmemh({vector_dir, "/input.hex"}, inputs, 0, symbols - 1);
    $readmemh({vector_dir, "/output.hex"}, expected, 0, 2 * symbols - 1);
    for (int n = 0; n < symbols; n++) begin
      flags[n] = {$urandom_range(99) < 4, $urandom_range(99) < 3};
    end

    // Leave reset, then fill the delay line with noise
    repeat (3) next_cycle();
    core_rst_n = 1'b1;
    repeat (2) next_cycle();
    for (int n = 0; n < WARM_UP; n++) begin
      send_symbol($urandom, 2'b11);
    end

    // A reset in the middle of a run must clear the line and the pipeline
    repeat (5) next_cycle();
    #(PERIOD / 4.0) core_rst_n = 1'b0;
    repeat (2) next_cycle();
    core_rst_n = 1'b1;
    next_cycle();
    checking = 1'b1;

    // Vectors under random stalls on both sides
    for (int n = 0; n < symbols; n++) begin
      send_symbol(inputs[n], flags[n]);
    end
  end

  // A device that stops making progress ends the run as a failure
  always @(posedge core_clk) begin
    if (cycle == TIME_OUT) begin
      fail($sformatf("time-out with %0d outputs", received));
      $display("srrc_tb: %0d passed, %0d failed", matched, failures);
      $fatal(1, "srrc_tb failed");
    end
  end

  initial begin
    wait (checking);
    while (received < 2 * symbols) begin
      next_cycle();
    end
    repeat (20) next_cycle();
    if (received < 2 * symbols) begin
      fail($sformatf("%0d of %0d outputs arrived", received, 2 * symbols));
    end

    // Without stalls an output must come at least every INTERVAL cycles on average
    if (full_rate && last_output - first_output > (received - 1) * INTERVAL) begin
      fail($sformatf("%0d outputs took %0d cycles at full rate", received, last_output - first_output));
    end

    $display("srrc_tb: TAPS %0d, %0d outputs in %0d cycles", TAPS, received, last_output - first_output);
    $display("srrc_tb: %0d passed, %0d failed", matched, failures);
    if (failures != 0) begin
      $fatal(1, "srrc_tb failed");
    end
    $finish;
  end

  // ----------------------------------------------------------------------------
  // Gated registers
  // ----------------------------------------------------------------------------

  // The pairs only take issued slots, and the last multiplier only the slots in which it
  // has a pair. Each pair is compared with a free-running copy of itself in every cycle
  // that reads it. The accumulator adds every product in any cycle, so its copy takes
  // the issued slots through an enable instead.
  localparam int HALF        = (TAPS - 1) / 4;
  localparam int MULTIPLIERS = (HALF + 6) / 6;

  logic signed [16:0] free_pair_i [MULTIPLIERS];
  logic signed [16:0] free_pair_q [MULTIPLIERS];
  logic signed [27:0] free_acc_i;
  logic signed [27:0] free_acc_q;
  logic               slot_phase;
  logic [2:0]         slot_count;

  // Multiplier k takes pair 6k+count of the phase, which holds tap 2*pair+phase
  function automatic bit lane_used(input int lane, input int phase, input int count);
    return 6 * lane + count < HALF || (6 * lane + count == HALF && phase == 0);
  endfunction

  function automatic int lane_coefficient(input int lane, input int phase, input int count);
    if (!lane_used(lane, phase, count)) begin
      return 0;
    end
    return dsp_constants_pkg::srrc_tap(TAPS, 2 * (6 * lane + count) + phase);
  endfunction

  always @(posedge core_clk) begin
    if (dut.issue) begin
      slot_phase <= dut.phase;
      slot_count <= dut.count;
    end
  end

  for (genvar k = 0; k < MULTIPLIERS; k++) begin : g_free_pair
    always @(posedge core_clk) begin
      if (core_rst_n && dut.pair_issue && lane_used(k, slot_phase, slot_count)) begin
        assert ({dut.pair_i[k], dut.pair_q[k]} === {free_pair_i[k], free_pair_q[k]})
        else fail($sformatf("pair %0d is (%0d, %0d), its free copy (%0d, %0d)", k,
                            dut.pair_i[k], dut.pair_q[k], free_pair_i[k], free_pair_q[k]));
      end
      free_pair_i[k] <= 17'(dut.g_lane[k].near_i) + 17'(dut.g_lane[k].far_i);
      free_pair_q[k] <= 17'(dut.g_lane[k].near_q) + 17'(dut.g_lane[k].far_q);
    end
  end

  // Each multiplier must hold the coefficient of the slot that it accumulates. A coefficient
  // one slot early or late is named here by multiplier and slot, where the output vectors
  // only show a wrong sum.
  for (genvar k = 0; k < MULTIPLIERS; k++) begin : g_coefficient
    always @(posedge core_clk) begin
      if (core_rst_n && dut.pair_issue && dut.pair_coefficient[k] != lane_coefficient(k, slot_phase, slot_count)) begin
        fail($sformatf("multiplier %0d has coefficient %0d in slot %0d of phase %0d, expected %0d", k,
                       dut.pair_coefficient[k], slot_count, slot_phase,
                       lane_coefficient(k, slot_phase, slot_count)));
      end
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_n && ((dut.pair_issue && !dut.pair_first) || dut.move)) begin
      assert ({dut.acc_i, dut.acc_q} === {free_acc_i, free_acc_q})
      else fail($sformatf("accumulator is (%0d, %0d), its free copy (%0d, %0d)",
                          dut.acc_i, dut.acc_q, free_acc_i, free_acc_q));
    end
    if (dut.pair_issue) begin
      free_acc_i <= dut.sum_i;
      free_acc_q <= dut.sum_q;
    end
  end

endmodule
