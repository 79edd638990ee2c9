// ------------------------------------------------------------------------------
// halfband_filter.sv    19-tap half-band interpolator by two
// ------------------------------------------------------------------------------

module halfband_filter
  import dsp_constants_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // Samples from the SRRC interpolator
  input  logic        srrc_valid,
  output logic        srrc_ready,
  input  logic [15:0] srrc_i,
  input  logic [15:0] srrc_q,
  input  logic        srrc_frame_start,
  input  logic        srrc_mark,

  // Samples to the predistorter
  output logic        hb_valid,
  input  logic        hb_ready,
  output logic [13:0] hb_i,
  output logic [13:0] hb_q,
  output logic        hb_frame_start,
  output logic        hb_mark
);

  // ----------------------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------------------

  localparam int LINE       = 10;
  localparam int PAIRS      = 5;
  localparam int ODD_SLOT   = PAIRS;
  localparam int SLOT_COUNT = PAIRS + 1;
  localparam int ADDED      = 3;
  localparam int SUBTRACTED = 2;
  localparam int ROWS       = ADDED + SUBTRACTED;
  localparam int FIFO_DEPTH = 2;
  localparam int OUTPUTS    = FIFO_DEPTH + 1;

  // The even phase sums to 26566 in magnitude, so 32768 x 26566 needs 31 bits with sign
  localparam int SUM_WIDTH  = 31;

  // ----------------------------------------------------------------------------
  // Taps as rows of shifted pairs
  // ----------------------------------------------------------------------------

  // The multiplier is built as five rows of shifted pairs. Each tap that a slot uses is split
  // into at most three powers of two that are added and two that are subtracted.
  typedef int shift_table_t [SLOT_COUNT * ROWS];

  function automatic int slot_tap(input int slot);
    if (slot < PAIRS) begin
      return int'(HALFBAND[2*slot]);
    end
    return int'(HALFBAND[LINE-1]);
  endfunction

  function automatic int bit_count(input int value);
    int total;
    total = 0;
    for (int b = 0; b < 31; b++) begin
      total += (value >> b) & 1;
    end
    return total;
  endfunction

  // Smallest subtracted part that leaves at most ADDED powers of two, or -1
  function automatic int subtracted_part(input int tap);
    int candidate;
    int added;
    if (tap >= 0 && bit_count(tap) <= ADDED) begin
      return 0;
    end
    for (int high = 0; high < 16; high++) begin
      for (int low = -1; low < high; low++) begin
        candidate = (1 << high) + (low >= 0 ? 1 << low : 0);
        added     = tap + candidate;
        if (added >= 0 && bit_count(added) <= ADDED && (added & candidate) == 0) begin
          return candidate;
        end
      end
    end
    return -1;
  endfunction

  // Rows hold the powers of two from the highest down, -1 where a row is unused
  function automatic shift_table_t row_shifts();
    shift_table_t shifts;
    int           part;
    int           row;
    for (int s = 0; s < SLOT_COUNT; s++) begin
      for (int r = 0; r < ROWS; r++) begin
        shifts[s*ROWS + r] = -1;
      end
      for (int side = 0; side < 2; side++) begin
        part = side == 0 ? slot_tap(s) + subtracted_part(slot_tap(s)) : subtracted_part(slot_tap(s));
        row  = side == 0 ? 0 : ADDED;
        for (int b = 30; b >= 0; b--) begin
          if (((part >> b) & 1) != 0) begin
            shifts[s*ROWS + row] = b;
            row++;
          end
        end
      end
    end
    return shifts;
  endfunction

  function automatic bit taps_split();
    for (int s = 0; s < SLOT_COUNT; s++) begin
      if (subtracted_part(slot_tap(s)) < 0 || bit_count(subtracted_part(slot_tap(s))) > SUBTRACTED) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  localparam shift_table_t SHIFTS = row_shifts();

  // A tap that cannot be split stops elaboration on a missing module
  if (!taps_split()) begin : g_split_check
    halfband_filter_tap_has_no_five_row_split u_split_check ();
  end

  // ----------------------------------------------------------------------------
  // Slot sequencer
  // ----------------------------------------------------------------------------

  // Slots 0 to 4 make x[2t] from the pairs of the even phase. Slot 5 makes x[2t+1] as the
  // centre tap times w[t-4], so that both outputs share the rounding and the FIFO in order.
  logic       busy;
  logic [2:0] slot;
  logic [1:0] outstanding;
  logic       run_start;
  logic       credit;
  logic       issue;
  logic       accept;
  logic       pop;
  logic [1:0] fifo_count;

  assign run_start  = slot == 3'd0 | slot == 3'(ODD_SLOT);
  assign credit     = outstanding < 2'(OUTPUTS);
  assign issue      = busy & (~run_start | credit);
  assign srrc_ready = ~busy | (slot == 3'(ODD_SLOT) & credit);
  assign accept     = srrc_valid & srrc_ready;
  assign pop        = hb_valid & hb_ready;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      slot <= 3'd0;
    end else if (accept) begin
      busy <= 1'b1;
      slot <= 3'd0;
    end else if (issue) begin
      if (slot == 3'(ODD_SLOT)) begin
        busy <= 1'b0;
        slot <= 3'd0;
      end else begin
        slot <= slot + 3'd1;
      end
    end
  end

  // An output may start when the accumulator or a FIFO entry will be free for it
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      outstanding <= 2'd0;
    end else begin
      outstanding <= outstanding + 2'(issue & run_start) - 2'(pop);
    end
  end

  // ----------------------------------------------------------------------------
  // Delay line
  // ----------------------------------------------------------------------------

  logic               line_clk;
  logic signed [15:0] line_i [LINE];
  logic signed [15:0] line_q [LINE];
  logic               sample_start;
  logic               sample_mark;

  clock_gate u_line_gate (
    .clk         (core_clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int k = 0; k < LINE; k++) begin
        line_i[k] <= 16'sd0;
        line_q[k] <= 16'sd0;
      end
      sample_start <= 1'b0;
      sample_mark  <= 1'b0;
    end else begin
      line_i[0] <= srrc_i;
      line_q[0] <= srrc_q;
      for (int k = 1; k < LINE; k++) begin
        line_i[k] <= line_i[k-1];
        line_q[k] <= line_q[k-1];
      end
      sample_start <= srrc_frame_start;
      sample_mark  <= srrc_mark;
    end
  end

  // ----------------------------------------------------------------------------
  // Operand select and pre-add
  // ----------------------------------------------------------------------------

  logic signed [15:0] near_i;
  logic signed [15:0] near_q;
  logic signed [15:0] far_i;
  logic signed [15:0] far_q;
  logic signed [16:0]    pair_i;
  logic signed [16:0]    pair_q;
  logic [SLOT_COUNT-1:0] slot_select;
  logic [SLOT_COUNT-1:0] pair_select;
  logic                  pair_issue;
  logic                  pair_first;
  logic                  pair_last;
  logic                  pair_clk;
  logic                  select_clk;

  always_comb begin
    near_i = line_i[PAIRS-1];
    near_q = line_q[PAIRS-1];
    far_i  = 16'sd0;
    far_q  = 16'sd0;
    for (int s = 0; s < PAIRS; s++) begin
      if (slot == 3'(s)) begin
        near_i = line_i[s];
        near_q = line_q[s];
        far_i  = line_i[LINE-1-s];
        far_q  = line_q[LINE-1-s];
      end
    end
  end

  // Pairs are loaded for issued slots only. Any other slot gives zero rows, so
  // the pair it would have loaded is never used.
  clock_gate u_pair_gate (
    .clk         (core_clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_i <= 17'(near_i) + 17'(far_i);
    pair_q <= 17'(near_q) + 17'(far_q);
  end

  // The slot is decoded ahead of its register, so the row selects leave their
  // flip-flops together with the pair and each row switches once. The select
  // is all zero for a slot that was not issued.
  always_comb begin
    for (int s = 0; s < SLOT_COUNT; s++) begin
      slot_select[s] = issue & slot == 3'(s);
    end
  end

  assign pair_issue = |pair_select;

  clock_gate u_select_gate (
    .clk         (core_clk),
    .enable      (issue | pair_issue),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pair_select <= '0;
    end else begin
      pair_select <= slot_select;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pair_first <= 1'b0;
    end else begin
      pair_first <= issue & run_start;
    end
  end

  // ----------------------------------------------------------------------------
  // Multiply and accumulate
  // ----------------------------------------------------------------------------

  logic signed [SUM_WIDTH-1:0] row_i [ROWS];
  logic signed [SUM_WIDTH-1:0] row_q [ROWS];
  logic signed [SUM_WIDTH-1:0] sum_i;
  logic signed [SUM_WIDTH-1:0] sum_q;
  logic signed [SUM_WIDTH-1:0] acc_i;
  logic signed [SUM_WIDTH-1:0] acc_q;
  logic                        acc_full;
  logic                        acc_start;
  logic                        acc_mark;
  logic                        move;
  logic                        accumulator_clk;

  // A slot that was not issued gives zero rows and so leaves the accumulator as it is
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      row_i[r] = '0;
      row_q[r] = '0;
      for (int s = 0; s < SLOT_COUNT; s++) begin
        if (SHIFTS[s*ROWS + r] >= 0) begin
          row_i[r] = row_i[r] | {SUM_WIDTH{pair_select[s]}} & (SUM_WIDTH'(pair_i) <<< SHIFTS[s*ROWS + r]);
          row_q[r] = row_q[r] | {SUM_WIDTH{pair_select[s]}} & (SUM_WIDTH'(pair_q) <<< SHIFTS[s*ROWS + r]);
        end
      end
    end
  end

  // Each output starts from the rounding offset, so rounding later is a plain shift
  always_comb begin
    sum_i = pair_first ? SUM_WIDTH'(8192) : acc_i;
    sum_q = pair_first ? SUM_WIDTH'(8192) : acc_q;
    for (int r = 0; r < ROWS; r++) begin
      if (r < ADDED) begin
        sum_i = sum_i + row_i[r];
        sum_q = sum_q + row_q[r];
      end else begin
        sum_i = sum_i - row_i[r];
        sum_q = sum_q - row_q[r];
      end
    end
  end

  assign pair_last = pair_select[PAIRS-1] | pair_select[ODD_SLOT];

  // A slot that was not issued would reload the accumulator with its own value
  clock_gate u_accumulator_gate (
    .clk         (core_clk),
    .enable      (pair_issue),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    acc_i <= sum_i;
    acc_q <= sum_q;
  end

  // The line moves only in the odd slot or when idle, so at the even output's last
  // load it still holds the flags of that output's own sample.
  always_ff @(posedge accumulator_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acc_start <= 1'b0;
      acc_mark  <= 1'b0;
    end else if (pair_last) begin
      acc_start <= ~pair_select[ODD_SLOT] & sample_start;
      acc_mark  <= ~pair_select[ODD_SLOT] & sample_mark;
    end
  end

  // A finished sum waits in the accumulator while the FIFO is full. The credit count keeps
  // the next output's first slot from arriving before it has moved on.
  assign move = acc_full & fifo_count != 2'(FIFO_DEPTH);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acc_full <= 1'b0;
    end else begin
      acc_full <= pair_last | (acc_full & ~move);
    end
  end

  // ----------------------------------------------------------------------------
  // Saturate and output FIFO
  // ----------------------------------------------------------------------------

  function automatic logic [13:0] saturate(input logic signed [SUM_WIDTH-15:0] value);
    if (value > 8191) begin
      return 14'h1fff;
    end
    if (value < -8192) begin
      return 14'h2000;
    end
    return value[13:0];
  endfunction

  logic [29:0] fifo_entry [FIFO_DEPTH];
  logic [29:0] fifo_word;
  logic        write_pointer;
  logic        read_pointer;

  assign fifo_word = {saturate(acc_i[SUM_WIDTH-1:14]), saturate(acc_q[SUM_WIDTH-1:14]),
                      acc_start, acc_mark};

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (move & write_pointer == 1'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [29:0] word;

    always_ff @(posedge entry_clk) begin
      word <= fifo_word;
    end

    assign fifo_entry[e] = word;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      fifo_count    <= 2'd0;
    end else begin
      write_pointer <= write_pointer ^ move;
      read_pointer  <= read_pointer ^ pop;
      fifo_count    <= fifo_count + 2'(move) - 2'(pop);
    end
  end

  assign hb_valid = fifo_count != 2'd0;
  assign {hb_i, hb_q, hb_frame_start, hb_mark} = fifo_entry[read_pointer];

endmodule
