// ------------------------------------------------------------------------------
// halfband_tb.sv    unit testbench of the half-band interpolator
// ------------------------------------------------------------------------------

`timescale 1ns / 1ps

module halfband_tb;

  localparam real PERIOD      = 9.708;
  localparam int  MAX_SAMPLES = 4096;
  localparam int  WARM_UP     = 37;
  localparam int  INTERVAL    = 3;
  localparam int  TIME_OUT    = 400000;

  // ----------------------------------------------------------------------------
  // Device under test
  // ----------------------------------------------------------------------------

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        srrc_valid = 1'b0;
  logic        srrc_ready;
  logic [15:0] srrc_i = '0;
  logic [15:0] srrc_q = '0;
  logic        srrc_frame_start = 1'b0;
  logic        srrc_mark = 1'b0;
  logic        hb_valid;
  logic        hb_ready = 1'b0;
  logic [13:0] hb_i;
  logic [13:0] hb_q;
  logic        hb_frame_start;
  logic        hb_mark;

  halfband_filter dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (1'b0),
    .srrc_valid       (srrc_valid),
    .srrc_ready       (srrc_ready),
    .srrc_i           (srrc_i),
    .srrc_q           (srrc_q),
    .srrc_frame_start (srrc_frame_start),
    .srrc_mark        (srrc_mark),
    .hb_valid         (hb_valid),
    .hb_ready         (hb_ready),
    .hb_i             (hb_i),
    .hb_q             (hb_q),
    .hb_frame_start   (hb_frame_start),
    .hb_mark          (hb_mark)
  );

  always #(PERIOD / 2.0) core_clk = ~core_clk;

  // ----------------------------------------------------------------------------
  // Vectors
  // ----------------------------------------------------------------------------

  logic [31:0] meta     [8];
  logic [31:0] inputs   [MAX_SAMPLES];
  logic [27:0] expected [2 * MAX_SAMPLES];
  logic [1:0]  flags    [MAX_SAMPLES];

  string vector_dir;
  int    samples;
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
  logic [29:0] held_word;

  function automatic void fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("halfband_tb: cycle %0d: %s", cycle, message);
    end
  endfunction

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    hb_ready <= !checking || full_rate || $urandom_range(99) < ready_percent;
  end

  // An output that was offered and not taken must stay as it is
  always @(posedge core_clk) begin
    if (checking && held && (!hb_valid || held_word != {hb_i, hb_q, hb_frame_start, hb_mark})) begin
      fail("output changed before it was taken");
    end
    held      <= hb_valid && !hb_ready;
    held_word <= {hb_i, hb_q, hb_frame_start, hb_mark};
    if (checking && hb_valid && hb_ready) begin
      check_output();
    end
  end

  // Flags belong to x[2t] of the flagged sample and never to x[2t+1]
  function automatic void check_output();
    logic [1:0] want_flags;
    if (received >= 2 * samples) begin
      fail($sformatf("unexpected output %0d", received));
      return;
    end
    want_flags = received % 2 == 0 ? flags[received / 2] : 2'b00;
    if ({hb_i, hb_q} !== expected[received] || {hb_frame_start, hb_mark} !== want_flags) begin
      fail($sformatf("output %0d is (%0d, %0d, %b), expected (%0d, %0d, %b)", received,
                     $signed(hb_i), $signed(hb_q), {hb_frame_start, hb_mark},
                     $signed(expected[received][27:14]), $signed(expected[received][13:0]), want_flags));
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

  task automatic send_sample(input logic [31:0] data, input logic [1:0] sample_flags);
    bit taken;
    while ($urandom_range(99) >= valid_percent) begin
      next_cycle();
    end
    srrc_valid       = 1'b1;
    srrc_i           = data[31:16];
    srrc_q           = data[15:0];
    srrc_frame_start = sample_flags[1];
    srrc_mark        = sample_flags[0];
    do begin
      taken = srrc_ready;
      next_cycle();
    end while (!taken);
    srrc_valid       = 1'b0;
    srrc_i           = 16'($urandom);
    srrc_q           = 16'($urandom);
    srrc_frame_start = ($urandom_range(1) == 1);
    srrc_mark        = ($urandom_range(1) == 1);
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
    samples = int'(meta[0]);
    if (samples < 1 || samples > MAX_SAMPLES) begin
      $fatal(1, "halfband_tb: meta.hex gives %0d samples", samples);
    end
    $readmemh({vector_dir, "/input.hex"}, inputs, 0, samples - 1);
    $readmemh({vector_dir, "/output.hex"}, expected, 0, 2 * samples - 1);
    for (int n = 0; n < samples; n++) begin
      flags[n] = {$urandom_range(99) < 4, $urandom_range(99) < 3};
    end

    // Leave reset, then fill the delay line with noise
    repeat (3) next_cycle();
    core_rst_n = 1'b1;
    repeat (2) next_cycle();
    for (int n = 0; n < WARM_UP; n++) begin
      send_sample($urandom, 2'b11);
    end

    // A reset in the middle of a run must clear the line and the pipeline
    repeat (5) next_cycle();
    #(PERIOD / 4.0) core_rst_n = 1'b0;
    repeat (2) next_cycle();
    core_rst_n = 1'b1;
    next_cycle();
    checking = 1'b1;

    // Vectors under random stalls on both sides
    for (int n = 0; n < samples; n++) begin
      send_sample(inputs[n], flags[n]);
    end
  end

  // A device that stops making progress ends the run as a failure
  always @(posedge core_clk) begin
    if (cycle == TIME_OUT) begin
      fail($sformatf("time-out with %0d outputs", received));
      $display("halfband_tb: %0d passed, %0d failed", matched, failures);
      $fatal(1, "halfband_tb failed");
    end
  end

  initial begin
    wait (checking);
    while (received < 2 * samples) begin
      next_cycle();
    end
    repeat (20) next_cycle();
    if (received < 2 * samples) begin
      fail($sformatf("%0d of %0d outputs arrived", received, 2 * samples));
    end

    // Without stalls an output must come at least every INTERVAL cycles on average
    if (full_rate && last_output - first_output > (received - 1) * INTERVAL) begin
      fail($sformatf("%0d outputs took %0d cycles at full rate", received, last_output - first_output));
    end

    $display("halfband_tb: %0d outputs in %0d cycles", received, last_output - first_output);
    $display("halfband_tb: %0d passed, %0d failed", matched, failures);
    if (failures != 0) begin
      $fatal(1, "halfband_tb failed");
    end
    $finish;
  end

  // ----------------------------------------------------------------------------
  // Gated registers
  // ----------------------------------------------------------------------------

  // The pair and the accumulator only take issued slots. Each is compared with a
  // free-running copy of itself in every cycle that reads it.
  logic signed [16:0] free_pair_i;
  logic signed [16:0] free_pair_q;
  logic signed [30:0] free_acc_i;
  logic signed [30:0] free_acc_q;

  always @(posedge core_clk) begin
    if (core_rst_n && dut.pair_issue) begin
      assert ({dut.pair_i, dut.pair_q} === {free_pair_i, free_pair_q})
      else fail($sformatf("pair is (%0d, %0d), its free copy (%0d, %0d)",
                          dut.pair_i, dut.pair_q, free_pair_i, free_pair_q));
    end
    if (core_rst_n && ((dut.pair_issue && !dut.pair_first) || dut.move)) begin
      assert ({dut.acc_i, dut.acc_q} === {free_acc_i, free_acc_q})
      else fail($sformatf("accumulator is (%0d, %0d), its free copy (%0d, %0d)",
                          dut.acc_i, dut.acc_q, free_acc_i, free_acc_q));
    end
    if (core_rst_n) begin
      assert ($onehot0(dut.pair_select))
      else fail($sformatf("row select %b names more than one slot", dut.pair_select));
    end
    free_pair_i <= 17'(dut.near_i) + 17'(dut.far_i);
    free_pair_q <= 17'(dut.near_q) + 17'(dut.far_q);
    free_acc_i  <= dut.sum_i;
    free_acc_q  <= dut.sum_q;
  end

endmodule
