module stream_out (
  input  logic        clk,
  input  logic        rst_n,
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

  logic [DEPTH-1:0][21:0] fifo_q;
  logic [4:0]             read_pointer_q;
  logic [4:0]             write_pointer_q;
  logic [5:0]             count_q;
  logic                   valid_q;
  logic [21:0]            beat_q;
  logic                   credit_return_q;

  logic                   output_free;
  logic                   fifo_empty;
  logic                   push;
  logic                   pop;

  // the fifo is bypassed while empty
  assign output_free = !valid_q || m_axis_tready;
  assign fifo_empty = (count_q == 6'd0);
  assign pop = output_free && !fifo_empty;
  assign push = in_valid && !(output_free && fifo_empty);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer_q <= '0;
      write_pointer_q <= '0;
      count_q <= '0;
      valid_q <= 1'b0;
      credit_return_q <= 1'b0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 5'd1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 5'd1;
      end
      count_q <= count_q + {5'd0, push} - {5'd0, pop};
      if (output_free) begin
        valid_q <= !fifo_empty || in_valid;
      end
      credit_return_q <= valid_q && m_axis_tready;
    end
  end

  // every incoming beat is written at the write pointer, which moves only on a
  // push, so m_axis_tready stays off the write enables, and the credit limit
  // keeps that entry free
  always_ff @(posedge clk) begin
    if (in_valid) begin
      fifo_q[write_pointer_q] <= {in_eol, in_sof, in_data};
    end
    if (output_free) begin
      beat_q <= fifo_empty ? {in_eol, in_sof, in_data} : fifo_q[read_pointer_q];
    end
  end

  assign m_axis_tdata = beat_q[19:0];
  assign m_axis_tuser = beat_q[20];
  assign m_axis_tlast = beat_q[21];
  assign m_axis_tvalid = valid_q;
  assign credit_return = credit_return_q;

endmodule
