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

  // radix-4 digit of an unsigned difference, as {negative, two, one}
  function automatic logic [2:0] run_digit(logic [9:0] run, int position);
    logic [11:0] padded;
    logic        high;
    logic        middle;
    logic        low;
    padded = {2'b00, run};
    high = padded[2*position + 1];
    middle = padded[2*position];
    low = (position == 0) ? 1'b0 : padded[2*position - 1];
    return {high, (high && !middle && !low) || (!high && middle && low), middle ^ low};
  endfunction

  // stage 1: table read
  // the differences are recoded into radix-4 digits here, where they wait for the
  // table, so the product stage starts from the digits
  logic [11:0]             ratio_q [2];
  logic [5:0][2:0]         digit_q [2][RADIUS];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      ratio_q[lane] <= ratio_table_q[in_index[lane*6 +: 6]];
      for (int j = 0; j < RADIUS; j++) begin
        for (int position = 0; position < 6; position++) begin
          digit_q[lane][j][position] <= run_digit(in_profile[(lane*RADIUS + j)*10 +: 10], position);
        end
      end
    end
  end

  // stage 2: products, kept above the rounding bit
  // each digit selects plus or minus one or two ratios, and a negative one is taken
  // as its complement with the missing one added in the last term
  logic [12:0]             magnitude [2][RADIUS][6];
  logic signed [22:0]      partial [2][RADIUS][6];
  logic [22:0]             negative [2][RADIUS];
  logic signed [22:0]      product [2][RADIUS];
  logic [12:0]             product_q [2][RADIUS];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int j = 0; j < RADIUS; j++) begin
        negative[lane][j] = '0;
        for (int position = 0; position < 6; position++) begin
          magnitude[lane][j][position] = digit_q[lane][j][position][1] ? {ratio_q[lane], 1'b0}
                                       : digit_q[lane][j][position][0] ? {1'b0, ratio_q[lane]} : 13'd0;
          partial[lane][j][position] = $signed({10'd0, magnitude[lane][j][position]}
                                               ^ {23{digit_q[lane][j][position][2]}}) <<< (2*position);
          negative[lane][j][2*position] = digit_q[lane][j][position][2];
        end
        product[lane][j] = partial[lane][j][0] + partial[lane][j][1] + partial[lane][j][2]
                         + partial[lane][j][3] + partial[lane][j][4] + partial[lane][j][5]
                         + $signed(negative[lane][j]);
      end
    end
  end

  // the digits rebuild the product of difference and ratio
  for (genvar lane = 0; lane < 2; lane++) begin : g_product_check
    for (genvar j = 0; j < RADIUS; j++) begin : g_run
      product_from_digits: assert property (@(posedge clk) disable iff (!rst_n)
        !$isunknown({run_q[1][lane][j], ratio_q[lane]}) |-> (22'(product[lane][j]) == 22'(run_q[1][lane][j] * ratio_q[lane])));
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
