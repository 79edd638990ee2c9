// ------------------------------------------------------------------------------
// adapt_loop_tb.sv    unit testbench of capture and adaptation loop
// ------------------------------------------------------------------------------

`timescale 1ns / 1ps

module adapt_loop_tb;

  localparam real PERIOD     = 9.708;
  localparam int  PAIRS      = 1024;
  localparam int  ENTRIES    = 64;
  localparam int  MAX_BLOCKS = 8;
  localparam int  TIME_OUT   = 400000;

  // ----------------------------------------------------------------------------
  // Device under test
  // ----------------------------------------------------------------------------

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;

  logic        dac_valid = 1'b0;
  logic        dac_ready = 1'b0;
  logic [13:0] dac_word_i = '0;
  logic [13:0] dac_word_q = '0;
  logic        dac_mark = 1'b0;
  logic        fbk_valid = 1'b0;
  logic [11:0] fbk_i = '0;
  logic [11:0] fbk_q = '0;
  logic        fbk_ovr = 1'b0;
  logic        fbk_first = 1'b0;
  logic        capture_abort = 1'b0;
  logic [3:0]  step = '0;
  logic        capturing;
  logic        adapting;
  logic        block_done_event;
  logic [10:0] ovr_count;

  logic [5:0]  tbl_addr = '0;
  logic [11:0] tbl_wdata_i = '0;
  logic [11:0] tbl_wdata_q = '0;
  logic        tbl_write = 1'b0;
  logic [11:0] tbl_rdata_i;
  logic [11:0] tbl_rdata_q;

  logic        loop_active;
  logic        loop_read;
  logic [4:0]  loop_index0;
  logic [4:0]  loop_index1;
  logic [23:0] loop_entry0;
  logic [23:0] loop_entry1;
  logic        loop_write;
  logic [23:0] loop_wdata0;
  logic [23:0] loop_wdata1;

  logic        hb_ready;
  logic        pd_valid;
  logic [13:0] pd_word_i;
  logic [13:0] pd_word_q;
  logic        pd_frame_start;
  logic        pd_mark;

  predistorter u_predistorter (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (1'b0),
    .hb_valid        (1'b0),
    .hb_ready        (hb_ready),
    .hb_i            (14'd0),
    .hb_q            (14'd0),
    .hb_frame_start  (1'b0),
    .hb_mark         (1'b0),
    .dac_valid       (pd_valid),
    .dac_ready       (1'b1),
    .dac_word_i      (pd_word_i),
    .dac_word_q      (pd_word_q),
    .dac_frame_start (pd_frame_start),
    .dac_mark        (pd_mark),
    .tbl_addr        (tbl_addr),
    .tbl_wdata_i     (tbl_wdata_i),
    .tbl_wdata_q     (tbl_wdata_q),
    .tbl_write       (tbl_write),
    .tbl_rdata_i     (tbl_rdata_i),
    .tbl_rdata_q     (tbl_rdata_q),
    .loop_active     (loop_active),
    .loop_read       (loop_read),
    .loop_index0     (loop_index0),
    .loop_index1     (loop_index1),
    .loop_entry0     (loop_entry0),
    .loop_entry1     (loop_entry1),
    .loop_write      (loop_write),
    .loop_wdata0     (loop_wdata0),
    .loop_wdata1     (loop_wdata1)
  );

  adapt_engine u_adapt_engine (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (1'b0),
    .dac_valid        (dac_valid),
    .dac_ready        (dac_ready),
    .dac_word_i       (dac_word_i),
    .dac_word_q       (dac_word_q),
    .dac_mark         (dac_mark),
    .fbk_valid        (fbk_valid),
    .fbk_i            (fbk_i),
    .fbk_q            (fbk_q),
    .fbk_ovr          (fbk_ovr),
    .fbk_first        (fbk_first),
    .capture_abort    (capture_abort),
    .step             (step),
    .capturing        (capturing),
    .adapting         (adapting),
    .block_done_event (block_done_event),
    .ovr_count        (ovr_count),
    .loop_active      (loop_active),
    .loop_read        (loop_read),
    .loop_index0      (loop_index0),
    .loop_index1      (loop_index1),
    .loop_entry0      (loop_entry0),
    .loop_entry1      (loop_entry1),
    .loop_write       (loop_write),
    .loop_wdata0      (loop_wdata0),
    .loop_wdata1      (loop_wdata1)
  );

  always #(PERIOD / 2.0) core_clk = ~core_clk;

  // Table flops as they are, for the cycle-by-cycle comparison
  logic [23:0] table_view [ENTRIES];

  for (genvar entry = 0; entry < 32; entry++) begin : g_view
    assign table_view[entry]      = u_predistorter.u_gain_table.g_entry[entry].value0;
    assign table_view[entry + 32] = u_predistorter.u_gain_table.g_entry[entry].value1;
  end

  // ----------------------------------------------------------------------------
  // Vectors
  // ----------------------------------------------------------------------------

  logic [31:0] meta       [16];
  logic [27:0] u_words    [MAX_BLOCKS * PAIRS];
  logic [24:0] y_words    [MAX_BLOCKS * PAIRS];
  logic [23:0] tables_in  [MAX_BLOCKS * ENTRIES];
  logic [23:0] tables_out [MAX_BLOCKS * ENTRIES];
  logic [31:0] trace      [MAX_BLOCKS * PAIRS * 5];

  string vector_dir;
  int    blocks;

  // ----------------------------------------------------------------------------
  // Monitor
  // ----------------------------------------------------------------------------

  // The writes of pair n must land at the edge that closes cycle
  // adapt_start + write_latency + 2 n, where adapt_start is the first cycle
  // with adapting high. The reads of pair n come one cycle earlier.
  int          write_latency = 5;
  int          cycle = 0;
  int          failures = 0;
  int          writes_checked = 0;
  int          writes_matched = 0;
  int          failures_before;
  int          reads_checked = 0;
  int          cycles_compared = 0;
  int          block = -1;
  bit          block_armed = 1'b0;
  bit          was_adapting = 1'b0;
  bit          was_capturing = 1'b0;
  int          adapt_start = -1;
  int          done_events = 0;
  logic [23:0] shadow [ENTRIES];

  function automatic void fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("adapt_loop_tb: cycle %0d block %0d: %s", cycle, block, message);
    end
  endfunction

  function automatic logic [31:0] trace_word(input int pair, input int line);
    return trace[(block * PAIRS + pair) * 5 + line];
  endfunction

  always @(posedge core_clk) begin
    int relative;
    int pair;
    cycle = cycle + 1;

    if (core_rst_n) begin
      foreach (shadow[entry]) begin
        if (table_view[entry] !== shadow[entry]) begin
          fail($sformatf("entry %0d holds %06h, expected %06h", entry, table_view[entry], shadow[entry]));
        end
      end
      cycles_compared++;

      if (adapting && !was_adapting) begin
        if (!block_armed) begin
          fail("adaptation started without a complete capture");
        end
        adapt_start = cycle;
      end
      if (was_capturing && !capturing && !adapting && block_armed) begin
        fail("capture ended without adaptation");
      end
      was_adapting  = adapting;
      was_capturing = capturing;

      relative = (adapt_start < 0) ? -PAIRS * 4 : cycle - adapt_start - write_latency;

      // Reads of pair n in phase A
      if (relative + 1 >= 0 && (relative + 1) % 2 == 0 && (relative + 1) / 2 < PAIRS) begin
        pair = (relative + 1) / 2;
        if (!loop_read) begin
          fail($sformatf("no table read for pair %0d", pair));
        end
        if (loop_index0 !== trace_word(pair, 0)[4:0] || loop_index1 !== trace_word(pair, 0)[12:8]) begin
          fail($sformatf("pair %0d reads entries %0d, %0d, expected %0d, %0d", pair, loop_index0,
                         loop_index1, trace_word(pair, 0)[4:0], trace_word(pair, 0)[12:8]));
        end
        if (loop_entry0 !== trace_word(pair, 1)[23:0] || loop_entry1 !== trace_word(pair, 2)[23:0]) begin
          fail($sformatf("pair %0d reads %06h, %06h, expected %06h, %06h", pair, loop_entry0, loop_entry1,
                         trace_word(pair, 1)[23:0], trace_word(pair, 2)[23:0]));
        end
        reads_checked++;
      end else if (loop_read) begin
        fail("table read outside phase A");
      end

      // Writes of pair n in phase B
      if (relative >= 0 && relative % 2 == 0 && relative / 2 < PAIRS) begin
        pair = relative / 2;
        failures_before = failures;
        if (!loop_write) begin
          fail($sformatf("no table write for pair %0d", pair));
        end
        if (loop_index0 !== trace_word(pair, 0)[4:0] || loop_index1 !== trace_word(pair, 0)[12:8]) begin
          fail($sformatf("pair %0d writes entries %0d, %0d", pair, loop_index0, loop_index1));
        end
        if (!u_adapt_engine.u_loop.positive_re !== trace_word(pair, 0)[16]
            || !u_adapt_engine.u_loop.positive_im !== trace_word(pair, 0)[17]) begin
          fail($sformatf("pair %0d error signs differ", pair));
        end
        if (loop_wdata0 !== trace_word(pair, 3)[23:0] || loop_wdata1 !== trace_word(pair, 4)[23:0]) begin
          fail($sformatf("pair %0d writes %06h, %06h, expected %06h, %06h", pair, loop_wdata0, loop_wdata1,
                         trace_word(pair, 3)[23:0], trace_word(pair, 4)[23:0]));
        end
        shadow[trace_word(pair, 0)[4:0]]       = trace_word(pair, 3)[23:0];
        shadow[32 + trace_word(pair, 0)[12:8]] = trace_word(pair, 4)[23:0];
        writes_checked++;
        if (failures == failures_before) begin
          writes_matched++;
        end
        if (pair == PAIRS - 1) begin
          if (!block_done_event) begin
            fail("no block done event with the last write");
          end
          block_armed = 1'b0;
          adapt_start = -1;
        end
      end else if (loop_write) begin
        fail("table write outside phase B");
      end

      if (block_done_event) begin
        done_events++;
      end
      if (tbl_write) begin
        shadow[tbl_addr] = {tbl_wdata_i, tbl_wdata_q};
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Gated registers
  // ----------------------------------------------------------------------------

  // Free-running copies of the registers that hold between the cycles in
  // which they are used. A gated register must equal its copy in every cycle
  // in which it is read: the loop phases always, the products and held gains
  // in phase B, and the fetched words while raw_valid is high.
  logic               free_phase_a = 1'b0;
  logic               free_phase_b = 1'b0;
  logic signed [24:0] free_product [4];
  logic signed [11:0] free_held    [4];
  logic        [52:0] free_raw;
  int                 gated_reads = 0;
  int                 gated_misses = 0;

  always @(posedge core_clk) begin
    logic signed [11:0] gain [4];
    logic signed [11:0] sample [4];
    logic signed [23:0] term [8];
    logic signed [24:0] product [4];
    logic signed [11:0] held [4];

    product = '{u_adapt_engine.u_loop.product0_re, u_adapt_engine.u_loop.product0_im,
                u_adapt_engine.u_loop.product1_re, u_adapt_engine.u_loop.product1_im};
    held    = '{u_adapt_engine.u_loop.held_g0_re, u_adapt_engine.u_loop.held_g0_im,
                u_adapt_engine.u_loop.held_g1_re, u_adapt_engine.u_loop.held_g1_im};

    if (core_rst_n) begin
      if (u_adapt_engine.u_loop.phase_a !== free_phase_a || u_adapt_engine.u_loop.phase_b !== free_phase_b) begin
        fail($sformatf("loop phases %b%b, free copies %b%b", u_adapt_engine.u_loop.phase_a,
                       u_adapt_engine.u_loop.phase_b, free_phase_a, free_phase_b));
        gated_misses++;
      end
      if (u_adapt_engine.u_loop.phase_b) begin
        for (int k = 0; k < 4; k++) begin
          if (product[k] !== free_product[k] || held[k] !== free_held[k]) begin
            fail($sformatf("loop product %0d holds %07h and gain %03h, free copies %07h and %03h", k,
                           product[k], held[k], free_product[k], free_held[k]));
            gated_misses++;
          end
        end
        gated_reads++;
      end
      if (u_adapt_engine.raw_valid) begin
        if ({u_adapt_engine.raw_u_re, u_adapt_engine.raw_u_im, u_adapt_engine.raw_y_re,
             u_adapt_engine.raw_y_im, u_adapt_engine.raw_ovr} !== free_raw) begin
          fail("fetched pair differs from its free copy");
          gated_misses++;
        end
        gated_reads++;
      end
    end

    // The next values of the copies, from the signals ahead of this edge
    gain   = '{loop_entry0[23:12], loop_entry0[11:0], loop_entry1[23:12], loop_entry1[11:0]};
    sample = '{u_adapt_engine.u_loop.y0_re, u_adapt_engine.u_loop.y0_im,
               u_adapt_engine.u_loop.y1_re, u_adapt_engine.u_loop.y1_im};
    term[0]         = gain[0] * sample[0];
    term[1]         = gain[1] * sample[1];
    term[2]         = gain[0] * sample[1];
    term[3]         = gain[1] * sample[0];
    term[4]         = gain[2] * sample[2];
    term[5]         = gain[3] * sample[3];
    term[6]         = gain[2] * sample[3];
    term[7]         = gain[3] * sample[2];
    free_product[0] = 25'(term[0]) - 25'(term[1]);
    free_product[1] = 25'(term[2]) + 25'(term[3]);
    free_product[2] = 25'(term[4]) - 25'(term[5]);
    free_product[3] = 25'(term[6]) + 25'(term[7]);
    free_held       = gain;
    free_raw        = {u_adapt_engine.ref_rdata[27:0], u_adapt_engine.fb_rdata[23:0], u_adapt_engine.fb_rdata[24]};
    free_phase_b    = core_rst_n && free_phase_a;
    free_phase_a    = core_rst_n && u_adapt_engine.raw_valid;
  end

  final begin
    $display("adapt_loop_tb: %0d reads of gated registers, %0d differed from their free copies", gated_reads,
             gated_misses);
  end

  // ----------------------------------------------------------------------------
  // Driver
  // ----------------------------------------------------------------------------

  // Signals change 1 ns after the edge, so no process races the sampling edge
  task automatic next_cycle();
    @(posedge core_clk);
    #1;
  endtask

  task automatic write_entry(input int entry, input logic [23:0] value);
    tbl_addr    = 6'(entry);
    tbl_wdata_i = value[23:12];
    tbl_wdata_q = value[11:0];
    tbl_write   = 1'b1;
    next_cycle();
    tbl_write = 1'b0;
  endtask

  // Reset leaves unity tables
  task automatic pulse_reset();
    for (int entry = 0; entry < ENTRIES; entry++) begin
      shadow[entry] = (entry < 32) ? {12'd1024, 12'd0} : 24'd0;
    end
    core_rst_n = 1'b0;
    repeat (3) next_cycle();
    core_rst_n = 1'b1;
    repeat (3) next_cycle();
  endtask

  // One DAC transfer, with random cycles of no valid or no ready in front
  task automatic send_reference(input logic [27:0] word, input bit mark);
    bit taken;
    dac_valid = 1'b0;
    dac_ready = 1'b0;
    repeat ($urandom_range(1, 3)) next_cycle();
    dac_word_i = word[27:14];
    dac_word_q = word[13:0];
    dac_mark   = mark;
    dac_valid  = 1'b1;
    do begin
      dac_ready = ($urandom_range(3) != 0);
      taken = dac_ready;
      next_cycle();
    end while (!taken);
    dac_valid  = 1'b0;
    dac_ready  = 1'b0;
    dac_mark   = ($urandom_range(1) == 1);
    dac_word_i = 14'($urandom);
    dac_word_q = 14'($urandom);
  endtask

  task automatic send_feedback(input logic [24:0] word, input bit first);
    repeat ($urandom_range(2, 4)) next_cycle();
    fbk_valid = 1'b1;
    fbk_first = first;
    fbk_ovr   = word[24];
    fbk_i     = word[23:12];
    fbk_q     = word[11:0];
    next_cycle();
    fbk_valid = 1'b0;
    fbk_first = ($urandom_range(1) == 1);
    fbk_ovr   = ($urandom_range(1) == 1);
    fbk_i     = 12'($urandom);
    fbk_q     = 12'($urandom);
  endtask

  task automatic send_block(input int number, input int reference_count, input int feedback_count);
    fork
      begin
        // Unmarked words before the mark are not part of the block
        repeat (3) send_reference(28'($urandom), 1'b0);
        for (int n = 0; n < reference_count; n++) begin
          send_reference(u_words[number * PAIRS + n], n == 0 ? 1'b1 : ($urandom_range(15) == 0));
        end
      end
      begin
        wait (capturing);
        repeat (40) next_cycle();
        repeat (2) send_feedback(25'($urandom), 1'b0);
        for (int n = 0; n < feedback_count; n++) begin
          send_feedback(y_words[number * PAIRS + n], n == 0);
        end
      end
    join
  endtask

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------

  initial begin
    int expected_ovr;
    int started;

    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      $fatal(1, "+vectors=DIR is required");
    end
    void'($value$plusargs("write_latency=%d", write_latency));
    $readmemh({vector_dir, "/meta.hex"}, meta);
    blocks = int'(meta[0]);
    if (blocks < 2 || blocks > MAX_BLOCKS) begin
      $fatal(1, "adapt_loop_tb: %0d blocks in meta.hex", blocks);
    end
    $readmemh({vector_dir, "/u.hex"}, u_words, 0, blocks * PAIRS - 1);
    $readmemh({vector_dir, "/y.hex"}, y_words, 0, blocks * PAIRS - 1);
    $readmemh({vector_dir, "/tables_in.hex"}, tables_in, 0, blocks * ENTRIES - 1);
    $readmemh({vector_dir, "/tables_out.hex"}, tables_out, 0, blocks * ENTRIES - 1);
    $readmemh({vector_dir, "/trace.hex"}, trace, 0, blocks * PAIRS * 5 - 1);

    pulse_reset();

    // A core reset in mid-block stops the loop with no write left over. The
    // pairs written before it are counted apart from the full blocks.
    block = 0;
    step  = 4'(meta[8]);
    for (int entry = 0; entry < ENTRIES; entry++) begin
      write_entry(entry, tables_in[entry]);
    end
    next_cycle();
    block_armed = 1'b1;
    send_block(0, PAIRS + 5, PAIRS + 3);
    wait (adapting);
    repeat (601) next_cycle();
    block_armed = 1'b0;
    adapt_start = -1;
    pulse_reset();
    if (capturing || adapting || ovr_count != 11'd0) begin
      fail("core reset left the engine busy");
    end
    $display("adapt_loop_tb: %0d writes at their cycles before a core reset in mid-block", writes_matched);
    writes_checked = 0;
    writes_matched = 0;
    reads_checked  = 0;
    repeat (200) next_cycle();

    // A capture that the converter side drops must not adapt
    block = 0;
    send_block(0, 300, 100);
    if (!capturing) begin
      fail("capture ended early");
    end
    capture_abort = 1'b1;
    next_cycle();
    capture_abort = 1'b0;
    next_cycle();
    if (capturing || adapting) begin
      fail("capture not dropped");
    end
    repeat (200) next_cycle();

    // Blocks from their own start tables, back to back
    for (int number = 0; number < blocks; number++) begin
      block = number;
      step  = 4'(meta[8 + number]);
      for (int entry = 0; entry < ENTRIES; entry++) begin
        write_entry(entry, tables_in[number * ENTRIES + entry]);
      end
      next_cycle();

      block_armed = 1'b1;
      started     = done_events;
      send_block(number, PAIRS + 5, PAIRS + 3);
      step = 4'($urandom);

      // STEP changes after block start must not matter, nor DAC traffic
      fork
        begin
          while (block_armed) begin
            send_reference(28'($urandom), 1'b0);
          end
        end
        begin
          int waited;
          waited = 0;
          while (block_armed && waited < TIME_OUT) begin
            next_cycle();
            waited++;
          end
          if (block_armed) begin
            fail("block did not finish");
            block_armed = 1'b0;
          end
        end
      join
      repeat (4) next_cycle();

      if (done_events != started + 1) begin
        fail($sformatf("%0d block done events", done_events - started));
      end
      expected_ovr = 0;
      for (int n = 0; n < PAIRS; n++) begin
        expected_ovr += int'(y_words[number * PAIRS + n][24]);
      end
      if (int'(ovr_count) != expected_ovr) begin
        fail($sformatf("ovr_count %0d, expected %0d", ovr_count, expected_ovr));
      end

      // Final tables through the configuration read port, one cycle behind
      for (int entry = 0; entry < ENTRIES; entry++) begin
        tbl_addr = 6'(entry);
        next_cycle();
        if ({tbl_rdata_i, tbl_rdata_q} !== tables_out[number * ENTRIES + entry]) begin
          fail($sformatf("entry %0d reads %06h after the block, expected %06h", entry,
                         {tbl_rdata_i, tbl_rdata_q}, tables_out[number * ENTRIES + entry]));
        end
      end
    end

    $display("adapt_loop_tb: %0d blocks, %0d writes and %0d reads at their cycles, %0d cycles of tables compared",
             blocks, writes_checked, reads_checked, cycles_compared);
    if (writes_checked != blocks * PAIRS) begin
      fail($sformatf("%0d writes checked, expected %0d", writes_checked, blocks * PAIRS));
    end
    $display("adapt_loop_tb: %0d passed, %0d failed", writes_matched, failures);
    if (failures != 0) begin
      $fatal(1, "adapt_loop_tb failed");
    end
    $finish;
  end

endmodule
