// ------------------------------------------------------------------------------
// frame_position_counter_tb.sv    unit testbench of the frame position counter
// ------------------------------------------------------------------------------

`timescale 1ns / 1ps

module frame_position_counter_tb;

  parameter int DIGIT4_STEP = 11;
  parameter bit REVERSED    = 1'b0;

  localparam real PERIOD = 9.708;
  localparam int  POINTS = 3780;
  localparam int  WALKS  = 60;

  // ----------------------------------------------------------------------------
  // Device under test
  // ----------------------------------------------------------------------------

  logic       clk = 1'b0;
  logic       rst_n;
  logic       restart = 1'b0;
  logic       advance = 1'b0;
  logic [9:0] word;
  logic       half;
  logic       ram;

  frame_position_counter #(
    .DIGIT4_STEP (DIGIT4_STEP),
    .REVERSED    (REVERSED)
  ) dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (1'b0),
    .restart (restart),
    .advance (advance),
    .word    (word),
    .half    (half),
    .ram     (ram)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  // ----------------------------------------------------------------------------
  // Reference
  // ----------------------------------------------------------------------------

  // Point n has the digits n mod 4, n mod 5, n mod 7 and s n mod 27, and the
  // buffer position d1 + 4 d2 + 20 d3 + 140 d4. The drain digit d4 is stored
  // with its three ternary digits reversed. The RAM is the parity of all
  // digits, the ternary ones counted singly.
  int point = 0;
  int cycle = 0;
  int passed = 0;
  int failures = 0;
  int restarts_mid_walk = 0;

  task automatic check_outputs(input int shown);
    int         d1;
    int         d2;
    int         d3;
    int         d4;
    int         weight;
    int         position;
    logic [9:0] want_word;
    logic       want_half;
    logic       want_ram;
    d1 = shown % 4;
    d2 = shown % 5;
    d3 = shown % 7;
    d4 = (DIGIT4_STEP * shown) % 27;
    weight = REVERSED ? 9 * (d4 % 3) + 3 * ((d4 / 3) % 3) + d4 / 9 : d4;
    position  = d1 + 4 * d2 + 20 * d3 + 140 * weight;
    want_word = 10'(position / 4);
    want_half = 1'((position / 2) % 2);
    want_ram  = 1'((d1 + d2 + d3 + d4 % 3 + (d4 / 3) % 3 + d4 / 9) % 2);
    if (word === want_word && half === want_half && ram === want_ram) begin
      passed++;
    end else begin
      failures++;
      if (failures <= 20) begin
        $display("frame_position_counter_tb: cycle %0d: point %0d%s gives word %0d half %b ram %b, %s %0d %b %b",
                 cycle, point, restart ? " at restart" : "", word, half, ram, "expected", want_word, want_half,
                 want_ram);
      end
    end
  endtask

  // Drive in the low phase, check a quarter period later, move the reference
  // at the rising edge
  task automatic step(input logic restart_now, input logic advance_now);
    restart = restart_now;
    advance = advance_now;
    #(PERIOD / 4.0);
    check_outputs(restart ? 0 : point);
    @(posedge clk);
    if (restart) begin
      point = 1;
    end else if (advance) begin
      point = (point + 1) % POINTS;
    end
    @(negedge clk);
    cycle++;
  endtask

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------

  // A walk of n points ends with the restart of the next. Walks are complete,
  // cut short as by a short frame, a few points long, or run past the wrap.
  task automatic walk(input int length, input int advance_percent);
    int points_done;
    points_done = 0;
    while (points_done < length) begin
      if ($urandom_range(99) < advance_percent) begin
        step(1'b0, 1'b1);
        points_done++;
      end else begin
        step(1'b0, 1'b0);
      end
    end
    if (point != 0) begin
      restarts_mid_walk++;
    end
    step(1'b1, 1'($urandom_range(1)));
  endtask

  initial begin
    int length;
    int advance_percent;

    // Reset falls after time 0, so that registers on gated clocks see the edge
    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // From reset the digits stand at point 0 with no restart
    walk($urandom_range(POINTS - 1), 80);

    for (int w = 0; w < WALKS; w++) begin
      case ($urandom_range(3))
        0: length = POINTS - 1;
        1: length = $urandom_range(POINTS - 2, 1);
        2: length = $urandom_range(3);
        default: length = POINTS - 1 + $urandom_range(400, 1);
      endcase
      advance_percent = ($urandom_range(1) == 1) ? 100 : $urandom_range(95, 40);
      walk(length, advance_percent);
    end

    // Restarts back to back, with and without an advance
    repeat (8) begin
      step(1'b1, 1'($urandom_range(1)));
    end

    $display("frame_position_counter_tb: DIGIT4_STEP %0d REVERSED %0d, %0d walks, %0d restarts mid-walk",
             DIGIT4_STEP, REVERSED, WALKS + 1, restarts_mid_walk);
    $display("frame_position_counter_tb: %0d passed, %0d failed", passed, failures);
    if (failures != 0 || restarts_mid_walk == 0) begin
      $fatal(1, "frame_position_counter_tb failed");
    end
    $finish;
  end

endmodule
