`timescale 1ns/1ps

// top and expected ID, those of RADIUS 2 unless defined
`ifndef DUT_TOP
`define DUT_TOP espalier_shp
`endif
`ifndef DUT_ID
`define DUT_ID 53485002
`endif

module xcheck_tb;

  localparam real CLK_HALF = 4.235;
  localparam int WIDTH = 24;
  localparam int HEIGHT = 8;
  localparam int LINE_BEATS = WIDTH / 2;
  localparam int FRAME_BEATS = LINE_BEATS * HEIGHT;
  localparam int ERROR_LIMIT = 20;
  localparam int WATCHDOG_NS = 400000;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [31:0] NO_CONFIG = 32'h20;
  localparam logic [31:0] BYPASS_ACTIVE = 32'h40;
  localparam logic [11:0] REG_FRAME_COUNT = 12'h00C;
  localparam logic [11:0] REG_WIDTH = 12'h010;
  localparam logic [11:0] REG_HEIGHT = 12'h014;
  localparam logic [11:0] REG_MARGIN = 12'h018;
  localparam logic [11:0] REG_EDGE_THRESHOLD = 12'h01C;
  localparam logic [11:0] REG_CONTRAST_THRESHOLD = 12'h020;
  localparam logic [11:0] REG_MODE = 12'h024;
  localparam logic [11:0] REG_REVISION = 12'h028;
  localparam logic [11:0] REG_RATIO = 12'h100;

  logic clk;
  logic rst_n;
  logic [19:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic s_axis_tuser;
  logic s_axis_tlast;
  logic [19:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic m_axis_tuser;
  logic m_axis_tlast;
  logic pclk;
  logic presetn;
  logic [11:0] paddr;
  logic psel;
  logic penable;
  logic pwrite;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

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

  int errors = 0;
  bit checking = 1'b0;
  int output_beats = 0;
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= ERROR_LIMIT)
      $display("XCHECK ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  // clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #3.1;
    forever #10.0 pclk = ~pclk;
  end

  // control outputs, sampled away from the edges
  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast}))
        fail($sformatf("stream control unknown: tready %b tvalid %b tuser %b tlast %b",
                       s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast));
      if ($isunknown(scan_out))
        fail($sformatf("scan_out unknown: %b", scan_out));
    end
    m_axis_tready = next_random() % 4 != 0;
    if (m_axis_tvalid === 1'b1 && m_axis_tready)
      output_beats = output_beats + 1;
  end

  always @(negedge pclk) begin
    if (checking) begin
      if ($isunknown({pready, pslverr}))
        fail($sformatf("apb control unknown: pready %b pslverr %b", pready, pslverr));
      if (!(psel === 1'b1 && penable === 1'b1 && pwrite === 1'b0) && prdata !== 32'h0)
        fail($sformatf("prdata %h outside a read's access phase", prdata));
    end
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog");
    $error("XCHECK FAIL: %0d errors", errors);
    $finish;
  end

  // apb master, with address, direction and data unknown between transfers
  task automatic apb_idle();
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'bx;
    paddr = 'x;
    pwdata = 'x;
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    @(posedge pclk);
    #1;
    psel = 1'b1;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : 'x;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    do
      @(posedge pclk);
    while (pready !== 1'b1);
    read_data = prdata;
    if (pslverr !== 1'b0)
      fail($sformatf("%s of %h refused", write ? "write" : "read", address));
    #1;
    apb_idle();
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    apb_transfer(1'b1, address, data, ignored);
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    apb_transfer(1'b0, address, 32'h0, data);
    if (data !== expected)
      fail($sformatf("read %h: %h, expected %h", address, data, expected));
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic commit(input logic bypass);
    logic [31:0] data;
    int tries;
    tries = 0;
    do begin
      apb_transfer(1'b0, REG_CTRL, 32'h0, data);
      tries = tries + 1;
    end while (data !== 32'h0 && tries < 500);
    if (data !== 32'h0)
      fail($sformatf("commit still pending: CTRL %h", data));
    apb_write(REG_WIDTH, WIDTH);
    apb_write(REG_HEIGHT, HEIGHT);
    apb_write(REG_MARGIN, 12);
    apb_write(REG_EDGE_THRESHOLD, 16);
    apb_write(REG_CONTRAST_THRESHOLD, 8);
    apb_write(REG_MODE, {31'h0, bypass});
    for (int n = 0; n < 32; n++)
      apb_write(REG_RATIO + 12'(4 * n), {4'h0, 12'(1400 - 20 * n), 4'h0, 12'(1410 - 20 * n)});
    apb_write(REG_CTRL, 32'h1);
    apb_expect(REG_CTRL, 32'h1);

    // the request crosses into clk before the next frame's first beat
    clk_cycles(20);
  endtask

  // video source, with data and sideband unknown while no beat is offered
  task automatic source_idle();
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 'x;
    s_axis_tuser = 1'bx;
    s_axis_tlast = 1'bx;
  endtask

  task automatic send_frame(input int beats);
    for (int index = 0; index < beats; index++) begin
      @(negedge clk);
      while (next_random() % 5 == 0) begin
        source_idle();
        @(negedge clk);
      end
      s_axis_tvalid = 1'b1;
      s_axis_tdata = next_random() & 20'hFFFFF;
      s_axis_tuser = index == 0;
      s_axis_tlast = index % LINE_BEATS == LINE_BEATS - 1;

      // s_axis_tready leaves a flip-flop, so its value at the falling edge holds at the next rising one
      while (s_axis_tready !== 1'b1) begin
        @(posedge clk);
        @(negedge clk);
      end
      @(posedge clk);
    end
    @(negedge clk);
    source_idle();
  endtask

  initial begin
    rst_n = 1'bx;
    presetn = 1'bx;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h0;
    m_axis_tready = 1'b0;
    source_idle();
    apb_idle();

    // both resets, held for more than two cycles of their domains
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    checking = 1'b1;
    #1;
    presetn = 1'b1;
    @(posedge clk);
    #1;
    rst_n = 1'b1;

    // idle after reset, then two frames
    clk_cycles(100);
    apb_expect(REG_REVISION, 32'h1);
    apb_expect(REG_ID, 32'h`DUT_ID);
    apb_expect(REG_STATUS, NO_CONFIG);
    apb_expect(REG_MODE, 32'h0);
    commit(1'b1);
    send_frame(FRAME_BEATS);
    send_frame(FRAME_BEATS);
    clk_cycles(300);
    apb_expect(REG_STATUS, BYPASS_ACTIVE);
    apb_expect(REG_FRAME_COUNT, 32'h2);

    // rst_n in mid-frame, then a frame after a new commit
    fork
      send_frame(FRAME_BEATS / 2);
      begin
        clk_cycles(40);
        @(negedge clk);
        rst_n = 1'b0;
        clk_cycles(3);
        #1;
        rst_n = 1'b1;
      end
    join
    clk_cycles(50);
    apb_expect(REG_STATUS, NO_CONFIG);
    apb_expect(REG_MODE, 32'h1);
    commit(1'b0);
    send_frame(FRAME_BEATS);
    clk_cycles(300);
    apb_expect(REG_STATUS, 32'h0);
    commit(1'b1);
    send_frame(FRAME_BEATS);
    clk_cycles(300);

    // presetn between transfers
    @(negedge pclk);
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #1;
    presetn = 1'b1;
    // decoded at the edge that ends the reset, so NO_CONFIG and BYPASS_ACTIVE have not crossed yet
    apb_expect(REG_STATUS, NO_CONFIG);
    apb_expect(REG_MODE, 32'h0);
    apb_expect(REG_REVISION, 32'h1);
    send_frame(FRAME_BEATS);
    clk_cycles(300);
    apb_expect(REG_STATUS, BYPASS_ACTIVE);

    if (output_beats == 0)
      fail("no output beat was seen");
    $display("%0d output beats", output_beats);
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $error("XCHECK FAIL: %0d errors", errors);
    $finish;
  end

endmodule
