module linebuf #(
  parameter int RADIUS = 3
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    beat_step,
  input  logic [1:0]              phase,
  input  logic [8:0]              word,
  input  logic [8:0]              read_address,
  input  logic [59:0]             live_word,
  output logic [2*RADIUS*20-1:0]  line_pairs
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
  logic                   capture;
  logic                   write;
  logic                   word_done_q;
  logic [8:0]             done_address_q;
  logic [8:0]             write_address_q;
  logic [59:0]            write_word_q;
  logic [LINES-1:0][63:0] read_data;
  logic [LINES-1:0][59:0] read_word_q;
  logic [LINES-1:0][59:0] next_word_q;
  logic [LINES-1:0][19:0] last_pair_q;

  // word slot schedule
  assign read = beat_step && (phase == 2'd0);
  assign capture = beat_step && (phase == 2'd1);
  assign write = beat_step && (phase == 2'd2);

  // the input word is taken from the window one cycle after its last beat and
  // held until one cycle after its write edge, for the A_DIN hold time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_done_q <= 1'b0;
      done_address_q <= '0;
      write_address_q <= '0;
    end else begin
      word_done_q <= write;
      if (write) begin
        done_address_q <= word;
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
  for (genvar k = 0; k < LINES; k++) begin : g_line
    logic [8:0]  address;
    logic [63:0] write_data;

    if (k == 0) begin : g_first
      assign address = (phase == 2'd2) ? write_address_q : read_address;
      assign write_data = to_sram(write_word_q);
    end else begin : g_next
      assign address = read_address;
      assign write_data = to_sram(read_word_q[k-1]);
    end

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
    if (capture) begin
      for (int k = 0; k < LINES; k++) begin
        read_word_q[k] <= from_sram(read_data[k]);
        next_word_q[k] <= read_word_q[k];
        last_pair_q[k] <= pair_of(next_word_q[k], 2);
      end
    end
  end

  // window row r comes from sram 2R-1-r
  always_comb begin
    for (int r = 0; r < LINES; r++) begin
      case (phase)
        2'd0: line_pairs[r*20 +: 20] = pair_of(next_word_q[LINES-1-r], 0);
        2'd1: line_pairs[r*20 +: 20] = pair_of(next_word_q[LINES-1-r], 1);
        default: line_pairs[r*20 +: 20] = last_pair_q[LINES-1-r];
      endcase
    end
  end

endmodule
