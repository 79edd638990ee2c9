// ------------------------------------------------------------------------------
// predistorter_tb.sv    unit testbench of the forward predistorter
// ------------------------------------------------------------------------------

`timescale 1ns / 1ps

module predistorter_tb;

  localparam real PERIOD      = 9.708;
  localparam int  ENTRIES     = 64;
  localparam int  MAX_SAMPLES = 8192;
  localparam int  INTERVAL    = 3;
  localparam int  TIME_OUT    = 200000;

  // ----------------------------------------------------------------------------
  // Device under test
  // ----------------------------------------------------------------------------

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        hb_valid = 1'b0;
  logic        hb_ready;
  logic [13:0] hb_i = '0;
  logic [13:0] hb_q = '0;
  logic        hb_frame_start = 1'b0;
  logic        hb_mark = 1'b0;
  logic        dac_valid;
  logic        dac_ready = 1'b0;
  logic [13:0] dac_word_i;
  logic [13:0] dac_word_q;
  logic        dac_frame_start;
  logic        dac_mark;
  logic [5:0]  tbl_addr = '0;
  logic [11:0] tbl_wdata_i = '0;
  logic [11:0] tbl_wdata_q = '0;
  logic        tbl_write = 1'b0;
  logic [11:0] tbl_rdata_i;
  logic [11:0] tbl_rdata_q;
  logic [23:0] loop_entry0;
  logic [23:0] loop_entry1;

  predistorter dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (1'b0),
    .hb_valid        (hb_valid),
    .hb_ready        (hb_ready),
    .hb_i            (hb_i),
    .hb_q            (hb_q),
    .hb_frame_start  (hb_frame_start),
    .hb_mark         (hb_mark),
    .dac_valid       (dac_valid),
    .dac_ready       (dac_ready),
    .dac_word_i      (dac_word_i),
    .dac_word_q      (dac_word_q),
    .dac_frame_start (dac_frame_start),
    .dac_mark        (dac_mark),
    .tbl_addr        (tbl_addr),
    .tbl_wdata_i     (tbl_wdata_i),
    .tbl_wdata_q     (tbl_wdata_q),
    .tbl_write       (tbl_write),
    .tbl_rdata_i     (tbl_rdata_i),
    .tbl_rdata_q     (tbl_rdata_q),
    .loop_active     (1'b0),
    .loop_read       (1'b0),
    .loop_index0     (5'd0),
    .loop_index1     (5'd0),
    .loop_entry0     (loop_entry0),
    .loop_entry1     (loop_entry1),
    .loop_write      (1'b0),
    .loop_wdata0     (24'd0),
    .loop_wdata1     (24'd0)
  );

  always #(PERIOD / 2.0) core_clk = ~core_clk;

  // ----------------------------------------------------------------------------
  // Vectors
  // ----------------------------------------------------------------------------

  logic [31:0] meta     [8];
  logic [23:0] tables   [2 * ENTRIES];
  logic [27:0] inputs   [MAX_SAMPLES];
  logic [27:0] expected [MAX_SAMPLES];
  logic [1:0]  flags    [MAX_SAMPLES];

  string vector_dir;
  int    samples;
  int    switch_index;

  // ----------------------------------------------------------------------------
  // Monitor
  // ----------------------------------------------------------------------------

  int          cycle = 0;
  int          failures = 0;
  int          received = 0;
  int          matched = 0;
  int          ready_percent = 60;
  bit          held = 1'b0;
  logic [29:0] held_word;
  int          rate_first = -1;
  int          rate_last = -1;
  int          rate_count = 0;
  bit          full_rate = 1'b0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("predistorter_tb: cycle %0d: %s", cycle, message);
    end
  endfunction

  always @(posedge core_clk) begin
    cycle = cycle + 1;
  end

  always @(posedge core_clk) begin
    dac_ready <= full_rate || ($urandom_range(99) < ready_percent);
  end

  // A word that was offered and not taken must stay as it is
  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (held && (!dac_valid || held_word != {dac_word_i, dac_word_q, dac_frame_start, dac_mark})) begin
        fail("output changed before it was taken");
      end
      held      <= dac_valid && !dac_ready;
      held_word <= {dac_word_i, dac_word_q, dac_frame_start, dac_mark};
      if (dac_valid && dac_ready) begin
        check_output();
      end
    end
  end

  function automatic void check_output();
    if (received >= samples) begin
      fail($sformatf("unexpected output %0d", received));
      return;
    end
    if ({dac_word_i, dac_word_q} !== expected[received] || {dac_frame_start, dac_mark} !== flags[received]) begin
      fail($sformatf("output %0d is (%0d, %0d, %b), expected (%0d, %0d, %b)", received,
                     $signed(dac_word_i), $signed(dac_word_q), {dac_frame_start, dac_mark},
                     $signed(expected[received][27:14]), $signed(expected[received][13:0]), flags[received]));
    end else begin
      matched++;
    end
    if (full_rate) begin
      if (rate_first < 0) begin
        rate_first = cycle;
      end
      rate_last = cycle;
      rate_count++;
    end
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

  task automatic load_tables(input int set);
    for (int entry = 0; entry < ENTRIES; entry++) begin
      tbl_addr    = 6'(entry);
      tbl_wdata_i = tables[set * ENTRIES + entry][23:12];
      tbl_wdata_q = tables[set * ENTRIES + entry][11:0];
      tbl_write   = 1'b1;
      next_cycle();
    end
    tbl_write = 1'b0;

    // Read back through the configuration port, one cycle behind
    for (int entry = 0; entry < ENTRIES; entry++) begin
      tbl_addr = 6'(entry);
      next_cycle();
      if ({tbl_rdata_i, tbl_rdata_q} !== tables[set * ENTRIES + entry]) begin
        fail($sformatf("entry %0d of set %0d reads %06h", entry, set, {tbl_rdata_i, tbl_rdata_q}));
      end
    end
  endtask

  task automatic send_sample(input int n);
    bit taken;
    if (!full_rate) begin
      while ($urandom_range(99) < 40) begin
        next_cycle();
      end
    end
    hb_valid       = 1'b1;
    hb_i           = inputs[n][27:14];
    hb_q           = inputs[n][13:0];
    hb_frame_start = flags[n][1];
    hb_mark        = flags[n][0];
    do begin
      taken = hb_ready;
      next_cycle();
    end while (!taken);
    hb_valid       = 1'b0;
    hb_i           = 14'($urandom);
    hb_q           = 14'($urandom);
    hb_frame_start = ($urandom_range(1) == 1);
    hb_mark        = ($urandom_range(1) == 1);
  endtask

  task automatic wait_outputs(input int count);
    int waited = 0;
    while (received < count && waited < TIME_OUT) begin
      next_cycle();
      waited++;
    end
    if (received < count) begin
      fail($sformatf("%0d of %0d outputs arrived", received, count));
    end
  endtask

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      $fatal(1, "+vectors=DIR is required");
    end
    $readmemh({vector_dir, "/meta.hex"}, meta);
    samples      = int'(meta[0]);
    switch_index = int'(meta[1]);
    if (samples < 2 || samples > MAX_SAMPLES || switch_index >= samples) begin
      $fatal(1, "predistorter_tb: %0d samples, switch at %0d in meta.hex", samples, switch_index);
    end
    $readmemh({vector_dir, "/tables.hex"}, tables);
    $readmemh({vector_dir, "/input.hex"}, inputs, 0, samples - 1);
    $readmemh({vector_dir, "/output.hex"}, expected, 0, samples - 1);
    for (int n = 0; n < samples; n++) begin
      flags[n] = 2'($urandom);
    end

    core_rst_n = 1'b0;
    repeat (3) next_cycle();
    core_rst_n = 1'b1;
    repeat (2) next_cycle();

    // First table set under random stalls on both sides
    load_tables(0);
    for (int n = 0; n < switch_index; n++) begin
      send_sample(n);
    end
    wait_outputs(switch_index);

    // Second set at full rate, the previous sample running on
    load_tables(1);
    full_rate = 1'b1;
    for (int n = switch_index; n < samples; n++) begin
      send_sample(n);
    end
    wait_outputs(samples);
    repeat (20) next_cycle();

    if (received != samples) begin
      fail($sformatf("%0d outputs, expected %0d", received, samples));
    end
    if (rate_last - rate_first > (rate_count - 1) * INTERVAL) begin
      fail($sformatf("%0d outputs took %0d cycles at full rate", rate_count, rate_last - rate_first));
    end
    $display("predistorter_tb: %0d outputs, %0d at full rate in %0d cycles", received, rate_count,
             rate_last - rate_first);
    $display("predistorter_tb: %0d passed, %0d failed", matched, failures);
    if (failures != 0) begin
      $fatal(1, "predistorter_tb failed");
    end
    $finish;
  end

endmodule
