module window_check #(
  parameter BEATS_ONLY = 0
) (
  input         clk,
  input         rst_n,
  input         step,
  input         beat_step,
  input  [19:0] live_pair,
  input  [119:0] line_pairs,
  input  [29:0] sobel_ahead,
  input         pair_complete,
  input         pair_sof,
  input         pair_eol,
  input         pair_load,
  input  [23:0] borders
);
  wire agree_ports;
  wire agree_beats;
  reg started = 1'b0;

  window_miter u_miter (
    .clk(clk), .rst_n(rst_n), .step(step), .beat_step(beat_step), .live_pair(live_pair),
    .line_pairs(line_pairs), .sobel_ahead(sobel_ahead), .pair_complete(pair_complete),
    .pair_sof(pair_sof), .pair_eol(pair_eol), .pair_load(pair_load),
    .pair_row_up(borders[1:0]), .pair_row_down(borders[3:2]),
    .pair_left_even(borders[5:4]), .pair_right_even(borders[7:6]),
    .pair_left_odd(borders[9:8]), .pair_right_odd(borders[11:10]),
    .sobel_row_up(borders[13:12]), .sobel_row_down(borders[15:14]),
    .sobel_left_even(borders[17:16]), .sobel_right_even(borders[19:18]),
    .sobel_left_odd(borders[21:20]), .sobel_right_odd(borders[23:22]),
    .agree_ports(agree_ports), .agree_beats(agree_beats)
  );

  always @(posedge clk) started <= 1'b1;

  always @* begin
    if (!started) assume (!rst_n);
    assert (BEATS_ONLY ? agree_beats : agree_ports);
  end
endmodule
