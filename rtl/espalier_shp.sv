module espalier_shp #(
  parameter int RADIUS = 2,
  localparam int FW = $clog2(RADIUS + 1),
  localparam int NR = 2*RADIUS + 1,
  localparam int NC = 2*RADIUS + 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [19:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,

  output logic [19:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,

  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  logic                   rst_sync_n;
  logic                   presetn_sync;

  logic                   commit_req;
  logic                   commit_busy;
  logic                   commit_pending;
  logic                   commit_take;
  logic                   commit_done;
  logic [4:0]             event_pulse;
  logic [4:0]             event_req;
  logic [4:0]             event_ack;
  logic                   no_config;
  logic                   staged_bypass;
  logic                   bypass_synced;
  logic                   bypass_active;
  logic [10:0]            staged_width;
  logic [10:0]            staged_height;
  logic [9:0]             staged_margin;
  logic [11:0]            staged_edge_threshold;
  logic [12:0]            staged_contrast_threshold;
  logic [64*12-1:0]       staged_ratio;

  logic                   credit_return;
  logic                   step;
  logic                   beat_step;
  logic [1:0]             phase;
  logic [8:0]             word;
  logic [8:0]             read_address;
  logic [19:0]            live_pair;
  logic [59:0]            live_word;
  logic [2*RADIUS*20-1:0] line_pairs;
  logic                   pair_complete;
  logic                   pair_sof;
  logic                   pair_eol;
  logic                   pair_load;
  logic [FW-1:0]          pair_row_up;
  logic [FW-1:0]          pair_row_down;
  logic [FW-1:0]          pair_left_even;
  logic [FW-1:0]          pair_right_even;
  logic [FW-1:0]          pair_left_odd;
  logic [FW-1:0]          pair_right_odd;
  logic [FW-1:0]          sobel_row_up;
  logic [FW-1:0]          sobel_row_down;
  logic [FW-1:0]          sobel_left_even;
  logic [FW-1:0]          sobel_right_even;
  logic [FW-1:0]          sobel_left_odd;
  logic [FW-1:0]          sobel_right_odd;
  logic [29:0]            sobel_ahead;

  logic                   in_valid;
  logic                   in_sof;
  logic                   in_eol;
  logic                   in_load;
  logic [NR*NC*10-1:0]    in_window;
  logic [FW-1:0]          in_row_up;
  logic [FW-1:0]          in_row_down;
  logic [FW-1:0]          in_left_even;
  logic [FW-1:0]          in_right_even;
  logic [FW-1:0]          in_left_odd;
  logic [FW-1:0]          in_right_odd;
  logic [3:0]             in_sector_even;
  logic [3:0]             in_sector_odd;
  logic [12:0]            in_edge_even;
  logic [12:0]            in_edge_odd;
  logic [9:0]             in_min_even;
  logic [9:0]             in_max_even;
  logic [9:0]             in_min_odd;
  logic [9:0]             in_max_odd;

  assign scan_out = '0;

  // resets
  reset_sync u_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_sync_n)
  );

  reset_sync u_presetn_sync (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (presetn_sync)
  );

  // registers and crossings
  regfile #(
    .RADIUS(RADIUS)
  ) u_regfile (
    .pclk                      (pclk),
    .presetn                   (presetn_sync),
    .scan_en                   (scan_en),
    .paddr                     (paddr),
    .psel                      (psel),
    .penable                   (penable),
    .pwrite                    (pwrite),
    .pwdata                    (pwdata),
    .prdata                    (prdata),
    .pready                    (pready),
    .pslverr                   (pslverr),
    .commit_req                (commit_req),
    .commit_busy               (commit_busy),
    .event_req                 (event_req),
    .event_ack                 (event_ack),
    .no_config                 (no_config),
    .bypass_active             (bypass_active),
    .staged_width              (staged_width),
    .staged_height             (staged_height),
    .staged_margin             (staged_margin),
    .staged_edge_threshold     (staged_edge_threshold),
    .staged_contrast_threshold (staged_contrast_threshold),
    .staged_bypass             (staged_bypass),
    .staged_ratio              (staged_ratio)
  );

  cfg_bridge u_cfg_bridge (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .commit_req     (commit_req),
    .commit_busy    (commit_busy),
    .commit_pending (commit_pending),
    .commit_take    (commit_take),
    .commit_done    (commit_done),
    .staged_bypass  (staged_bypass),
    .bypass_synced  (bypass_synced),
    .event_pulse    (event_pulse),
    .event_req      (event_req),
    .event_ack      (event_ack)
  );

  // front end
  stream_in #(
    .RADIUS(RADIUS)
  ) u_stream_in (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tlast    (s_axis_tlast),
    .commit_pending  (commit_pending),
    .commit_take     (commit_take),
    .staged_width    (staged_width),
    .staged_height   (staged_height),
    .event_pulse     (event_pulse),
    .credit_return   (credit_return),
    .no_config       (no_config),
    .step            (step),
    .beat_step       (beat_step),
    .phase           (phase),
    .word            (word),
    .read_address    (read_address),
    .live_pair       (live_pair),
    .pair_complete   (pair_complete),
    .pair_sof        (pair_sof),
    .pair_eol        (pair_eol),
    .pair_load       (pair_load),
    .pair_row_up     (pair_row_up),
    .pair_row_down   (pair_row_down),
    .pair_left_even  (pair_left_even),
    .pair_right_even (pair_right_even),
    .pair_left_odd   (pair_left_odd),
    .pair_right_odd  (pair_right_odd),
    .sobel_row_up     (sobel_row_up),
    .sobel_row_down   (sobel_row_down),
    .sobel_left_even  (sobel_left_even),
    .sobel_right_even (sobel_right_even),
    .sobel_left_odd   (sobel_left_odd),
    .sobel_right_odd  (sobel_right_odd)
  );

  linebuf #(
    .RADIUS(RADIUS)
  ) u_linebuf (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .beat_step    (beat_step),
    .phase        (phase),
    .word         (word),
    .read_address (read_address),
    .live_word    (live_word),
    .line_pairs   (line_pairs),
    .sobel_ahead  (sobel_ahead)
  );

  window #(
    .RADIUS(RADIUS)
  ) u_window (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .step            (step),
    .beat_step       (beat_step),
    .live_pair       (live_pair),
    .line_pairs      (line_pairs),
    .sobel_ahead     (sobel_ahead),
    .pair_complete   (pair_complete),
    .pair_sof        (pair_sof),
    .pair_eol        (pair_eol),
    .pair_load       (pair_load),
    .pair_row_up     (pair_row_up),
    .pair_row_down   (pair_row_down),
    .pair_left_even  (pair_left_even),
    .pair_right_even (pair_right_even),
    .pair_left_odd   (pair_left_odd),
    .pair_right_odd  (pair_right_odd),
    .sobel_row_up     (sobel_row_up),
    .sobel_row_down   (sobel_row_down),
    .sobel_left_even  (sobel_left_even),
    .sobel_right_even (sobel_right_even),
    .sobel_left_odd   (sobel_left_odd),
    .sobel_right_odd  (sobel_right_odd),
    .live_word       (live_word),
    .in_valid        (in_valid),
    .in_sof          (in_sof),
    .in_eol          (in_eol),
    .in_load         (in_load),
    .in_window       (in_window),
    .in_row_up       (in_row_up),
    .in_row_down     (in_row_down),
    .in_left_even    (in_left_even),
    .in_right_even   (in_right_even),
    .in_left_odd     (in_left_odd),
    .in_right_odd    (in_right_odd),
    .in_sector_even  (in_sector_even),
    .in_sector_odd   (in_sector_odd),
    .in_edge_even    (in_edge_even),
    .in_edge_odd     (in_edge_odd),
    .in_min_even     (in_min_even),
    .in_max_even     (in_max_even),
    .in_min_odd      (in_min_odd),
    .in_max_odd      (in_max_odd)
  );

  // tracer to remap
  logic                        tracer_valid;
  logic                        tracer_sof;
  logic                        tracer_eol;
  logic                        tracer_load;
  logic                        tracer_load_next;
  logic [1:0]                  tracer_bypass;
  logic [1:0]                  tracer_left;
  logic [11:0]                 tracer_index;
  logic [19:0]                 tracer_pixel;
  logic [19:0]                 tracer_min;
  logic [19:0]                 tracer_max;
  logic [2*RADIUS*10-1:0]      tracer_profile;

  // remap to recon
  logic                        remap_valid;
  logic                        remap_sof;
  logic                        remap_eol;
  logic                        remap_load;
  logic [1:0]                  remap_bypass;
  logic [1:0]                  remap_left;
  logic [19:0]                 remap_pixel;
  logic [19:0]                 remap_min;
  logic [19:0]                 remap_max;
  logic [2*RADIUS*12-1:0]      remap_delta;

  // recon to stream_out
  logic                        out_valid;
  logic                        out_sof;
  logic                        out_eol;
  logic                        out_load;
  logic [19:0]                 out_data;

  tracer #(.RADIUS(RADIUS)) u_tracer (
    .clk                       (clk),
    .rst_n                     (rst_sync_n),
    .in_valid                  (in_valid),
    .in_sof                    (in_sof),
    .in_eol                    (in_eol),
    .in_load                   (in_load),
    .in_window                 (in_window),
    .in_row_up                 (in_row_up),
    .in_row_down               (in_row_down),
    .in_left_even              (in_left_even),
    .in_right_even             (in_right_even),
    .in_left_odd               (in_left_odd),
    .in_right_odd              (in_right_odd),
    .in_sector_even            (in_sector_even),
    .in_sector_odd             (in_sector_odd),
    .in_edge_even              (in_edge_even),
    .in_edge_odd               (in_edge_odd),
    .in_min_even               (in_min_even),
    .in_max_even               (in_max_even),
    .in_min_odd                (in_min_odd),
    .in_max_odd                (in_max_odd),
    .staged_edge_threshold     (staged_edge_threshold),
    .staged_contrast_threshold (staged_contrast_threshold),
    .bypass_synced             (bypass_synced),
    .bypass_active             (bypass_active),
    .out_valid                 (tracer_valid),
    .out_sof                   (tracer_sof),
    .out_eol                   (tracer_eol),
    .out_load                  (tracer_load),
    .out_load_next             (tracer_load_next),
    .out_bypass                (tracer_bypass),
    .out_left                  (tracer_left),
    .out_index                 (tracer_index),
    .out_pixel                 (tracer_pixel),
    .out_min                   (tracer_min),
    .out_max                   (tracer_max),
    .out_profile               (tracer_profile)
  );

  remap #(.RADIUS(RADIUS)) u_remap (
    .clk                       (clk),
    .rst_n                     (rst_sync_n),
    .scan_en                   (scan_en),
    .in_valid                  (tracer_valid),
    .in_sof                    (tracer_sof),
    .in_eol                    (tracer_eol),
    .in_load                   (tracer_load),
    .in_load_next              (tracer_load_next),
    .in_bypass                 (tracer_bypass),
    .in_left                   (tracer_left),
    .in_index                  (tracer_index),
    .in_pixel                  (tracer_pixel),
    .in_min                    (tracer_min),
    .in_max                    (tracer_max),
    .in_profile                (tracer_profile),
    .staged_ratio              (staged_ratio),
    .out_valid                 (remap_valid),
    .out_sof                   (remap_sof),
    .out_eol                   (remap_eol),
    .out_load                  (remap_load),
    .out_bypass                (remap_bypass),
    .out_left                  (remap_left),
    .out_pixel                 (remap_pixel),
    .out_min                   (remap_min),
    .out_max                   (remap_max),
    .out_delta                 (remap_delta)
  );

  recon #(.RADIUS(RADIUS)) u_recon (
    .clk                       (clk),
    .rst_n                     (rst_sync_n),
    .in_valid                  (remap_valid),
    .in_sof                    (remap_sof),
    .in_eol                    (remap_eol),
    .in_load                   (remap_load),
    .in_bypass                 (remap_bypass),
    .in_left                   (remap_left),
    .in_pixel                  (remap_pixel),
    .in_min                    (remap_min),
    .in_max                    (remap_max),
    .in_delta                  (remap_delta),
    .staged_margin             (staged_margin),
    .out_valid                 (out_valid),
    .out_sof                   (out_sof),
    .out_eol                   (out_eol),
    .out_load                  (out_load),
    .out_data                  (out_data)
  );

  assign commit_done = out_valid && out_load;

  // output
  stream_out u_stream_out (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .scan_en       (scan_en),
    .in_valid      (out_valid),
    .in_sof        (out_sof),
    .in_eol        (out_eol),
    .in_data       (out_data),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .credit_return (credit_return)
  );

endmodule
