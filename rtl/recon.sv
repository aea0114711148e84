module recon #(
  parameter int RADIUS = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  in_valid,
  input  logic                  in_sof,
  input  logic                  in_eol,
  input  logic                  in_load,
  input  logic [1:0]            in_bypass,
  input  logic [1:0]            in_left,
  input  logic [19:0]           in_pixel,
  input  logic [19:0]           in_min,
  input  logic [19:0]           in_max,
  input  logic [2*RADIUS*12-1:0] in_delta,
  input  logic [9:0]            staged_margin,
  output logic                  out_valid,
  output logic                  out_sof,
  output logic                  out_eol,
  output logic                  out_load,
  output logic [19:0]           out_data
);

  localparam int DW = 12 + $clog2(RADIUS);
  localparam int AW = DW + 2;

  // sideband
  logic [3:1]              valid_q;
  logic [3:1]              sof_q;
  logic [3:1]              eol_q;
  logic [3:1]              load_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      sof_q <= '0;
      eol_q <= '0;
      load_q <= '0;
    end else begin
      valid_q <= {valid_q[2:1], in_valid};
      sof_q <= {sof_q[2:1], in_sof};
      eol_q <= {eol_q[2:1], in_eol};
      load_q <= {load_q[2:1], in_valid && in_load};
    end
  end

  // active margin, first used in stage 2
  logic [9:0]              margin_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      margin_q <= '0;
    end else if (in_valid && in_load) begin
      margin_q <= staged_margin;
    end
  end

  // stage 1: scaled minus unscaled run between the centre sample and the pixel
  logic signed [DW-1:0]    change [2];
  logic signed [DW-1:0]    change_q [2];
  logic                    left_q [2];
  logic [2:1][1:0]         bypass_q;
  logic [9:0]              pixel_q [1:2][2];
  logic [9:0]              min_q [2];
  logic [9:0]              max_q [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      change[lane] = '0;
      for (int j = 0; j < RADIUS; j++) begin
        change[lane] = change[lane] + DW'($signed(in_delta[(lane*RADIUS + j)*12 +: 12]));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      change_q[lane] <= change[lane];
      left_q[lane] <= in_left[lane];
      bypass_q[1][lane] <= in_bypass[lane];
      pixel_q[1][lane] <= in_pixel[lane*10 +: 10];
      min_q[lane] <= in_min[lane*10 +: 10];
      max_q[lane] <= in_max[lane*10 +: 10];
    end
    bypass_q[2] <= bypass_q[1];
    pixel_q[2] <= pixel_q[1];
  end

  // stage 2: integrate and widen the range by the margin
  logic [10:0]             high [2];
  logic signed [AW-1:0]    sum_q [2];
  logic [9:0]              low_q [2];
  logic [9:0]              high_q [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      high[lane] = {1'b0, max_q[lane]} + {1'b0, margin_q};
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (left_q[lane]) begin
        sum_q[lane] <= $signed(AW'({1'b0, pixel_q[1][lane]})) + AW'(change_q[lane]);
      end else begin
        sum_q[lane] <= $signed(AW'({1'b0, pixel_q[1][lane]})) - AW'(change_q[lane]);
      end
      low_q[lane] <= (margin_q < min_q[lane]) ? min_q[lane] - margin_q : '0;
      high_q[lane] <= high[lane][10] ? 10'd1023 : high[lane][9:0];
    end
  end

  // stage 3: clamp
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (bypass_q[2][lane]) begin
        out_data[lane*10 +: 10] <= pixel_q[2][lane];
      end else if (sum_q[lane] < $signed(AW'({1'b0, low_q[lane]}))) begin
        out_data[lane*10 +: 10] <= low_q[lane];
      end else if (sum_q[lane] > $signed(AW'({1'b0, high_q[lane]}))) begin
        out_data[lane*10 +: 10] <= high_q[lane];
      end else begin
        out_data[lane*10 +: 10] <= sum_q[lane][9:0];
      end
    end
  end

  assign out_valid = valid_q[3];
  assign out_sof = sof_q[3];
  assign out_eol = eol_q[3];
  assign out_load = load_q[3];

endmodule
