// ------------------------------------------------------------------------------
// frame_buffer.sv    three frame buffers with fill, IFFT and drain
// ------------------------------------------------------------------------------

module frame_buffer (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // Body symbols from stream_in
  input  logic        fill_valid,
  output logic        fill_ready,
  input  logic        fill_sof,
  input  logic [19:0] fill_data,

  // Frame attributes and events, control
  input  logic        hdr_mode,
  input  logic [13:0] hdr_boost,
  input  logic        trigger_pending,
  output logic        trigger_take,
  output logic        flagged_frame_held,
  output logic        short_frame_event,
  output logic        orphan_symbol_event,

  // Drain side, pn_header
  output logic        frame_ready,
  output logic        frame_mode,
  output logic [13:0] frame_boost,
  output logic        frame_capture,
  input  logic        frame_take,
  output logic        body_valid,
  input  logic        body_ready,
  output logic [15:0] body_i,
  output logic [15:0] body_q
);

  localparam int          BUFFERS    = 3;
  localparam int          RAMS       = 2 * BUFFERS;
  localparam logic [11:0] LAST_POINT = 12'd3779;
  localparam logic [11:0] POINTS     = 12'd3780;

  typedef enum logic [2:0] {
    EMPTY,
    FILLING,
    FULL,
    TRANSFORMING,
    READY,
    DRAINING
  } buffer_state_t;

  function automatic logic [1:0] next_buffer(input logic [1:0] index);
    return (index == 2'd2) ? 2'd0 : index + 2'd1;
  endfunction

  buffer_state_t state [BUFFERS];
  logic [1:0]    fill_index;
  logic [1:0]    transform_index;
  logic [1:0]    drain_index;
  logic          stored_mode    [BUFFERS];
  logic [13:0]   stored_boost   [BUFFERS];
  logic          stored_capture [BUFFERS];

  // ----------------------------------------------------------------------------
  // Fill
  // ----------------------------------------------------------------------------

  buffer_state_t fill_state;
  logic          fill_open;
  logic          fill_accept;
  logic          fill_start;
  logic          fill_store;
  logic          fill_orphan;
  logic          fill_last;
  logic          fill_clk;
  logic [11:0]   fill_count;
  logic [31:0]   fill_point;
  logic [9:0]    fill_word;
  logic          fill_half;
  logic          fill_ram;

  // Ready only follows the buffer states, so stream_in may hold packets on it
  assign fill_state  = state[fill_index];
  assign fill_open   = (fill_state == FILLING);
  assign fill_ready  = fill_open | (fill_state == EMPTY);
  assign fill_accept = fill_valid & fill_ready;
  assign fill_start  = fill_accept & fill_sof;
  assign fill_store  = fill_accept & (fill_sof | fill_open);
  assign fill_orphan = fill_accept & ~fill_sof & ~fill_open;
  assign fill_last   = fill_store & ~fill_sof & (fill_count == LAST_POINT);

  // Symbol times 32 as a 16-bit point
  assign fill_point = {fill_data[19], fill_data[19:10], 5'd0, fill_data[9], fill_data[9:0], 5'd0};

  // A start is also a store
  clock_gate u_fill_gate (
    .clk         (core_clk),
    .enable      (fill_store),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fill_count <= 12'd0;
    end else if (fill_start) begin
      fill_count <= 12'd1;
    end else begin
      fill_count <= fill_count + 12'd1;
    end
  end

  frame_position_counter #(
    .DIGIT4_STEP (11),
    .REVERSED    (1'b0)
  ) u_fill_position (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .restart (fill_start),
    .advance (fill_store),
    .word    (fill_word),
    .half    (fill_half),
    .ram     (fill_ram)
  );

  // ----------------------------------------------------------------------------
  // Transform
  // ----------------------------------------------------------------------------

  logic        transform_running;
  logic        ifft_start;
  logic        ifft_done;
  logic        ifft_read_enable;
  logic        ifft_read_ram;
  logic [9:0]  ifft_read_address;
  logic        ifft_read_half;
  logic [31:0] ifft_read_point;
  logic        ifft_write_enable;
  logic        ifft_write_ram;
  logic [9:0]  ifft_write_address;
  logic        ifft_write_half;
  logic [31:0] ifft_write_point;

  ifft_engine u_ifft (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .start         (ifft_start),
    .busy          (),
    .done          (ifft_done),
    .read_enable   (ifft_read_enable),
    .read_ram      (ifft_read_ram),
    .read_address  (ifft_read_address),
    .read_half     (ifft_read_half),
    .read_point    (ifft_read_point),
    .write_enable  (ifft_write_enable),
    .write_ram     (ifft_write_ram),
    .write_address (ifft_write_address),
    .write_half    (ifft_write_half),
    .write_point   (ifft_write_point)
  );

  // ----------------------------------------------------------------------------
  // Drain
  // ----------------------------------------------------------------------------

  logic        drain_active;
  logic        drain_begin;
  logic        issue_clk;
  logic        transfer_clk;
  logic [11:0] issue_count;
  logic [11:0] transfer_count;
  logic        drain_issue;
  logic        drain_credit;
  logic [9:0]  drain_word;
  logic        drain_half;
  logic        drain_ram;
  logic [2:0]  drain_valid;
  logic [2:0]  drain_ram_stage;
  logic [2:0]  drain_half_stage;
  logic [31:0] drain_point;
  logic [1:0]  queue_count;
  logic        head_clk;
  logic        tail_clk;
  logic [31:0] queue_data [2];
  logic        body_pop;
  logic        body_last;

  // Two queue places cover the reads in flight
  assign drain_begin  = frame_take & frame_ready;
  assign drain_credit = ({1'b0, queue_count} + 3'(drain_valid[0]) + 3'(drain_valid[1]) + 3'(drain_valid[2])) < 3'd2;
  assign drain_issue  = drain_active & (issue_count != POINTS) & drain_credit;
  assign body_pop     = body_valid & body_ready;
  assign body_last    = body_pop & (transfer_count == LAST_POINT);

  frame_position_counter #(
    .DIGIT4_STEP (1),
    .REVERSED    (1'b1)
  ) u_drain_position (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .restart (drain_issue & (issue_count == 12'd0)),
    .advance (drain_issue),
    .word    (drain_word),
    .half    (drain_half),
    .ram     (drain_ram)
  );

  // Issue and transfer counts
  clock_gate u_issue_gate (
    .clk         (core_clk),
    .enable      (drain_begin | drain_issue),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  clock_gate u_transfer_gate (
    .clk         (core_clk),
    .enable      (drain_begin | body_pop),
    .test_enable (scan_en),
    .gated_clk   (transfer_clk)
  );

  always_ff @(posedge issue_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      issue_count <= 12'd0;
    end else if (drain_begin) begin
      issue_count <= 12'd0;
    end else begin
      issue_count <= issue_count + 12'd1;
    end
  end

  always_ff @(posedge transfer_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      transfer_count <= 12'd0;
    end else if (drain_begin) begin
      transfer_count <= 12'd0;
    end else begin
      transfer_count <= transfer_count + 12'd1;
    end
  end

  // Read pipeline
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drain_valid      <= 3'd0;
      drain_ram_stage  <= 3'd0;
      drain_half_stage <= 3'd0;
    end else begin
      drain_valid      <= {drain_valid[1:0], drain_issue};
      drain_ram_stage  <= {drain_ram_stage[1:0], drain_ram};
      drain_half_stage <= {drain_half_stage[1:0], drain_half};
    end
  end

  // Output queue
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      queue_count <= 2'd0;
    end else if (drain_valid[2] & ~body_pop) begin
      queue_count <= queue_count + 2'd1;
    end else if (body_pop & ~drain_valid[2]) begin
      queue_count <= queue_count - 2'd1;
    end
  end

  // The head takes the arriving word when no other word stays queued, and
  // otherwise the tail word, a stale one too when the queue runs empty
  clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      (body_pop | (drain_valid[2] & (queue_count == 2'd0))),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_tail_gate (
    .clk         (core_clk),
    .enable      (drain_valid[2] & (queue_count != {1'b0, body_pop})),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      queue_data[0] <= 32'd0;
    end else if (drain_valid[2] & (queue_count == {1'b0, body_pop})) begin
      queue_data[0] <= drain_point;
    end else begin
      queue_data[0] <= queue_data[1];
    end
  end

  always_ff @(posedge tail_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      queue_data[1] <= 32'd0;
    end else begin
      queue_data[1] <= drain_point;
    end
  end

  assign body_valid = (queue_count != 2'd0);
  assign body_i     = queue_data[0][31:16];
  assign body_q     = queue_data[0][15:0];

  // ----------------------------------------------------------------------------
  // Buffer states
  // ----------------------------------------------------------------------------

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int b = 0; b < BUFFERS; b++) begin
        state[b] <= EMPTY;
      end
      fill_index          <= 2'd0;
      transform_index     <= 2'd0;
      drain_index         <= 2'd0;
      transform_running   <= 1'b0;
      ifft_start          <= 1'b0;
      drain_active        <= 1'b0;
      trigger_take        <= 1'b0;
      short_frame_event   <= 1'b0;
      orphan_symbol_event <= 1'b0;
    end else begin
      trigger_take        <= fill_start & trigger_pending;
      short_frame_event   <= fill_start & fill_open;
      orphan_symbol_event <= fill_orphan;
      ifft_start          <= 1'b0;

      if (fill_start) begin
        state[fill_index] <= FILLING;
      end
      if (fill_last) begin
        state[fill_index] <= FULL;
        fill_index        <= next_buffer(fill_index);
      end

      if (~transform_running & (state[transform_index] == FULL)) begin
        state[transform_index] <= TRANSFORMING;
        transform_running      <= 1'b1;
        ifft_start             <= 1'b1;
      end
      if (ifft_done) begin
        state[transform_index] <= READY;
        transform_index        <= next_buffer(transform_index);
        transform_running      <= 1'b0;
      end

      if (frame_take & frame_ready) begin
        state[drain_index] <= DRAINING;
        drain_active       <= 1'b1;
      end
      if (body_last) begin
        state[drain_index] <= EMPTY;
        drain_index        <= next_buffer(drain_index);
        drain_active       <= 1'b0;
      end
    end
  end

  // Frame attributes, stored at the sof. A short frame restarts in its buffer
  // and keeps the capture flag.
  for (genvar b = 0; b < BUFFERS; b++) begin : g_stored
    logic stored_clk;

    clock_gate u_stored_gate (
      .clk         (core_clk),
      .enable      (fill_start & (fill_index == 2'(b))),
      .test_enable (scan_en),
      .gated_clk   (stored_clk)
    );

    always_ff @(posedge stored_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        stored_mode[b]    <= 1'b0;
        stored_boost[b]   <= 14'd0;
        stored_capture[b] <= 1'b0;
      end else begin
        stored_mode[b]    <= hdr_mode;
        stored_boost[b]   <= hdr_boost;
        stored_capture[b] <= (fill_open & stored_capture[b]) | trigger_pending;
      end
    end
  end

  assign frame_ready   = (state[drain_index] == READY);
  assign frame_mode    = stored_mode[drain_index];
  assign frame_boost   = stored_boost[drain_index];
  assign frame_capture = stored_capture[drain_index];

  always_comb begin
    flagged_frame_held = 1'b0;
    for (int b = 0; b < BUFFERS; b++) begin
      flagged_frame_held = flagged_frame_held | (stored_capture[b] & (state[b] != EMPTY) & (state[b] != DRAINING));
    end
  end

  // ----------------------------------------------------------------------------
  // RAM pins
  // ----------------------------------------------------------------------------

  // Every macro input comes straight from a flip-flop. Exactly one of fill,
  // transform and drain owns a buffer at a time.
  logic        pin_enable    [RAMS];
  logic        pin_write     [RAMS];
  logic [9:0]  pin_address   [RAMS];
  logic        pin_mask_high [RAMS];
  logic        pin_mask_low  [RAMS];
  logic [31:0] pin_data      [BUFFERS];

  logic        fill_hit      [RAMS];
  logic        read_hit      [RAMS];
  logic        write_hit     [RAMS];
  logic        drain_hit     [RAMS];
  logic        pin_access    [RAMS];
  logic        fill_here     [BUFFERS];
  logic        write_here    [BUFFERS];

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      fill_here[b]  = fill_store & (fill_index == 2'(b));
      write_here[b] = transform_running & (transform_index == 2'(b)) & ifft_write_enable;
      for (int r = 0; r < 2; r++) begin
        fill_hit[2*b+r]  = fill_here[b] & (fill_ram == 1'(r));
        read_hit[2*b+r]  = transform_running & (transform_index == 2'(b)) & ifft_read_enable & (ifft_read_ram == 1'(r));
        write_hit[2*b+r] = write_here[b] & (ifft_write_ram == 1'(r));
        drain_hit[2*b+r] = drain_issue & (drain_index == 2'(b)) & (drain_ram == 1'(r));
      end
    end
    for (int q = 0; q < RAMS; q++) begin
      pin_access[q] = fill_hit[q] | read_hit[q] | write_hit[q] | drain_hit[q];
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int q = 0; q < RAMS; q++) begin
        pin_enable[q] <= 1'b0;
        pin_write[q]  <= 1'b0;
      end
    end else begin
      for (int q = 0; q < RAMS; q++) begin
        pin_enable[q] <= pin_access[q];
        pin_write[q]  <= fill_hit[q] | write_hit[q];
      end
    end
  end

  // Address and masks, clocked on every access. The masks load only for a
  // write and hold through a read.
  for (genvar q = 0; q < RAMS; q++) begin : g_pins
    logic pin_clk;

    clock_gate u_pin_gate (
      .clk         (core_clk),
      .enable      (pin_access[q]),
      .test_enable (scan_en),
      .gated_clk   (pin_clk)
    );

    logic [9:0] address;
    logic       mask_high;
    logic       mask_low;

    always_ff @(posedge pin_clk) begin
      if (fill_hit[q]) begin
        address   <= fill_word;
        mask_high <= fill_half;
        mask_low  <= ~fill_half;
      end else if (write_hit[q]) begin
        address   <= ifft_write_address;
        mask_high <= ifft_write_half;
        mask_low  <= ~ifft_write_half;
      end else if (read_hit[q]) begin
        address   <= ifft_read_address;
      end else begin
        address   <= drain_word;
      end
    end

    assign pin_address[q]   = address;
    assign pin_mask_high[q] = mask_high;
    assign pin_mask_low[q]  = mask_low;
  end

  // Write data, clocked only for a write to the buffer
  for (genvar b = 0; b < BUFFERS; b++) begin : g_data
    logic data_clk;

    clock_gate u_data_gate (
      .clk         (core_clk),
      .enable      (fill_here[b] | write_here[b]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    logic [31:0] data;

    always_ff @(posedge data_clk) begin
      data <= fill_here[b] ? fill_point : ifft_write_point;
    end

    assign pin_data[b] = data;
  end

  // ----------------------------------------------------------------------------
  // RAMs
  // ----------------------------------------------------------------------------

  logic [63:0] ram_rdata [RAMS];
  logic [63:0] read_data [RAMS];

  sram_1024x64 buf0_ram0 (
    .clk   (core_clk),
    .enable(pin_enable[0]),
    .write (pin_write[0]),
    .addr  (pin_address[0]),
    .wdata ({pin_data[0], pin_data[0]}),
    .wmask ({{32{pin_mask_high[0]}}, {32{pin_mask_low[0]}}}),
    .rdata (ram_rdata[0])
  );

  sram_1024x64 buf0_ram1 (
    .clk   (core_clk),
    .enable(pin_enable[1]),
    .write (pin_write[1]),
    .addr  (pin_address[1]),
    .wdata ({pin_data[0], pin_data[0]}),
    .wmask ({{32{pin_mask_high[1]}}, {32{pin_mask_low[1]}}}),
    .rdata (ram_rdata[1])
  );

  sram_1024x64 buf1_ram0 (
    .clk   (core_clk),
    .enable(pin_enable[2]),
    .write (pin_write[2]),
    .addr  (pin_address[2]),
    .wdata ({pin_data[1], pin_data[1]}),
    .wmask ({{32{pin_mask_high[2]}}, {32{pin_mask_low[2]}}}),
    .rdata (ram_rdata[2])
  );

  sram_1024x64 buf1_ram1 (
    .clk   (core_clk),
    .enable(pin_enable[3]),
    .write (pin_write[3]),
    .addr  (pin_address[3]),
    .wdata ({pin_data[1], pin_data[1]}),
    .wmask ({{32{pin_mask_high[3]}}, {32{pin_mask_low[3]}}}),
    .rdata (ram_rdata[3])
  );

  sram_1024x64 buf2_ram0 (
    .clk   (core_clk),
    .enable(pin_enable[4]),
    .write (pin_write[4]),
    .addr  (pin_address[4]),
    .wdata ({pin_data[2], pin_data[2]}),
    .wmask ({{32{pin_mask_high[4]}}, {32{pin_mask_low[4]}}}),
    .rdata (ram_rdata[4])
  );

  sram_1024x64 buf2_ram1 (
    .clk   (core_clk),
    .enable(pin_enable[5]),
    .write (pin_write[5]),
    .addr  (pin_address[5]),
    .wdata ({pin_data[2], pin_data[2]}),
    .wmask ({{32{pin_mask_high[5]}}, {32{pin_mask_low[5]}}}),
    .rdata (ram_rdata[5])
  );

  // The read takes most of the period, so its register sits at the macro pins
  // with nothing in front of D. It is clocked only at the end of the cycle
  // after a read of its RAM, and the transform or drain takes the word in the
  // cycle that follows. Each byte has its own gate so that the gate can be
  // placed among its registers along the pin edge, as a clock leaf.
  logic read_done [RAMS];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int q = 0; q < RAMS; q++) begin
        read_done[q] <= 1'b0;
      end
    end else begin
      for (int q = 0; q < RAMS; q++) begin
        read_done[q] <= pin_enable[q] & ~pin_write[q];
      end
    end
  end

  for (genvar q = 0; q < RAMS; q++) begin : g_read
    for (genvar k = 0; k < 8; k++) begin : g_byte
      logic byte_clk;

      clock_gate u_byte_gate (
        .clk         (core_clk),
        .enable      (read_done[q]),
        .test_enable (scan_en),
        .gated_clk   (byte_clk)
      );

      logic [7:0] value;

      always_ff @(posedge byte_clk) begin
        value <= ram_rdata[q][8*k+:8];
      end

      assign read_data[q][8*k+:8] = value;
    end
  end

  // ----------------------------------------------------------------------------
  // Read point selection
  // ----------------------------------------------------------------------------

  // Selects are delayed to the cycle in which the read register holds the word
  logic [2:0] transform_ram_stage;
  logic [2:0] transform_half_stage;
  logic [2:0] transform_source;
  logic [2:0] drain_source;

  always_ff @(posedge core_clk) begin
    transform_ram_stage  <= {transform_ram_stage[1:0], ifft_read_ram};
    transform_half_stage <= {transform_half_stage[1:0], ifft_read_half};
  end

  assign transform_source = {transform_index, 1'b0} + {2'd0, transform_ram_stage[2]};
  assign drain_source     = {drain_index, 1'b0} + {2'd0, drain_ram_stage[2]};

  assign ifft_read_point = transform_half_stage[2] ? read_data[transform_source][63:32]
                                                   : read_data[transform_source][31:0];
  assign drain_point     = drain_half_stage[2] ? read_data[drain_source][63:32]
                                               : read_data[drain_source][31:0];

endmodule
