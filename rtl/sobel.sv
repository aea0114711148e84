module sobel #(
  parameter int RADIUS = 2,
  localparam int FW = $clog2(RADIUS + 1)
) (
  input  logic [3*4*10-1:0] rows,
  input  logic [FW-1:0]     row_up,
  input  logic [FW-1:0]     row_down,
  input  logic [FW-1:0]     left_even,
  input  logic [FW-1:0]     right_even,
  input  logic [FW-1:0]     left_odd,
  input  logic [FW-1:0]     right_odd,
  output logic [3:0]        sector_even,
  output logic [3:0]        sector_odd,
  output logic [12:0]       edge_even,
  output logic [12:0]       edge_odd,
  output logic [9:0]        min_even,
  output logic [9:0]        max_even,
  output logic [9:0]        min_odd,
  output logic [9:0]        max_odd
);

  // tan 11.25, 33.75, 56.25 and 78.75 degrees times 256
  localparam int SLOPE [4] = '{51, 171, 383, 1287};

  logic [9:0]         column [3][4];
  logic [9:0]         pixel [2][3][3];
  logic               left_open [2];
  logic               right_open [2];
  logic signed [12:0] sum_x [2];
  logic signed [12:0] sum_y [2];
  logic signed [11:0] grad_x [2];
  logic signed [11:0] grad_y [2];
  logic [10:0]        flip_x [2];
  logic [10:0]        flip_y [2];
  logic               steep [2][4];
  logic [2:0]         angle [2];
  logic [3:0]         sector [2];
  logic [11:0]        strength [2];
  logic [9:0]         column_min [4];
  logic [9:0]         column_max [4];
  logic [9:0]         lowest [2];
  logic [9:0]         highest [2];

  function automatic logic [9:0] smaller(logic [9:0] a, logic [9:0] b);
    return (a < b) ? a : b;
  endfunction

  function automatic logic [9:0] larger(logic [9:0] a, logic [9:0] b);
    return (a > b) ? a : b;
  endfunction

  // row clamp, shared by both lanes
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      column[0][j] = (row_up == '0) ? rows[(4 + j)*10 +: 10] : rows[j*10 +: 10];
      column[1][j] = rows[(4 + j)*10 +: 10];
      column[2][j] = (row_down == '0) ? rows[(4 + j)*10 +: 10] : rows[(8 + j)*10 +: 10];
    end
  end

  // column clamp per lane
  assign left_open[0]  = (left_even != '0);
  assign right_open[0] = (right_even != '0);
  assign left_open[1]  = (left_odd != '0);
  assign right_open[1] = (right_odd != '0);

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int row = 0; row < 3; row++) begin
        pixel[lane][row][0] = left_open[lane] ? column[row][lane] : column[row][lane + 1];
        pixel[lane][row][1] = column[row][lane + 1];
        pixel[lane][row][2] = right_open[lane] ? column[row][lane + 2] : column[row][lane + 1];
      end
    end
  end

  // gradient, sector and strength
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      sum_x[lane] = $signed({3'b000, pixel[lane][0][2]})
                  + $signed({2'b00, pixel[lane][1][2], 1'b0})
                  + $signed({3'b000, pixel[lane][2][2]})
                  - $signed({3'b000, pixel[lane][0][0]})
                  - $signed({2'b00, pixel[lane][1][0], 1'b0})
                  - $signed({3'b000, pixel[lane][2][0]});
      sum_y[lane] = $signed({3'b000, pixel[lane][2][0]})
                  + $signed({2'b00, pixel[lane][2][1], 1'b0})
                  + $signed({3'b000, pixel[lane][2][2]})
                  - $signed({3'b000, pixel[lane][0][0]})
                  - $signed({2'b00, pixel[lane][0][1], 1'b0})
                  - $signed({3'b000, pixel[lane][0][2]});
      grad_x[lane] = sum_x[lane][12:1];
      grad_y[lane] = sum_y[lane][12:1];

      // |g| = (g ^ sign) + sign, with the + sign folded into each comparison to save a carry chain
      flip_x[lane] = grad_x[lane][10:0] ^ {11{grad_x[lane][11]}};
      flip_y[lane] = grad_y[lane][10:0] ^ {11{grad_y[lane][11]}};
      for (int j = 0; j < 4; j++) begin
        steep[lane][j] = $signed({4'b0000, flip_y[lane], 8'd0})
                       + (grad_y[lane][11] ? 23'sd256 : 23'sd0)
                       - $signed(23'(flip_x[lane]*SLOPE[j]))
                       - (grad_x[lane][11] ? 23'(SLOPE[j]) : 23'sd0)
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

      case ({grad_x[lane][11], grad_y[lane][11]})
        2'b00:   sector[lane] = {1'b0, angle[lane]};
        2'b10:   sector[lane] = 4'd8 - {1'b0, angle[lane]};
        2'b11:   sector[lane] = 4'd8 + {1'b0, angle[lane]};
        default: sector[lane] = 4'd0 - {1'b0, angle[lane]};
      endcase

      strength[lane] = 12'(flip_x[lane]) + 12'(flip_y[lane]) + 12'(grad_x[lane][11]) + 12'(grad_y[lane][11]);
    end
  end

  // clamped 3x3 range, column extremes first
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      column_min[j] = smaller(smaller(column[0][j], column[1][j]), column[2][j]);
      column_max[j] = larger(larger(column[0][j], column[1][j]), column[2][j]);
    end
    for (int lane = 0; lane < 2; lane++) begin
      lowest[lane] = smaller(column_min[lane + 1],
                             smaller(left_open[lane] ? column_min[lane] : column_min[lane + 1],
                                     right_open[lane] ? column_min[lane + 2] : column_min[lane + 1]));
      highest[lane] = larger(column_max[lane + 1],
                             larger(left_open[lane] ? column_max[lane] : column_max[lane + 1],
                                    right_open[lane] ? column_max[lane + 2] : column_max[lane + 1]));
    end
  end

  assign sector_even = sector[0];
  assign sector_odd  = sector[1];
  assign edge_even   = {1'b0, strength[0]};
  assign edge_odd    = {1'b0, strength[1]};
  assign min_even    = lowest[0];
  assign max_even    = highest[0];
  assign min_odd     = lowest[1];
  assign max_odd     = highest[1];

endmodule
