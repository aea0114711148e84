module regfile #(
  parameter int RADIUS = 2
) (
  input  logic pclk,
  input  logic presetn,
  input  logic scan_en,
  // paddr[1:0] and the unassigned data bits are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] paddr,
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [31:0] pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,
  output logic commit_req,
  input  logic commit_busy,
  input  logic [4:0] event_req,
  input  logic no_config,
  input  logic bypass_active,
  output logic [4:0] event_ack,
  output logic [10:0] staged_width,
  output logic [10:0] staged_height,
  output logic [9:0] staged_margin,
  output logic [11:0] staged_edge_threshold,
  output logic [12:0] staged_contrast_threshold,
  output logic staged_bypass,
  output logic [64*12-1:0] staged_ratio
);

  localparam logic [31:0] ID_VALUE = 32'h5348_5000 + RADIUS;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h00C;
  localparam logic [11:0] ADDR_WIDTH = 12'h010;
  localparam logic [11:0] ADDR_HEIGHT = 12'h014;
  localparam logic [11:0] ADDR_MARGIN = 12'h018;
  localparam logic [11:0] ADDR_EDGE_THRESHOLD = 12'h01C;
  localparam logic [11:0] ADDR_CONTRAST_THRESHOLD = 12'h020;
  localparam logic [11:0] ADDR_MODE = 12'h024;
  localparam logic [11:0] ADDR_REVISION = 12'h028;

  logic [11:0] address;
  logic [4:0] ratio_index;
  logic select_id;
  logic select_ctrl;
  logic select_status;
  logic select_frame_count;
  logic select_width;
  logic select_height;
  logic select_margin;
  logic select_edge_threshold;
  logic select_contrast_threshold;
  logic select_mode;
  logic select_revision;
  logic select_ratio;
  logic select_staged;
  logic setup;
  logic refused_access;
  logic write_decoded;
  logic write_accepted;
  logic [31:0] read_value;

  logic busy_synced;
  logic pending;
  logic commit_write;
  logic geometry_ok;
  logic geometry_refused;

  logic [4:0] event_synced;
  logic no_config_synced;
  logic bypass_active_synced;
  logic [4:0] status;
  logic [4:0] status_clear;
  logic [15:0] frame_count;

  // address decode
  assign address = {paddr[11:2], 2'b00};
  assign ratio_index = paddr[6:2];

  assign select_id = address == ADDR_ID;
  assign select_ctrl = address == ADDR_CTRL;
  assign select_status = address == ADDR_STATUS;
  assign select_frame_count = address == ADDR_FRAME_COUNT;
  assign select_width = address == ADDR_WIDTH;
  assign select_height = address == ADDR_HEIGHT;
  assign select_margin = address == ADDR_MARGIN;
  assign select_edge_threshold = address == ADDR_EDGE_THRESHOLD;
  assign select_contrast_threshold = address == ADDR_CONTRAST_THRESHOLD;
  assign select_mode = address == ADDR_MODE;
  assign select_revision = address == ADDR_REVISION;
  assign select_ratio = address[11:7] == 5'b00010;

  assign select_staged = select_width
                       | select_height
                       | select_margin
                       | select_edge_threshold
                       | select_contrast_threshold
                       | select_mode
                       | select_ratio;

  // transfer check
  assign refused_access = !(select_id | select_ctrl | select_status | select_frame_count | select_revision | select_staged)
                        | (pwrite & (select_id | select_frame_count | select_revision))
                        | (pwrite & pending & (select_staged | (select_ctrl & pwdata[0])));

  // read data
  always_comb begin
    read_value = '0;
    case (address)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value[0] = pending;
      ADDR_STATUS: read_value[6:0] = {bypass_active_synced, no_config_synced, status};
      ADDR_FRAME_COUNT: read_value[15:0] = frame_count;
      ADDR_WIDTH: read_value[10:0] = staged_width;
      ADDR_HEIGHT: read_value[10:0] = staged_height;
      ADDR_MARGIN: read_value[9:0] = staged_margin;
      ADDR_EDGE_THRESHOLD: read_value[11:0] = staged_edge_threshold;
      ADDR_CONTRAST_THRESHOLD: read_value[12:0] = staged_contrast_threshold;
      ADDR_MODE: read_value[0] = staged_bypass;
      ADDR_REVISION: read_value = 32'h0000_0001;
      default: begin
        if (select_ratio) begin
          read_value[11:0] = staged_ratio[ratio_index*24 +: 12];
          read_value[27:16] = staged_ratio[ratio_index*24+12 +: 12];
        end
      end
    endcase
  end

  // apb response
  // the transfer is decoded in its setup phase so that prdata and pslverr
  // leave flip-flops, because the APB budgets leave no time for a path from
  // paddr to prdata. the write itself takes effect at the end of the access
  // pready stays low until the first edge after reset, which decodes a
  // transfer that reached its access phase while the slave was in reset
  logic ready_q;

  assign setup = psel && (!penable || !ready_q);
  assign write_decoded = setup && pwrite && !refused_access;
  assign pready = ready_q;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      ready_q <= 1'b0;
      prdata <= '0;
      pslverr <= 1'b0;
      write_accepted <= 1'b0;
    end else begin
      ready_q <= 1'b1;
      prdata <= (setup && !pwrite) ? read_value : '0;
      pslverr <= setup && refused_access;
      write_accepted <= write_decoded;
    end
  end

  // staged registers
  // each clock gate takes its enable from a register of its own, decoded in the setup phase
  logic width_write;
  logic height_write;
  logic margin_write;
  logic edge_threshold_write;
  logic contrast_threshold_write;
  logic [31:0] ratio_write;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      width_write <= 1'b0;
      height_write <= 1'b0;
      margin_write <= 1'b0;
      edge_threshold_write <= 1'b0;
      contrast_threshold_write <= 1'b0;
      ratio_write <= '0;
    end else begin
      width_write <= write_decoded && select_width;
      height_write <= write_decoded && select_height;
      margin_write <= write_decoded && select_margin;
      edge_threshold_write <= write_decoded && select_edge_threshold;
      contrast_threshold_write <= write_decoded && select_contrast_threshold;
      for (int n = 0; n < 32; n++) begin
        ratio_write[n] <= write_decoded && select_ratio && (ratio_index == 5'(n));
      end
    end
  end

  // no staged register is written while the APB domain is in reset
  write_enables_reset: assert property (@(posedge pclk) !presetn |-> !width_write && !height_write && !margin_write
                                        && !edge_threshold_write && !contrast_threshold_write && (ratio_write == '0));

  logic width_clk;
  logic height_clk;
  logic margin_clk;
  logic edge_threshold_clk;
  logic contrast_threshold_clk;

  clock_gate u_width_gate (
    .clk(pclk),
    .enable(width_write),
    .test_enable(scan_en),
    .gated_clk(width_clk)
  );

  always_ff @(posedge width_clk) begin
    staged_width <= pwdata[10:0];
  end

  clock_gate u_height_gate (
    .clk(pclk),
    .enable(height_write),
    .test_enable(scan_en),
    .gated_clk(height_clk)
  );

  always_ff @(posedge height_clk) begin
    staged_height <= pwdata[10:0];
  end

  clock_gate u_margin_gate (
    .clk(pclk),
    .enable(margin_write),
    .test_enable(scan_en),
    .gated_clk(margin_clk)
  );

  always_ff @(posedge margin_clk) begin
    staged_margin <= pwdata[9:0];
  end

  clock_gate u_edge_threshold_gate (
    .clk(pclk),
    .enable(edge_threshold_write),
    .test_enable(scan_en),
    .gated_clk(edge_threshold_clk)
  );

  always_ff @(posedge edge_threshold_clk) begin
    staged_edge_threshold <= pwdata[11:0];
  end

  clock_gate u_contrast_threshold_gate (
    .clk(pclk),
    .enable(contrast_threshold_write),
    .test_enable(scan_en),
    .gated_clk(contrast_threshold_clk)
  );

  always_ff @(posedge contrast_threshold_clk) begin
    staged_contrast_threshold <= pwdata[12:0];
  end

  // MODE resets with presetn, unlike the other staged registers, because
  // software written before it existed never writes it
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      staged_bypass <= 1'b0;
    end else if (write_accepted && select_mode) begin
      staged_bypass <= pwdata[0];
    end
  end

  for (genvar n = 0; n < 32; n++) begin : g_ratio
    logic ratio_clk;
    logic [23:0] ratio_pair;

    clock_gate u_ratio_gate (
      .clk(pclk),
      .enable(ratio_write[n]),
      .test_enable(scan_en),
      .gated_clk(ratio_clk)
    );

    always_ff @(posedge ratio_clk) begin
      ratio_pair <= {pwdata[27:16], pwdata[11:0]};
    end

    assign staged_ratio[n*24 +: 24] = ratio_pair;
  end

  // commit request
  // busy resets to 1, so a commit that is still loading reads as pending
  // after presetn until the real level has crossed
  sync_bit #(
    .RESET_VALUE(1'b1)
  ) u_busy_sync (
    .clk(pclk),
    .rst_n(presetn),
    .d(commit_busy),
    .q(busy_synced)
  );

  assign pending = commit_req || busy_synced;
  assign commit_write = write_accepted && select_ctrl && pwdata[0];

  assign geometry_ok = staged_width >= 11'd24
                    && staged_width <= 11'd1920
                    && staged_width % 11'd6 == 11'd0
                    && staged_height >= 11'd8;
  assign geometry_refused = commit_write && !geometry_ok;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      commit_req <= 1'b0;
    end else if (commit_write && geometry_ok) begin
      commit_req <= 1'b1;
    end else if (busy_synced) begin
      commit_req <= 1'b0;
    end
  end

  // status events
  for (genvar i = 0; i < 5; i++) begin : g_event
    sync_bit u_event_sync (
      .clk(pclk),
      .rst_n(presetn),
      .d(event_req[i]),
      .q(event_synced[i])
    );
  end

  // the pixel domain's configuration level
  // it resets to 1, so after presetn NO_CONFIG reads set until the level has crossed
  sync_bit #(
    .RESET_VALUE(1'b1)
  ) u_no_config_sync (
    .clk(pclk),
    .rst_n(presetn),
    .d(no_config),
    .q(no_config_synced)
  );

  // the mode in use, read as STATUS.BYPASS_ACTIVE
  sync_bit u_bypass_active_sync (
    .clk(pclk),
    .rst_n(presetn),
    .d(bypass_active),
    .q(bypass_active_synced)
  );

  assign status_clear = (write_accepted && select_status) ? pwdata[4:0] : '0;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      status <= '0;
      frame_count <= '0;
      event_ack <= '0;
    end else begin
      status[3:0] <= event_synced[3:0] | (status[3:0] & ~status_clear[3:0]);
      status[4] <= geometry_refused | (status[4] & ~status_clear[4]);
      if (event_synced[4] && !event_ack[4]) begin
        frame_count <= frame_count + 16'd1;
      end
      event_ack <= event_synced;
    end
  end

endmodule
