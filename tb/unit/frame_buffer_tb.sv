// ------------------------------------------------------------------------------
// frame_buffer_tb.sv    unit testbench of the frame buffers and IFFT
// ------------------------------------------------------------------------------

`timescale 1ns / 1ps

module frame_buffer_tb;

  localparam real PERIOD        = 9.708;
  localparam int  POINTS        = 3780;
  localparam int  MAX_FRAMES    = 8;
  localparam int  PASSES        = 6;
  localparam int  TIME_OUT      = 600000;
  localparam int  TRANSFORM_MAX = 30000;
  localparam int  HEADER_CYCLES = 840;
  localparam int  ZERO_CYCLES   = 4000;
  localparam int  SHORT_LENGTH  = 100;
  localparam int  LEAD_ORPHANS  = 3;
  localparam int  TAIL_ORPHANS  = 5;

  // ----------------------------------------------------------------------------
  // Device under test
  // ----------------------------------------------------------------------------

  logic        core_clk = 1'b0;
  logic        core_rst_n;
  logic        fill_valid = 1'b0;
  logic        fill_ready;
  logic        fill_sof = 1'b0;
  logic [19:0] fill_data = '0;
  logic        hdr_mode = 1'b0;
  logic [13:0] hdr_boost = '0;
  logic        trigger_pending = 1'b0;
  logic        trigger_take;
  logic        flagged_frame_held;
  logic        short_frame_event;
  logic        orphan_symbol_event;
  logic        frame_ready;
  logic        frame_mode;
  logic [13:0] frame_boost;
  logic        frame_capture;
  logic        frame_take = 1'b0;
  logic        body_valid;
  logic        body_ready = 1'b0;
  logic [15:0] body_i;
  logic [15:0] body_q;

  frame_buffer dut (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .scan_en             (1'b0),
    .fill_valid          (fill_valid),
    .fill_ready          (fill_ready),
    .fill_sof            (fill_sof),
    .fill_data           (fill_data),
    .hdr_mode            (hdr_mode),
    .hdr_boost           (hdr_boost),
    .trigger_pending     (trigger_pending),
    .trigger_take        (trigger_take),
    .flagged_frame_held  (flagged_frame_held),
    .short_frame_event   (short_frame_event),
    .orphan_symbol_event (orphan_symbol_event),
    .frame_ready         (frame_ready),
    .frame_mode          (frame_mode),
    .frame_boost         (frame_boost),
    .frame_capture       (frame_capture),
    .frame_take          (frame_take),
    .body_valid          (body_valid),
    .body_ready          (body_ready),
    .body_i              (body_i),
    .body_q              (body_q)
  );

  always #(PERIOD / 2.0) core_clk = ~core_clk;

  // ----------------------------------------------------------------------------
  // Vectors
  // ----------------------------------------------------------------------------

  string       vector_dir;
  logic [31:0] meta [8];
  logic [19:0] symbols [MAX_FRAMES * POINTS];
  logic [31:0] expected [MAX_FRAMES * POINTS];
  logic [31:0] pass_values [PASSES * POINTS];
  int          frames;

  // Frame attributes as the bench sets them at each sof
  logic        frame_mode_set    [MAX_FRAMES];
  logic [13:0] frame_boost_set   [MAX_FRAMES];
  logic        frame_capture_set [MAX_FRAMES];

  // ----------------------------------------------------------------------------
  // Scoreboard
  // ----------------------------------------------------------------------------

  int cycle = 0;
  int failures = 0;
  int short_events = 0;
  int orphan_events = 0;
  int take_events = 0;
  int stall_cycles = 0;
  int missed_frames = 0;
  int drained_frames = 0;
  int transforms = 0;
  int transform_begin = 0;
  int transform_cycles [MAX_FRAMES];

  function automatic void fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("frame_buffer_tb: cycle %0d: %s", cycle, message);
    end
  endfunction

  // All checks sample in the low phase, where every register output is settled
  always @(negedge core_clk) begin
    cycle <= cycle + 1;
    if (core_rst_n) begin
      short_events  += int'(short_frame_event);
      orphan_events += int'(orphan_symbol_event);
      take_events   += int'(trigger_take);
      stall_cycles  += int'(fill_valid & ~fill_ready);

      // A write never shares a RAM with a read
      if (dut.u_ifft.read_enable && dut.u_ifft.write_enable
          && dut.u_ifft.read_ram == dut.u_ifft.write_ram) begin
        fail("transform read and write on the same RAM");
      end

      if (dut.ifft_start) begin
        transform_begin = cycle;
      end
      if (dut.ifft_done) begin
        transform_cycles[transforms] = cycle - transform_begin;
        transforms++;
      end
    end
  end

  // Control keeps the trigger pending until it is taken
  always @(posedge core_clk) begin
    if (trigger_take) begin
      trigger_pending <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------------
  // Pass contents of the first transform
  // ----------------------------------------------------------------------------

  function automatic logic [31:0] stored_point(input int d1, input int d2, input int d3, input int p);
    int          position;
    int          parity;
    logic [63:0] word;
    position = d1 + 4 * d2 + 20 * d3 + 140 * p;
    parity   = (d1 + d2 + d3 + p % 3 + (p / 3) % 3 + p / 9) % 2;
    if (parity == 0) begin
      word = dut.buf0_ram0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[position / 4];
    end else begin
      word = dut.buf0_ram1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[position / 4];
    end
    return (position % 4 >= 2) ? word[63:32] : word[31:0];
  endfunction

  int pass_mismatches [PASSES];

  task automatic check_pass(input int pass_number);
    pass_mismatches[pass_number] = 0;
    for (int index = 0; index < POINTS; index++) begin
      if (stored_point(index / 945, (index / 189) % 5, (index / 27) % 7, index % 27)
          !== pass_values[pass_number * POINTS + index]) begin
        pass_mismatches[pass_number]++;
      end
    end
    if (pass_mismatches[pass_number] != 0) begin
      fail($sformatf("pass %0d leaves %0d points different from the model", pass_number + 1,
                     pass_mismatches[pass_number]));
    end
  endtask

  // The first transform runs on buffer 0. The last write of a pass reaches
  // the RAM three cycles after the write walk ends.
  initial begin : pass_monitor
    int pass_number;
    wait (core_rst_n);
    for (pass_number = 0; pass_number < PASSES; pass_number++) begin
      do begin
        @(negedge core_clk);
      end while (!(dut.u_ifft.pass_end && dut.u_ifft.pass == 3'(pass_number)));
      repeat (4) @(negedge core_clk);
      check_pass(pass_number);
    end
  end

  // ----------------------------------------------------------------------------
  // Fill driver
  // ----------------------------------------------------------------------------

  task automatic send_symbol(input logic [19:0] data, input logic sof);
    bit taken;
    fill_valid = 1'b1;
    fill_data  = data;
    fill_sof   = sof;
    do begin
      taken = fill_ready;
      @(negedge core_clk);
    end while (!taken);
    fill_valid = 1'b0;
    fill_sof   = 1'b0;
    fill_data  = 20'($urandom);
  endtask

  task automatic send_frame(input int frame_number);
    hdr_mode  = frame_mode_set[frame_number];
    hdr_boost = frame_boost_set[frame_number];
    if (frame_capture_set[frame_number] && frame_number != 0) begin
      trigger_pending = 1'b1;
    end
    send_symbol(symbols[frame_number * POINTS], 1'b1);

    // The attributes must have been stored with the sof
    hdr_mode  = ~hdr_mode;
    hdr_boost = 14'($urandom);
    for (int k = 1; k < POINTS; k++) begin
      if ($urandom_range(99) < 10) begin
        @(negedge core_clk);
      end
      send_symbol(symbols[frame_number * POINTS + k], 1'b0);
    end
  endtask

  // ----------------------------------------------------------------------------
  // Drain side, a model of the output sequencer
  // ----------------------------------------------------------------------------

  task automatic drain_frame(input int frame_number);
    int   n;
    logic [31:0] want;
    if (frame_mode !== frame_mode_set[frame_number] || frame_boost !== frame_boost_set[frame_number]
        || frame_capture !== frame_capture_set[frame_number]) begin
      fail($sformatf("frame %0d attributes (%0b, %0d, %0b), expected (%0b, %0d, %0b)", frame_number,
                     frame_mode, frame_boost, frame_capture, frame_mode_set[frame_number],
                     frame_boost_set[frame_number], frame_capture_set[frame_number]));
    end
    frame_take = 1'b1;
    @(negedge core_clk);
    frame_take = 1'b0;

    // Header time, in which the draining buffer is the oldest
    repeat (HEADER_CYCLES) begin
      if (frame_ready) begin
        fail("frame_ready while a frame drains");
      end
      @(negedge core_clk);
    end

    n = 0;
    while (n < POINTS) begin
      body_ready = ($urandom_range(99) < 60);
      if (body_ready && body_valid) begin
        want = expected[frame_number * POINTS + n];
        if ({body_i, body_q} !== want) begin
          fail($sformatf("frame %0d point %0d is (%0d, %0d), expected (%0d, %0d)", frame_number, n,
                         $signed(body_i), $signed(body_q), $signed(want[31:16]), $signed(want[15:0])));
        end
        n++;
      end
      @(negedge core_clk);
    end
    body_ready = 1'b0;
    drained_frames++;
  endtask

  initial begin : sequencer
    int frame_number;
    wait (core_rst_n);
    frame_number = 0;

    // The first frame waits for a READY buffer
    while (!frame_ready) begin
      if (body_valid) begin
        fail("body_valid before any frame was taken");
      end
      @(negedge core_clk);
    end

    // Then frames follow back to back, and one without a READY buffer is missed
    while (frame_number < frames) begin
      if (frame_ready) begin
        drain_frame(frame_number);
        frame_number++;
      end else begin
        missed_frames++;
        repeat (ZERO_CYCLES) begin
          if (body_valid) begin
            fail("body_valid during a missed frame");
          end
          @(negedge core_clk);
        end
      end
      repeat (2) @(negedge core_clk);
    end
  end

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------

  int lead_flag_seen;
  int quiet_flag_seen;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      vector_dir = "tests/cases/unit_ifft";
    end
    $readmemh({vector_dir, "/meta.hex"}, meta);
    frames = int'(meta[0]);
    if (frames < 4 || frames > MAX_FRAMES) begin
      $fatal(1, "frame_buffer_tb: meta.hex gives %0d frames, 4 to %0d are needed", frames, MAX_FRAMES);
    end
    $readmemh({vector_dir, "/input.hex"}, symbols, 0, frames * POINTS - 1);
    $readmemh({vector_dir, "/output.hex"}, expected, 0, frames * POINTS - 1);
    $readmemh({vector_dir, "/passes.hex"}, pass_values);
    if ($isunknown(symbols[frames * POINTS - 1]) || $isunknown(expected[frames * POINTS - 1])
        || $isunknown(pass_values[PASSES * POINTS - 1])) begin
      $fatal(1, "frame_buffer_tb: vectors in %s are incomplete", vector_dir);
    end

    // Frame 0 inherits the trigger of the short frame before it, frame 2 takes its own
    for (int f = 0; f < MAX_FRAMES; f++) begin
      frame_mode_set[f]    = f[0];
      frame_boost_set[f]   = 14'(1000 + 37 * f);
      frame_capture_set[f] = (f == 0) || (f == 2);
    end

    // Reset falls after time 0, so that registers on gated clocks see the edge
    #1 core_rst_n = 1'b0;
    repeat (5) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (3) @(negedge core_clk);
    if (!fill_ready || frame_ready || body_valid || flagged_frame_held) begin
      fail("wrong outputs after reset");
    end

    // Symbols before the first sof are dropped
    repeat (LEAD_ORPHANS) begin
      send_symbol(20'($urandom), 1'b0);
    end

    // A short frame takes the trigger and hands it to the frame that restarts it
    trigger_pending = 1'b1;
    hdr_mode  = 1'b1;
    hdr_boost = 14'd77;
    send_symbol(20'($urandom), 1'b1);
    for (int k = 1; k < SHORT_LENGTH; k++) begin
      send_symbol(20'($urandom), 1'b0);
    end
    lead_flag_seen = int'(flagged_frame_held);

    // Two frames, then a pause long enough for the sequencer to miss a frame
    send_frame(0);
    send_frame(1);
    wait (drained_frames == 2);
    quiet_flag_seen = int'(flagged_frame_held);
    repeat (100) @(negedge core_clk);

    // The rest back to back. The trailing symbols of a long frame stall while
    // every buffer is busy and are dropped once one is free.
    for (int f = 2; f < frames; f++) begin
      send_frame(f);
    end
    repeat (TAIL_ORPHANS) begin
      send_symbol(20'($urandom), 1'b0);
    end
  end

  // ----------------------------------------------------------------------------
  // Gated read and write registers
  // ----------------------------------------------------------------------------

  // Free copies of the RAM outputs and of the write data, loaded at every edge
  logic [63:0] read_shadow [6];
  logic [31:0] data_shadow [3];
  int          read_checks = 0;
  int          data_checks = 0;

  always @(posedge core_clk) begin
    for (int q = 0; q < 6; q++) begin
      read_shadow[q] <= dut.ram_rdata[q];
    end
    for (int b = 0; b < 3; b++) begin
      data_shadow[b] <= dut.fill_here[b] ? dut.fill_point : dut.ifft_write_point;
    end
  end

  // The read register must match where the bank or the drain queue takes its
  // word, and the write data at every RAM write. The bank and snapshot gates
  // run on core_clk with no busy term, so their tokens must be clear when idle.
  always @(negedge core_clk) begin
    if (core_rst_n) begin
      if (dut.u_ifft.token_valid[3]) begin
        read_checks++;
        if (dut.read_data[dut.transform_source] !== read_shadow[dut.transform_source]) begin
          fail($sformatf("transform reads %h from gated read register %0d, free copy %h",
                         dut.read_data[dut.transform_source], dut.transform_source,
                         read_shadow[dut.transform_source]));
        end
      end
      if (dut.drain_valid[2]) begin
        read_checks++;
        if (dut.read_data[dut.drain_source] !== read_shadow[dut.drain_source]) begin
          fail($sformatf("drain reads %h from gated read register %0d, free copy %h",
                         dut.read_data[dut.drain_source], dut.drain_source,
                         read_shadow[dut.drain_source]));
        end
      end
      if (!dut.u_ifft.busy && (dut.u_ifft.token_valid[3] || dut.u_ifft.token_valid[4])) begin
        fail("bank or snapshot token while the transform is idle");
      end
      for (int q = 0; q < 6; q++) begin
        if (dut.pin_enable[q] && dut.pin_write[q]) begin
          data_checks++;
          if (dut.pin_data[q / 2] !== data_shadow[q / 2]) begin
            fail($sformatf("RAM %0d writes %h from gated write data, free copy %h", q,
                           dut.pin_data[q / 2], data_shadow[q / 2]));
          end
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Gated IFFT lanes
  // ----------------------------------------------------------------------------

  // Free copies of the lane registers, loaded at every edge of the busy clock,
  // and the lane enables seen at the last two edges
  logic signed [17:0] operand_shadow [6];
  logic signed [15:0] coefficient_shadow [3];
  logic signed [33:0] product_shadow [6];
  logic [1:0]         lane_clocked [3] = '{default: 2'b00};
  logic [2:0]         pass_shadow = 3'd0;
  logic               busy_clocked = 1'b0;
  logic [2:0]         pass_seen = 3'd0;
  logic               pass_loaded = 1'b0;
  logic               group_in_pass;
  int                 lane_checks = 0;

  function automatic logic lane_read(input logic [2:0] pass, input int lane);
    case (pass)
      3'd0:       return 1'b0;
      3'd1:       return lane < 2;
      3'd3, 3'd4: return 1'b1;
      3'd5:       return lane == 0;
      default:    return 1'b1;
    endcase
  endfunction

  always @(posedge dut.u_ifft.datapath_clk) begin
    for (int n = 0; n < 6; n++) begin
      operand_shadow[n] <= dut.u_ifft.u_datapath.operand_next[n];
      product_shadow[n] <= operand_shadow[n] * coefficient_shadow[n / 2];
    end
    for (int k = 0; k < 3; k++) begin
      coefficient_shadow[k] <= dut.u_ifft.u_datapath.coefficient_next[k];
      lane_clocked[k]       <= {lane_clocked[k][0], dut.u_ifft.u_datapath.lane_on[k]};
    end
    pass_shadow <= dut.u_ifft.pass;
  end

  always @(posedge core_clk) begin
    busy_clocked <= dut.u_ifft.busy;
  end

  // Set once a group of the current pass has been taken
  always @(posedge core_clk) begin
    pass_seen <= dut.u_ifft.pass;
    if (dut.u_ifft.pass != pass_seen) begin
      pass_loaded <= 1'b0;
    end else if (dut.u_ifft.u_datapath.snapshot_load) begin
      pass_loaded <= 1'b1;
    end
  end

  assign group_in_pass = pass_loaded && dut.u_ifft.pass == pass_seen;

  // A lane that the pass reads must match its free copy once its gate has
  // been open for two edges, and no group of the pass may be taken before.
  always @(negedge core_clk) begin
    if (core_rst_n && dut.u_ifft.busy && busy_clocked) begin
      for (int k = 0; k < 3; k++) begin
        if (dut.u_ifft.u_datapath.lane_on[k] !== lane_read(pass_shadow, k)) begin
          fail($sformatf("lane %0d enable %b in pass %0d", k, dut.u_ifft.u_datapath.lane_on[k],
                         pass_shadow));
        end
        if (lane_read(dut.u_ifft.pass, k) && lane_clocked[k] == 2'b11) begin
          lane_checks++;
          for (int n = 2 * k; n < 2 * k + 2; n++) begin
            if (dut.u_ifft.u_datapath.product[n] !== product_shadow[n]) begin
              fail($sformatf("pass %0d reads %h from gated product %0d, free copy %h",
                             dut.u_ifft.pass, dut.u_ifft.u_datapath.product[n], n, product_shadow[n]));
            end
          end
        end else if (lane_read(dut.u_ifft.pass, k) && group_in_pass) begin
          fail($sformatf("pass %0d reads lane %0d before its gate has opened", dut.u_ifft.pass, k));
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // RAM enables
  // ----------------------------------------------------------------------------

  // Accesses asked for by fill, transform and drain, one cycle before the pins
  logic access_asked [6] = '{default: 1'b0};
  logic macro_enable [6];
  int   enable_checks = 0;
  int   access_count = 0;

  assign macro_enable[0] = dut.buf0_ram0.u_macro.A_MEN;
  assign macro_enable[1] = dut.buf0_ram1.u_macro.A_MEN;
  assign macro_enable[2] = dut.buf1_ram0.u_macro.A_MEN;
  assign macro_enable[3] = dut.buf1_ram1.u_macro.A_MEN;
  assign macro_enable[4] = dut.buf2_ram0.u_macro.A_MEN;
  assign macro_enable[5] = dut.buf2_ram1.u_macro.A_MEN;

  always @(posedge core_clk) begin
    for (int q = 0; q < 6; q++) begin
      access_asked[q] <= dut.fill_hit[q] | dut.read_hit[q] | dut.write_hit[q] | dut.drain_hit[q];
    end
  end

  // An enable without an access burns macro power with correct outputs, so
  // only this check can see it
  always @(negedge core_clk) begin
    if (core_rst_n) begin
      enable_checks++;
      for (int q = 0; q < 6; q++) begin
        access_count += int'(access_asked[q]);
        if (dut.pin_enable[q] !== access_asked[q] || macro_enable[q] !== access_asked[q]) begin
          fail($sformatf("RAM %0d enable %b at the pin and %b at the macro, access asked %b", q,
                         dut.pin_enable[q], macro_enable[q], access_asked[q]));
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Result
  // ----------------------------------------------------------------------------

  initial begin
    int transform_worst;
    wait (core_rst_n);
    fork
      wait (drained_frames == frames);
      begin
        repeat (TIME_OUT) @(negedge core_clk);
        fail("time out");
      end
    join_any
    repeat (20) @(negedge core_clk);

    if (short_events != 1) begin
      fail($sformatf("%0d short-frame events, expected 1", short_events));
    end
    if (orphan_events != LEAD_ORPHANS + TAIL_ORPHANS) begin
      fail($sformatf("%0d orphan events, expected %0d", orphan_events, LEAD_ORPHANS + TAIL_ORPHANS));
    end
    if (take_events != 2) begin
      fail($sformatf("%0d trigger takes, expected 2", take_events));
    end
    if (lead_flag_seen != 1 || quiet_flag_seen != 0 || flagged_frame_held) begin
      fail("flagged_frame_held does not follow the flagged frames");
    end
    if (missed_frames == 0) begin
      fail("the sequencer never found a missing frame");
    end
    if (stall_cycles == 0) begin
      fail("the input never stalled on busy buffers");
    end
    if (transforms != frames) begin
      fail($sformatf("%0d transforms for %0d frames", transforms, frames));
    end

    transform_worst = 0;
    for (int f = 0; f < transforms && f < MAX_FRAMES; f++) begin
      if (transform_cycles[f] > transform_worst) begin
        transform_worst = transform_cycles[f];
      end
    end
    if (transform_worst > TRANSFORM_MAX) begin
      fail($sformatf("transform takes %0d cycles", transform_worst));
    end

    $display("frame_buffer_tb: %0d frames drained, %0d missed, %0d stall cycles", drained_frames,
             missed_frames, stall_cycles);
    $display("frame_buffer_tb: transform %0d core cycles from start to done", transform_worst);
    $display("frame_buffer_tb: gated registers checked at %0d reads and %0d writes", read_checks,
             data_checks);
    $display("frame_buffer_tb: IFFT lanes checked against free copies in %0d cycles", lane_checks);
    $display("frame_buffer_tb: RAM enables checked in %0d cycles with %0d accesses", enable_checks,
             access_count);
    $display("frame_buffer_tb: passes of the first transform differ in %0d %0d %0d %0d %0d %0d points",
             pass_mismatches[0], pass_mismatches[1], pass_mismatches[2], pass_mismatches[3],
             pass_mismatches[4], pass_mismatches[5]);
    if (failures != 0) begin
      $fatal(1, "frame_buffer_tb: FAIL, %0d errors", failures);
    end
    $display("frame_buffer_tb: PASS");
    $finish;
  end

endmodule
