// ------------------------------------------------------------------------------
// async_fifo.sv    dual-clock FIFO with Gray-coded pointers
// ------------------------------------------------------------------------------

module async_fifo #(
  parameter int WIDTH             = 30,
  parameter int DEPTH_LOG2        = 3,
  parameter int WRITE_SYNC_STAGES = 2,
  parameter int READ_SYNC_STAGES  = 2
) (
  input  logic             scan_en,

  // Write side
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,

  // Read side
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_pop,
  output logic             read_empty,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 2 ** DEPTH_LOG2;
  localparam int POINTER_WIDTH = DEPTH_LOG2 + 1;

  logic [WIDTH-1:0]         storage [DEPTH];

  logic [POINTER_WIDTH-1:0] write_binary;
  logic [POINTER_WIDTH-1:0] write_binary_next;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] read_gray_synced;
  logic                     write_take;

  logic [POINTER_WIDTH-1:0] read_binary;
  logic [POINTER_WIDTH-1:0] read_binary_next;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [POINTER_WIDTH-1:0] write_gray_synced;
  logic                     read_take;

  // Only the Gray pointers are registers, so that no binary copy can be
  // merged with them and every synchronizer starts at a named Gray register.
  function automatic logic [POINTER_WIDTH-1:0] gray_to_binary(input logic [POINTER_WIDTH-1:0] gray);
    logic [POINTER_WIDTH-1:0] binary;
    binary[POINTER_WIDTH-1] = gray[POINTER_WIDTH-1];
    for (int k = POINTER_WIDTH - 2; k >= 0; k--) begin
      binary[k] = binary[k+1] ^ gray[k];
    end
    return binary;
  endfunction

  // ----------------------------------------------------------------------------
  // Write side
  // ----------------------------------------------------------------------------

  // Full when the pointers differ in exactly the two top Gray bits
  assign write_ready = (write_gray != {~read_gray_synced[POINTER_WIDTH-1:POINTER_WIDTH-2],
                                       read_gray_synced[POINTER_WIDTH-3:0]});
  assign write_take  = write_valid & write_ready;

  assign write_binary      = gray_to_binary(write_gray);
  assign write_binary_next = write_binary + {{(POINTER_WIDTH-1){1'b0}}, write_take};

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_gray <= '0;
    end else begin
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Each slot has its own clock gate in place of a hold multiplexer per bit.
  // The words take no reset, because a write-side reset would change words
  // that the read side may still take before its own reset arrives.
  for (genvar slot_index = 0; slot_index < DEPTH; slot_index++) begin : g_slot
    logic             slot_clk;
    logic [WIDTH-1:0] word;

    clock_gate u_slot_gate (
      .clk         (write_clk),
      .enable      (write_take & (write_binary[DEPTH_LOG2-1:0] == slot_index)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= write_data;
    end

    assign storage[slot_index] = word;
  end

  // ----------------------------------------------------------------------------
  // Read side
  // ----------------------------------------------------------------------------

  assign read_empty = (read_gray == write_gray_synced);
  assign read_take  = read_pop & ~read_empty;

  assign read_binary      = gray_to_binary(read_gray);
  assign read_binary_next = read_binary + {{(POINTER_WIDTH-1){1'b0}}, read_take};

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_gray <= '0;
    end else begin
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // A slot is read only after its pointer has passed the synchronizer, so the
  // word has been stable for two read clock edges.
  assign read_data = storage[read_binary[DEPTH_LOG2-1:0]];

  // ----------------------------------------------------------------------------
  // Pointer synchronizers
  // ----------------------------------------------------------------------------

  for (genvar bit_index = 0; bit_index < POINTER_WIDTH; bit_index++) begin : g_pointer_sync
    sync_bit #(
      .STAGES (WRITE_SYNC_STAGES)
    ) u_write_gray_sync (
      .clk   (read_clk),
      .rst_n (read_rst_n),
      .d     (write_gray[bit_index]),
      .q     (write_gray_synced[bit_index])
    );

    sync_bit #(
      .STAGES (READ_SYNC_STAGES)
    ) u_read_gray_sync (
      .clk   (write_clk),
      .rst_n (write_rst_n),
      .d     (read_gray[bit_index]),
      .q     (read_gray_synced[bit_index])
    );
  end

endmodule
