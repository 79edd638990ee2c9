// ------------------------------------------------------------------------------
// frame_buffer.sv    three paired-word frame buffers with fill, IFFT and drain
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
  logic [10:0]   fill_word;
  logic          fill_half;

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
    .half    (fill_half)
  );

  // ----------------------------------------------------------------------------
  // Transform
  // ----------------------------------------------------------------------------

  logic        transform_running;
  logic        ifft_start;
  logic        ifft_done;
  logic        ifft_read_enable;
  logic [10:0] ifft_read_address;
  logic [63:0] ifft_read_word;
  logic        ifft_write_enable;
  logic [10:0] ifft_write_address;
  logic        ifft_write_word_valid;
  logic [63:0] ifft_write_word;

  ifft_engine u_ifft (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .start            (ifft_start),
    .busy             (),
    .done             (ifft_done),
    .read_enable      (ifft_read_enable),
    .read_address     (ifft_read_address),
    .read_word        (ifft_read_word),
    .write_enable     (ifft_write_enable),
    .write_address    (ifft_write_address),
    .write_word_valid (ifft_write_word_valid),
    .write_word       (ifft_write_word)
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
  logic        drain_gap;
  logic [10:0] drain_word;
  logic        drain_half;
  logic [3:0]  drain_valid;
  logic [3:0]  drain_half_stage;
  logic [31:0] drain_point;
  logic [1:0]  queue_count;
  logic        head_clk;
  logic        tail_clk;
  logic [31:0] queue_data [2];
  logic        body_pop;
  logic        body_last;

  // Two queue places cover the reads in flight. A read never follows another
  // at the next edge, because the data of the first is taken only at the
  // second edge after it.
  assign drain_begin  = frame_take & frame_ready;
  assign drain_credit = ({1'b0, queue_count} + 3'(drain_valid[0]) + 3'(drain_valid[1]) + 3'(drain_valid[2])
                         + 3'(drain_valid[3])) < 3'd2;
  assign drain_gap    = ~drain_valid[0];
  assign drain_issue  = drain_active & (issue_count != POINTS) & drain_credit & drain_gap;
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
    .half    (drain_half)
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
      drain_valid      <= 4'd0;
      drain_half_stage <= 4'd0;
    end else begin
      drain_valid      <= {drain_valid[2:0], drain_issue};
      drain_half_stage <= {drain_half_stage[2:0], drain_half};
    end
  end

  // Output queue
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      queue_count <= 2'd0;
    end else if (drain_valid[3] & ~body_pop) begin
      queue_count <= queue_count + 2'd1;
    end else if (body_pop & ~drain_valid[3]) begin
      queue_count <= queue_count - 2'd1;
    end
  end

  // The head takes the arriving word when no other word stays queued, and
  // otherwise the tail word, a stale one too when the queue runs empty
  clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      (body_pop | (drain_valid[3] & (queue_count == 2'd0))),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_tail_gate (
    .clk         (core_clk),
    .enable      (drain_valid[3] & (queue_count != {1'b0, body_pop})),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      queue_data[0] <= 32'd0;
    end else if (drain_valid[3] & (queue_count == {1'b0, body_pop})) begin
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
  logic        pin_enable    [BUFFERS];
  logic        pin_write     [BUFFERS];
  logic [10:0] pin_address   [BUFFERS];
  logic        pin_mask_high [BUFFERS];
  logic        pin_mask_low  [BUFFERS];
  logic [63:0] pin_data      [BUFFERS];

  logic        fill_hit      [BUFFERS];
  logic        read_hit      [BUFFERS];
  logic        write_hit     [BUFFERS];
  logic        data_hit      [BUFFERS];
  logic        drain_hit     [BUFFERS];
  logic        pin_access    [BUFFERS];

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      fill_hit[b]   = fill_store & (fill_index == 2'(b));
      read_hit[b]   = transform_running & (transform_index == 2'(b)) & ifft_read_enable;
      write_hit[b]  = transform_running & (transform_index == 2'(b)) & ifft_write_enable;
      data_hit[b]   = transform_running & (transform_index == 2'(b)) & ifft_write_word_valid;
      drain_hit[b]  = drain_issue & (drain_index == 2'(b));
      pin_access[b] = fill_hit[b] | read_hit[b] | write_hit[b] | drain_hit[b];
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int b = 0; b < BUFFERS; b++) begin
        pin_enable[b] <= 1'b0;
        pin_write[b]  <= 1'b0;
      end
    end else begin
      for (int b = 0; b < BUFFERS; b++) begin
        pin_enable[b] <= pin_access[b];
        pin_write[b]  <= fill_hit[b] | write_hit[b];
      end
    end
  end

  // Address and masks, clocked on every access. The masks load only for a
  // write and hold through a read. A fill writes one half, the transform both.
  for (genvar b = 0; b < BUFFERS; b++) begin : g_pins
    logic pin_clk;

    clock_gate u_pin_gate (
      .clk         (core_clk),
      .enable      (pin_access[b]),
      .test_enable (scan_en),
      .gated_clk   (pin_clk)
    );

    logic [10:0] address;
    logic        mask_high;
    logic        mask_low;

    always_ff @(posedge pin_clk) begin
      if (fill_hit[b]) begin
        address   <= fill_word;
        mask_high <= fill_half;
        mask_low  <= ~fill_half;
      end else if (write_hit[b]) begin
        address   <= ifft_write_address;
        mask_high <= 1'b1;
        mask_low  <= 1'b1;
      end else if (read_hit[b]) begin
        address   <= ifft_read_address;
      end else begin
        address   <= drain_word;
      end
    end

    assign pin_address[b]   = address;
    assign pin_mask_high[b] = mask_high;
    assign pin_mask_low[b]  = mask_low;
  end

  // Write data, clocked only when a write to the buffer is set up. The
  // transform's word can come two cycles ahead of its write. Each byte has
  // its own gate, so that the gate can be placed among its registers along
  // the pin edge, as on the read side.
  for (genvar b = 0; b < BUFFERS; b++) begin : g_data
    logic [63:0] data_next;

    assign data_next = fill_hit[b] ? {fill_point, fill_point} : ifft_write_word;

    for (genvar k = 0; k < 8; k++) begin : g_byte
      logic byte_clk;

      clock_gate u_byte_gate (
        .clk         (core_clk),
        .enable      (fill_hit[b] | data_hit[b]),
        .test_enable (scan_en),
        .gated_clk   (byte_clk)
      );

      logic [7:0] value;

      always_ff @(posedge byte_clk) begin
        value <= data_next[8*k+:8];
      end

      assign pin_data[b][8*k+:8] = value;
    end
  end

  // ----------------------------------------------------------------------------
  // RAMs
  // ----------------------------------------------------------------------------

  logic [63:0] ram_rdata [BUFFERS];
  logic [63:0] read_data [BUFFERS];

  sram_2048x64 buf0_ram (
    .clk   (core_clk),
    .enable(pin_enable[0]),
    .write (pin_write[0]),
    .addr  (pin_address[0]),
    .wdata (pin_data[0]),
    .wmask ({{32{pin_mask_high[0]}}, {32{pin_mask_low[0]}}}),
    .rdata (ram_rdata[0])
  );

  sram_2048x64 buf1_ram (
    .clk   (core_clk),
    .enable(pin_enable[1]),
    .write (pin_write[1]),
    .addr  (pin_address[1]),
    .wdata (pin_data[1]),
    .wmask ({{32{pin_mask_high[1]}}, {32{pin_mask_low[1]}}}),
    .rdata (ram_rdata[1])
  );

  sram_2048x64 buf2_ram (
    .clk   (core_clk),
    .enable(pin_enable[2]),
    .write (pin_write[2]),
    .addr  (pin_address[2]),
    .wdata (pin_data[2]),
    .wmask ({{32{pin_mask_high[2]}}, {32{pin_mask_low[2]}}}),
    .rdata (ram_rdata[2])
  );

  // The read takes almost the whole period, so it is given two. Its register
  // sits at the macro pins with nothing in front of D and is clocked only at
  // the second edge after a read of its RAM, where the data has settled. The
  // transform or drain takes the word in the cycle that follows. Each byte
  // has its own gate so that the gate can be placed among its registers along
  // the pin edge, as a clock leaf.
  logic read_pending [BUFFERS];
  logic read_capture [BUFFERS];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int b = 0; b < BUFFERS; b++) begin
        read_pending[b] <= 1'b0;
        read_capture[b] <= 1'b0;
      end
    end else begin
      for (int b = 0; b < BUFFERS; b++) begin
        read_pending[b] <= pin_enable[b] & ~pin_write[b];
        read_capture[b] <= read_pending[b];
      end
    end
  end

  for (genvar b = 0; b < BUFFERS; b++) begin : g_read
    for (genvar k = 0; k < 8; k++) begin : g_byte
      logic byte_clk;

      clock_gate u_byte_gate (
        .clk         (core_clk),
        .enable      (read_capture[b]),
        .test_enable (scan_en),
        .gated_clk   (byte_clk)
      );

      logic [7:0] value;

      always_ff @(posedge byte_clk) begin
        value <= ram_rdata[b][8*k+:8];
      end

      assign read_data[b][8*k+:8] = value;
    end
  end

  // ----------------------------------------------------------------------------
  // Read word selection
  // ----------------------------------------------------------------------------

  // The transform takes whole words. The drain's half select is delayed to
  // the cycle in which the read register holds the word.
  assign ifft_read_word = read_data[transform_index];
  assign drain_point    = drain_half_stage[3] ? read_data[drain_index][63:32] : read_data[drain_index][31:0];

`ifndef SYNTHESIS
  // ----------------------------------------------------------------------------
  // Read timing checks
  // ----------------------------------------------------------------------------

  // Simulation stops when a macro reads at two consecutive edges, or when a
  // byte gate of its read register opens at any edge but the second after a
  // read.
  for (genvar b = 0; b < BUFFERS; b++) begin : g_read_check
    logic [7:0] byte_enable;
    logic       read_edge_1;
    logic       read_edge_2;

    for (genvar k = 0; k < 8; k++) begin : g_byte
      assign byte_enable[k] = g_read[b].g_byte[k].u_byte_gate.enable;
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        read_edge_1 <= 1'b0;
        read_edge_2 <= 1'b0;
      end else begin
        if (pin_enable[b] && !pin_write[b] && read_edge_1) begin
          $fatal(1, "frame_buffer: buf%0d_ram reads at two consecutive edges", b);
        end
        if (byte_enable != {8{read_edge_2}}) begin
          $fatal(1, "frame_buffer: buf%0d_ram read register loads with byte enables %b, read two edges before %b",
                 b, byte_enable, read_edge_2);
        end
        read_edge_1 <= pin_enable[b] & ~pin_write[b];
        read_edge_2 <= read_edge_1;
      end
    end
  end
`endif

endmodule
