// ------------------------------------------------------------------------------
// ifft_engine.sv    in-place 3780-point IFFT over paired-word buffers
// ------------------------------------------------------------------------------

module ifft_engine
  import ifft_order_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // Run control
  input  logic        start,
  output logic        busy,
  output logic        done,

  // Buffer read port
  output logic        read_enable,
  output logic [10:0] read_address,
  input  logic [63:0] read_word,

  // Buffer write port. The word is valid with write_word_valid, one or two
  // cycles ahead of its write.
  output logic        write_enable,
  output logic [10:0] write_address,
  output logic        write_word_valid,
  output logic [63:0] write_word
);

  // ----------------------------------------------------------------------------
  // Pass tables
  // ----------------------------------------------------------------------------

  localparam int PASSES = 6;

  // Cycles from the read walk to the write walk, odd so that the writes fall
  // between the reads. Each is 13 plus two per word of a group (2 words in
  // the radix-4 pass, else the radix), and 2 more in a twiddle pass.
  localparam logic [4:0] LATENCY [PASSES] = '{5'd17, 5'd23, 5'd27, 5'd21, 5'd21, 5'd19};

  typedef logic [11:0] offset_table_t [8*PASSES];

  function automatic int pass_radix(input int pass_number);
    case (pass_number)
      0:       return 4;
      1:       return 5;
      2:       return 7;
      default: return 3;
    endcase
  endfunction

  function automatic int pass_stride(input int pass_number);
    case (pass_number)
      0:       return 1;
      1:       return 4;
      2:       return 20;
      3:       return 1260;
      4:       return 420;
      default: return 140;
    endcase
  endfunction

  function automatic offset_table_t build_offsets(input bit write_order);
    offset_table_t table_value;
    int index;
    for (int p = 0; p < PASSES; p++) begin
      for (int x = 0; x < 8; x++) begin
        index = x;
        if (write_order && p != 0 && x < pass_radix(p)) begin
          index = output_order(pass_radix(p), x);
        end
        table_value[8*p+x] = 12'(index * pass_stride(p));
      end
    end
    return table_value;
  endfunction

  localparam offset_table_t READ_OFFSET  = build_offsets(1'b0);
  localparam offset_table_t WRITE_OFFSET = build_offsets(1'b1);

  // ----------------------------------------------------------------------------
  // Pass sequencing
  // ----------------------------------------------------------------------------

  logic [2:0]  pass;
  logic        beat;
  logic        write_waiting;
  logic [4:0]  write_wait;
  logic [1:0]  finish;
  logic        begin_run;
  logic        pass_end;
  logic        last_pass;
  logic        read_start;
  logic        write_start;
  logic        read_issue;
  logic        write_issue;
  logic [2:0]  next_pass;

  logic        read_active;
  logic [2:0]  read_digit;
  logic        read_reverse;
  logic        read_group_last;
  logic [11:0] read_base;
  logic [3:0]  read_twiddle;

  logic        write_active;
  logic [2:0]  write_digit;
  logic [2:0]  write_slot;
  logic        write_walk_last;
  logic [11:0] write_base;

  // A walker holds each word for two cycles. The read walk issues its word in
  // the cycles with beat high and the write walk in those with beat low.
  assign begin_run   = start & ~busy;
  assign last_pass   = (pass == 3'd5);
  assign read_issue  = read_active & beat;
  assign write_issue = write_active & ~beat;
  assign pass_end    = write_issue & write_walk_last;
  assign read_start  = begin_run | (pass_end & ~last_pass);
  assign write_start = write_waiting & (write_wait == 5'd0);
  assign next_pass   = begin_run ? 3'd0 : pass + 3'd1;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy          <= 1'b0;
      done          <= 1'b0;
      pass          <= 3'd0;
      beat          <= 1'b0;
      write_waiting <= 1'b0;
      write_wait    <= 5'd0;
      finish        <= 2'd0;
    end else begin
      if (begin_run) begin
        busy <= 1'b1;
        pass <= 3'd0;
      end else if (pass_end & ~last_pass) begin
        pass <= pass + 3'd1;
      end else if (finish[1]) begin
        busy <= 1'b0;
      end

      beat <= ~read_start & ~beat;

      if (read_start) begin
        write_waiting <= 1'b1;
        write_wait    <= LATENCY[next_pass] - 5'd1;
      end else if (write_start) begin
        write_waiting <= 1'b0;
      end else if (write_waiting) begin
        write_wait <= write_wait - 5'd1;
      end

      // Done two cycles after the last write leaves, once it is in the RAM pins
      finish <= {finish[0], pass_end & last_pass};
      done   <= finish[1];
    end
  end

  // ----------------------------------------------------------------------------
  // Read and write walks
  // ----------------------------------------------------------------------------

  ifft_walker u_read_walker (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .start        (read_start),
    .advance      (beat),
    .pass         (pass),
    .active       (read_active),
    .digit        (read_digit),
    .slot         (),
    .reverse      (read_reverse),
    .group_last   (read_group_last),
    .walk_last    (),
    .base         (read_base),
    .twiddle_base (read_twiddle)
  );

  ifft_walker u_write_walker (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .start        (write_start),
    .advance      (~beat),
    .pass         (pass),
    .active       (write_active),
    .digit        (write_digit),
    .slot         (write_slot),
    .reverse      (),
    .group_last   (),
    .walk_last    (write_walk_last),
    .base         (write_base),
    .twiddle_base ()
  );

  // ----------------------------------------------------------------------------
  // RAM addresses
  // ----------------------------------------------------------------------------

  // Point position p = d1 + 4 d2 + 20 d3 + 140 (p0 + 3 p1 + 9 p2) with d1 at
  // 0 or 1. Its word is {p[0], p[11:2]}, which also holds the point of d1 + 2.
  logic [11:0] read_position;
  logic [11:0] write_position;
  logic [2:0]  write_index;

  assign read_position  = read_base + READ_OFFSET[{pass, read_digit}];
  assign write_index    = (pass == 3'd0) ? write_digit : write_slot;
  assign write_position = write_base + WRITE_OFFSET[{pass, write_index}];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_enable  <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      read_enable  <= read_issue;
      write_enable <= write_issue;
    end
  end

  always_ff @(posedge core_clk) begin
    read_address  <= {read_position[0], read_position[11:2]};
    write_address <= {write_position[0], write_position[11:2]};
  end

  // ----------------------------------------------------------------------------
  // Write word
  // ----------------------------------------------------------------------------

  // Outputs leave as A 0, B 0, then A u, A u + 1, B u, B u + 1 for each odd
  // slot u, and the halves of each radix-4 word back to back. The low half is
  // the output two before the newest and the high half the newest, or the one
  // before for word 0 and the radix-4 words. So a word of an even slot from 2
  // up is loaded a cycle earlier than the others. The write walker shows the
  // same slot in both cycles of a word.
  logic [2:0][31:0] output_point;
  logic             word_early;
  logic             high_older;

  assign word_early = (pass != 3'd0) & ~write_slot[0] & (write_slot != 3'd0);

  // Registered from the walker's first cycle of an early word, else from its
  // second
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_word_valid <= 1'b0;
    end else begin
      write_word_valid <= write_active & (beat == word_early);
    end
  end

  always_ff @(posedge core_clk) begin
    high_older <= (pass == 3'd0) | (write_slot == 3'd0);
  end

  assign write_word = {high_older ? output_point[1] : output_point[0], output_point[2]};

  // ----------------------------------------------------------------------------
  // Busy clock
  // ----------------------------------------------------------------------------

  logic datapath_clk;

  clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // ----------------------------------------------------------------------------
  // Group tokens
  // ----------------------------------------------------------------------------

  // Stage d holds the read issued d + 1 cycles ago. Its word reaches the
  // banks at stage 4, two cycles after the RAM read. The group pair is taken
  // at stage 6 rather than 5, while the banks still hold it, so that the path
  // from a read to the write of the same word has an odd length.
  localparam int BANK_STAGE   = 4;
  localparam int GROUP_STAGE  = 6;

  logic       token_valid   [BANK_STAGE+1];
  logic [2:0] token_digit   [BANK_STAGE+1];
  logic       token_last    [GROUP_STAGE+1];
  logic       token_reverse [GROUP_STAGE+1];
  logic [3:0] token_twiddle [GROUP_STAGE+1];

  // The tokens run on the busy clock. The last read walk ends at least 20
  // cycles before busy falls and the walker then stays still, so every stage
  // already holds the idle value that a free clock would keep loading.
  always_ff @(posedge datapath_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int d = 0; d <= BANK_STAGE; d++) begin
        token_valid[d] <= 1'b0;
        token_digit[d] <= 3'd0;
      end
      for (int d = 0; d <= GROUP_STAGE; d++) begin
        token_last[d]    <= 1'b0;
        token_reverse[d] <= 1'b0;
        token_twiddle[d] <= 4'd0;
      end
    end else begin
      token_valid[0]   <= read_issue;
      token_digit[0]   <= read_digit;
      token_last[0]    <= read_issue & read_group_last;
      token_reverse[0] <= read_reverse;
      token_twiddle[0] <= read_twiddle;
      for (int d = 1; d <= BANK_STAGE; d++) begin
        token_valid[d] <= token_valid[d-1];
        token_digit[d] <= token_digit[d-1];
      end
      for (int d = 1; d <= GROUP_STAGE; d++) begin
        token_last[d]    <= token_last[d-1];
        token_reverse[d] <= token_reverse[d-1];
        token_twiddle[d] <= token_twiddle[d-1];
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Datapath
  // ----------------------------------------------------------------------------

  ifft_datapath u_datapath (
    .core_clk      (core_clk),
    .clk           (datapath_clk),
    .scan_en       (scan_en),
    .busy          (busy),
    .pass          (pass),
    .read_word     (read_word),
    .bank_write    (token_valid[BANK_STAGE]),
    .bank_index    (token_digit[BANK_STAGE]),
    .snapshot_load (token_last[GROUP_STAGE]),
    .group_reverse (token_reverse[GROUP_STAGE]),
    .group_twiddle (token_twiddle[GROUP_STAGE]),
    .output_point  (output_point)
  );

endmodule
