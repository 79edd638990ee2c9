// ------------------------------------------------------------------------------
// control.sv    configuration registers, counters and status queue
// ------------------------------------------------------------------------------

module control (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // Packets from the input
  input  logic        cfg_valid,
  output logic        cfg_ready,
  input  logic [19:0] cfg_data,

  // Status stream
  output logic        sts_valid,
  output logic [15:0] sts_data,
  input  logic        sts_ready,

  // Frame buffer
  output logic        hdr_mode,
  output logic [13:0] hdr_boost,
  output logic        trigger_pending,
  input  logic        trigger_take,
  input  logic        flagged_frame_held,
  input  logic        short_frame_event,
  input  logic        orphan_symbol_event,

  // Output sequencer
  input  logic        frame_out_event,
  input  logic        frame_missed_event,
  input  logic        flagged_take_event,

  // Converter port
  input  logic        underrun_event,
  output logic [9:0]  fb_delay,

  // Adaptation
  input  logic        capturing,
  input  logic        adapting,
  input  logic        block_done_event,
  input  logic [10:0] ovr_count,
  output logic [3:0]  step,

  // Gain table access
  output logic [5:0]  tbl_addr,
  output logic [11:0] tbl_wdata_i,
  output logic [11:0] tbl_wdata_q,
  output logic        tbl_write,
  input  logic [11:0] tbl_rdata_i,
  input  logic [11:0] tbl_rdata_q
);

  // ----------------------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------------------

  localparam logic [4:0] ADDR_HDR_MODE      = 5'h00;
  localparam logic [4:0] ADDR_HDR_BOOST     = 5'h01;
  localparam logic [4:0] ADDR_STEP          = 5'h02;
  localparam logic [4:0] ADDR_FB_DELAY      = 5'h03;
  localparam logic [4:0] ADDR_CAPTURE       = 5'h04;
  localparam logic [4:0] ADDR_TBL_ADDR      = 5'h05;
  localparam logic [4:0] ADDR_TBL_I         = 5'h06;
  localparam logic [4:0] ADDR_TBL_Q         = 5'h07;
  localparam logic [4:0] ADDR_OVR_COUNT     = 5'h18;

  localparam logic [13:0] BOOST_RESET       = 14'd1152;
  localparam logic [3:0]  STEP_RESET        = 4'd8;
  localparam logic [9:0]  FB_DELAY_RESET    = 10'd16;

  // Cycles that packets wait after a table address change or commit, so that
  // a read of TBL_I or TBL_Q sees the entry through a registered table read.
  localparam logic [1:0]  TABLE_SETTLE      = 2'd3;

  logic        packet_write;
  logic [4:0]  packet_addr;
  logic [13:0] packet_value;
  logic        accept;
  logic        write_strobe;
  logic        read_strobe;
  logic [15:0] read_value;

  logic [9:0]  capture_delay;
  logic [11:0] staged_i;
  logic [1:0]  table_settle;
  logic        mark_in_flight;
  logic [2:0]  capture_status;
  logic        capture_write;
  logic        table_commit;

  logic [15:0] event_count [8];
  logic [7:0]  count_event;

  logic        spare_valid;
  logic [15:0] spare_data;

  // ----------------------------------------------------------------------------
  // Packet decode
  // ----------------------------------------------------------------------------

  assign packet_write = cfg_data[19];
  assign packet_addr  = cfg_data[18:14];
  assign packet_value = cfg_data[13:0];

  // A read waits while both status slots are taken. sts_ready is left out on
  // purpose because it arrives late in the cycle.
  assign cfg_ready = (table_settle == 2'd0) & (packet_write | ~spare_valid);

  assign accept       = cfg_valid & cfg_ready;
  assign write_strobe = accept & packet_write;
  assign read_strobe  = accept & ~packet_write;

  // ----------------------------------------------------------------------------
  // Configuration registers
  // ----------------------------------------------------------------------------

  logic boost_write;
  logic step_write;
  logic delay_write;
  logic address_write;
  logic staged_write;
  logic boost_clk;
  logic step_clk;
  logic delay_clk;
  logic address_clk;
  logic staged_clk;

  assign boost_write   = write_strobe & (packet_addr == ADDR_HDR_BOOST);
  assign step_write    = write_strobe & (packet_addr == ADDR_STEP);
  assign delay_write   = write_strobe & (packet_addr == ADDR_FB_DELAY);
  assign address_write = write_strobe & (packet_addr == ADDR_TBL_ADDR);
  assign staged_write  = write_strobe & (packet_addr == ADDR_TBL_I);

  // HDR_MODE stays on the free clock, because a gate costs more than its one
  // multiplexer.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hdr_mode <= 1'b0;
    end else if (write_strobe & (packet_addr == ADDR_HDR_MODE)) begin
      hdr_mode <= packet_value[0];
    end
  end

  // Every gate in this unit stays open during reset. A simulation whose
  // synchronized reset starts low never sees it fall, and the registers then
  // take their reset values from a clock edge.
  clock_gate u_boost_gate (
    .clk         (core_clk),
    .enable      (boost_write | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (boost_clk)
  );

  clock_gate u_step_gate (
    .clk         (core_clk),
    .enable      (step_write | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  clock_gate u_delay_gate (
    .clk         (core_clk),
    .enable      (delay_write | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  clock_gate u_address_gate (
    .clk         (core_clk),
    .enable      (address_write | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  clock_gate u_staged_gate (
    .clk         (core_clk),
    .enable      (staged_write | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (staged_clk)
  );

  always_ff @(posedge boost_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hdr_boost <= BOOST_RESET;
    end else begin
      hdr_boost <= packet_value;
    end
  end

  always_ff @(posedge step_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      step <= STEP_RESET;
    end else begin
      step <= packet_value[3:0];
    end
  end

  always_ff @(posedge delay_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      capture_delay <= FB_DELAY_RESET;
    end else begin
      capture_delay <= packet_value[9:0];
    end
  end

  always_ff @(posedge address_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tbl_addr <= 6'd0;
    end else begin
      tbl_addr <= packet_value[5:0];
    end
  end

  always_ff @(posedge staged_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      staged_i <= 12'd0;
    end else begin
      staged_i <= packet_value[11:0];
    end
  end

  // The converter samples fb_delay in its own clock domain when a capture
  // starts. The copy only follows the register while no capture is in flight,
  // so the value is static whenever the converter can sample it.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fb_delay <= FB_DELAY_RESET;
    end else if (capture_status == 3'd0) begin
      fb_delay <= capture_delay;
    end
  end

  // ----------------------------------------------------------------------------
  // Capture trigger
  // ----------------------------------------------------------------------------

  // Bit 0 also covers the flagged frame from its take by the sequencer until
  // the marked word enters the DAC FIFO, where capturing takes over in the
  // same cycle.
  assign capture_status = {adapting, capturing, trigger_pending | flagged_frame_held | (mark_in_flight & ~capturing)};
  assign capture_write  = write_strobe & (packet_addr == ADDR_CAPTURE);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      trigger_pending <= 1'b0;
      mark_in_flight  <= 1'b0;
    end else begin
      if (capture_write & (capture_status == 3'd0)) begin
        trigger_pending <= 1'b1;
      end else if (trigger_take) begin
        trigger_pending <= 1'b0;
      end

      if (flagged_take_event) begin
        mark_in_flight <= 1'b1;
      end else if (capturing) begin
        mark_in_flight <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Gain table access
  // ----------------------------------------------------------------------------

  assign table_commit = write_strobe & (packet_addr == ADDR_TBL_Q);
  assign tbl_wdata_i  = staged_i;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tbl_write    <= 1'b0;
      table_settle <= 2'd0;
    end else begin
      // The table refuses a write while the loop runs, and the ignored count
      // looks at the same cycle, so a commit next to a block start is never lost.
      tbl_write <= table_commit;

      if (table_commit | address_write) begin
        table_settle <= TABLE_SETTLE;
      end else if (table_settle != 2'd0) begin
        table_settle <= table_settle - 2'd1;
      end
    end
  end

  logic commit_clk;

  clock_gate u_commit_gate (
    .clk         (core_clk),
    .enable      (table_commit | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tbl_wdata_q <= 12'd0;
    end else begin
      tbl_wdata_q <= packet_value[11:0];
    end
  end

  // ----------------------------------------------------------------------------
  // Event counters
  // ----------------------------------------------------------------------------

  // Index k counts at address 0x10 + k
  assign count_event = {
    block_done_event,
    tbl_write & adapting,
    capture_write & (capture_status != 3'd0),
    underrun_event,
    orphan_symbol_event,
    short_frame_event,
    frame_missed_event,
    frame_out_event
  };

  // TABLE_WRITES_IGNORED stays on the free clock, so that the clip-guard
  // revision changes only the logic in front of its registers.
  for (genvar k = 0; k < 8; k++) begin : g_count
    logic [15:0] count;

    if (k == 6) begin : g_free
      always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          count <= 16'd0;
        end else if (count_event[k]) begin
          count <= count + 16'd1;
        end
      end
    end else begin : g_gated
      logic count_clk;

      clock_gate u_count_gate (
        .clk         (core_clk),
        .enable      (count_event[k] | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
      );

      always_ff @(posedge count_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          count <= 16'd0;
        end else begin
          count <= count + 16'd1;
        end
      end
    end

    assign event_count[k] = count;
  end

  // ----------------------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------------------

  always_comb begin
    read_value = 16'd0;
    case (packet_addr)
      ADDR_HDR_MODE:  read_value = {15'd0, hdr_mode};
      ADDR_HDR_BOOST: read_value = {2'd0, hdr_boost};
      ADDR_STEP:      read_value = {12'd0, step};
      ADDR_FB_DELAY:  read_value = {6'd0, capture_delay};
      ADDR_CAPTURE:   read_value = {13'd0, capture_status};
      ADDR_TBL_ADDR:  read_value = {10'd0, tbl_addr};
      ADDR_TBL_I:     read_value = {{4{tbl_rdata_i[11]}}, tbl_rdata_i};
      ADDR_TBL_Q:     read_value = {{4{tbl_rdata_q[11]}}, tbl_rdata_q};
      5'h10, 5'h11, 5'h12, 5'h13,
      5'h14, 5'h15, 5'h16, 5'h17:
                      read_value = event_count[packet_addr[2:0]];
      ADDR_OVR_COUNT: read_value = {5'd0, ovr_count};
      default:        read_value = 16'd0;
    endcase
  end

  // ----------------------------------------------------------------------------
  // Status queue
  // ----------------------------------------------------------------------------

  // Two slots, the head driving the port. The spare slot is only taken while
  // the head is. A word leaves exactly at the edge where sts_valid and
  // sts_ready are both high. sts_ready reaches the valid flags and the gate
  // enables, and no data input.
  logic head_load;
  logic spare_load;
  logic head_clk;
  logic spare_clk;

  assign head_load  = ~sts_valid | sts_ready;
  assign spare_load = sts_valid & ~sts_ready & read_strobe;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sts_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (sts_valid & sts_ready) begin
      sts_valid   <= spare_valid | read_strobe;
      spare_valid <= 1'b0;
    end else begin
      sts_valid <= sts_valid | read_strobe;
      if (spare_load) begin
        spare_valid <= 1'b1;
      end
    end
  end

  clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      (head_load | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_spare_gate (
    .clk         (core_clk),
    .enable      (spare_load | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge head_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sts_data <= 16'd0;
    end else begin
      sts_data <= spare_valid ? spare_data : read_value;
    end
  end

  always_ff @(posedge spare_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      spare_data <= 16'd0;
    end else begin
      spare_data <= read_value;
    end
  end

endmodule
