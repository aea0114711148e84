module window #(
  parameter int RADIUS = 2,
  localparam int FW = $clog2(RADIUS + 1),
  localparam int NR = 2*RADIUS + 1,
  localparam int NC = 2*RADIUS + 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    step,
  input  logic                    beat_step,
  input  logic [19:0]             live_pair,
  input  logic [2*RADIUS*20-1:0]  line_pairs,
  input  logic [29:0]             sobel_ahead,
  input  logic                    pair_complete,
  input  logic                    pair_sof,
  input  logic                    pair_eol,
  input  logic                    pair_load,
  input  logic [FW-1:0]           pair_row_up,
  input  logic [FW-1:0]           pair_row_down,
  input  logic [FW-1:0]           pair_left_even,
  input  logic [FW-1:0]           pair_right_even,
  input  logic [FW-1:0]           pair_left_odd,
  input  logic [FW-1:0]           pair_right_odd,
  input  logic [FW-1:0]           sobel_row_up,
  input  logic [FW-1:0]           sobel_row_down,
  input  logic [FW-1:0]           sobel_left_even,
  input  logic [FW-1:0]           sobel_right_even,
  input  logic [FW-1:0]           sobel_left_odd,
  input  logic [FW-1:0]           sobel_right_odd,
  output logic [59:0]             live_word,
  output logic                    in_valid,
  output logic                    in_sof,
  output logic                    in_eol,
  output logic                    in_load,
  output logic [NR*NC*10-1:0]     in_window,
  output logic [FW-1:0]           in_row_up,
  output logic [FW-1:0]           in_row_down,
  output logic [FW-1:0]           in_left_even,
  output logic [FW-1:0]           in_right_even,
  output logic [FW-1:0]           in_left_odd,
  output logic [FW-1:0]           in_right_odd,
  output logic [3:0]              in_sector_even,
  output logic [3:0]              in_sector_odd,
  output logic [12:0]             in_edge_even,
  output logic [12:0]             in_edge_odd,
  output logic [9:0]              in_min_even,
  output logic [9:0]              in_max_even,
  output logic [9:0]              in_min_odd,
  output logic [9:0]              in_max_odd
);

  logic [NR-1:0][NC-1:0][9:0] window_q;
  logic [NR-1:0][9:0]         staging_q;
  logic [NR-1:0][19:0]        column_pair;
  logic [NR-1:0][9:0]         newest_odd;
  logic [3*4*10-1:0]          sobel_rows;

  logic                       valid_q;
  logic                       sof_q;
  logic                       eol_q;
  logic                       load_q;
  logic [FW-1:0]              row_up_q;
  logic [FW-1:0]              row_down_q;
  logic [FW-1:0]              left_even_q;
  logic [FW-1:0]              right_even_q;
  logic [FW-1:0]              left_odd_q;
  logic [FW-1:0]              right_odd_q;

  logic [3:0]                 sector_even;
  logic [3:0]                 sector_odd;
  logic [12:0]                edge_even;
  logic [12:0]                edge_odd;
  logic [9:0]                 min_even;
  logic [9:0]                 max_even;
  logic [9:0]                 min_odd;
  logic [9:0]                 max_odd;
  logic [3:0]                 sector_even_q;
  logic [3:0]                 sector_odd_q;
  logic [12:0]                edge_even_q;
  logic [12:0]                edge_odd_q;
  logic [9:0]                 min_even_q;
  logic [9:0]                 max_even_q;
  logic [9:0]                 min_odd_q;
  logic [9:0]                 max_odd_q;

  // new column pair per row
  always_comb begin
    for (int r = 0; r < NR - 1; r++) begin
      column_pair[r] = line_pairs[r*20 +: 20];
    end
    column_pair[NR-1] = live_pair;
  end

  // two columns per step
  // the window of pair x ends at column x + RADIUS + 1, which is even for an odd
  // radius, so there the odd column of the newest beat waits in a staging column
  // a line-end step without a beat leaves the newest pair in place, because it
  // can fall between the first two beats of the next line, whose columns must
  // stay adjacent in the window
  always_ff @(posedge clk) begin
    for (int r = 0; r < NR; r++) begin
      if (step) begin
        for (int c = 0; c < NC - 2; c++) begin
          window_q[r][c] <= window_q[r][c+2];
        end
      end
      if (RADIUS % 2 == 1) begin
        if (step) begin
          window_q[r][NC-2] <= staging_q[r];
        end
        if (beat_step) begin
          window_q[r][NC-1] <= column_pair[r][9:0];
          staging_q[r] <= column_pair[r][19:10];
        end
      end else if (beat_step) begin
        window_q[r][NC-2] <= column_pair[r][9:0];
        window_q[r][NC-1] <= column_pair[r][19:10];
      end
    end
  end

  always_comb begin
    for (int r = 0; r < NR; r++) begin
      newest_odd[r] = (RADIUS % 2 == 1) ? staging_q[r] : window_q[r][NC-1];
    end
  end

  // newest word of the live row, for the first line buffer
  always_comb begin
    for (int p = 0; p < 5; p++) begin
      live_word[p*10 +: 10] = window_q[NR-1][NC-6+p+RADIUS%2];
    end
    live_word[50 +: 10] = newest_odd[NR-1];
  end

  // sobel rows at the columns that the next step moves to R-1 .. R+2
  // for a radius of 2 the last of them arrives with that step, and its sram
  // rows come from the look-ahead register of the line buffers
  always_comb begin
    for (int dr = 0; dr < 3; dr++) begin
      for (int j = 0; j < 4; j++) begin
        if (RADIUS + 1 + j < NC) begin
          sobel_rows[(dr*4 + j)*10 +: 10] = window_q[RADIUS-1+dr][RADIUS+1+j];
        end else begin
          sobel_rows[(dr*4 + j)*10 +: 10] = sobel_ahead[dr*10 +: 10];
        end
      end
    end
  end

  sobel #(
    .RADIUS(RADIUS)
  ) u_sobel (
    .rows        (sobel_rows),
    .row_up      (sobel_row_up),
    .row_down    (sobel_row_down),
    .left_even   (sobel_left_even),
    .right_even  (sobel_right_even),
    .left_odd    (sobel_left_odd),
    .right_odd   (sobel_right_odd),
    .sector_even (sector_even),
    .sector_odd  (sector_odd),
    .edge_even   (edge_even),
    .edge_odd    (edge_odd),
    .min_even    (min_even),
    .max_even    (max_even),
    .min_odd     (min_odd),
    .max_odd     (max_odd)
  );

  // pair registers, loaded with the step that completes the window
  // sof and eol reach the output's tuser and tlast while it is idle, so they are reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      sof_q <= 1'b0;
      eol_q <= 1'b0;
    end else begin
      valid_q <= step && pair_complete;
      if (step) begin
        sof_q <= pair_sof;
        eol_q <= pair_eol;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      load_q <= pair_load;
      row_up_q <= pair_row_up;
      row_down_q <= pair_row_down;
      left_even_q <= pair_left_even;
      right_even_q <= pair_right_even;
      left_odd_q <= pair_left_odd;
      right_odd_q <= pair_right_odd;
      sector_even_q <= sector_even;
      sector_odd_q <= sector_odd;
      edge_even_q <= edge_even;
      edge_odd_q <= edge_odd;
      min_even_q <= min_even;
      max_even_q <= max_even;
      min_odd_q <= min_odd;
      max_odd_q <= max_odd;
    end
  end

  assign in_valid = valid_q;
  assign in_sof = sof_q;
  assign in_eol = eol_q;
  assign in_load = load_q;
  assign in_window = window_q;
  assign in_row_up = row_up_q;
  assign in_row_down = row_down_q;
  assign in_left_even = left_even_q;
  assign in_right_even = right_even_q;
  assign in_left_odd = left_odd_q;
  assign in_right_odd = right_odd_q;
  assign in_sector_even = sector_even_q;
  assign in_sector_odd = sector_odd_q;
  assign in_edge_even = edge_even_q;
  assign in_edge_odd = edge_odd_q;
  assign in_min_even = min_even_q;
  assign in_max_even = max_even_q;
  assign in_min_odd = min_odd_q;
  assign in_max_odd = max_odd_q;

endmodule
