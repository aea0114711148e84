module remap #(
  parameter int RADIUS = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  in_valid,
  input  logic                  in_sof,
  input  logic                  in_eol,
  input  logic                  in_load,
  input  logic                  in_load_next,
  input  logic [1:0]            in_bypass,
  input  logic [1:0]            in_left,
  input  logic [11:0]           in_index,
  input  logic [19:0]           in_pixel,
  input  logic [19:0]           in_min,
  input  logic [19:0]           in_max,
  input  logic [2*RADIUS*10-1:0] in_profile,
  input  logic [64*12-1:0]      staged_ratio,
  output logic                  out_valid,
  output logic                  out_sof,
  output logic                  out_eol,
  output logic                  out_load,
  output logic [1:0]            out_bypass,
  output logic [1:0]            out_left,
  output logic [19:0]           out_pixel,
  output logic [19:0]           out_min,
  output logic [19:0]           out_max,
  output logic [2*RADIUS*12-1:0] out_delta
);

  // active ratio table
  logic                    ratio_clk;
  logic [11:0]             ratio_table_q [64];

  clock_gate u_ratio_gate (
    .clk         (clk),
    .enable      (in_load_next),
    .test_enable (scan_en),
    .gated_clk   (ratio_clk)
  );

  // written a cycle ahead of the marker, because its own pair reads the table in stage 1
  always_ff @(posedge ratio_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < 64; entry++) begin
        ratio_table_q[entry] <= 12'd1024;
      end
    end else begin
      for (int entry = 0; entry < 64; entry++) begin
        ratio_table_q[entry] <= staged_ratio[entry*12 +: 12];
      end
    end
  end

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

  // carried fields
  logic [3:1][1:0]         bypass_q;
  logic [3:1][1:0]         left_q;
  logic [9:0]              pixel_q [1:3][2];
  logic [9:0]              min_q [1:3][2];
  logic [9:0]              max_q [1:3][2];
  logic [9:0]              run_q [1:2][2][RADIUS];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      bypass_q[1][lane] <= in_bypass[lane];
      left_q[1][lane] <= in_left[lane];
      pixel_q[1][lane] <= in_pixel[lane*10 +: 10];
      min_q[1][lane] <= in_min[lane*10 +: 10];
      max_q[1][lane] <= in_max[lane*10 +: 10];
      for (int j = 0; j < RADIUS; j++) begin
        run_q[1][lane][j] <= in_profile[(lane*RADIUS + j)*10 +: 10];
      end
    end
    for (int stage = 2; stage <= 3; stage++) begin
      bypass_q[stage] <= bypass_q[stage - 1];
      left_q[stage] <= left_q[stage - 1];
      pixel_q[stage] <= pixel_q[stage - 1];
      min_q[stage] <= min_q[stage - 1];
      max_q[stage] <= max_q[stage - 1];
    end
    run_q[2] <= run_q[1];
  end

  // stage 1: table read
  logic [11:0]             ratio_q [2];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      ratio_q[lane] <= ratio_table_q[in_index[lane*6 +: 6]];
    end
  end

  // stage 2: products, kept above the rounding bit
  logic [21:0]             product [2][RADIUS];
  logic [12:0]             product_q [2][RADIUS];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int j = 0; j < RADIUS; j++) begin
        product[lane][j] = run_q[1][lane][j] * ratio_q[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int j = 0; j < RADIUS; j++) begin
        product_q[lane][j] <= product[lane][j][21:9];
      end
    end
  end

  // stage 3: round half up, saturate, and subtract the unscaled difference
  logic [11:0]             scaled [2][RADIUS];
  logic signed [11:0]      delta_q [2][RADIUS];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int j = 0; j < RADIUS; j++) begin
        scaled[lane][j] = 12'((14'(product_q[lane][j]) + 14'd1) >> 1);
        if (scaled[lane][j] > 12'd2047) begin
          scaled[lane][j] = 12'd2047;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int j = 0; j < RADIUS; j++) begin
        delta_q[lane][j] <= $signed(scaled[lane][j]) - $signed({2'b00, run_q[2][lane][j]});
      end
    end
  end

  // outputs
  assign out_valid = valid_q[3];
  assign out_sof = sof_q[3];
  assign out_eol = eol_q[3];
  assign out_load = load_q[3];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      out_bypass[lane] = bypass_q[3][lane];
      out_left[lane] = left_q[3][lane];
      out_pixel[lane*10 +: 10] = pixel_q[3][lane];
      out_min[lane*10 +: 10] = min_q[3][lane];
      out_max[lane*10 +: 10] = max_q[3][lane];
      for (int j = 0; j < RADIUS; j++) begin
        out_delta[(lane*RADIUS + j)*12 +: 12] = delta_q[lane][j];
      end
    end
  end

endmodule
