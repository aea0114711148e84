module linebuf #(
  parameter int RADIUS = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    beat_step,
  input  logic [1:0]              phase,
  input  logic [8:0]              word,
  input  logic [8:0]              read_address,
  input  logic [59:0]             live_word,
  output logic [2*RADIUS*20-1:0]  line_pairs,
  output logic [29:0]             sobel_ahead
);

  localparam int LINES = 2*RADIUS;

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
  logic [8:0]             cascade_address_q;
  logic [59:0]            write_word_q;
  logic [LINES-1:0][63:0] read_data;
  logic [LINES-1:0][59:0] read_word_q;
  logic [LINES-1:0][59:0] next_word_q;
  logic [LINES-1:0][19:0] middle_pair_q;
  logic [LINES-1:0][19:0] last_pair_q;

  // word slot schedule
  assign read = beat_step && (phase == 2'd0);
  assign write = beat_step && (phase == 2'd1);

  // The SRAM's clock-to-DOUT exceeds a period at the slow corner, so each read word is
  // captured on exactly the second edge after its read, whatever the steps in between.
  // The SDC's two-cycle path to read_word_q rests on this and on capture_after_read.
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
      cascade_address_q <= '0;
    end else begin
      word_done_q <= beat_step && (phase == 2'd2);
      if (beat_step && (phase == 2'd2)) begin
        done_address_q <= word;
        cascade_address_q <= read_address;
      end
      if (word_done_q) begin
        write_address_q <= done_address_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_done_q) begin
      write_word_q <= pack_word(live_word);
    end
  end

  // sram cascade
  // each sram writes in phase 1 the word that the one before it read in the
  // previous slot, at that slot's address
  for (genvar k = 0; k < LINES; k++) begin : g_line
    logic [8:0]  address;
    logic [63:0] write_data;

    if (k == 0) begin : g_first
      assign address = (phase == 2'd1) ? write_address_q : read_address;
      assign write_data = to_sram(write_word_q);
    end else begin : g_next
      assign address = (phase == 2'd1) ? cascade_address_q : read_address;
      assign write_data = to_sram(next_word_q[k-1]);
    end

    assign capture[k] = capture_q;

    // every capture comes exactly two edges after its own read, with no read between
    capture_after_read: assert property (@(posedge clk) disable iff (!rst_n)
      (capture[k] == $past(read, 2)) && !(capture[k] && $past(read, 1)));

    sram_512x64 u_sram (
      .clk        (clk),
      .enable     (read || write),
      .write      (write),
      .read       (read),
      .address    (address),
      .write_data (write_data),
      .read_data  (read_data[k])
    );
  end

  // read registers and the words held for the window
  always_ff @(posedge clk) begin
    for (int k = 0; k < LINES; k++) begin
      if (capture[k]) begin
        read_word_q[k] <= from_sram(read_data[k]);
      end
    end
    if (read) begin
      for (int k = 0; k < LINES; k++) begin
        next_word_q[k] <= read_word_q[k];
        middle_pair_q[k] <= pair_of(next_word_q[k], 1);
        last_pair_q[k] <= pair_of(next_word_q[k], 2);
      end
    end
  end

  // window row r comes from sram 2R-1-r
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
