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

  logic [11:0]                gradient_x [2];
  logic [11:0]                gradient_y [2];
  logic [39:0]                column_min;
  logic [39:0]                column_max;
  logic [1:0]                 left_open;
  logic [1:0]                 right_open;
  logic signed [11:0]         gradient_x_q [2];
  logic signed [11:0]         gradient_y_q [2];
  logic [3:0][9:0]            column_min_q;
  logic [3:0][9:0]            column_max_q;
  logic [1:0]                 left_open_q;
  logic [1:0]                 right_open_q;

  logic [10:0]                flip_x [2];
  logic [10:0]                flip_y [2];
  logic                       steep [2][4];
  logic [2:0]                 angle [2];
  logic [3:0]                 sector [2];
  logic [11:0]                strength [2];
  logic [9:0]                 lowest [2];
  logic [9:0]                 highest [2];

  logic                       pair_valid_q;
  logic                       pair_sof_q;
  logic                       pair_eol_q;
  logic                       pair_load_q;
  logic [NR*NC*10-1:0]        pair_window_q;
  logic [FW-1:0]              pair_row_up_q;
  logic [FW-1:0]              pair_row_down_q;
  logic [FW-1:0]              pair_left_even_q;
  logic [FW-1:0]              pair_right_even_q;
  logic [FW-1:0]              pair_left_odd_q;
  logic [FW-1:0]              pair_right_odd_q;
  logic [1:0][3:0]            sector_q;
  logic [1:0][12:0]           edge_q;
  logic [1:0][9:0]            min_q;
  logic [1:0][9:0]            max_q;

  // tan 11.25, 33.75, 56.25 and 78.75 degrees times 256
  localparam int SLOPE [4] = '{51, 171, 383, 1287};

  function automatic logic [9:0] smaller(logic [9:0] a, logic [9:0] b);
    return (a < b) ? a : b;
  endfunction

  function automatic logic [9:0] larger(logic [9:0] a, logic [9:0] b);
    return (a > b) ? a : b;
  endfunction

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
    .gradient_x_even (gradient_x[0]),
    .gradient_y_even (gradient_y[0]),
    .gradient_x_odd  (gradient_x[1]),
    .gradient_y_odd  (gradient_y[1]),
    .column_min      (column_min),
    .column_max      (column_max),
    .left_open       (left_open),
    .right_open      (right_open)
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
      for (int lane = 0; lane < 2; lane++) begin
        gradient_x_q[lane] <= gradient_x[lane];
        gradient_y_q[lane] <= gradient_y[lane];
      end
      column_min_q <= column_min;
      column_max_q <= column_max;
      left_open_q <= left_open;
      right_open_q <= right_open;
    end
  end

  // direction stage
  // the sector, strength and range of a pair take a cycle of their own after the
  // step that completes its window, and the window and the pair's flags are
  // copied alongside, because the next step may shift the window
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      // |g| = (g ^ sign) + sign, with the + sign folded into each comparison to save a carry chain
      flip_x[lane] = gradient_x_q[lane][10:0] ^ {11{gradient_x_q[lane][11]}};
      flip_y[lane] = gradient_y_q[lane][10:0] ^ {11{gradient_y_q[lane][11]}};
      for (int j = 0; j < 4; j++) begin
        steep[lane][j] = $signed({4'b0000, flip_y[lane], 8'd0})
                       + (gradient_y_q[lane][11] ? 23'sd256 : 23'sd0)
                       - $signed(23'(flip_x[lane]*SLOPE[j]))
                       - (gradient_x_q[lane][11] ? 23'(SLOPE[j]) : 23'sd0)
                       > 23'sd0;
      end

      // the four tests are nested, a higher slope implies the lower ones
      if (steep[lane][3]) begin
        angle[lane] = 3'd4;
      end else if (steep[lane][2]) begin
        angle[lane] = 3'd3;
      end else if (steep[lane][1]) begin
        angle[lane] = 3'd2;
      end else if (steep[lane][0]) begin
        angle[lane] = 3'd1;
      end else begin
        angle[lane] = 3'd0;
      end

      case ({gradient_x_q[lane][11], gradient_y_q[lane][11]})
        2'b00:   sector[lane] = {1'b0, angle[lane]};
        2'b10:   sector[lane] = 4'd8 - {1'b0, angle[lane]};
        2'b11:   sector[lane] = 4'd8 + {1'b0, angle[lane]};
        default: sector[lane] = 4'd0 - {1'b0, angle[lane]};
      endcase

      strength[lane] = 12'(flip_x[lane]) + 12'(flip_y[lane]) + 12'(gradient_x_q[lane][11]) + 12'(gradient_y_q[lane][11]);

      lowest[lane] = smaller(column_min_q[lane + 1],
                             smaller(left_open_q[lane] ? column_min_q[lane] : column_min_q[lane + 1],
                                     right_open_q[lane] ? column_min_q[lane + 2] : column_min_q[lane + 1]));
      highest[lane] = larger(column_max_q[lane + 1],
                             larger(left_open_q[lane] ? column_max_q[lane] : column_max_q[lane + 1],
                                    right_open_q[lane] ? column_max_q[lane + 2] : column_max_q[lane + 1]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid_q <= 1'b0;
      pair_sof_q <= 1'b0;
      pair_eol_q <= 1'b0;
    end else begin
      pair_valid_q <= valid_q;
      pair_sof_q <= sof_q;
      pair_eol_q <= eol_q;
    end
  end

  // the idle output shows the reset state of these flags on tuser and tlast
  pair_flags_reset: assert property (@(posedge clk) !rst_n |-> !pair_valid_q && !pair_sof_q && !pair_eol_q);

  always_ff @(posedge clk) begin
    pair_load_q <= load_q;
    pair_window_q <= window_q;
    pair_row_up_q <= row_up_q;
    pair_row_down_q <= row_down_q;
    pair_left_even_q <= left_even_q;
    pair_right_even_q <= right_even_q;
    pair_left_odd_q <= left_odd_q;
    pair_right_odd_q <= right_odd_q;
    for (int lane = 0; lane < 2; lane++) begin
      sector_q[lane] <= sector[lane];
      edge_q[lane] <= {1'b0, strength[lane]};
      min_q[lane] <= lowest[lane];
      max_q[lane] <= highest[lane];
    end
  end

  assign in_valid = pair_valid_q;
  assign in_sof = pair_sof_q;
  assign in_eol = pair_eol_q;
  assign in_load = pair_load_q;
  assign in_window = pair_window_q;
  assign in_row_up = pair_row_up_q;
  assign in_row_down = pair_row_down_q;
  assign in_left_even = pair_left_even_q;
  assign in_right_even = pair_right_even_q;
  assign in_left_odd = pair_left_odd_q;
  assign in_right_odd = pair_right_odd_q;
  assign in_sector_even = sector_q[0];
  assign in_sector_odd = sector_q[1];
  assign in_edge_even = edge_q[0];
  assign in_edge_odd = edge_q[1];
  assign in_min_even = min_q[0];
  assign in_max_even = max_q[0];
  assign in_min_odd = min_q[1];
  assign in_max_odd = max_q[1];

endmodule
