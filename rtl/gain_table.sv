// ------------------------------------------------------------------------------
// gain_table.sv    predistortion gain tables G0 and G1
// ------------------------------------------------------------------------------

module gain_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Forward path reads
  input  logic [4:0]  forward_index0,
  input  logic [4:0]  forward_index1,
  output logic [23:0] forward_entry0,
  output logic [23:0] forward_entry1,

  // Adaptation loop
  input  logic        loop_active,
  input  logic        loop_read,
  input  logic [4:0]  loop_index0,
  input  logic [4:0]  loop_index1,
  output logic [23:0] loop_entry0,
  output logic [23:0] loop_entry1,
  input  logic        loop_write,
  input  logic [23:0] loop_wdata0,
  input  logic [23:0] loop_wdata1,

  // Configuration access
  input  logic [5:0]  config_addr,
  input  logic        config_write,
  input  logic [23:0] config_wdata,
  output logic [23:0] config_rdata
);

  localparam logic [23:0] UNITY = {12'd1024, 12'd0};
  localparam logic [23:0] ZERO  = 24'd0;

  logic [23:0] table0 [32];
  logic [23:0] table1 [32];
  logic        config_enable;
  logic [23:0] wdata0;
  logic [23:0] wdata1;
  logic [4:0]  read_index0;
  logic [4:0]  read_index1;
  logic [23:0] read_entry0;
  logic [23:0] read_entry1;

  // ----------------------------------------------------------------------------
  // Write select
  // ----------------------------------------------------------------------------

  // The select is a register that is static while the loop runs, so the loop
  // data sees a single mux level before it fans out to the entries.
  assign config_enable = config_write && !loop_active;
  assign wdata0        = loop_active ? loop_wdata0 : config_wdata;
  assign wdata1        = loop_active ? loop_wdata1 : config_wdata;

  // ----------------------------------------------------------------------------
  // Entries, one clock gate each
  // ----------------------------------------------------------------------------

  for (genvar entry = 0; entry < 32; entry++) begin : g_entry
    logic        enable0;
    logic        enable1;
    logic        clk0;
    logic        clk1;
    logic [23:0] value0;
    logic [23:0] value1;

    // The gates stay open during reset so that every entry sees a clock edge while
    // its reset is asserted, also when the synchronized reset never toggles.
    assign enable0 = !rst_n || (loop_write && loop_index0 == entry) || (config_enable && config_addr == 6'(entry));
    assign enable1 = !rst_n || (loop_write && loop_index1 == entry) || (config_enable && config_addr == 6'(entry + 32));

    clock_gate u_gate0 (
      .clk         (clk),
      .enable      (enable0),
      .test_enable (scan_en),
      .gated_clk   (clk0)
    );

    clock_gate u_gate1 (
      .clk         (clk),
      .enable      (enable1),
      .test_enable (scan_en),
      .gated_clk   (clk1)
    );

    always_ff @(posedge clk0 or negedge rst_n) begin
      if (!rst_n) begin
        value0 <= UNITY;
      end else begin
        value0 <= wdata0;
      end
    end

    always_ff @(posedge clk1 or negedge rst_n) begin
      if (!rst_n) begin
        value1 <= ZERO;
      end else begin
        value1 <= wdata1;
      end
    end

    assign table0[entry] = value0;
    assign table1[entry] = value1;
  end

  // ----------------------------------------------------------------------------
  // Reads
  // ----------------------------------------------------------------------------

  assign forward_entry0 = table0[forward_index0];
  assign forward_entry1 = table1[forward_index1];

  // The loop port serves configuration reads in every cycle that the loop
  // does not read, so the entries carry two read trees and not three.
  assign read_index0 = loop_read ? loop_index0 : config_addr[4:0];
  assign read_index1 = loop_read ? loop_index1 : config_addr[4:0];
  assign read_entry0 = table0[read_index0];
  assign read_entry1 = table1[read_index1];
  assign loop_entry0 = read_entry0;
  assign loop_entry1 = read_entry1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_rdata <= ZERO;
    end else if (!loop_read) begin
      config_rdata <= config_addr[5] ? read_entry1 : read_entry0;
    end
  end

endmodule
