module tracer #(
  parameter int RADIUS = 2,
  localparam int FW = $clog2(RADIUS + 1),
  localparam int CW = FW + 1,
  localparam int NR = 2*RADIUS + 1,
  localparam int NC = 2*RADIUS + 2,
  localparam int NS = 2*RADIUS
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  in_valid,
  input  logic                  in_sof,
  input  logic                  in_eol,
  input  logic                  in_load,
  input  logic [NR*NC*10-1:0]   in_window,
  input  logic [FW-1:0]         in_row_up,
  input  logic [FW-1:0]         in_row_down,
  input  logic [FW-1:0]         in_left_even,
  input  logic [FW-1:0]         in_right_even,
  input  logic [FW-1:0]         in_left_odd,
  input  logic [FW-1:0]         in_right_odd,
  input  logic [3:0]            in_sector_even,
  input  logic [3:0]            in_sector_odd,
  input  logic [12:0]           in_edge_even,
  input  logic [12:0]           in_edge_odd,
  input  logic [9:0]            in_min_even,
  input  logic [9:0]            in_max_even,
  input  logic [9:0]            in_min_odd,
  input  logic [9:0]            in_max_odd,
  input  logic [11:0]           staged_edge_threshold,
  input  logic [12:0]           staged_contrast_threshold,
  input  logic                  bypass_synced,
  output logic                  bypass_active,
  output logic                  out_valid,
  output logic                  out_sof,
  output logic                  out_eol,
  output logic                  out_load,
  output logic                  out_load_next,
  output logic [1:0]            out_bypass,
  output logic [1:0]            out_left,
  output logic [11:0]           out_index,
  output logic [19:0]           out_pixel,
  output logic [19:0]           out_min,
  output logic [19:0]           out_max,
  output logic [2*RADIUS*10-1:0] out_profile
);

  // moment ranges, all bounded by the zeroth moment
  localparam int ZW = $clog2(NS*1023 + 1);
  localparam int ZSW = $clog2(RADIUS*1023 + 1);
  localparam int MW = $clog2(1023*RADIUS*RADIUS + 1);
  localparam int M1W = MW + 1;
  localparam int M2SW = $clog2(1023*RADIUS*(4*RADIUS*RADIUS - 1)/3 + 1);
  localparam int M2W = $clog2(2*1023*RADIUS*(4*RADIUS*RADIUS - 1)/3 + 1);
  localparam int N1W = $clog2((2*RADIUS - 1)*8192) + 1;
  localparam int N2W = $clog2((2*RADIUS - 1)*(2*RADIUS - 1)*8192);
  localparam int C8W = $clog2((2*RADIUS - 1)*reciprocal_peak()/65536 + 2) + 1;
  localparam int E8W = $clog2((2*RADIUS - 1)*(2*RADIUS - 1)*reciprocal_peak()/65536 + 1);
  localparam int SQW = 2*C8W - 10;
  localparam int VW = ((E8W > SQW) ? E8W : SQW) + 1;
  localparam logic [128*21-1:0] RECIPROCAL_DIGITS = reciprocal_digit_table();

  function automatic int reciprocal_entry(int index);
    return (2**25 + 4112 + 32*index) / (2*(4112 + 32*index));
  endfunction

  // the table holds each reciprocal as seven radix-4 digits, {negative, two, one} each,
  // so that the products start from the digits
  function automatic logic [128*21-1:0] reciprocal_digit_table();
    logic [128*21-1:0] table_bits;
    logic [13:0]       padded;
    logic              high;
    logic              middle;
    logic              low;
    for (int index = 0; index < 128; index++) begin
      padded = 14'(reciprocal_entry(index));
      for (int position = 0; position < 7; position++) begin
        high = padded[2*position + 1];
        middle = padded[2*position];
        low = (position == 0) ? 1'b0 : padded[2*position - 1];
        table_bits[index*21 + position*3 +: 3] = {high, (high && !middle && !low) || (!high && middle && low), middle ^ low};
      end
    end
    return table_bits;
  endfunction

  // largest normalized zeroth moment times its reciprocal
  function automatic longint reciprocal_peak();
    longint peak;
    peak = 0;
    for (int index = 0; index < 128; index++) begin
      if (longint'(4096 + 32*index + 31)*reciprocal_entry(index) > peak) begin
        peak = longint'(4096 + 32*index + 31)*reciprocal_entry(index);
      end
    end
    return peak;
  endfunction

  // round(d tan 22.5 degrees)
  function automatic int minor_step(int distance);
    return (distance*106 + 128) / 256;
  endfunction

  // sample offsets of sector 0 to 7, the rest are negated
  function automatic int offset_row(int sector, int distance);
    int row;
    case (sector % 8)
      0:       row = 0;
      1:       row = minor_step(distance);
      7:       row = minor_step(distance);
      default: row = distance;
    endcase
    return (sector < 8) ? row : -row;
  endfunction

  function automatic int offset_col(int sector, int distance);
    int col;
    case (sector % 8)
      0:       col = distance;
      1:       col = distance;
      2:       col = distance;
      3:       col = minor_step(distance);
      4:       col = 0;
      5:       col = -minor_step(distance);
      default: col = -distance;
    endcase
    return (sector < 8) ? col : -col;
  endfunction

  // sample index is the offset plus RADIUS
  function automatic int distance(int sample);
    return (sample < RADIUS) ? RADIUS - sample : sample - RADIUS;
  endfunction

  function automatic logic [9:0] window_pixel(int row, int col);
    return in_window[(row*NC + col)*10 +: 10];
  endfunction

  // lane 0 is the even pixel
  logic [3:0]              lane_sector [2];
  logic [FW-1:0]           lane_left [2];
  logic [FW-1:0]           lane_right [2];
  logic [12:0]             lane_edge [2];
  logic [9:0]              lane_min [2];
  logic [9:0]              lane_max [2];

  assign lane_sector[0] = in_sector_even;
  assign lane_sector[1] = in_sector_odd;
  assign lane_left[0]   = in_left_even;
  assign lane_left[1]   = in_left_odd;
  assign lane_right[0]  = in_right_even;
  assign lane_right[1]  = in_right_odd;
  assign lane_edge[0]   = in_edge_even;
  assign lane_edge[1]   = in_edge_odd;
  assign lane_min[0]    = in_min_even;
  assign lane_min[1]    = in_min_odd;
  assign lane_max[0]    = in_max_even;
  assign lane_max[1]    = in_max_odd;

  // sideband
  logic [9:1]              valid_q;
  logic [9:1]              sof_q;
  logic [9:1]              eol_q;
  logic [9:1]              load_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      sof_q <= '0;
      eol_q <= '0;
      load_q <= '0;
    end else begin
      valid_q <= {valid_q[8:1], in_valid};
      sof_q <= {sof_q[8:1], in_sof};
      eol_q <= {eol_q[8:1], in_eol};
      load_q <= {load_q[8:1], in_valid && in_load};
    end
  end

  // active thresholds
  logic [11:0]             edge_threshold_q;
  logic [12:0]             contrast_threshold_q;
  logic                    bypass_mode_q;

  // the contrast threshold is loaded as the marker enters the stage it is compared in
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_threshold_q <= '0;
      contrast_threshold_q <= '0;
      bypass_mode_q <= 1'b0;
    end else begin
      if (in_valid && in_load) begin
        edge_threshold_q <= staged_edge_threshold;
        bypass_mode_q <= bypass_synced;
      end
      if (load_q[4]) begin
        contrast_threshold_q <= staged_contrast_threshold;
      end
    end
  end

  // sample offsets with the border clamp
  logic signed [CW-1:0]    sample_dr [2][NR];
  logic signed [CW-1:0]    sample_dc [2][NR];
  logic [9:0]              sample_row_pick [2][NR][NR];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int sample = 0; sample < NR; sample++) begin
        sample_dr[lane][sample] = '0;
        sample_dc[lane][sample] = '0;
        for (int sector = 0; sector < 16; sector++) begin
          if (lane_sector[lane] == 4'(sector)) begin
            if (sample > RADIUS) begin
              sample_dr[lane][sample] = CW'(offset_row(sector, sample - RADIUS));
              sample_dc[lane][sample] = CW'(offset_col(sector, sample - RADIUS));
            end else if (sample < RADIUS) begin
              sample_dr[lane][sample] = CW'(-offset_row(sector, RADIUS - sample));
              sample_dc[lane][sample] = CW'(-offset_col(sector, RADIUS - sample));
            end
          end
        end
        if (sample_dr[lane][sample] < -$signed({1'b0, in_row_up})) begin
          sample_dr[lane][sample] = -$signed({1'b0, in_row_up});
        end
        if (sample_dr[lane][sample] > $signed({1'b0, in_row_down})) begin
          sample_dr[lane][sample] = $signed({1'b0, in_row_down});
        end
        if (sample_dc[lane][sample] < -$signed({1'b0, lane_left[lane]})) begin
          sample_dc[lane][sample] = -$signed({1'b0, lane_left[lane]});
        end
        if (sample_dc[lane][sample] > $signed({1'b0, lane_right[lane]})) begin
          sample_dc[lane][sample] = $signed({1'b0, lane_right[lane]});
        end
      end
    end
  end

  // first level: column pick in every row the sample can reach
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int sample = 0; sample < NR; sample++) begin
        for (int row = 0; row < NR; row++) begin
          sample_row_pick[lane][sample][row] = '0;
          for (int col = -RADIUS; col <= RADIUS; col++) begin
            if (sample_dc[lane][sample] == CW'(col) && col >= -distance(sample) && col <= distance(sample)) begin
              sample_row_pick[lane][sample][row] = window_pixel(row, RADIUS + lane + col);
            end
          end
        end
      end
    end
  end

  // the marker's own pair is compared with the staged edge threshold
  logic [11:0]             edge_threshold;
  logic                    bypass_mode;

  assign edge_threshold = in_load ? staged_edge_threshold : edge_threshold_q;
  assign bypass_mode = in_load ? bypass_synced : bypass_mode_q;
  assign bypass_active = bypass_mode_q;

  // stage 1
  logic [9:1][1:0]         bypass_q;
  logic [9:0]              sample_row_q [2][NR][NR];
  logic signed [CW-1:0]    sample_dr_q [2][NR];
  logic [1:0]              spacing_q [1:8][2];
  logic [9:0]              min_q [1:9][2];
  logic [9:0]              max_q [1:9][2];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int sample = 0; sample < NR; sample++) begin
        for (int row = 0; row < NR; row++) begin
          if (row >= RADIUS - distance(sample) && row <= RADIUS + distance(sample)) begin
            sample_row_q[lane][sample][row] <= sample_row_pick[lane][sample][row];
          end
        end
        if (sample != RADIUS) begin
          sample_dr_q[lane][sample] <= sample_dr[lane][sample];
        end
      end
      bypass_q[1][lane] <= bypass_mode || (lane_edge[lane] < {1'b0, edge_threshold});
      spacing_q[1][lane] <= lane_sector[lane][1:0];
      min_q[1][lane] <= lane_min[lane];
      max_q[1][lane] <= lane_max[lane];
    end
    for (int stage = 2; stage <= 8; stage++) begin
      spacing_q[stage] <= spacing_q[stage - 1];
    end
    for (int stage = 2; stage <= 9; stage++) begin
      min_q[stage] <= min_q[stage - 1];
      max_q[stage] <= max_q[stage - 1];
    end
  end

  // stage 2: row pick
  logic [9:0]              sample_q [2][NR];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int sample = 0; sample < NR; sample++) begin
        if (sample == RADIUS) begin
          sample_q[lane][sample] <= sample_row_q[lane][sample][RADIUS];
        end else begin
          sample_q[lane][sample] <= '0;
          for (int row = -RADIUS; row <= RADIUS; row++) begin
            if (sample_dr_q[lane][sample] == CW'(row) && row >= -distance(sample) && row <= distance(sample)) begin
              sample_q[lane][sample] <= sample_row_q[lane][sample][RADIUS + row];
            end
          end
        end
      end
      bypass_q[2][lane] <= bypass_q[1][lane];
    end
  end

  // stage 3: profile differences and the kept run
  logic [9:0]              difference [2][NS];
  logic                    rising [2][NS];
  logic                    keep [2][NS];
  logic [9:0]              kept_q [3:4][2][NS];
  logic [9:0]              pixel_q [3:9][2];

  // difference k sits at index k + RADIUS, doubled position 2k + 1
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int k = 0; k < NS; k++) begin
        difference[lane][k] = sample_q[lane][k + 1] - sample_q[lane][k];
        rising[lane][k] = sample_q[lane][k + 1] > sample_q[lane][k];
      end
      keep[lane][RADIUS] = rising[lane][RADIUS];
      keep[lane][RADIUS - 1] = rising[lane][RADIUS - 1];
      for (int k = RADIUS + 1; k < NS; k++) begin
        keep[lane][k] = rising[lane][k] && keep[lane][k - 1];
      end
      for (int k = RADIUS - 2; k >= 0; k--) begin
        keep[lane][k] = rising[lane][k] && keep[lane][k + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int k = 0; k < NS; k++) begin
        kept_q[3][lane][k] <= keep[lane][k] ? difference[lane][k] : '0;
      end
      pixel_q[3][lane] <= sample_q[lane][RADIUS];
      bypass_q[3][lane] <= bypass_q[2][lane];
    end
    kept_q[4] <= kept_q[3];
    for (int stage = 4; stage <= 9; stage++) begin
      pixel_q[stage] <= pixel_q[stage - 1];
    end
  end

  // stage 4: moments per side
  logic [ZSW-1:0]          zeroth_side_q [2][2];
  logic [MW-1:0]           first_side_q [2][2];
  logic [M2SW-1:0]         second_side_q [2][2];
  logic [ZSW-1:0]          zeroth_side [2][2];
  logic [MW-1:0]           first_side [2][2];
  logic [M2SW-1:0]         second_side [2][2];

  // side 0 holds k below 0, side 1 the rest, |X| = 2j + 1 on both
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int side = 0; side < 2; side++) begin
        zeroth_side[lane][side] = '0;
        first_side[lane][side] = '0;
        second_side[lane][side] = '0;
        for (int j = 0; j < RADIUS; j++) begin
          zeroth_side[lane][side] = zeroth_side[lane][side] + ZSW'(kept_q[3][lane][side_index(side, j)]);
          first_side[lane][side] = first_side[lane][side] + MW'(kept_q[3][lane][side_index(side, j)])*MW'(2*j + 1);
          second_side[lane][side] = second_side[lane][side] + M2SW'(kept_q[3][lane][side_index(side, j)])*M2SW'((2*j + 1)*(2*j + 1));
        end
      end
    end
  end

  function automatic int side_index(int side, int j);
    return (side == 1) ? RADIUS + j : RADIUS - 1 - j;
  endfunction

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      zeroth_side_q[lane] <= zeroth_side[lane];
      first_side_q[lane] <= first_side[lane];
      second_side_q[lane] <= second_side[lane];
      bypass_q[4][lane] <= bypass_q[3][lane];
    end
  end

  // stage 5: moments and normalizing shift
  // Only the differences between the centre sample and the pixel are integrated. They lie on the
  // side given by the sign of m1, so from here on a lane carries that side alone, nearest first.
  logic                    left [2];
  logic [9:5][1:0]         left_q;
  logic [9:0]              run_q [5:9][2][RADIUS];
  logic [ZW-1:0]           zeroth [2];
  logic [ZW-1:0]           zeroth_q [2];
  logic signed [M1W-1:0]   first_q [2];
  logic [M2W-1:0]          second_q [2];
  logic [3:0]              shift [2];
  logic [3:0]              shift_q [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      zeroth[lane] = ZW'(zeroth_side_q[lane][0]) + ZW'(zeroth_side_q[lane][1]);
      left[lane] = first_side_q[lane][1] < first_side_q[lane][0];
      shift[lane] = '0;
      for (int bit_index = 0; bit_index < ZW; bit_index++) begin
        if (zeroth[lane][bit_index]) begin
          shift[lane] = 4'(12 - bit_index);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      zeroth_q[lane] <= zeroth[lane];
      first_q[lane] <= $signed({1'b0, first_side_q[lane][1]}) - $signed({1'b0, first_side_q[lane][0]});
      second_q[lane] <= M2W'(second_side_q[lane][0]) + M2W'(second_side_q[lane][1]);
      shift_q[lane] <= shift[lane];
      bypass_q[5][lane] <= bypass_q[4][lane];
      left_q[5][lane] <= left[lane];
      for (int j = 0; j < RADIUS; j++) begin
        run_q[5][lane][j] <= left[lane] ? kept_q[4][lane][RADIUS - 1 - j] : kept_q[4][lane][RADIUS + j];
      end
    end
  end

  // stage 6: normalize and look up the reciprocal
  logic [12:0]             normal [2];
  logic [6:0][2:0]         reciprocal_q [2];
  logic signed [N1W-1:0]   first_normal_q [2];
  logic [N2W-1:0]          second_normal_q [2];

  // the normalized first and second moments stay within (2R-1) and (2R-1)^2 times 8192
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      normal[lane] = 13'(zeroth_q[lane]) << shift_q[lane];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      reciprocal_q[lane] <= RECIPROCAL_DIGITS[normal[lane][11:5]*21 +: 21];
      first_normal_q[lane] <= N1W'(first_q[lane]) <<< shift_q[lane];
      second_normal_q[lane] <= N2W'(second_q[lane]) << shift_q[lane];
      bypass_q[6][lane] <= bypass_q[5][lane] || (zeroth_q[lane] == '0) || (13'(zeroth_q[lane]) < contrast_threshold_q);
      left_q[6][lane] <= left_q[5][lane];
      run_q[6][lane] <= run_q[5][lane];
    end
  end

  // stage 7: centre and mean square
  // each digit selects plus or minus one or two moments, and a negative one is taken
  // as its complement with the missing one added in the last term
  localparam int FPW = N1W + 13;
  localparam int SPW = N2W + 12;

  logic signed [N1W:0]     first_magnitude [2][7];
  logic [N2W:0]            second_magnitude [2][7];
  logic [FPW-1:0]          first_partial [2][7];
  logic [SPW-1:0]          second_partial [2][7];
  logic [FPW-1:0]          first_negative [2];
  logic [SPW-1:0]          second_negative [2];
  logic [FPW-1:0]          first_sum [2];
  logic [SPW-1:0]          second_sum [2];
  logic signed [FPW-1:0]   first_product [2];
  logic [SPW-1:0]          second_product [2];
  logic signed [C8W-1:0]   centroid_q [2];
  logic [E8W-1:0]          mean_q [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      first_negative[lane] = '0;
      second_negative[lane] = '0;
      for (int position = 0; position < 7; position++) begin
        first_magnitude[lane][position] = reciprocal_q[lane][position][1] ? {first_normal_q[lane], 1'b0}
                                        : reciprocal_q[lane][position][0] ? {first_normal_q[lane][N1W-1], first_normal_q[lane]} : '0;
        second_magnitude[lane][position] = reciprocal_q[lane][position][1] ? {second_normal_q[lane], 1'b0}
                                         : reciprocal_q[lane][position][0] ? {1'b0, second_normal_q[lane]} : '0;
        first_partial[lane][position] = ({{(FPW-N1W-1){first_magnitude[lane][position][N1W]}}, first_magnitude[lane][position]}
                                         ^ {FPW{reciprocal_q[lane][position][2]}}) << (2*position);
        second_partial[lane][position] = ({{(SPW-N2W-1){1'b0}}, second_magnitude[lane][position]}
                                          ^ {SPW{reciprocal_q[lane][position][2]}}) << (2*position);
        first_negative[lane][2*position] = reciprocal_q[lane][position][2];
        second_negative[lane][2*position] = reciprocal_q[lane][position][2];
      end
      first_sum[lane] = first_partial[lane][0] + first_partial[lane][1] + first_partial[lane][2] + first_partial[lane][3]
                      + first_partial[lane][4] + first_partial[lane][5] + first_partial[lane][6] + first_negative[lane];
      second_sum[lane] = second_partial[lane][0] + second_partial[lane][1] + second_partial[lane][2] + second_partial[lane][3]
                       + second_partial[lane][4] + second_partial[lane][5] + second_partial[lane][6] + second_negative[lane];
      first_product[lane] = $signed(first_sum[lane]);
      second_product[lane] = second_sum[lane];
    end
  end

  // the digits rebuild the products of the moments and the table's reciprocal
  logic [11:0]             reciprocal_value [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      int value;
      int magnitude;
      value = 0;
      for (int position = 0; position < 7; position++) begin
        magnitude = reciprocal_q[lane][position][1] ? 2 : (reciprocal_q[lane][position][0] ? 1 : 0);
        value = value + (reciprocal_q[lane][position][2] ? -magnitude : magnitude) * (4 ** position);
      end
      reciprocal_value[lane] = 12'(value);
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_product_check
    products_from_digits: assert property (@(posedge clk) disable iff (!rst_n)
      !$isunknown({first_normal_q[lane], second_normal_q[lane], reciprocal_q[lane]})
      |-> (first_product[lane] == FPW'(first_normal_q[lane] * $signed({1'b0, reciprocal_value[lane]})))
          && (second_product[lane] == SPW'(second_normal_q[lane] * reciprocal_value[lane])));
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      centroid_q[lane] <= C8W'(first_product[lane] >>> 16);
      mean_q[lane] <= E8W'(second_product[lane] >> 16);
      bypass_q[7][lane] <= bypass_q[6][lane];
      left_q[7][lane] <= left_q[6][lane];
      run_q[7][lane] <= run_q[6][lane];
    end
  end

  // stage 8: variance and centre sample
  logic signed [2*C8W-1:0] square [2];
  logic [SQW-1:0]          square_scaled [2];
  logic signed [C8W:0]     centre_rounded [2];
  logic signed [CW-1:0]    centre [2];
  logic [CW-1:0]           span [2];
  logic [E8W-1:0]          variance_q [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      square[lane] = centroid_q[lane] * centroid_q[lane];
      square_scaled[lane] = square[lane][2*C8W-3:8];
      // |c8| is at most 257 (2 RADIUS - 1), so the rounded centre needs no limit to stay within RADIUS
      centre_rounded[lane] = ((C8W+1)'(centroid_q[lane]) + (C8W+1)'(256)) >>> 9;
      centre[lane] = CW'(centre_rounded[lane]);
      span[lane] = centre[lane][CW-1] ? CW'(-centre[lane]) : centre[lane];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (VW'(mean_q[lane]) > VW'(square_scaled[lane])) begin
        variance_q[lane] <= E8W'(mean_q[lane] - square_scaled[lane]);
      end else begin
        variance_q[lane] <= '0;
      end
      for (int j = 0; j < RADIUS; j++) begin
        run_q[8][lane][j] <= (CW'(j) < span[lane]) ? run_q[7][lane][j] : '0;
      end
      left_q[8][lane] <= left_q[7][lane];
      bypass_q[8][lane] <= bypass_q[7][lane];
    end
  end

  // stage 9: spacing scale and width index
  // the shift keeps the axis variance bound, 256 (2 RADIUS - 1)^2, within the 64 entries
  localparam int WIDTH_SHIFT = $clog2(4*(2*RADIUS - 1)*(2*RADIUS - 1));

  logic [E8W+1:0]          spread [2];
  logic [5:0]              index_q [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      case (spacing_q[8][lane])
        2'd0:    spread[lane] = (E8W+2)'(variance_q[lane]);
        2'd2:    spread[lane] = (E8W+2)'(variance_q[lane]) << 1;
        default: spread[lane] = (E8W+2)'(((E8W+9)'(variance_q[lane])*(E8W+9)'(300)) >> 8);
      endcase
    end
  end

  // the index saturates where the spread reaches 64 entries, which is found from the
  // variance alone, so the compare runs beside the scaling
  localparam int SATURATE = 64 << WIDTH_SHIFT;
  localparam int SATURATE_DIAGONAL = (SATURATE + 1) / 2;
  localparam int SATURATE_MINOR = (SATURATE*256 + 299) / 300;

  logic                    saturated [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      case (spacing_q[8][lane])
        2'd0:    saturated[lane] = (32'(variance_q[lane]) >= SATURATE);
        2'd2:    saturated[lane] = (32'(variance_q[lane]) >= SATURATE_DIAGONAL);
        default: saturated[lane] = (32'(variance_q[lane]) >= SATURATE_MINOR);
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (saturated[lane]) begin
        index_q[lane] <= 6'd63;
      end else begin
        index_q[lane] <= 6'(spread[lane] >> WIDTH_SHIFT);
      end
      left_q[9][lane] <= left_q[8][lane];
      run_q[9][lane] <= run_q[8][lane];
      bypass_q[9][lane] <= bypass_q[8][lane];
    end
  end

  // outputs
  assign out_valid = valid_q[9];
  assign out_sof = sof_q[9];
  assign out_eol = eol_q[9];
  assign out_load = load_q[9];
  assign out_load_next = load_q[8];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      out_bypass[lane] = bypass_q[9][lane];
      out_left[lane] = left_q[9][lane];
      out_index[lane*6 +: 6] = index_q[lane];
      out_pixel[lane*10 +: 10] = pixel_q[9][lane];
      out_min[lane*10 +: 10] = min_q[9][lane];
      out_max[lane*10 +: 10] = max_q[9][lane];
      for (int j = 0; j < RADIUS; j++) begin
        out_profile[(lane*RADIUS + j)*10 +: 10] = run_q[9][lane][j];
      end
    end
  end

endmodule
