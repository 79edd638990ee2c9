// ------------------------------------------------------------------------------
// turtledove_exc.sv    DTMB frame generator and adaptive predistorter
// ------------------------------------------------------------------------------

module turtledove_exc #(
  parameter int SRRC_TAPS = 49
) (
  // Core clock and reset
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Symbol stream from the mapper
  input  logic        sym_valid,
  input  logic [19:0] sym_data,
  input  logic        sym_sof,
  input  logic        sym_type,
  output logic        sym_ready,

  // Status stream
  output logic        sts_valid,
  output logic [15:0] sts_data,
  input  logic        sts_ready,

  // Converter clock and reset
  input  logic        conv_clk,
  input  logic        conv_rst_n,

  // DAC
  output logic [13:0] dac_i,
  output logic [13:0] dac_q,

  // Feedback ADC
  input  logic [11:0] fb_i,
  input  logic [11:0] fb_q,
  input  logic        fb_ovr,

  // Scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ----------------------------------------------------------------------------
  // Interconnect
  // ----------------------------------------------------------------------------

  logic        core_rst_sync_n;

  // Input split
  logic        fill_valid;
  logic        fill_ready;
  logic        fill_sof;
  logic [19:0] fill_data;
  logic        cfg_valid;
  logic        cfg_ready;
  logic [19:0] cfg_data;

  // Frame buffer and control
  logic        hdr_mode;
  logic [13:0] hdr_boost;
  logic        trigger_pending;
  logic        trigger_take;
  logic        flagged_frame_held;
  logic        short_frame_event;
  logic        orphan_symbol_event;

  // Drain side
  logic        frame_ready;
  logic        frame_mode;
  logic [13:0] frame_boost;
  logic        frame_capture;
  logic        frame_take;
  logic        body_valid;
  logic        body_ready;
  logic [15:0] body_i;
  logic [15:0] body_q;
  logic        frame_out_event;
  logic        frame_missed_event;
  logic        flagged_take_event;

  // Symbol stream
  logic        symbol_valid;
  logic        symbol_ready;
  logic [15:0] symbol_i;
  logic [15:0] symbol_q;
  logic        symbol_frame_start;
  logic        symbol_mark;

  // Root-raised-cosine output
  logic        srrc_valid;
  logic        srrc_ready;
  logic [15:0] srrc_i;
  logic [15:0] srrc_q;
  logic        srrc_frame_start;
  logic        srrc_mark;

  // Half-band output
  logic        hb_valid;
  logic        hb_ready;
  logic [13:0] hb_i;
  logic [13:0] hb_q;
  logic        hb_frame_start;
  logic        hb_mark;

  // Predistorter output
  logic        dac_valid;
  logic        dac_ready;
  logic [13:0] dac_word_i;
  logic [13:0] dac_word_q;
  logic        dac_frame_start;
  logic        dac_mark;

  // Gain table access
  logic [5:0]  tbl_addr;
  logic [11:0] tbl_wdata_i;
  logic [11:0] tbl_wdata_q;
  logic        tbl_write;
  logic [11:0] tbl_rdata_i;
  logic [11:0] tbl_rdata_q;
  logic        loop_active;
  logic        loop_read;
  logic [4:0]  loop_index0;
  logic [4:0]  loop_index1;
  logic [23:0] loop_entry0;
  logic [23:0] loop_entry1;
  logic        loop_write;
  logic [23:0] loop_wdata0;
  logic [23:0] loop_wdata1;

  // Capture and adaptation
  logic        fbk_valid;
  logic [11:0] fbk_i;
  logic [11:0] fbk_q;
  logic        fbk_ovr;
  logic        fbk_first;
  logic        capture_abort;
  logic        underrun_event;
  logic [9:0]  fb_delay;
  logic [3:0]  step;
  logic        capturing;
  logic        adapting;
  logic        block_done_event;
  logic [10:0] ovr_count;

  // ----------------------------------------------------------------------------
  // Reset and scan
  // ----------------------------------------------------------------------------

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_sync_n)
  );

  // Scan chains are stitched into the netlist after synthesis
  assign scan_out = 8'd0;

  // ----------------------------------------------------------------------------
  // Input and control
  // ----------------------------------------------------------------------------

  stream_in u_stream_in (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .sym_valid  (sym_valid),
    .sym_data   (sym_data),
    .sym_sof    (sym_sof),
    .sym_type   (sym_type),
    .sym_ready  (sym_ready),
    .fill_valid (fill_valid),
    .fill_ready (fill_ready),
    .fill_sof   (fill_sof),
    .fill_data  (fill_data),
    .cfg_valid  (cfg_valid),
    .cfg_ready  (cfg_ready),
    .cfg_data   (cfg_data)
  );

  control u_control (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_sync_n),
    .scan_en             (scan_en),
    .cfg_valid           (cfg_valid),
    .cfg_ready           (cfg_ready),
    .cfg_data            (cfg_data),
    .sts_valid           (sts_valid),
    .sts_data            (sts_data),
    .sts_ready           (sts_ready),
    .hdr_mode            (hdr_mode),
    .hdr_boost           (hdr_boost),
    .trigger_pending     (trigger_pending),
    .trigger_take        (trigger_take),
    .flagged_frame_held  (flagged_frame_held),
    .short_frame_event   (short_frame_event),
    .orphan_symbol_event (orphan_symbol_event),
    .frame_out_event     (frame_out_event),
    .frame_missed_event  (frame_missed_event),
    .flagged_take_event  (flagged_take_event),
    .underrun_event      (underrun_event),
    .fb_delay            (fb_delay),
    .capturing           (capturing),
    .adapting            (adapting),
    .block_done_event    (block_done_event),
    .ovr_count           (ovr_count),
    .step                (step),
    .tbl_addr            (tbl_addr),
    .tbl_wdata_i         (tbl_wdata_i),
    .tbl_wdata_q         (tbl_wdata_q),
    .tbl_write           (tbl_write),
    .tbl_rdata_i         (tbl_rdata_i),
    .tbl_rdata_q         (tbl_rdata_q)
  );

  // ----------------------------------------------------------------------------
  // Frame buffers and header
  // ----------------------------------------------------------------------------

  frame_buffer u_frame_buffer (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_sync_n),
    .scan_en             (scan_en),
    .fill_valid          (fill_valid),
    .fill_ready          (fill_ready),
    .fill_sof            (fill_sof),
    .fill_data           (fill_data),
    .hdr_mode            (hdr_mode),
    .hdr_boost           (hdr_boost),
    .trigger_pending     (trigger_pending),
    .trigger_take        (trigger_take),
    .flagged_frame_held  (flagged_frame_held),
    .short_frame_event   (short_frame_event),
    .orphan_symbol_event (orphan_symbol_event),
    .frame_ready         (frame_ready),
    .frame_mode          (frame_mode),
    .frame_boost         (frame_boost),
    .frame_capture       (frame_capture),
    .frame_take          (frame_take),
    .body_valid          (body_valid),
    .body_ready          (body_ready),
    .body_i              (body_i),
    .body_q              (body_q)
  );

  pn_header u_pn_header (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_sync_n),
    .hdr_mode           (hdr_mode),
    .hdr_boost          (hdr_boost),
    .frame_ready        (frame_ready),
    .frame_mode         (frame_mode),
    .frame_boost        (frame_boost),
    .frame_capture      (frame_capture),
    .frame_take         (frame_take),
    .body_valid         (body_valid),
    .body_ready         (body_ready),
    .body_i             (body_i),
    .body_q             (body_q),
    .frame_out_event    (frame_out_event),
    .frame_missed_event (frame_missed_event),
    .flagged_take_event (flagged_take_event),
    .sym_valid          (symbol_valid),
    .sym_ready          (symbol_ready),
    .sym_i              (symbol_i),
    .sym_q              (symbol_q),
    .sym_frame_start    (symbol_frame_start),
    .sym_mark           (symbol_mark)
  );

  // ----------------------------------------------------------------------------
  // Pulse shaping
  // ----------------------------------------------------------------------------

  srrc_filter #(
    .TAPS (SRRC_TAPS)
  ) u_srrc_filter (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .scan_en          (scan_en),
    .sym_valid        (symbol_valid),
    .sym_ready        (symbol_ready),
    .sym_i            (symbol_i),
    .sym_q            (symbol_q),
    .sym_frame_start  (symbol_frame_start),
    .sym_mark         (symbol_mark),
    .srrc_valid       (srrc_valid),
    .srrc_ready       (srrc_ready),
    .srrc_i           (srrc_i),
    .srrc_q           (srrc_q),
    .srrc_frame_start (srrc_frame_start),
    .srrc_mark        (srrc_mark)
  );

  halfband_filter u_halfband_filter (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .scan_en          (scan_en),
    .srrc_valid       (srrc_valid),
    .srrc_ready       (srrc_ready),
    .srrc_i           (srrc_i),
    .srrc_q           (srrc_q),
    .srrc_frame_start (srrc_frame_start),
    .srrc_mark        (srrc_mark),
    .hb_valid         (hb_valid),
    .hb_ready         (hb_ready),
    .hb_i             (hb_i),
    .hb_q             (hb_q),
    .hb_frame_start   (hb_frame_start),
    .hb_mark          (hb_mark)
  );

  // ----------------------------------------------------------------------------
  // Predistortion and adaptation
  // ----------------------------------------------------------------------------

  predistorter u_predistorter (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .scan_en         (scan_en),
    .hb_valid        (hb_valid),
    .hb_ready        (hb_ready),
    .hb_i            (hb_i),
    .hb_q            (hb_q),
    .hb_frame_start  (hb_frame_start),
    .hb_mark         (hb_mark),
    .dac_valid       (dac_valid),
    .dac_ready       (dac_ready),
    .dac_word_i      (dac_word_i),
    .dac_word_q      (dac_word_q),
    .dac_frame_start (dac_frame_start),
    .dac_mark        (dac_mark),
    .tbl_addr        (tbl_addr),
    .tbl_wdata_i     (tbl_wdata_i),
    .tbl_wdata_q     (tbl_wdata_q),
    .tbl_write       (tbl_write),
    .tbl_rdata_i     (tbl_rdata_i),
    .tbl_rdata_q     (tbl_rdata_q),
    .loop_active     (loop_active),
    .loop_read       (loop_read),
    .loop_index0     (loop_index0),
    .loop_index1     (loop_index1),
    .loop_entry0     (loop_entry0),
    .loop_entry1     (loop_entry1),
    .loop_write      (loop_write),
    .loop_wdata0     (loop_wdata0),
    .loop_wdata1     (loop_wdata1)
  );

  adapt_engine u_adapt_engine (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .scan_en          (scan_en),
    .dac_valid        (dac_valid),
    .dac_ready        (dac_ready),
    .dac_word_i       (dac_word_i),
    .dac_word_q       (dac_word_q),
    .dac_mark         (dac_mark),
    .fbk_valid        (fbk_valid),
    .fbk_i            (fbk_i),
    .fbk_q            (fbk_q),
    .fbk_ovr          (fbk_ovr),
    .fbk_first        (fbk_first),
    .capture_abort    (capture_abort),
    .step             (step),
    .capturing        (capturing),
    .adapting         (adapting),
    .block_done_event (block_done_event),
    .ovr_count        (ovr_count),
    .loop_active      (loop_active),
    .loop_read        (loop_read),
    .loop_index0      (loop_index0),
    .loop_index1      (loop_index1),
    .loop_entry0      (loop_entry0),
    .loop_entry1      (loop_entry1),
    .loop_write       (loop_write),
    .loop_wdata0      (loop_wdata0),
    .loop_wdata1      (loop_wdata1)
  );

  // ----------------------------------------------------------------------------
  // Converter port
  // ----------------------------------------------------------------------------

  converter_port u_converter_port (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .conv_clk        (conv_clk),
    .conv_rst_n      (conv_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .dac_valid       (dac_valid),
    .dac_ready       (dac_ready),
    .dac_word_i      (dac_word_i),
    .dac_word_q      (dac_word_q),
    .dac_frame_start (dac_frame_start),
    .dac_mark        (dac_mark),
    .fbk_valid       (fbk_valid),
    .fbk_i           (fbk_i),
    .fbk_q           (fbk_q),
    .fbk_ovr         (fbk_ovr),
    .fbk_first       (fbk_first),
    .capture_abort   (capture_abort),
    .underrun_event  (underrun_event),
    .fb_delay        (fb_delay),
    .dac_i           (dac_i),
    .dac_q           (dac_q),
    .fb_i            (fb_i),
    .fb_q            (fb_q),
    .fb_ovr          (fb_ovr)
  );

endmodule
