// cut points: the clock gates and the SRAMs, which no write address reads
(* blackbox *)
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
endmodule

(* blackbox *)
module sram_512x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic        read,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);
endmodule

module linebuf_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [19:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        commit_pending,
  input  logic [10:0] staged_width,
  input  logic [10:0] staged_height,
  input  logic        credit_return,
  input  logic [59:0] live_word,
  input  logic        scan_en,
  output logic        agree
);

  logic       beat_step;
  logic [1:0] phase;
  logic [8:0] word;
  logic [8:0] read_address;

  stream_in #(.RADIUS(2)) u_stream_in (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .commit_pending (commit_pending),
    .commit_take    (),
    .staged_width   (staged_width),
    .staged_height  (staged_height),
    .event_pulse    (),
    .credit_return  (credit_return),
    .no_config      (),
    .step           (),
    .beat_step      (beat_step),
    .phase          (phase),
    .word           (word),
    .read_address   (read_address),
    .live_pair      (),
    .pair_complete  (),
    .pair_sof       (),
    .pair_eol       (),
    .pair_load      (),
    .pair_row_up    (),
    .pair_row_down  (),
    .pair_left_even (),
    .pair_right_even(),
    .pair_left_odd  (),
    .pair_right_odd (),
    .sobel_row_up    (),
    .sobel_row_down  (),
    .sobel_left_even (),
    .sobel_right_even(),
    .sobel_left_odd  (),
    .sobel_right_odd ()
  );

  linebuf #(.RADIUS(2)) u_original (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .beat_step    (beat_step),
    .phase        (phase),
    .word         (word),
    .read_address (read_address),
    .live_word    (live_word),
    .line_pairs   (),
    .sobel_ahead  ()
  );

  linebuf_mutant #(.RADIUS(2)) u_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .beat_step    (beat_step),
    .phase        (phase),
    .word         (word),
    .read_address (read_address),
    .live_word    (live_word),
    .line_pairs   (),
    .sobel_ahead  ()
  );

  // done_address_q is read only into write_address_q
  assign agree = u_original.write_address_q == u_mutant.write_address_q;

endmodule
