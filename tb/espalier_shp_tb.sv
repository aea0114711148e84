// top and expected ID, those of RADIUS 2 unless the design's bench defines them
`ifndef DUT_TOP
`define DUT_TOP espalier_shp
`endif
`ifndef DUT_ID
`define DUT_ID 53485002
`endif

module espalier_shp_tb;

  localparam int INPUT_DEPTH = 65536;
  localparam int OUTPUT_DEPTH = 65536;
  localparam int SCRIPT_DEPTH = 4096;
  localparam int LATENCY_BOUND = 21;
  localparam int POLL_LIMIT = 2000;
  localparam int ERROR_LIMIT = 50;

  // identity registers
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_REVISION = 12'h028;
  localparam logic [31:0] ID_VALUE = 32'h`DUT_ID;
  localparam logic [31:0] REVISION_VALUE = 32'h0000_0001;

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
  localparam logic [7:0] OP_CLEAR = 8'h16;
  localparam logic [7:0] OP_WRITE_CUT = 8'h17;
  localparam logic [7:0] OP_RSTN_LOW = 8'h20;
  localparam logic [7:0] OP_RSTN_HIGH = 8'h21;
  localparam logic [7:0] OP_PRESETN_LOW = 8'h22;
  localparam logic [7:0] OP_PRESETN_HIGH = 8'h23;
  localparam logic [7:0] OP_RSTN_PULSE = 8'h24;
  localparam logic [7:0] OP_TEST_MODE = 8'h25;
  localparam logic [7:0] OP_PCLK_STOP = 8'h26;
  localparam logic [7:0] OP_STEP = 8'h30;
  localparam logic [7:0] OP_IDLE_AFTER = 8'h31;
  localparam logic [7:0] OP_ACCEPT_WITHIN = 8'h32;
  localparam logic [7:0] OP_QUIET = 8'h33;
  localparam logic [7:0] OP_READY_WATCH = 8'h34;
  localparam logic [7:0] OP_OUTCOME = 8'h35;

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
  int outcome_first [$];
  int outcome_count [$];
  int outcome_base [$];
  string test_name;
  string case_names [$];
  string case_folder;
  int seed;
  real period_ns;
  int input_count;
  int output_count;
  int cycle_limit;

  // bench state
  int cycle;
  int errors;
  int case_first_error;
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
  bit flags_idle;
  int flags_edges;
  bit flags_gated;
  int empty_cycles;
  int outcome_start;
  int outcome_end;
  logic [63:0] outcome_live;
  bit quiet;
  bit release_offer;
  bit ready_watch;
  int ready_bound;
  int ready_settle;
  int ready_first;
  int ready_low;
  int ready_low_max;
  bit scan_known;
  bit identity_checked;
  bit pclk_stopped;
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

  task automatic report_case();
    real rate;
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
    $display("m_axis_tuser and m_axis_tlast checked low in %0d cycles without a valid beat", empty_cycles);
    if (case_names.size() > 1)
      $display("case %s: %0d errors", test_name, errors - case_first_error);
  endtask

  task automatic finish_bench();
    if (finished)
      return;
    finished = 1;
    report_case();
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

  // a script may stop pclk, which then stays low, as a system stops an idle APB clock
  initial begin
    pclk = 1'b0;
    #3.1;
    forever #10.0 pclk = !pclk && !pclk_stopped;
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
    logic [63:0] live;
    int chosen;
    int other;
    if (out_index >= output_count) begin
      fail($sformatf("unexpected output beat %05x user %0d last %0d", m_axis_tdata, m_axis_tuser, m_axis_tlast));
      return;
    end
    word = outputs[out_index];

    // a frame with several allowed outcomes must match one of them in every beat
    for (int k = 0; k < outcome_first.size(); k++) begin
      if (outcome_first[k] == out_index) begin
        outcome_start = out_index;
        outcome_end = out_index + outcome_count[k];
        outcome_live = '1;
      end
    end
    if (out_index >= outcome_start && out_index < outcome_end) begin
      live = {m_axis_tuser, m_axis_tlast, m_axis_tdata} === word[21:0];
      for (int k = 0; k < outcome_first.size(); k++) begin
        if (outcome_first[k] == outcome_start
            && {m_axis_tuser, m_axis_tlast, m_axis_tdata} === outputs[outcome_base[k] + out_index - outcome_start][21:0])
          live[k + 1] = 1'b1;
      end
      if (outcome_live != 0 && (outcome_live & live) == 0)
        fail($sformatf("output beat %0d: data %05x user %0d last %0d, no outcome allowed for beats %0d to %0d holds it",
                       out_index, m_axis_tdata, m_axis_tuser, m_axis_tlast, outcome_start, outcome_end - 1));
      outcome_live = outcome_live & live;
      if (outcome_live != 0 && out_index == outcome_end - 1) begin
        // 0 for the expected beats, n for the frame's nth other outcome
        chosen = 0;
        other = 0;
        for (int k = 0; k < outcome_first.size(); k++) begin
          if (outcome_first[k] == outcome_start) begin
            other = other + 1;
            if (!outcome_live[0] && outcome_live[k + 1] && chosen == 0)
              chosen = other;
          end
        end
        $display("output beats %0d to %0d: outcome %0d", outcome_start, out_index, chosen);
      end
    end
    else if ({m_axis_tuser, m_axis_tlast, m_axis_tdata} !== word[21:0])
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
        if (s_axis_tready && ready_first < 0)
          ready_first = ready_low;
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
    if (flags_idle) begin
      if (m_axis_tvalid)
        flags_idle = 1'b0;
      else if (flags_edges > 0 && (m_axis_tuser !== 1'b0 || m_axis_tlast !== 1'b0))
        fail($sformatf("m_axis_tuser %0d m_axis_tlast %0d before the first output beat after rst_n",
                       m_axis_tuser, m_axis_tlast));
      flags_edges = flags_edges + 1;
    end
    if (flags_gated && m_axis_tvalid !== 1'b1) begin
      empty_cycles = empty_cycles + 1;
      if (m_axis_tuser !== 1'b0 || m_axis_tlast !== 1'b0)
        fail($sformatf("m_axis_tuser %0d m_axis_tlast %0d while m_axis_tvalid is %0d",
                       m_axis_tuser, m_axis_tlast, m_axis_tvalid));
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

  // tuser and tlast hold their reset state from the first clk edge after rst_n falls to the first output beat
  always @(negedge rst_n) begin
    flags_idle = 1'b1;
    flags_edges = 0;
  end

  // from the first clk edge after rst_n falls, tuser and tlast are low in every cycle that has no valid beat
  always @(negedge rst_n)
    flags_gated = 1'b1;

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

  // presetn falls in the access phase, and the master, reset with it, drops the transfer
  task automatic apb_cut_write(input logic [11:0] address, input logic [31:0] data);
    apb_align();
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b1;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    #5;
    presetn = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic error;
    apb_transfer(1'b0, address, 32'h0, data, error);
    if (error !== 1'b0 || data !== expected)
      fail($sformatf("%s: read %03x got %08x pslverr %0d, expected %08x", what, address, data, error, expected));
  endtask

  // REVISION is read first after presetn, and a write to it is refused and changes nothing
  task automatic identity_check();
    logic [31:0] data;
    logic error;
    read_expect(ADDR_REVISION, REVISION_VALUE, "REVISION, first access after presetn");
    read_expect(ADDR_ID, ID_VALUE, "ID");
    apb_transfer(1'b1, ADDR_REVISION, ~REVISION_VALUE, data, error);
    if (error !== 1'b1)
      fail("write to REVISION completed without pslverr");
    read_expect(ADDR_REVISION, REVISION_VALUE, "REVISION after a write to it");
    read_expect(ADDR_ID, ID_VALUE, "ID after a write to REVISION");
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
        OP_OUTCOME: begin
          outcome_first.push_back(a);
          outcome_count.push_back(int'(b[31:16]));
          outcome_base.push_back(int'(b[15:0]));
        end
        OP_READY_WATCH: begin
          if (a[0]) begin
            ready_watch = 1'b1;
            ready_bound = int'(b[15:0]);
            ready_settle = int'(b[31:16]);
            ready_first = -1;
            ready_low = 0;
            ready_low_max = 0;
          end
          else begin
            ready_watch = 1'b0;
            $display("s_axis_tready rose after %0d cycles of settle (expected %0d), then low for at most %0d cycles in a row (bound %0d)",
                     ready_first, ready_settle, ready_low_max, ready_bound);
            if (ready_first != ready_settle)
              fail("s_axis_tready settle time after rst_n differs from the specification");
            if (ready_low_max > ready_bound)
              fail("s_axis_tready low for longer than the settle time after rst_n");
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
        OP_WRITE_CUT: apb_cut_write(a[11:0], b);
        OP_CLEAR: begin
          tries = 0;
          do begin
            apb_transfer(1'b1, a[11:0], b, data, error);
            apb_transfer(1'b0, a[11:0], 32'h0, data, error);
            tries = tries + 1;
          end while ((data & b) != 0 && tries < POLL_LIMIT);
          if ((data & b) != 0)
            fail($sformatf("clear %03x: still %08x after writing %08x", a[11:0], data, b));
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
        OP_RSTN_PULSE: begin
          // shorter than the high phase of clk, so no edge falls inside it
          @(posedge clk);
          #1;
          rst_n = 1'b0;
          s_axis_tvalid = 1'b0;
          offering = 1'b0;
          idle_left = 0;
          output_held = 1'b0;
          in_index = a;
          out_index = int'(b);
          #1;
          rst_n = 1'b1;
          apb_aligned = 1'b0;
        end
        OP_TEST_MODE: test_mode = a[0];
        OP_PCLK_STOP: begin
          pclk_stopped = a[0];
          apb_aligned = 1'b0;
        end
        OP_PRESETN_HIGH: begin
          apb_align();
          presetn = 1'b1;
        end
        default: fail($sformatf("unknown script command %016x", word));
      endcase
    end
  endtask

  // bench state at the start of a case
  task automatic clear_state();
    scan_en = 1'b0;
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
    flags_idle = 1'b0;
    flags_edges = 0;
    flags_gated = 1'b0;
    empty_cycles = 0;
    outcome_start = 0;
    outcome_end = 0;
    outcome_live = '0;
    scan_known = 1'b0;
    scan_first = 8'h0;
    identity_checked = 1'b0;
    pclk_stopped = 1'b0;
    quiet = 1'b0;
    release_offer = 1'b0;
    ready_watch = 1'b0;
    ready_bound = 0;
    ready_settle = 0;
    ready_first = -1;
    ready_low = 0;
    ready_low_max = 0;
    input_count = 0;
    output_count = 0;
    cycle_limit = 200000;
    idle_after.delete();
    accept_bound.delete();
    accept_from.delete();
    accept_wait = 0;
    outcome_first.delete();
    outcome_count.delete();
    outcome_base.delete();
    random_in = 32'h1234_5678 ^ (32'(seed) * 32'h9E37_79B9);
    random_out = 32'h8765_4321 ^ (32'(seed) * 32'h85EB_CA6B);
    random_apb = 32'h0BAD_F00D ^ (32'(seed) * 32'hC2B2_AE35);
    if (random_in == 0)
      random_in = 1;
    if (random_out == 0)
      random_out = 1;
    if (random_apb == 0)
      random_apb = 1;
  endtask

  // a case that sets test_mode among its first commands has it from power-up
  function automatic logic power_up_test_mode();
    logic value;
    value = 1'b0;
    for (int pc = 1; pc < SCRIPT_DEPTH && script[pc][63:56] inside {OP_LIMIT, OP_TEST_MODE}; pc++) begin
      if (script[pc][63:56] == OP_TEST_MODE)
        value = script[pc][32];
    end
    return value;
  endfunction

  initial begin
    string test_list;
    int name_start;
    rst_n = 1'b1;
    presetn = 1'b1;
    test_mode = 1'b0;
    errors = 0;
    finished = 1'b0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    clear_state();

    // several cases, named with commas, play in turn in one run
    if (!$value$plusargs("test=%s", test_list))
      test_list = "workload";
    name_start = 0;
    for (int i = 0; i <= test_list.len(); i++) begin
      if (i == test_list.len() || test_list.getc(i) == ",") begin
        case_names.push_back(test_list.substr(name_start, i - 1));
        name_start = i + 1;
      end
    end

    // the patched generator writes its cases into the patched copy of the tree, not into tests/cases
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "build/eco2/src/tests/cases";

    foreach (case_names[index]) begin
      // a later case starts from the start state, with its arrays cleared so that
      // a shorter file leaves no entries of the case before
      if (index > 0) begin
        #1;
        foreach (script[i])
          script[i] = 'x;
        for (int i = 0; i < INPUT_DEPTH; i++) begin
          inputs[i] = 'x;
          accepted_at[i] = 0;
          offered_at[i] = 0;
        end
        foreach (outputs[i])
          outputs[i] = 'x;
        clear_state();
      end
      test_name = case_names[index];
      case_first_error = errors;

      $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
      $readmemh({case_folder, "/", test_name, "/script.hex"}, script);
      $readmemh({case_folder, "/", test_name, "/input.hex"}, inputs);
      $readmemh({case_folder, "/", test_name, "/output.hex"}, outputs);
      if (script[0][63:56] !== OP_SIZES)
        fail($sformatf("no case %s in %s", test_name, case_folder));
      test_mode = power_up_test_mode();

      // both resets, asserted after time zero so that they act at once
      #1;
      rst_n = 1'b0;
      presetn = 1'b0;
      apb_idle();
      repeat (3) @(posedge pclk);
      #1;
      presetn = 1'b1;

      // the first read starts in the cycle in which presetn rises, so it waits in its access phase through the synchronized release
      apb_aligned = 1'b1;
      fork
        begin
          identity_check();
          identity_checked = 1'b1;
        end
      join_none
      repeat (4) @(posedge clk);
      #1;
      rst_n = 1'b1;
      scan_first = scan_out;
      scan_known = 1'b1;
      wait (identity_checked);

      run_script();
      repeat (200) @(posedge clk);
      if (out_index != output_count)
        fail($sformatf("%0d of %0d output beats arrived", out_index, output_count));
      if (in_index != input_count)
        fail($sformatf("%0d of %0d input beats were accepted", in_index, input_count));
      if (index < case_names.size() - 1)
        report_case();
    end
    finish_bench();
  end

endmodule
