// ------------------------------------------------------------------------------
// port_activity.sv    port VCD and SRAM read-data activity of a test
// ------------------------------------------------------------------------------

module port_activity;

  // Inputs
  wire        core_clk   = turtledove_exc_tb.core_clk;
  wire        core_rst_n = turtledove_exc_tb.core_rst_n;
  wire        sym_valid  = turtledove_exc_tb.sym_valid;
  wire [19:0] sym_data   = turtledove_exc_tb.sym_data;
  wire        sym_sof    = turtledove_exc_tb.sym_sof;
  wire        sym_type   = turtledove_exc_tb.sym_type;
  wire        sts_ready  = turtledove_exc_tb.sts_ready;
  wire        conv_clk   = turtledove_exc_tb.conv_clk;
  wire        conv_rst_n = turtledove_exc_tb.conv_rst_n;
  wire [11:0] fb_i       = turtledove_exc_tb.fb_i;
  wire [11:0] fb_q       = turtledove_exc_tb.fb_q;
  wire        fb_ovr     = turtledove_exc_tb.fb_ovr;
  wire        scan_en    = turtledove_exc_tb.dut.scan_en;
  wire        scan_mode  = turtledove_exc_tb.dut.scan_mode;
  wire [7:0]  scan_in    = turtledove_exc_tb.dut.scan_in;

  // Outputs
  wire        sym_ready  = turtledove_exc_tb.sym_ready;
  wire        sts_valid  = turtledove_exc_tb.sts_valid;
  wire [15:0] sts_data   = turtledove_exc_tb.sts_data;
  wire [13:0] dac_i      = turtledove_exc_tb.dac_i;
  wire [13:0] dac_q      = turtledove_exc_tb.dac_q;
  wire [7:0]  scan_out   = turtledove_exc_tb.scan_out;

  string file_name;

  initial begin
    if (!$value$plusargs("port_vcd=%s", file_name)) $fatal(1, "port_activity: no +port_vcd=FILE");
    $dumpfile(file_name);
    $dumpvars(1, port_activity);
  end

  // Logged from a scope of its own, so that the VCD holds the ports alone
  frame_position frames ();

endmodule

// ------------------------------------------------------------------------------
// Frame position
// ------------------------------------------------------------------------------

// States of the header generator (0 wait, 1 start, 2 header, 3 body) with the
// time of each change
module frame_position;

  wire [1:0] state = turtledove_exc_tb.dut.u_pn_header.sequence_state;
  string     file_name;
  int        file;

  initial begin
    if ($value$plusargs("frame_states=%s", file_name)) begin
      file = $fopen(file_name, "w");
      $fwrite(file, "%.3f\t%0d\n", $realtime, state);
      forever begin
        @(state);
        $fwrite(file, "%.3f\t%0d\n", $realtime, state);
      end
    end
  end

  final if (file != 0) $fclose(file);

endmodule

// ------------------------------------------------------------------------------
// SRAM read data
// ------------------------------------------------------------------------------

// The layout tool has no function for an SRAM and moves its outputs at random,
// so each SRAM's read data is counted here and handed over as pin activity.
module macro_activity #(
  parameter int WIDTH = 64
) (
  input logic [WIDTH-1:0] dout
);

  longint    toggles [WIDTH];
  realtime   high_ns [WIDTH];
  realtime   since   [WIDTH];
  logic [WIDTH-1:0] last = 'x;
  string     file_name;
  int        file;

  always @(dout) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (last[i] === 1'b1) high_ns[i] += $realtime - since[i];
      if ((last[i] === 1'b0 && dout[i] === 1'b1) || (last[i] === 1'b1 && dout[i] === 1'b0)) toggles[i]++;
      since[i] = $realtime;
    end
    last = dout;
  end

  final begin
    if ($value$plusargs("macro_activity=%s", file_name)) begin
      file = $fopen(file_name, "a");
      for (int i = 0; i < WIDTH; i++) begin
        if (last[i] === 1'b1) high_ns[i] += $realtime - since[i];
        $fwrite(file, "%m\t%0d\t%0d\t%.3f\t%.3f\n", i, toggles[i], high_ns[i], $realtime);
      end
      $fclose(file);
    end
  end

endmodule

bind RM_IHPSG13_1P_1024x64_c2_bm_bist macro_activity #(.WIDTH(64)) read_data (.dout(A_DOUT));
bind RM_IHPSG13_1P_1024x32_c2_bm_bist macro_activity #(.WIDTH(32)) read_data (.dout(A_DOUT));
bind RM_IHPSG13_1P_2048x64_c2_bm_bist macro_activity #(.WIDTH(64)) read_data (.dout(A_DOUT));
