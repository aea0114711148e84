module linebuf_check (
  input        clk,
  input        rst_n,
  input [19:0] s_axis_tdata,
  input        s_axis_tvalid,
  input        s_axis_tuser,
  input        s_axis_tlast,
  input        commit_pending,
  input [10:0] staged_width,
  input [10:0] staged_height,
  input        credit_return,
  input [59:0] live_word,
  input        scan_en
);
  wire agree;
  reg started = 1'b0;

  linebuf_miter u_miter (
    .clk(clk), .rst_n(rst_n), .s_axis_tdata(s_axis_tdata), .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tuser(s_axis_tuser), .s_axis_tlast(s_axis_tlast), .commit_pending(commit_pending),
    .staged_width(staged_width), .staged_height(staged_height), .credit_return(credit_return),
    .live_word(live_word), .scan_en(scan_en), .agree(agree)
  );

  // both copies start in reset
  always @(posedge clk) started <= 1'b1;

  always @* begin
    if (!started) assume (!rst_n);
    assert (agree);
  end
endmodule
