// ------------------------------------------------------------------------------
// stream_in.sv    input FIFO and symbol/packet split
// ------------------------------------------------------------------------------

module stream_in (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Input port
  input  logic        sym_valid,
  input  logic [19:0] sym_data,
  input  logic        sym_sof,
  input  logic        sym_type,
  output logic        sym_ready,

  // Data symbols to the frame buffer
  output logic        fill_valid,
  input  logic        fill_ready,
  output logic        fill_sof,
  output logic [19:0] fill_data,

  // Configuration packets to control
  output logic        cfg_valid,
  input  logic        cfg_ready,
  output logic [19:0] cfg_data
);

  logic [21:0] slot [2];
  logic        write_slot;
  logic        read_slot;
  logic [1:0]  used;
  logic [1:0]  used_next;
  logic        push;
  logic        pop;
  logic [21:0] head;
  logic        head_valid;
  logic        head_packet;

  // ----------------------------------------------------------------------------
  // Entry registers
  // ----------------------------------------------------------------------------

  // The port signals arrive late in the cycle, so they go straight into a slot.
  assign push = sym_valid & sym_ready;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot[0] <= '0;
      slot[1] <= '0;
    end else if (push) begin
      slot[write_slot] <= {sym_type, sym_sof, sym_data};
    end
  end

  // ----------------------------------------------------------------------------
  // Head split
  // ----------------------------------------------------------------------------

  assign head        = slot[read_slot];
  assign head_valid  = (used != 2'd0);
  assign head_packet = head[21];

  assign fill_valid = head_valid & ~head_packet;
  assign fill_sof   = head[20];
  assign fill_data  = head[19:0];

  // A packet at the head waits with the data symbols while the frame buffer
  // has neither an open fill nor an empty buffer.
  assign cfg_valid = head_valid & head_packet & fill_ready;
  assign cfg_data  = head[19:0];

  assign pop = (fill_valid & fill_ready) | (cfg_valid & cfg_ready);

  // ----------------------------------------------------------------------------
  // Pointers and registered ready
  // ----------------------------------------------------------------------------

  assign used_next = used + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
      used       <= 2'd0;
      sym_ready  <= 1'b0;
    end else begin
      write_slot <= write_slot ^ push;
      read_slot  <= read_slot ^ pop;
      used       <= used_next;
      sym_ready  <= (used_next != 2'd2);
    end
  end

endmodule
