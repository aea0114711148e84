module linebuf #(
  parameter int RADIUS = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    beat_step,
  input  logic [1:0]              phase,
  input  logic [8:0]              word,
  input  logic [8:0]              read_address,
  input  logic [59:0]             live_word,
  output logic [2*RADIUS*20-1:0]  line_pairs,
  output logic [29:0]             sobel_ahead
);

  localparam int LINES = 2*RADIUS;
  localparam int INDEX = $clog2(LINES);
  localparam int GROUP = 8;
  localparam int WORD_GROUPS = (60 + GROUP - 1) / GROUP;
  localparam int PAIR_GROUPS = (20 + GROUP - 1) / GROUP;

  function automatic logic [INDEX-1:0] rotate(logic [INDEX-1:0] index, int distance);
    return INDEX'((int'(index) + distance + LINES) % LINES);
  endfunction

  function automatic int group_size(int width, int group);
    return (width - GROUP*group < GROUP) ? width - GROUP*group : GROUP;
  endfunction

  // data bit d = 6i+3j+ph (pixel bit i, lane j, phase ph) sits on sram bit d
  // below 30 and on d+2 above, which leaves bits 30, 31, 62 and 63 at zero
  function automatic logic [63:0] to_sram(logic [59:0] data);
    return {2'b00, data[59:30], 2'b00, data[29:0]};
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [59:0] from_sram(logic [63:0] data);
    return {data[61:32], data[29:0]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [19:0] pair_of(logic [59:0] data, int ph);
    logic [19:0] pair;
    for (int i = 0; i < 10; i++) begin
      pair[i] = data[6*i + ph];
      pair[10 + i] = data[6*i + 3 + ph];
    end
    return pair;
  endfunction

  function automatic logic [9:0] even_of(logic [59:0] data, int ph);
    logic [9:0] pixel;
    for (int i = 0; i < 10; i++) begin
      pixel[i] = data[6*i + ph];
    end
    return pixel;
  endfunction

  function automatic logic [59:0] pack_word(logic [59:0] pixels);
    logic [59:0] data;
    for (int ph = 0; ph < 3; ph++) begin
      for (int j = 0; j < 2; j++) begin
        for (int i = 0; i < 10; i++) begin
          data[6*i + 3*j + ph] = pixels[(2*ph + j)*10 + i];
        end
      end
    end
    return data;
  endfunction

  logic                   read;
  logic                   write;
  logic                   read_delay_q;
  logic                   capture_q;
  logic [LINES-1:0]       capture;
  logic                   word_done_q;
  logic [8:0]             done_address_q;
  logic [8:0]             write_address_q;
  logic [8:0]             address;
  logic [INDEX-1:0]       read_rotation_q;
  logic [INDEX-1:0]       write_rotation_q;
  logic [59:0]            packed_word;
  logic [59:0]            write_word_q;
  logic [LINES-1:0][63:0] read_data;
  logic [LINES-1:0][59:0] read_word;
  logic [LINES-1:0][59:0] read_word_q;
  logic [LINES-1:0][59:0] ordered_word;
  logic [LINES-1:0][59:0] next_word_q;
  logic [LINES-1:0][19:0] middle_pair;
  logic [LINES-1:0][19:0] middle_pair_q;
  logic [LINES-1:0][19:0] last_pair;
  logic [LINES-1:0][19:0] last_pair_q;

  // word slot schedule
  assign read = beat_step && (phase == 2'd0);
  assign write = beat_step && (phase == 2'd1);

  // At the slow corner the SRAM read with its derate, the uncertainty and the register's
  // setup is longer than the 148.5 MHz period, so each read word is captured on exactly the
  // second edge after its read, whatever the steps in between. The SDC's two-cycle path to
  // read_word_q rests on this and on capture_after_read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay_q <= 1'b0;
      capture_q <= 1'b0;
    end else begin
      read_delay_q <= read;
      capture_q <= read_delay_q;
    end
  end

  // the input word is taken from the window one cycle after its last beat and
  // held until one cycle after its write edge, for the A_DIN hold time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_done_q <= 1'b0;
      done_address_q <= '0;
      write_address_q <= '0;
    end else begin
      word_done_q <= beat_step && (phase == 2'd2);
      if (beat_step && (phase == 2'd2)) begin
        done_address_q <= word;
      end
      if (word_done_q) begin
        write_address_q <= done_address_q;
      end
    end
  end

  // write word
  assign packed_word = pack_word(live_word);

  for (genvar g = 0; g < WORD_GROUPS; g++) begin : g_write_gate
    localparam int LOW = GROUP*g;
    localparam int SIZE = group_size(60, g);
    logic gated_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (word_done_q),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      write_word_q[LOW +: SIZE] <= packed_word[LOW +: SIZE];
    end
  end

  // line rotation
  // Held word r comes from SRAM read_rotation_q - r, and a new line goes into SRAM
  // read_rotation_q + 1, the oldest line's. The reads of a line begin two slots early
  // with its words 0 and 1, so the read side turns after the read of word 0, and the
  // write side only after the last word of the line before has been written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_rotation_q <= '0;
      write_rotation_q <= '0;
    end else begin
      if (beat_step && (phase == 2'd2) && (read_address == 9'd0)) begin
        read_rotation_q <= rotate(read_rotation_q, 1);
      end
      if (beat_step && (phase == 2'd2) && (word == 9'd0)) begin
        write_rotation_q <= rotate(write_rotation_q, 1);
      end
    end
  end

  assign address = (phase == 2'd1) ? write_address_q : read_address;

  // srams
  // every SRAM is read in phase 0, and only the one of the oldest line is
  // written in phase 1
  for (genvar k = 0; k < LINES; k++) begin : g_line
    logic line_write;

    assign line_write = write && (write_rotation_q == INDEX'(k));
    assign capture[k] = capture_q;

    // The reads of the next line begin with word 0, before read_rotation_q turns. A
    // written SRAM must hold the oldest line of the reads under way, whose word at
    // this address was read in an earlier slot, or else already their newest line.
    read_before_overwrite: assert property (@(posedge clk) disable iff (!rst_n)
      line_write |-> ((INDEX'(k) == rotate(read_rotation_q, (read_address == 9'd0) ? 2 : 1))
                      ? (write_address_q < read_address)
                      : (INDEX'(k) == rotate(read_rotation_q, (read_address == 9'd0) ? 1 : 0))));

    // Every capture comes exactly two edges after a read, with no read between. The check
    // is one-sided because an rst_n pulse in test mode can clear a pending capture without
    // covering an edge, and $past still holds the read from before it.
    capture_after_read: assert property (@(posedge clk) disable iff (!rst_n)
      capture[k] |-> $past(read, 2) && !$past(read, 1));

    sram_512x64 u_sram (
      .clk        (clk),
      .enable     (read || line_write),
      .write      (line_write),
      .read       (read),
      .address    (address),
      .write_data (to_sram(write_word_q)),
      .read_data  (read_data[k])
    );

    // read registers
    assign read_word[k] = from_sram(read_data[k]);

    for (genvar g = 0; g < WORD_GROUPS; g++) begin : g_read_gate
      localparam int LOW = GROUP*g;
      localparam int SIZE = group_size(60, g);
      logic gated_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (capture[k]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        read_word_q[k][LOW +: SIZE] <= read_word[k][LOW +: SIZE];
      end
    end
  end

  // words back in line order
  always_comb begin
    for (int r = 0; r < LINES; r++) begin
      ordered_word[r] = read_word_q[rotate(read_rotation_q, -r)];
    end
  end

  // words held for the window
  for (genvar r = 0; r < LINES; r++) begin : g_held
    assign middle_pair[r] = pair_of(next_word_q[r], 1);
    assign last_pair[r] = pair_of(next_word_q[r], 2);

    for (genvar g = 0; g < WORD_GROUPS; g++) begin : g_next_gate
      localparam int LOW = GROUP*g;
      localparam int SIZE = group_size(60, g);
      logic gated_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (read),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        next_word_q[r][LOW +: SIZE] <= ordered_word[r][LOW +: SIZE];
      end
    end

    for (genvar g = 0; g < PAIR_GROUPS; g++) begin : g_middle_gate
      localparam int LOW = GROUP*g;
      localparam int SIZE = group_size(20, g);
      logic gated_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (read),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        middle_pair_q[r][LOW +: SIZE] <= middle_pair[r][LOW +: SIZE];
      end
    end

    for (genvar g = 0; g < PAIR_GROUPS; g++) begin : g_last_gate
      localparam int LOW = GROUP*g;
      localparam int SIZE = group_size(20, g);
      logic gated_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (read),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        last_pair_q[r][LOW +: SIZE] <= last_pair[r][LOW +: SIZE];
      end
    end
  end

  // window row r comes from held word 2R-1-r
  always_comb begin
    for (int r = 0; r < LINES; r++) begin
      case (phase)
        2'd0: line_pairs[r*20 +: 20] = pair_of(next_word_q[LINES-1-r], 0);
        2'd1: line_pairs[r*20 +: 20] = middle_pair_q[LINES-1-r];
        default: line_pairs[r*20 +: 20] = last_pair_q[LINES-1-r];
      endcase
    end
  end

  // even pixels of window rows R-1 .. R+1 for the beat after the newest one
  // with a radius of 2 the sobel unit needs them one step before they enter the
  // window
  if (RADIUS == 2) begin : g_ahead
    logic [2:0][9:0] sobel_ahead_q;

    always_ff @(posedge clk) begin
      if (beat_step) begin
        for (int dr = 0; dr < 3; dr++) begin
          case (phase)
            2'd0: sobel_ahead_q[dr] <= even_of(next_word_q[RADIUS-dr], 1);
            2'd1: sobel_ahead_q[dr] <= last_pair_q[RADIUS-dr][9:0];
            default: sobel_ahead_q[dr] <= even_of(next_word_q[RADIUS-dr], 0);
          endcase
        end
      end
    end

    assign sobel_ahead = sobel_ahead_q;
  end else begin : g_no_ahead
    assign sobel_ahead = '0;
  end

endmodule
