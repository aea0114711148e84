module window_miter #(
  parameter int RADIUS = 3,
  localparam int FW = $clog2(RADIUS + 1),
  localparam int NR = 2*RADIUS + 1,
  localparam int NC = 2*RADIUS + 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic step,
  input  logic beat_step,
  input  logic [19:0] live_pair,
  input  logic [2*RADIUS*20-1:0] line_pairs,
  input  logic [29:0] sobel_ahead,
  input  logic pair_complete,
  input  logic pair_sof,
  input  logic pair_eol,
  input  logic pair_load,
  input  logic [FW-1:0] pair_row_up,
  input  logic [FW-1:0] pair_row_down,
  input  logic [FW-1:0] pair_left_even,
  input  logic [FW-1:0] pair_right_even,
  input  logic [FW-1:0] pair_left_odd,
  input  logic [FW-1:0] pair_right_odd,
  input  logic [FW-1:0] sobel_row_up,
  input  logic [FW-1:0] sobel_row_down,
  input  logic [FW-1:0] sobel_left_even,
  input  logic [FW-1:0] sobel_right_even,
  input  logic [FW-1:0] sobel_left_odd,
  input  logic [FW-1:0] sobel_right_odd,
  output logic agree_ports,
  output logic agree_beats
);

  logic [59:0] live_word_original;
  logic in_valid_original;
  logic in_sof_original;
  logic in_eol_original;
  logic in_load_original;
  logic [NR*NC*10-1:0] in_window_original;
  logic [FW-1:0] in_row_up_original;
  logic [FW-1:0] in_row_down_original;
  logic [FW-1:0] in_left_even_original;
  logic [FW-1:0] in_right_even_original;
  logic [FW-1:0] in_left_odd_original;
  logic [FW-1:0] in_right_odd_original;
  logic [3:0] in_sector_even_original;
  logic [3:0] in_sector_odd_original;
  logic [12:0] in_edge_even_original;
  logic [12:0] in_edge_odd_original;
  logic [9:0] in_min_even_original;
  logic [9:0] in_max_even_original;
  logic [9:0] in_min_odd_original;
  logic [9:0] in_max_odd_original;
  logic [59:0] live_word_mutant;
  logic in_valid_mutant;
  logic in_sof_mutant;
  logic in_eol_mutant;
  logic in_load_mutant;
  logic [NR*NC*10-1:0] in_window_mutant;
  logic [FW-1:0] in_row_up_mutant;
  logic [FW-1:0] in_row_down_mutant;
  logic [FW-1:0] in_left_even_mutant;
  logic [FW-1:0] in_right_even_mutant;
  logic [FW-1:0] in_left_odd_mutant;
  logic [FW-1:0] in_right_odd_mutant;
  logic [3:0] in_sector_even_mutant;
  logic [3:0] in_sector_odd_mutant;
  logic [12:0] in_edge_even_mutant;
  logic [12:0] in_edge_odd_mutant;
  logic [9:0] in_min_even_mutant;
  logic [9:0] in_max_even_mutant;
  logic [9:0] in_min_odd_mutant;
  logic [9:0] in_max_odd_mutant;

  window #(.RADIUS(RADIUS)) u_original (
    .clk(clk),
    .rst_n(rst_n),
    .step(step),
    .beat_step(beat_step),
    .live_pair(live_pair),
    .line_pairs(line_pairs),
    .sobel_ahead(sobel_ahead),
    .pair_complete(pair_complete),
    .pair_sof(pair_sof),
    .pair_eol(pair_eol),
    .pair_load(pair_load),
    .pair_row_up(pair_row_up),
    .pair_row_down(pair_row_down),
    .pair_left_even(pair_left_even),
    .pair_right_even(pair_right_even),
    .pair_left_odd(pair_left_odd),
    .pair_right_odd(pair_right_odd),
    .sobel_row_up(sobel_row_up),
    .sobel_row_down(sobel_row_down),
    .sobel_left_even(sobel_left_even),
    .sobel_right_even(sobel_right_even),
    .sobel_left_odd(sobel_left_odd),
    .sobel_right_odd(sobel_right_odd),
    .live_word(live_word_original),
    .in_valid(in_valid_original),
    .in_sof(in_sof_original),
    .in_eol(in_eol_original),
    .in_load(in_load_original),
    .in_window(in_window_original),
    .in_row_up(in_row_up_original),
    .in_row_down(in_row_down_original),
    .in_left_even(in_left_even_original),
    .in_right_even(in_right_even_original),
    .in_left_odd(in_left_odd_original),
    .in_right_odd(in_right_odd_original),
    .in_sector_even(in_sector_even_original),
    .in_sector_odd(in_sector_odd_original),
    .in_edge_even(in_edge_even_original),
    .in_edge_odd(in_edge_odd_original),
    .in_min_even(in_min_even_original),
    .in_max_even(in_max_even_original),
    .in_min_odd(in_min_odd_original),
    .in_max_odd(in_max_odd_original)
  );

  window_mutant #(.RADIUS(RADIUS)) u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .step(step),
    .beat_step(beat_step),
    .live_pair(live_pair),
    .line_pairs(line_pairs),
    .sobel_ahead(sobel_ahead),
    .pair_complete(pair_complete),
    .pair_sof(pair_sof),
    .pair_eol(pair_eol),
    .pair_load(pair_load),
    .pair_row_up(pair_row_up),
    .pair_row_down(pair_row_down),
    .pair_left_even(pair_left_even),
    .pair_right_even(pair_right_even),
    .pair_left_odd(pair_left_odd),
    .pair_right_odd(pair_right_odd),
    .sobel_row_up(sobel_row_up),
    .sobel_row_down(sobel_row_down),
    .sobel_left_even(sobel_left_even),
    .sobel_right_even(sobel_right_even),
    .sobel_left_odd(sobel_left_odd),
    .sobel_right_odd(sobel_right_odd),
    .live_word(live_word_mutant),
    .in_valid(in_valid_mutant),
    .in_sof(in_sof_mutant),
    .in_eol(in_eol_mutant),
    .in_load(in_load_mutant),
    .in_window(in_window_mutant),
    .in_row_up(in_row_up_mutant),
    .in_row_down(in_row_down_mutant),
    .in_left_even(in_left_even_mutant),
    .in_right_even(in_right_even_mutant),
    .in_left_odd(in_left_odd_mutant),
    .in_right_odd(in_right_odd_mutant),
    .in_sector_even(in_sector_even_mutant),
    .in_sector_odd(in_sector_odd_mutant),
    .in_edge_even(in_edge_even_mutant),
    .in_edge_odd(in_edge_odd_mutant),
    .in_min_even(in_min_even_mutant),
    .in_max_even(in_max_even_mutant),
    .in_min_odd(in_min_odd_mutant),
    .in_max_odd(in_max_odd_mutant)
  );

  // every output in every cycle
  assign agree_ports =
    live_word_original == live_word_mutant &&
    in_valid_original == in_valid_mutant &&
    in_sof_original == in_sof_mutant &&
    in_eol_original == in_eol_mutant &&
    in_load_original == in_load_mutant &&
    in_window_original == in_window_mutant &&
    in_row_up_original == in_row_up_mutant &&
    in_row_down_original == in_row_down_mutant &&
    in_left_even_original == in_left_even_mutant &&
    in_right_even_original == in_right_even_mutant &&
    in_left_odd_original == in_left_odd_mutant &&
    in_right_odd_original == in_right_odd_mutant &&
    in_sector_even_original == in_sector_even_mutant &&
    in_sector_odd_original == in_sector_odd_mutant &&
    in_edge_even_original == in_edge_even_mutant &&
    in_edge_odd_original == in_edge_odd_mutant &&
    in_min_even_original == in_min_even_mutant &&
    in_max_even_original == in_max_even_mutant &&
    in_min_odd_original == in_min_odd_mutant &&
    in_max_odd_original == in_max_odd_mutant;

  // every output while in_valid is high, and in_valid itself
  assign agree_beats = (in_valid_original == in_valid_mutant) && (!in_valid_original || agree_ports);

endmodule
