// ------------------------------------------------------------------------------
// ifft_engine.sv    in-place 3780-point IFFT over one frame buffer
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
  output logic        read_ram,
  output logic [9:0]  read_address,
  output logic        read_half,
  input  logic [31:0] read_point,

  // Buffer write port
  output logic        write_enable,
  output logic        write_ram,
  output logic [9:0]  write_address,
  output logic        write_half,
  output logic [31:0] write_point
);

  // ----------------------------------------------------------------------------
  // Pass tables
  // ----------------------------------------------------------------------------

  localparam int PASSES = 6;

  // Odd cycles from a read to the write of the same group position, so a
  // write never meets a read on the same RAM
  localparam logic [4:0] LATENCY [PASSES] = '{5'd15, 5'd15, 5'd17, 5'd15, 5'd15, 5'd13};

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
  logic        write_waiting;
  logic [4:0]  write_wait;
  logic [1:0]  finish;
  logic        begin_run;
  logic        pass_end;
  logic        last_pass;
  logic        read_start;
  logic        write_start;
  logic [2:0]  next_pass;

  logic        read_active;
  logic [2:0]  read_digit;
  logic        read_reverse;
  logic        read_group_last;
  logic [11:0] read_base;
  logic        read_parity;
  logic [3:0]  read_twiddle;

  logic        write_active;
  logic [2:0]  write_digit;
  logic [2:0]  write_slot;
  logic        write_walk_last;
  logic [11:0] write_base;
  logic        write_parity;

  assign begin_run   = start & ~busy;
  assign last_pass   = (pass == 3'd5);
  assign pass_end    = write_active & write_walk_last;
  assign read_start  = begin_run | (pass_end & ~last_pass);
  assign write_start = write_waiting & (write_wait == 5'd0);
  assign next_pass   = begin_run ? 3'd0 : pass + 3'd1;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy          <= 1'b0;
      done          <= 1'b0;
      pass          <= 3'd0;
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
    .pass         (pass),
    .active       (read_active),
    .digit        (read_digit),
    .slot         (),
    .reverse      (read_reverse),
    .group_last   (read_group_last),
    .walk_last    (),
    .base         (read_base),
    .parity       (read_parity),
    .twiddle_base (read_twiddle)
  );

  ifft_walker u_write_walker (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .start        (write_start),
    .pass         (pass),
    .active       (write_active),
    .digit        (write_digit),
    .slot         (write_slot),
    .reverse      (),
    .group_last   (),
    .walk_last    (write_walk_last),
    .base         (write_base),
    .parity       (write_parity),
    .twiddle_base ()
  );

  // ----------------------------------------------------------------------------
  // RAM addresses
  // ----------------------------------------------------------------------------

  // Point position p = d1 + 4 d2 + 20 d3 + 140 (p0 + 3 p1 + 9 p2). The RAM is
  // the parity of the digit sum, the word p / 4 and the half bit 1 of p.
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
      read_enable  <= read_active;
      write_enable <= write_active;
    end
  end

  always_ff @(posedge core_clk) begin
    read_ram      <= read_parity;
    read_address  <= read_position[11:2];
    read_half     <= read_position[1];
    write_ram     <= write_parity;
    write_address <= write_position[11:2];
    write_half    <= write_position[1];
  end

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

  // Stage d holds the read walk of d + 1 cycles ago. The point read at stage 0
  // reaches the bank at stage 3 and the full group is taken at stage 4.
  localparam int TOKEN_STAGES = 5;

  logic       token_valid   [TOKEN_STAGES];
  logic [2:0] token_digit   [TOKEN_STAGES];
  logic       token_last    [TOKEN_STAGES];
  logic       token_reverse [TOKEN_STAGES];
  logic [3:0] token_twiddle [TOKEN_STAGES];

  // The tokens run on the busy clock. The last read walk ends at least 13
  // cycles before busy falls and the walker then stays still, so every stage
  // already holds the idle value that a free clock would keep loading.
  always_ff @(posedge datapath_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int d = 0; d < TOKEN_STAGES; d++) begin
        token_valid[d]   <= 1'b0;
        token_digit[d]   <= 3'd0;
        token_last[d]    <= 1'b0;
        token_reverse[d] <= 1'b0;
        token_twiddle[d] <= 4'd0;
      end
    end else begin
      token_valid[0]   <= read_active;
      token_digit[0]   <= read_digit;
      token_last[0]    <= read_group_last;
      token_reverse[0] <= read_reverse;
      token_twiddle[0] <= read_twiddle;
      for (int d = 1; d < TOKEN_STAGES; d++) begin
        token_valid[d]   <= token_valid[d-1];
        token_digit[d]   <= token_digit[d-1];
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
    .read_point    (read_point),
    .bank_write    (token_valid[3]),
    .bank_index    (token_digit[3]),
    .snapshot_load (token_valid[4] & token_last[4]),
    .group_reverse (token_reverse[4]),
    .group_twiddle (token_twiddle[4]),
    .write_point   (write_point)
  );

endmodule
