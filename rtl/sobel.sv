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
  output logic [11:0]       gradient_x_even,
  output logic [11:0]       gradient_y_even,
  output logic [11:0]       gradient_x_odd,
  output logic [11:0]       gradient_y_odd,
  output logic [39:0]       column_min,
  output logic [39:0]       column_max,
  output logic [1:0]        left_open,
  output logic [1:0]        right_open
);

  logic [9:0]         column [3][4];
  logic [9:0]         pixel [2][3][3];
  logic signed [12:0] sum_x [2];
  logic signed [12:0] sum_y [2];
  logic signed [11:0] grad_x [2];
  logic signed [11:0] grad_y [2];
  logic [9:0]         lowest [4];
  logic [9:0]         highest [4];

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

  // gradient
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
    end
  end

  // column extremes of the clamped rows, combined per lane after the pair register
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      lowest[j] = smaller(smaller(column[0][j], column[1][j]), column[2][j]);
      highest[j] = larger(larger(column[0][j], column[1][j]), column[2][j]);
      column_min[j*10 +: 10] = lowest[j];
      column_max[j*10 +: 10] = highest[j];
    end
  end

  assign gradient_x_even = grad_x[0];
  assign gradient_y_even = grad_y[0];
  assign gradient_x_odd = grad_x[1];
  assign gradient_y_odd = grad_y[1];

endmodule
