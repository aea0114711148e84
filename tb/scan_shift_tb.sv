`timescale 1ns/1ps

// top, that of RADIUS 2 unless defined
`ifndef DUT_TOP
`define DUT_TOP espalier_shp
`endif

module scan_shift_tb;

  // chain lengths and clocks, written from the stitch report
  `include "scan_chains.svh"

  localparam real SHIFT_HALF = 20.0;
  localparam real APB_SKEW = 7.0;
  localparam int SPARE = 64;
  localparam int CYCLES = LONGEST + SPARE;
  localparam int REPORT_LIMIT = 4;

  logic clk = 1'b1;
  logic rst_n = 1'b1;
  logic [19:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic [19:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic m_axis_tuser;
  logic m_axis_tlast;
  logic pclk = 1'b1;
  logic presetn = 1'b1;
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  `DUT_TOP dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .pclk(pclk),
    .presetn(presetn),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both clocks at 25 MHz, falling first, pclk apart from clk
  initial begin
    forever #(SHIFT_HALF) clk = ~clk;
  end

  initial begin
    #(APB_SKEW);
    forever #(SHIFT_HALF) pclk = ~pclk;
  end

  // a different pseudo-random stream on every chain
  logic [CYCLES-1:0] stream [CHAINS];
  int mismatches [CHAINS];
  int checked [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h9e37_79b9 * (chain + 1);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stream[chain][cycle] = state[0];
      end
      mismatches[chain] = 0;
      checked[chain] = 0;
    end
  end

  // by falling edge k a chain has taken k rising edges, so a chain of n flops
  // shows the bit that went in at falling edge k - n
  task automatic shift_domain(input bit apb);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (apb) begin
        @(negedge pclk);
      end else begin
        @(negedge clk);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CHAIN_APB[chain] == apb) begin
          if (cycle >= CHAIN_LENGTH[chain]) begin
            checked[chain]++;
            if (scan_out[chain] !== stream[chain][cycle - CHAIN_LENGTH[chain]]) begin
              mismatches[chain]++;
              if (mismatches[chain] <= REPORT_LIMIT) begin
                $display("chain %0d: cycle %0d scan_out %b, expected %b", chain, cycle,
                  scan_out[chain], stream[chain][cycle - CHAIN_LENGTH[chain]]);
              end
            end
          end
          scan_in[chain] = stream[chain][cycle];
        end
      end
    end
  endtask

  int failures = 0;
  logic [CHAINS-1:0] gated;

  initial begin
    #1;
    fork
      shift_domain(1'b0);
      shift_domain(1'b1);
    join

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops on %s, %0d bits checked, %0d wrong", chain, CHAIN_LENGTH[chain],
        CHAIN_APB[chain] ? "pclk" : "clk", checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] < SPARE) begin
        failures++;
      end
    end

    // outputs low once scan_en falls
    @(negedge clk);
    scan_en = 1'b0;
    #1;
    gated = scan_out;
    if (gated !== '0) begin
      $display("scan_out %b with scan_en low", gated);
      failures++;
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains shifted %0d cycles", CHAINS, CYCLES);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d checks wrong", failures, CHAINS + 1);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
