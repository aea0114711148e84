module stream_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_sof,
  input  logic        in_eol,
  input  logic [19:0] in_data,
  output logic [19:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        credit_return
);

  localparam int DEPTH = 32;
  localparam int GROUP = 8;
  localparam int ENTRY_GROUPS = (22 + GROUP - 1) / GROUP;

  logic [DEPTH-1:0][21:0] fifo_q;
  logic [4:0]             read_pointer_q;
  logic [4:0]             write_pointer_q;
  logic [5:0]             count_q;
  logic                   valid_q;
  logic [21:0]            beat_q;
  logic                   credit_return_q;

  logic                   empty_q;
  logic [21:0]            in_beat;
  logic [21:0]            next_beat;
  logic                   push_taken;
  logic                   push_held;
  logic                   pop_held;
  logic [5:0]             count_taken;
  logic [5:0]             count_held;
  logic [4:0]             write_pointer_taken;
  logic [4:0]             write_pointer_held;
  logic [4:0]             read_pointer_taken;
  logic [4:0]             read_pointer_held;
  logic                   valid_taken;
  logic                   valid_held;

  // the fifo is bypassed while empty
  // m_axis_tready arrives late in the cycle, so the next state is formed for both of
  // its values from registers alone, and the port only selects between them
  assign push_taken = in_valid && !empty_q;
  assign push_held = in_valid && !(!valid_q && empty_q);
  assign pop_held = !valid_q && !empty_q;

  assign count_taken = count_q + {5'd0, push_taken} - {5'd0, !empty_q};
  assign count_held = count_q + {5'd0, push_held} - {5'd0, pop_held};
  assign write_pointer_taken = write_pointer_q + {4'd0, push_taken};
  assign write_pointer_held = write_pointer_q + {4'd0, push_held};
  assign read_pointer_taken = read_pointer_q + {4'd0, !empty_q};
  assign read_pointer_held = read_pointer_q + {4'd0, pop_held};
  assign valid_taken = !empty_q || in_valid;
  assign valid_held = valid_q || !empty_q || in_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer_q <= '0;
      write_pointer_q <= '0;
      count_q <= '0;
      empty_q <= 1'b1;
      valid_q <= 1'b0;
      credit_return_q <= 1'b0;
    end else begin
      if (m_axis_tready) begin
        read_pointer_q <= read_pointer_taken;
        write_pointer_q <= write_pointer_taken;
        count_q <= count_taken;
        empty_q <= (count_taken == 6'd0);
        valid_q <= valid_taken;
      end else begin
        read_pointer_q <= read_pointer_held;
        write_pointer_q <= write_pointer_held;
        count_q <= count_held;
        empty_q <= (count_held == 6'd0);
        valid_q <= valid_held;
      end
      credit_return_q <= valid_q && m_axis_tready;
    end
  end

  // every incoming beat is written at the write pointer, which moves only on a
  // push, so m_axis_tready stays off the write enables, and the credit limit
  // keeps that entry free
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_write;

    assign entry_write = in_valid && (write_pointer_q == 5'(entry));

    for (genvar g = 0; g < ENTRY_GROUPS; g++) begin : g_gate
      localparam int LOW = GROUP*g;
      localparam int SIZE = (22 - LOW < GROUP) ? 22 - LOW : GROUP;
      logic gated_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_write),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        fifo_q[entry][LOW +: SIZE] <= in_beat[LOW +: SIZE];
      end
    end
  end

  assign in_beat = {in_eol, in_sof, in_data};

  always_ff @(posedge clk) begin
    if (m_axis_tready || !valid_q) begin
      beat_q <= next_beat;
    end
  end

  assign next_beat = empty_q ? in_beat : fifo_q[read_pointer_q];

  assign m_axis_tdata = beat_q[19:0];
  assign m_axis_tuser = beat_q[20] && valid_q;
  assign m_axis_tlast = beat_q[21] && valid_q;
  assign m_axis_tvalid = valid_q;
  assign credit_return = credit_return_q;

endmodule
