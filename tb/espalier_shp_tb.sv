module espalier_shp_tb;

  localparam int INPUT_DEPTH = 65536;
  localparam int OUTPUT_DEPTH = 65536;
  localparam int SCRIPT_DEPTH = 4096;
  localparam int LATENCY_BOUND = 21;
  localparam int POLL_LIMIT = 2000;
  localparam int ERROR_LIMIT = 50;

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_SEND = 8'h01;
  localparam logic [7:0] OP_WAIT_SENT = 8'h02;
  localparam logic [7:0] OP_WAIT_OUT = 8'h03;
  localparam logic [7:0] OP_CLKS = 8'h04;
  localparam logic [7:0] OP_PCLKS = 8'h05;
  localparam logic [7:0] OP_MODE = 8'h06;
  localparam logic [7:0] OP_MEASURE = 8'h07;
  localparam logic [7:0] OP_SIZES = 8'h08;
  localparam logic [7:0] OP_LIMIT = 8'h09;
  localparam logic [7:0] OP_WRITE = 8'h10;
  localparam logic [7:0] OP_WRITE_ERROR = 8'h11;
  localparam logic [7:0] OP_READ = 8'h12;
  localparam logic [7:0] OP_READ_ERROR = 8'h13;
  localparam logic [7:0] OP_READ_RANGE = 8'h14;
  localparam logic [7:0] OP_POLL = 8'h15;
  localparam logic [7:0] OP_RSTN_LOW = 8'h20;
  localparam logic [7:0] OP_RSTN_HIGH = 8'h21;
  localparam logic [7:0] OP_PRESETN_LOW = 8'h22;
  localparam logic [7:0] OP_PRESETN_HIGH = 8'h23;
  localparam logic [7:0] OP_STEP = 8'h30;
  localparam logic [7:0] OP_IDLE_AFTER = 8'h31;
  localparam logic [7:0] OP_ACCEPT_WITHIN = 8'h32;
  localparam logic [7:0] OP_QUIET = 8'h33;
  localparam logic [7:0] OP_READY_WATCH = 8'h34;

  // ports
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

  espalier_shp dut (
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

  // case data
  logic [63:0] script [0:SCRIPT_DEPTH-1];
  logic [23:0] inputs [0:INPUT_DEPTH-1];
  logic [63:0] outputs [0:OUTPUT_DEPTH-1];
  int accepted_at [0:INPUT_DEPTH-1];
  int offered_at [0:INPUT_DEPTH-1];
  int idle_after [int];
  int accept_bound [int];
  int accept_from [int];
  int accept_wait;
  string test_name;
  int seed;
  real period_ns;
  int input_count;
  int output_count;
  int cycle_limit;

  // bench state
  int cycle;
  int errors;
  bit finished;
  int step;
  int in_index;
  int send_limit;
  int out_index;
  bit offering;
  bit starved;
  int idle_left;
  int stall_left;
  int gap_percent;
  int backpressure_percent;
  int line_idle_percent;
  int idle_max;
  int long_stall_permille;
  bit latency_check;
  int latency_column_max;
  int latency_last_max;
  int latency_samples;
  bit measuring;
  int measure_first;
  int measure_last;
  int measure_first_cycle;
  int measure_last_cycle;
  bit apb_aligned;
  bit pixel_reset_acted;
  bit apb_reset_acted;
  bit output_held;
  logic [21:0] output_held_word;
  bit quiet;
  bit release_offer;
  bit ready_watch;
  int ready_bound;
  int ready_low;
  int ready_low_max;
  bit scan_known;
  logic [7:0] scan_first;
  logic [31:0] random_in;
  logic [31:0] random_out;
  logic [31:0] random_apb;

  function automatic logic [31:0] next_random(ref logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int below(ref logic [31:0] state, input int range);
    logic [31:0] value;
    value = next_random(state);
    return int'(value % range);
  endfunction

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= ERROR_LIMIT)
      $display("ERROR at %0.1f ns, cycle %0d, step %0d: %s", $realtime, cycle, step, message);
    if (errors == ERROR_LIMIT)
      $display("further errors not shown");
  endtask

  task automatic finish_bench();
    real rate;
    if (finished)
      return;
    finished = 1;
    if (measuring) begin
      if (measure_last_cycle <= measure_first_cycle)
        fail("pixel rate window never completed");
      else begin
        rate = 2.0 * real'(measure_last - measure_first + 1) / real'(measure_last_cycle - measure_first_cycle + 1);
        $display("FIGURE pixels_per_cycle %0.4f", rate);
        if (rate < 2.0)
          fail("frames sent back to back did not keep two pixels per clock");
      end
      if (latency_samples == 0)
        fail("no latency was measured");
      else
        $display("FIGURE latency_cycles %0d", latency_column_max);
    end
    $display("latency: %0d samples, at most %0d cycles from the same-column beat and %0d from the last dependent beat",
             latency_samples, latency_column_max, latency_last_max);
    $display("checked %0d of %0d output beats, accepted %0d of %0d input beats, %0d cycles",
             out_index, output_count, in_index, input_count, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.47;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #3.1;
    forever #10.0 pclk = ~pclk;
  end

  // input stream
  always @(negedge clk) begin
    if (!rst_n) begin
      s_axis_tvalid = 1'b0;
      offering = 1'b0;
    end
    else if (!offering) begin
      s_axis_tvalid = 1'b0;
      if (idle_left > 0)
        idle_left = idle_left - 1;
      else if (in_index >= send_limit)
        starved = 1'b1;
      else if (below(random_in, 100) >= gap_percent) begin
        offering = 1'b1;
        offered_at[in_index] = cycle + 1;
        s_axis_tvalid = 1'b1;
        {s_axis_tuser, s_axis_tlast, s_axis_tdata} = inputs[in_index][21:0];
      end
    end
    if (!s_axis_tvalid) begin
      s_axis_tdata = next_random(random_in) & 20'hFFFFF;
      s_axis_tuser = next_random(random_in) & 1;
      s_axis_tlast = next_random(random_in) & 1;
    end
  end

  // output flow control and scan inputs
  always @(negedge clk) begin
    if (stall_left > 0) begin
      stall_left = stall_left - 1;
      m_axis_tready = 1'b0;
    end
    else if (long_stall_permille > 0 && below(random_out, 1000) < long_stall_permille) begin
      stall_left = 20 + below(random_out, 60);
      m_axis_tready = 1'b0;
    end
    else
      m_axis_tready = below(random_out, 100) >= backpressure_percent;
    scan_in = next_random(random_out) & 8'hFF;
  end

  task automatic check_output();
    logic [63:0] word;
    int first;
    int anchor;
    int last;
    int latency;
    bit continuous;
    if (out_index >= output_count) begin
      fail($sformatf("unexpected output beat %05x user %0d last %0d", m_axis_tdata, m_axis_tuser, m_axis_tlast));
      return;
    end
    word = outputs[out_index];
    if ({m_axis_tuser, m_axis_tlast, m_axis_tdata} !== word[21:0])
      fail($sformatf("output beat %0d: got data %05x user %0d last %0d, expected data %05x user %0d last %0d",
                     out_index, m_axis_tdata, m_axis_tuser, m_axis_tlast, word[19:0], word[21], word[20]));
    // latency counts clock edges from the input handshake to the output handshake
    if (latency_check && word[63:44] != 0) begin
      first = int'(word[63:44]) - 1;
      anchor = int'(word[43:24]) - 1;
      last = first + int'(word[23:22]);
      if (last >= in_index) begin
        if (anchor == first)
          fail($sformatf("output beat %0d left before input beat %0d that it depends on", out_index, last));
      end
      else begin
        continuous = accepted_at[last] - accepted_at[anchor] == last - anchor;
        if (anchor == first || continuous) begin
          latency = cycle - accepted_at[last];
          latency_samples = latency_samples + 1;
          if (latency > latency_last_max)
            latency_last_max = latency;
          if (latency > LATENCY_BOUND)
            fail($sformatf("output beat %0d: latency %0d cycles from the last input beat it depends on", out_index, latency));
        end
        if (continuous) begin
          latency = cycle - accepted_at[first];
          if (latency > latency_column_max)
            latency_column_max = latency;
          if (latency > LATENCY_BOUND)
            fail($sformatf("output beat %0d: latency %0d cycles from its column's input beat", out_index, latency));
        end
      end
    end
    if (measuring && out_index == measure_first)
      measure_first_cycle = cycle;
    if (measuring && out_index == measure_last)
      measure_last_cycle = cycle;
    out_index = out_index + 1;
  endtask

  // handshakes, scoreboard and watchdog
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n) begin
      if (pixel_reset_acted && (s_axis_tready || m_axis_tvalid))
        fail($sformatf("during rst_n: s_axis_tready %0d m_axis_tvalid %0d", s_axis_tready, m_axis_tvalid));
      pixel_reset_acted = 1'b1;
      output_held = 1'b0;
    end
    else begin
      if (output_held && (!m_axis_tvalid || {m_axis_tuser, m_axis_tlast, m_axis_tdata} != output_held_word))
        fail("output beat changed or was withdrawn before it was taken");
      output_held = m_axis_tvalid && !m_axis_tready;
      output_held_word = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
      if (release_offer && !s_axis_tvalid)
        fail("no input beat offered in the first cycle after rst_n rose");
      release_offer = 1'b0;
      if (quiet && m_axis_tvalid) begin
        fail("output beat valid while the pixel domain has no configuration");
        quiet = 1'b0;
      end
      if (ready_watch) begin
        ready_low = s_axis_tready ? 0 : ready_low + 1;
        if (ready_low > ready_low_max)
          ready_low_max = ready_low;
      end
      if (s_axis_tvalid && s_axis_tready) begin
        accepted_at[in_index] = cycle;
        if (accept_bound.exists(in_index)) begin
          accept_wait = cycle - offered_at[accept_from[in_index]];
          $display("input beat %0d accepted %0d cycles after beat %0d was offered, bound %0d",
                   in_index, accept_wait, accept_from[in_index], accept_bound[in_index]);
          if (accept_wait > accept_bound[in_index])
            fail($sformatf("input beat %0d accepted too late", in_index));
        end
        if (idle_after.exists(in_index))
          idle_left = idle_after[in_index];
        else if (inputs[in_index][20] && line_idle_percent > 0 && below(random_in, 100) < line_idle_percent)
          idle_left = 1 + below(random_in, idle_max);
        in_index = in_index + 1;
        offering = 1'b0;
      end
      if (m_axis_tvalid && m_axis_tready)
        check_output();
    end
    if (scan_known && scan_out !== scan_first)
      fail($sformatf("scan_out changed to %02x in the functional mode", scan_out));
    if (cycle_limit > 0 && cycle > cycle_limit) begin
      fail($sformatf("watchdog: %0d cycles, script step %0d", cycle, step));
      finish_bench();
    end
    if (errors >= ERROR_LIMIT)
      finish_bench();
  end

  // apb
  // pready is low in reset and during the two-edge release of the domain's synchronizer
  int presetn_edges = 0;

  always @(posedge pclk or negedge presetn) begin
    if (!presetn)
      presetn_edges <= 0;
    else if (presetn_edges < 3)
      presetn_edges <= presetn_edges + 1;
  end

  always @(negedge pclk) begin
    if (apb_reset_acted) begin
      if (!presetn && pready !== 1'b0)
        fail("pready high in reset");
      if (presetn_edges >= 3 && pready !== 1'b1)
        fail("pready low");
      if (!(psel && penable && !pwrite) && prdata !== 32'h0)
        fail($sformatf("prdata %08x outside a read's access phase", prdata));
    end
    if (!presetn)
      apb_reset_acted = 1'b1;
  end

  task automatic apb_idle();
    psel = 1'b0;
    penable = 1'b0;
    pwrite = next_random(random_apb) & 1;
    paddr = next_random(random_apb) & 12'hFFF;
    pwdata = next_random(random_apb);
  endtask

  task automatic apb_align();
    if (!apb_aligned) begin
      @(posedge pclk);
      #1;
    end
    apb_aligned = 1'b1;
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    apb_align();
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : next_random(random_apb);
    @(posedge pclk);
    #1;
    penable = 1'b1;

    // wait states, given only while the domain leaves reset
    for (int wait_count = 0; wait_count < 16; wait_count++) begin
      @(negedge pclk);
      if (pready === 1'b1)
        break;
      @(posedge pclk);
      #1;
    end
    read_data = prdata;
    error = pslverr;
    if (pready !== 1'b1)
      fail($sformatf("access to %03x never completed", address));
    @(posedge pclk);
    #1;
    apb_idle();
  endtask

  task automatic clk_wait(input int count);
    repeat (count) @(posedge clk);
    #1;
    apb_aligned = 1'b0;
  endtask

  // script
  task automatic run_script();
    logic [63:0] word;
    logic [7:0] op;
    int a;
    logic [31:0] b;
    logic [31:0] data;
    logic error;
    int tries;
    for (int pc = 0; pc < SCRIPT_DEPTH; pc++) begin
      word = script[pc];
      op = word[63:56];
      a = int'(word[55:32]);
      b = word[31:0];
      case (op)
        OP_END: return;
        OP_SIZES: begin
          input_count = a;
          output_count = int'(b);
        end
        OP_LIMIT: cycle_limit = int'(b);
        OP_STEP: step = a;
        OP_IDLE_AFTER: idle_after[a] = int'(b);
        OP_ACCEPT_WITHIN: begin
          accept_bound[a] = int'(b[15:0]);
          accept_from[a] = a - int'(b[31:16]);
        end
        OP_QUIET: quiet = a[0];
        OP_READY_WATCH: begin
          if (a[0]) begin
            ready_watch = 1'b1;
            ready_bound = int'(b);
            ready_low = 0;
            ready_low_max = 0;
          end
          else begin
            ready_watch = 1'b0;
            $display("s_axis_tready low for at most %0d cycles in a row after rst_n, bound %0d", ready_low_max, ready_bound);
            if (ready_low_max > ready_bound)
              fail($sformatf("s_axis_tready low for %0d cycles in a row after rst_n, bound %0d", ready_low_max, ready_bound));
          end
        end
        OP_SEND: begin
          if (b[0] && starved)
            fail($sformatf("the input ran dry before beat %0d, so the frames were not back to back", send_limit));
          starved = 1'b0;
          send_limit = a;
        end
        OP_WAIT_SENT: begin
          while (in_index < a)
            clk_wait(1);
        end
        OP_WAIT_OUT: begin
          while (out_index < a)
            clk_wait(1);
        end
        OP_CLKS: clk_wait(a);
        OP_PCLKS: begin
          repeat (a) @(posedge pclk);
          #1;
          apb_aligned = 1'b1;
        end
        OP_MODE: begin
          gap_percent = a & 8'hFF;
          backpressure_percent = (a >> 8) & 8'hFF;
          line_idle_percent = (a >> 16) & 8'hFF;
          idle_max = int'(b[15:0]) > 0 ? int'(b[15:0]) : 1;
          long_stall_permille = int'(b[23:16]);
          latency_check = b[24];
        end
        OP_MEASURE: begin
          measuring = 1'b1;
          measure_first = a;
          measure_last = int'(b);
        end
        OP_WRITE, OP_WRITE_ERROR: begin
          apb_transfer(1'b1, a[11:0], b, data, error);
          if (error !== (op == OP_WRITE_ERROR))
            fail($sformatf("write %03x <= %08x: pslverr %0d", a[11:0], b, error));
        end
        OP_READ: begin
          apb_transfer(1'b0, a[11:0], 32'h0, data, error);
          if (error !== 1'b0 || data !== b)
            fail($sformatf("read %03x: got %08x pslverr %0d, expected %08x", a[11:0], data, error, b));
        end
        OP_READ_ERROR: begin
          apb_transfer(1'b0, a[11:0], 32'h0, data, error);
          if (error !== 1'b1 || data !== 32'h0)
            fail($sformatf("read of unlisted %03x: got %08x pslverr %0d", a[11:0], data, error));
        end
        OP_READ_RANGE: begin
          apb_transfer(1'b0, a[11:0], 32'h0, data, error);
          if (error !== 1'b0 || data < {16'h0, b[15:0]} || data > {16'h0, b[31:16]})
            fail($sformatf("read %03x: got %08x pslverr %0d, expected %0d to %0d",
                           a[11:0], data, error, b[15:0], b[31:16]));
        end
        OP_POLL: begin
          tries = 0;
          do begin
            apb_transfer(1'b0, a[11:0], 32'h0, data, error);
            tries = tries + 1;
          end while (data !== b && tries < POLL_LIMIT);
          if (data !== b)
            fail($sformatf("poll %03x: still %08x, expected %08x", a[11:0], data, b));
        end
        OP_RSTN_LOW: begin
          rst_n = 1'b0;
          s_axis_tvalid = 1'b0;
          offering = 1'b0;
          idle_left = 0;
          in_index = a;
          out_index = int'(b);
          #1;
          if (s_axis_tready || m_axis_tvalid)
            fail($sformatf("after rst_n fell: s_axis_tready %0d m_axis_tvalid %0d", s_axis_tready, m_axis_tvalid));
          apb_aligned = 1'b0;
        end
        OP_RSTN_HIGH: begin
          @(posedge clk);
          #1;
          rst_n = 1'b1;
          release_offer = b[0];
          apb_aligned = 1'b0;
        end
        OP_PRESETN_LOW: presetn = 1'b0;
        OP_PRESETN_HIGH: begin
          apb_align();
          presetn = 1'b1;
        end
        default: fail($sformatf("unknown script command %016x", word));
      endcase
    end
  endtask

  initial begin
    rst_n = 1'b1;
    presetn = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 20'h0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 12'h0;
    pwdata = 32'h0;
    cycle = 0;
    errors = 0;
    finished = 1'b0;
    step = 0;
    in_index = 0;
    send_limit = 0;
    out_index = 0;
    offering = 1'b0;
    starved = 1'b0;
    idle_left = 0;
    stall_left = 0;
    gap_percent = 0;
    backpressure_percent = 0;
    line_idle_percent = 0;
    idle_max = 1;
    long_stall_permille = 0;
    latency_check = 1'b0;
    latency_column_max = 0;
    latency_last_max = 0;
    latency_samples = 0;
    measuring = 1'b0;
    measure_first = 0;
    measure_last = 0;
    measure_first_cycle = 0;
    measure_last_cycle = 0;
    apb_aligned = 1'b0;
    pixel_reset_acted = 1'b0;
    apb_reset_acted = 1'b0;
    output_held = 1'b0;
    output_held_word = 22'h0;
    scan_known = 1'b0;
    scan_first = 8'h0;
    quiet = 1'b0;
    release_offer = 1'b0;
    ready_watch = 1'b0;
    ready_bound = 0;
    ready_low = 0;
    ready_low_max = 0;
    input_count = 0;
    output_count = 0;
    cycle_limit = 200000;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    random_in = 32'h1234_5678 ^ (32'(seed) * 32'h9E37_79B9);
    random_out = 32'h8765_4321 ^ (32'(seed) * 32'h85EB_CA6B);
    random_apb = 32'h0BAD_F00D ^ (32'(seed) * 32'hC2B2_AE35);
    if (random_in == 0)
      random_in = 1;
    if (random_out == 0)
      random_out = 1;
    if (random_apb == 0)
      random_apb = 1;
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    $readmemh({"tests/cases/", test_name, "/script.hex"}, script);
    $readmemh({"tests/cases/", test_name, "/input.hex"}, inputs);
    $readmemh({"tests/cases/", test_name, "/output.hex"}, outputs);

    // both resets, asserted after time zero so that they act at once
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    apb_idle();
    repeat (3) @(posedge pclk);
    #1;
    presetn = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    scan_first = scan_out;
    scan_known = 1'b1;

    run_script();
    repeat (200) @(posedge clk);
    if (out_index != output_count)
      fail($sformatf("%0d of %0d output beats arrived", out_index, output_count));
    if (in_index != input_count)
      fail($sformatf("%0d of %0d input beats were accepted", in_index, input_count));
    finish_bench();
  end

endmodule
