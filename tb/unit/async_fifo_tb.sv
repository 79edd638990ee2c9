// ------------------------------------------------------------------------------
// async_fifo_tb.sv    unit testbench of the dual-clock FIFO
// ------------------------------------------------------------------------------

`timescale 1ns / 1ps

module async_fifo_tb;

  parameter int  WIDTH             = 30;
  parameter int  DEPTH_LOG2        = 3;
  parameter int  WRITE_SYNC_STAGES = 2;
  parameter int  READ_SYNC_STAGES  = 2;
  parameter real WRITE_PERIOD      = 9.708;
  parameter real READ_PERIOD       = 33.068;

  localparam int DEPTH         = 2 ** DEPTH_LOG2;
  localparam int POINTER_WIDTH = DEPTH_LOG2 + 1;
  localparam int RESET_PAIRS   = 1000;

  // Clock edges lie on even picoseconds and reset edges on odd ones, so no
  // reset edge ever meets a clock edge.
  localparam int WRITE_HALF_PS   = 2 * int'(WRITE_PERIOD * 250.0);
  localparam int READ_HALF_PS    = 2 * int'(READ_PERIOD * 250.0);
  localparam int WRITE_PERIOD_PS = 2 * WRITE_HALF_PS;
  localparam int READ_PERIOD_PS  = 2 * READ_HALF_PS;
  localparam int READ_START_PS   = 2 * int'(READ_PERIOD * 177.0);
  localparam int SLOW_PERIOD_PS  = (WRITE_PERIOD_PS > READ_PERIOD_PS) ? WRITE_PERIOD_PS : READ_PERIOD_PS;

  // ----------------------------------------------------------------------------
  // Device under test
  // ----------------------------------------------------------------------------

  logic             write_clk = 1'b0;
  logic             write_rst_n = 1'b1;
  logic             write_valid;
  logic             write_ready;
  logic [WIDTH-1:0] write_data = '0;
  logic             read_clk = 1'b0;
  logic             read_rst_n = 1'b1;
  logic             read_pop;
  logic             read_empty;
  logic [WIDTH-1:0] read_data;

  async_fifo #(
    .WIDTH             (WIDTH),
    .DEPTH_LOG2        (DEPTH_LOG2),
    .WRITE_SYNC_STAGES (WRITE_SYNC_STAGES),
    .READ_SYNC_STAGES  (READ_SYNC_STAGES)
  ) dut (
    .scan_en     (1'b0),
    .write_clk   (write_clk),
    .write_rst_n (write_rst_n),
    .write_valid (write_valid),
    .write_ready (write_ready),
    .write_data  (write_data),
    .read_clk    (read_clk),
    .read_rst_n  (read_rst_n),
    .read_pop    (read_pop),
    .read_empty  (read_empty),
    .read_data   (read_data)
  );

  always #(WRITE_HALF_PS * 1ps) write_clk = ~write_clk;

  initial begin
    #(READ_START_PS * 1ps);
    forever #(READ_HALF_PS * 1ps) read_clk = ~read_clk;
  end

  // ----------------------------------------------------------------------------
  // Traffic
  // ----------------------------------------------------------------------------

  // The producer is held in reset with the write side, as in the converter
  // port, because a word offered during that reset is written into slot 0.
  int   offer_percent = 100;
  int   pop_percent = 100;
  int   writes_allowed = -1;
  int   takes_allowed = -1;
  logic offer = 1'b0;
  logic pop_choice = 1'b0;
  int   words_written = 0;

  assign write_valid = write_rst_n && offer && writes_allowed != 0;
  assign read_pop    = pop_choice && takes_allowed != 0;

  // One word per serial number
  function automatic logic [WIDTH-1:0] word_of(input int serial);
    return WIDTH'(serial * 32'h9E3779B1) ^ WIDTH'(32'h2A5C3D71);
  endfunction

  task automatic drive_writes();
    forever begin
      @(posedge write_clk);
      #1;
      offer      = $urandom_range(99) < offer_percent;
      write_data = offer ? word_of(words_written) : WIDTH'($urandom);
    end
  endtask

  task automatic drive_pops();
    forever begin
      @(posedge read_clk);
      #1;
      pop_choice = $urandom_range(99) < pop_percent;
    end
  endtask

  // ----------------------------------------------------------------------------
  // Reference
  // ----------------------------------------------------------------------------

  // Pointers as each side sees them
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] read_seen [READ_SYNC_STAGES];
  logic [POINTER_WIDTH-1:0] write_seen [WRITE_SYNC_STAGES];
  logic                     expected_ready;
  logic                     expected_empty;

  wire write_take = write_valid && write_ready;
  wire read_take  = read_rst_n && read_pop && !read_empty;

  always @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      for (int k = 0; k < READ_SYNC_STAGES; k++) begin
        read_seen[k] <= '0;
      end
    end else begin
      write_pointer <= write_pointer + POINTER_WIDTH'(write_take);
      read_seen[0]  <= read_pointer;
      for (int k = 1; k < READ_SYNC_STAGES; k++) begin
        read_seen[k] <= read_seen[k-1];
      end
    end
  end

  always @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      for (int k = 0; k < WRITE_SYNC_STAGES; k++) begin
        write_seen[k] <= '0;
      end
    end else begin
      read_pointer  <= read_pointer + POINTER_WIDTH'(read_take);
      write_seen[0] <= write_pointer;
      for (int k = 1; k < WRITE_SYNC_STAGES; k++) begin
        write_seen[k] <= write_seen[k-1];
      end
    end
  end

  assign expected_ready = POINTER_WIDTH'(write_pointer - read_seen[READ_SYNC_STAGES-1]) != POINTER_WIDTH'(DEPTH);
  assign expected_empty = read_pointer == write_seen[WRITE_SYNC_STAGES-1];

  // Priming limits
  always @(posedge write_clk) begin
    if (write_take && writes_allowed > 0) begin
      writes_allowed <= writes_allowed - 1;
    end
  end

  always @(posedge read_clk) begin
    if (read_take && takes_allowed > 0) begin
      takes_allowed <= takes_allowed - 1;
    end
  end

  // ----------------------------------------------------------------------------
  // Monitor
  // ----------------------------------------------------------------------------

  int passed = 0;
  int failures = 0;
  int failures_by_check [string];

  function automatic void fail(input string check, input string message);
    failures++;
    failures_by_check[check]++;
    if (failures <= 20) begin
      $display("async_fifo_tb: %.3f ns: %s", $realtime, message);
    end
  endfunction

  // Edges since each reset ended
  int write_edges = 0;
  int read_edges = 0;

  always @(posedge write_clk or negedge write_rst_n) begin
    write_edges <= write_rst_n ? write_edges + 1 : 0;
  end

  always @(posedge read_clk or negedge read_rst_n) begin
    read_edges <= read_rst_n ? read_edges + 1 : 0;
  end

  function automatic string edges(input int count, input string side);
    return $sformatf("%0d %s edge%s", count, side, (count == 1) ? "" : "s");
  endfunction

  // Flags at both clock edges
  always @(write_clk) begin
    if (write_ready === expected_ready) begin
      passed++;
    end else if (write_rst_n && write_ready === 1'b0 && write_edges < READ_SYNC_STAGES) begin
      fail("write_ready", $sformatf("write_ready fell %s after the write-side reset, %0d are needed %s",
                                    edges(write_edges, "write"), READ_SYNC_STAGES, "to pass the read pointer"));
    end else begin
      fail("write_ready", $sformatf("write_ready is %b, expected %b, %s", write_ready, expected_ready,
                                    write_rst_n ? {edges(write_edges, "write"), " after the write-side reset"}
                                                : "in the write-side reset"));
    end
  end

  always @(read_clk) begin
    if (read_empty === expected_empty) begin
      passed++;
    end else if (read_rst_n && read_empty === 1'b0 && read_edges < WRITE_SYNC_STAGES) begin
      fail("read_empty", $sformatf("read_empty fell %s after the read-side reset, %0d are needed %s",
                                   edges(read_edges, "read"), WRITE_SYNC_STAGES, "to pass the write pointer"));
    end else begin
      fail("read_empty", $sformatf("read_empty is %b, expected %b, %s", read_empty, expected_empty,
                                   read_rst_n ? {edges(read_edges, "read"), " after the read-side reset"}
                                              : "in the read-side reset"));
    end
  end

  // Words in flight
  logic [WIDTH-1:0] in_flight [$];
  int               serial_of [logic [WIDTH-1:0]];
  byte              fate [int];
  int               words_read = 0;
  int               words_lost = 0;

  localparam byte TAKEN = 1;
  localparam byte LOST  = 2;

  always @(posedge write_clk) begin
    if (write_rst_n && write_take) begin
      in_flight.push_back(write_data);
      serial_of[write_data] = words_written;
      words_written++;
    end
  end

  function automatic void check_word(input logic [WIDTH-1:0] word);
    int position;
    int serial;
    if ($isunknown(word)) begin
      fail("word", $sformatf("read_data is %h at a take", word));
      return;
    end
    if (in_flight.size() != 0 && word == in_flight[0]) begin
      fate[serial_of[word]] = TAKEN;
      void'(in_flight.pop_front());
      words_read++;
      passed++;
      return;
    end
    if (!serial_of.exists(word)) begin
      fail("word", $sformatf("word %h was never written", word));
      return;
    end
    serial   = serial_of[word];
    position = -1;
    foreach (in_flight[k]) begin
      if (position < 0 && in_flight[k] == word) begin
        position = k;
      end
    end
    if (position > 0) begin
      fail("word", $sformatf("word %0d came out ahead of word %0d", serial, serial_of[in_flight[0]]));
      for (int k = 0; k <= position; k++) begin
        void'(in_flight.pop_front());
      end
    end else if (fate.exists(serial) && fate[serial] == TAKEN) begin
      fail("word", $sformatf("word %0d came out a second time", serial));
    end else begin
      fail("word", $sformatf("word %0d came out after the resets of both sides had dropped it", serial));
    end
  endfunction

  always @(posedge read_clk) begin
    if (read_take) begin
      check_word(read_data);
    end
  end

  // Dropped once both sides are in reset
  always @(negedge write_rst_n or negedge read_rst_n) begin
    if (!write_rst_n && !read_rst_n) begin
      foreach (in_flight[k]) begin
        fate[serial_of[in_flight[k]]] = LOST;
      end
      words_lost += in_flight.size();
      in_flight.delete();
    end
  end

  // ----------------------------------------------------------------------------
  // Coverage
  // ----------------------------------------------------------------------------

  int write_reset_edges = 0;
  int read_reset_edges = 0;
  int takes_in_write_reset = 0;
  int writes_in_read_reset = 0;
  int quiet_write_resets = 0;
  int quiet_read_resets = 0;
  int write_releases_after_takes = 0;
  int read_releases_after_writes = 0;
  int full_edges = 0;

  always @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_reset_edges++;
    end else if (!write_ready) begin
      full_edges++;
    end
    if (!read_rst_n && write_take) begin
      writes_in_read_reset++;
    end
  end

  always @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_reset_edges++;
    end
    if (!write_rst_n && read_take) begin
      takes_in_write_reset++;
    end
  end

  always @(negedge write_rst_n) begin
    write_reset_edges    = 0;
    takes_in_write_reset = 0;
  end

  always @(negedge read_rst_n) begin
    read_reset_edges     = 0;
    writes_in_read_reset = 0;
  end

  always @(posedge write_rst_n) begin
    quiet_write_resets         += int'(write_reset_edges == 0);
    write_releases_after_takes += int'(takes_in_write_reset != 0);
  end

  always @(posedge read_rst_n) begin
    quiet_read_resets          += int'(read_reset_edges == 0);
    read_releases_after_writes += int'(writes_in_read_reset != 0);
  end

  // ----------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------

  function automatic longint even_between(input longint low, input longint high);
    return (high <= low) ? low : low + 2 * longint'($urandom_range(int'((high - low) / 2)));
  endfunction

  // Time to a rising edge, in ps
  function automatic longint edge_after(input bit write_side, input int count);
    longint now_ps;
    longint first;
    longint period;
    longint edges_gone;
    now_ps     = longint'($realtime * 1000.0);
    first      = write_side ? WRITE_HALF_PS : READ_START_PS + READ_HALF_PS;
    period     = write_side ? WRITE_PERIOD_PS : READ_PERIOD_PS;
    edges_gone = (now_ps < first) ? 0 : (now_ps - first) / period + 1;
    return first + (edges_gone + count - 1) * period - now_ps;
  endfunction

  task automatic set_reset(input bit write_side, input logic level);
    if (write_side) begin
      write_rst_n = level;
    end else begin
      read_rst_n = level;
    end
  endtask

  // Short, medium or long pulse
  function automatic longint pulse_length(input bit write_side);
    longint own;
    own = write_side ? WRITE_PERIOD_PS : READ_PERIOD_PS;
    case ($urandom_range(2))
      0:       return even_between(2, edge_after(write_side, 1) - 1);
      1:       return even_between(2, 4 * own);
      default: return even_between(own, 12 * SLOW_PERIOD_PS);
    endcase
  endfunction

  // A reset of one side alone leaves the other side's pointer as it was, and
  // the read side would take stale words once the cleared write pointer had
  // passed its synchronizer. The second reset therefore asserts within that
  // many edges of its own clock and before the first is released, as in the
  // converter port. Between the two resets the read side can still take the
  // words in flight, in order.
  task automatic reset_pair(input bit write_first, input bit symmetric);
    longint window;
    longint gap;
    window = write_first ? edge_after(1'b0, WRITE_SYNC_STAGES) : edge_after(1'b1, READ_SYNC_STAGES);
    gap    = even_between(symmetric ? window - READ_PERIOD_PS + 1 : 2, window - 1);
    fork
      begin
        set_reset(write_first, 1'b0);
        if (symmetric) begin
          takes_allowed = -1;
        end
        #(gap * 1ps);
        #((symmetric ? even_between(2, edge_after(1'b1, 1) - 1) : pulse_length(write_first)) * 1ps);
        set_reset(write_first, 1'b1);
      end
      begin
        #(gap * 1ps);
        set_reset(!write_first, 1'b0);
        #(pulse_length(!write_first) * 1ps);
        set_reset(!write_first, 1'b1);
      end
    join
  endtask

  // The read side reaches DEPTH with its last take during the write-side
  // reset. A write-side stage that kept that pointer through the reset shows
  // a full FIFO afterwards.
  task automatic prime_pointers();
    offer_percent = 0;
    pop_percent   = 100;
    repeat (2) @(posedge write_clk);
    for (int k = 0; k < 4 * DEPTH && read_pointer != write_pointer; k++) begin
      @(posedge read_clk);
    end

    // Off the clock edges
    #1ps;
    writes_allowed = int'(POINTER_WIDTH'(DEPTH - 1 - write_pointer)) + 1;
    takes_allowed  = writes_allowed - 1;
    offer_percent  = 100;
    for (int k = 0; k < 8 * DEPTH && (writes_allowed != 0 || takes_allowed != 0); k++) begin
      @(posedge read_clk);
    end
    if (writes_allowed != 0 || takes_allowed != 0) begin
      fail("priming", $sformatf("priming stopped with %0d writes and %0d takes to go", writes_allowed, takes_allowed));
    end
    #1ps;
  endtask

  task automatic choose_traffic();
    offer_percent = ($urandom_range(2) == 0) ? 100 : $urandom_range(95, 10);
    case ($urandom_range(3))
      0:       pop_percent = 0;
      1:       pop_percent = $urandom_range(95, 5);
      default: pop_percent = 100;
    endcase
  endtask

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------

  int seed = 1;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      process::self().srandom(seed);
    end

    #(1001 * 1ps);
    write_rst_n = 1'b0;
    read_rst_n  = 1'b0;
    fork
      drive_writes();
      drive_pops();
    join_none
    fork
      #(even_between(2, 4 * SLOW_PERIOD_PS) * 1ps) write_rst_n = 1'b1;
      #(even_between(2, 4 * SLOW_PERIOD_PS) * 1ps) read_rst_n = 1'b1;
    join

    // Traffic and reset pairs
    for (int pair = 0; pair < RESET_PAIRS; pair++) begin
      choose_traffic();
      #(even_between(4 * SLOW_PERIOD_PS, 40 * SLOW_PERIOD_PS) * 1ps);
      if (pair % 4 == 3) begin
        prime_pointers();
        reset_pair(1'b1, 1'b1);
        writes_allowed = -1;
      end else begin
        reset_pair(1'($urandom_range(1)), 1'b0);
      end
    end

    // Drain
    offer_percent = 0;
    pop_percent   = 100;
    #((DEPTH + WRITE_SYNC_STAGES + READ_SYNC_STAGES + 8) * SLOW_PERIOD_PS * 1ps);
    if (in_flight.size() != 0) begin
      fail("word", $sformatf("%0d words never came out, from word %0d", in_flight.size(), serial_of[in_flight[0]]));
    end
    if (read_empty !== 1'b1 || write_ready !== 1'b1) begin
      fail("drain", $sformatf("read_empty %b and write_ready %b after the drain", read_empty, write_ready));
    end

    if (read_releases_after_writes == 0) begin
      fail("coverage", "no read-side reset ended after the write side had written during it");
    end
    if (write_releases_after_takes == 0) begin
      fail("coverage", "no write-side reset ended after the read side had taken words during it");
    end
    if (quiet_write_resets == 0 || quiet_read_resets == 0) begin
      fail("coverage", $sformatf("%0d write-side and %0d read-side resets without an edge of their own clock",
                                 quiet_write_resets, quiet_read_resets));
    end
    if (full_edges == 0) begin
      fail("coverage", "the FIFO never filled");
    end

    $display("async_fifo_tb: WIDTH %0d DEPTH_LOG2 %0d, stages %0d to the read side and %0d to the write side",
             WIDTH, DEPTH_LOG2, WRITE_SYNC_STAGES, READ_SYNC_STAGES);
    $display("async_fifo_tb: write clock %.3f ns, read clock %.3f ns, seed %0d", WRITE_PERIOD, READ_PERIOD, seed);
    $display("async_fifo_tb: %0d reset pairs, %0d words through, %0d lost to resets, %0d full write edges",
             RESET_PAIRS, words_read, words_lost, full_edges);
    $display("async_fifo_tb: %0d read and %0d write releases after traffic on the other side, %0d and %0d %s",
             read_releases_after_writes, write_releases_after_takes, quiet_read_resets, quiet_write_resets,
             "resets without an edge");
    foreach (failures_by_check[check]) begin
      $display("async_fifo_tb: %s check failed %0d times", check, failures_by_check[check]);
    end
    $display("async_fifo_tb: %0d passed, %0d failed", passed, failures);
    if (failures != 0) begin
      $fatal(1, "async_fifo_tb failed");
    end
    $finish;
  end

endmodule
