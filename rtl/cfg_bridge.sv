module cfg_bridge (
  input  logic clk,
  input  logic rst_n,
  input  logic commit_req,
  output logic commit_busy,
  output logic commit_pending,
  input  logic commit_take,
  input  logic commit_done,
  input  logic staged_bypass,
  output logic bypass_synced,
  input  logic [4:0] event_pulse,
  output logic [4:0] event_req,
  input  logic [4:0] event_ack
);

  logic request_synced;
  logic loaded;
  logic [4:0] ack_synced;
  logic [4:0] event_held;

  // commit handshake
  sync_bit u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(commit_req),
    .q(request_synced)
  );

  assign commit_pending = request_synced && !commit_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_busy <= 1'b0;
      loaded <= 1'b0;
    end else begin
      if (commit_take) begin
        commit_busy <= 1'b1;
      end else if (loaded && !request_synced) begin
        commit_busy <= 1'b0;
      end

      if (commit_done) begin
        loaded <= 1'b1;
      end else if (!request_synced) begin
        loaded <= 1'b0;
      end
    end
  end

  // MODE.BYPASS, which presetn alone can clear while a commit is pending
  sync_bit u_bypass_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(staged_bypass),
    .q(bypass_synced)
  );

  // event handshakes
  // the acknowledge synchronizers reset to 1, so that after rst_n no request
  // rises before an acknowledge left high by a cut handshake has fallen
  for (genvar i = 0; i < 5; i++) begin : g_event
    sync_bit #(
      .RESET_VALUE(1'b1)
    ) u_ack_sync (
      .clk(clk),
      .rst_n(rst_n),
      .d(event_ack[i]),
      .q(ack_synced[i])
    );
  end

  // events during the return phase are held for one more report
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_req <= '0;
      event_held <= '0;
    end else begin
      event_req <= ~ack_synced & (event_req | event_pulse | event_held);
      event_held <= ack_synced & ~event_req & (event_held | event_pulse);
    end
  end

endmodule
