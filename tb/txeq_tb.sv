// Top-level self-checking testbench for txeq
`timescale 1ns/1ps

module txeq_tb;

  localparam int NTAPS = 10;
  localparam int SETS = NTAPS > 8 ? 4 : 8;
  localparam int SET_STRIDE = NTAPS > 8 ? 16 : 8;
  localparam int HSIZE = 1 << 19;
  localparam int SPEC_LATENCY = 6;

  // The domain clocks start through the clock controllers a few cycles after
  // the port clocks, so a power-up reset is judged only once it has been held
  // for the specified 16 cycles and then seen at the third edge.
  localparam int POWER_UP_CYCLES = 16;
  localparam int POWER_UP_SEEN = POWER_UP_CYCLES + 3;

  typedef logic [NTAPS-1:0][11:0] tapset_t;

  localparam logic [13:0] A_INFO = 14'h0000;
  localparam logic [13:0] A_CTRL = 14'h0004;
  localparam logic [13:0] A_SET_SEL = 14'h0008;
  localparam logic [13:0] A_SET_MAP = 14'h000C;
  localparam logic [13:0] A_TAP_STATUS = 14'h0010;
  localparam logic [13:0] A_COMMAND = 14'h0014;
  localparam logic [13:0] A_ENGINE_STATUS = 14'h0018;
  localparam logic [13:0] A_CORR_CFG = 14'h001C;
  localparam logic [13:0] A_IRQ_STATUS = 14'h0020;
  localparam logic [13:0] A_IRQ_ENABLE = 14'h0024;
  localparam logic [13:0] A_TAPS = 14'h0100;
  localparam logic [13:0] A_TWIDDLE = 14'h0400;
  localparam logic [13:0] A_RESPONSE = 14'h1000;
  localparam logic [13:0] A_DAC_CAP = 14'h2000;
  localparam logic [13:0] A_OBS_CAP = 14'h3000;

  localparam logic [31:0] CMD_CAPTURE = 32'h1;
  localparam logic [31:0] CMD_CORR = 32'h2;
  localparam logic [31:0] CMD_ABORT = 32'h4;
  localparam logic [31:0] CMD_RELOAD = 32'h8;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // ports
  logic dac_clk;
  logic dac_rst_n;
  logic [63:0] in_data;
  logic in_valid;
  logic [55:0] dac_data;
  logic [2:0] temp_code;
  logic frame_strobe;
  logic fb_clk;
  logic fb_rst_n;
  logic [47:0] obs_data;
  logic ctl_clk;
  logic ctl_rst_n;
  logic [13:0] axi_awaddr;
  logic axi_awvalid;
  logic axi_awready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_wvalid;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready;
  logic [13:0] axi_araddr;
  logic axi_arvalid;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rvalid;
  logic axi_rready;
  logic irq;
  logic scan_clk;
  logic scan_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic occ_trigger;

  txeq dut (
    .dac_clk(dac_clk),
    .dac_rst_n(dac_rst_n),
    .in_data(in_data),
    .in_valid(in_valid),
    .dac_data(dac_data),
    .temp_code(temp_code),
    .frame_strobe(frame_strobe),
    .fb_clk(fb_clk),
    .fb_rst_n(fb_rst_n),
    .obs_data(obs_data),
    .ctl_clk(ctl_clk),
    .ctl_rst_n(ctl_rst_n),
    .axi_awaddr(axi_awaddr),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .irq(irq),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .occ_trigger(occ_trigger)
  );

  // run control
  string test_name;
  real dac_period;
  real fb_period;
  real fb_phase;
  bit fb_running;
  bit dac_running;
  bit setup_done;
  int errors;
  int printed;

  function automatic void fail(input string message);
    errors++;
    if (printed < 40) begin
      $display("ERROR %0t ns dac cycle %0d: %s", $time, dac_edge, message);
      printed++;
    end
  endfunction

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  // DAC and control clocks
  // Both clocks are set in one process at the same time step, so no
  // delta-cycle skew separates the two synchronous domains. dac_clk stops
  // low while dac_running is 0, and ctl_clk keeps running.
  bit ctl_phase;

  initial begin
    dac_clk = 0;
    ctl_clk = 0;
    ctl_phase = 0;
    errors = 0;
    printed = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", dac_period)) begin
      dac_period = 1.0;
    end
    fb_period = dac_period;
    if (test_name == "resets") begin
      fb_period = dac_period * 1.0037;
    end
    fb_phase = dac_period * 0.37;
    fb_running = 1;
    dac_running = 1;
    setup_done = 1;
    forever begin
      #(dac_period / 2.0);
      dac_clk = dac_running;
      ctl_clk = !ctl_phase;
      ctl_phase = !ctl_phase;
      #(dac_period / 2.0);
      dac_clk = 0;
    end
  end

  // feedback clock, stops low
  // Delays round to the 1 ps precision, so the second half takes what the
  // first left over. Each period then rounds as a whole, and the slow
  // feedback clock of run resets keeps its drift at any period.
  real fb_high;

  initial begin
    fb_clk = 0;
    wait (setup_done);
    fb_high = $floor(fb_period * 500.0 + 0.5) / 1000.0;
    #(fb_phase);
    forever begin
      #(fb_high);
      if (fb_running || fb_clk) begin
        fb_clk = !fb_clk;
      end
      #(fb_period - fb_high);
      if (fb_running || fb_clk) begin
        fb_clk = !fb_clk;
      end
    end
  end

  // scan clock, toggled with scan_mode low
  initial begin
    scan_clk = 0;
    forever begin
      #5.0;
      scan_clk = !scan_clk;
    end
  end

  // watchdog
  initial begin
    wait (setup_done);
    #600000.0;
    $display("ERROR watchdog expired at %0t ns in test %s", $time, test_name);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // ------------------------------------------------------------------
  // Reference filter

  // Samples 0 to 15 of span run from the oldest lane of w3 to the newest
  // lane of w0, so four words cover up to 13 taps.
  function automatic logic signed [13:0] fir_lane(input logic [255:0] span, input int p, input tapset_t taps);
    longint sum;
    longint rounded;
    logic signed [15:0] sample;
    sum = 0;
    for (int k = 0; k < NTAPS; k++) begin
      sample = span[16 * (12 + p - k) +: 16];
      sum += longint'(sample) * longint'($signed(taps[k]));
    end
    rounded = (sum + 2048) >>> 12;
    if (rounded > 8191) begin
      rounded = 8191;
    end
    if (rounded < -8192) begin
      rounded = -8192;
    end
    return 14'(rounded);
  endfunction

  function automatic logic [55:0] fir_word(input logic [63:0] w0, input logic [63:0] w1,
                                           input logic [63:0] w2, input logic [63:0] w3, input tapset_t taps);
    logic [55:0] y;
    for (int p = 0; p < 4; p++) begin
      y[14 * p +: 14] = fir_lane({w0, w1, w2, w3}, p, taps);
    end
    return y;
  endfunction

  // bit n of the tap is bit n mod 3 of the pattern
  function automatic logic [11:0] booth_tap(input int pattern);
    logic [11:0] t;
    for (int n = 0; n < 12; n++) begin
      t[n] = pattern[n % 3];
    end
    return t;
  endfunction

  function automatic tapset_t identity_taps();
    tapset_t t;
    t = '0;
    t[0] = 12'h400;
    return t;
  endfunction

  // ------------------------------------------------------------------
  // DAC side: history, driver and output checker

  int unsigned dac_edge;
  logic [63:0] x_hist [HSIZE];
  bit strobe_hist [HSIZE];
  bit strict_hist [HSIZE];
  logic [55:0] out_hist [HSIZE];
  bit vec_hist [HSIZE];
  logic [55:0] vec_expect [HSIZE];
  bit window_ok [HSIZE];

  typedef struct packed {
    bit strobe;
    bit strict;
    bit valid;
    logic [63:0] data;
    bit has_expect;
    logic [55:0] expect_word;
  } qword_t;

  qword_t drive_q [$];

  typedef enum {SRC_ZERO, SRC_RANDOM, SRC_CONST, SRC_SPARSE} source_t;
  source_t source;
  logic [63:0] const_word;
  bit strobe_every;
  bit strobe_request;
  bit strobe_request_strict;
  int unsigned strobe_request_edge;

  // reset bookkeeping in dac edges; the port changes just after edge *_edge
  int unsigned dac_fall_edge;
  int unsigned dac_rise_edge;
  bit dac_in_reset;
  bit release_word_valid;

  // test modes: the DAC domain leaves dac_clk, so the per-edge checker
  // pauses and the mode tasks drive the inputs themselves
  bit dac_paused;
  bit inputs_held;

  // Capture mode: the DAC pipeline moves once per pulse. Pulse p samples
  // pulse_word[p] (zero in reset) with pulse_taps[p]; earlier words are the
  // word held across the mode change.
  localparam int PULSE_SIZE = 4096;
  int pulse_count = 0;
  logic [63:0] pulse_word [PULSE_SIZE];
  tapset_t pulse_taps [PULSE_SIZE];
  bit pulse_reset [PULSE_SIZE];
  logic [63:0] pulse_fill;
  tapset_t pulse_fill_taps;
  tapset_t mode_taps;
  tapset_t mode_swap_taps;
  bit mode_swap_armed = 0;
  logic [55:0] mode_want;
  bit mode_want_known = 0;
  int triggers_checked = 0;

  // Shift replaces the contents of every scan flop, so no output is judged
  // from shift until the resets that follow it have acted.
  bit state_unknown = 0;

  int latency;
  bit checking;
  int unsigned check_from_word;
  int unsigned words_checked;
  int unsigned vec_checked;

  tapset_t cur_taps;
  tapset_t cand_taps [$];
  int unsigned cand_birth [$];
  int unsigned swap_words [$];
  int unsigned taps_reset_done;

  // One sample per word, 4096 to 6143 in magnitude. At most three such
  // samples meet in an output, so taps below 1.72 never saturate it, and a
  // one-step error in a tap's lowest Booth digit moves it by at least one
  // LSB.
  function automatic logic [63:0] sparse_word();
    logic [63:0] word;
    logic [15:0] sample;
    sample = 16'(4096 + $urandom % 2048);
    if ($urandom % 2 == 1) begin
      sample = -sample;
    end
    word = '0;
    word[16 * ($urandom % 4) +: 16] = sample;
    return word;
  endfunction

  function automatic bit word_in_reset(input int unsigned n);
    if (n < dac_fall_edge + 3) begin
      return 0;
    end
    if (dac_in_reset) begin
      return 1;
    end
    return n <= dac_rise_edge + 4;
  endfunction

  function automatic bit out_must_be_zero(input int unsigned n);
    if (n < dac_fall_edge + 3 || n < POWER_UP_SEEN) begin
      return 0;
    end
    if (dac_in_reset) begin
      return 1;
    end
    return n <= dac_rise_edge + 9;
  endfunction

  function automatic logic [63:0] xw(input int unsigned w);
    if (w < 3) begin
      return '0;
    end
    return x_hist[w];
  endfunction

  function automatic void expect_swap(input tapset_t taps);
    cand_taps.push_back(taps);
    cand_birth.push_back(dac_edge);
  endfunction

  function automatic void clear_expect();
    cand_taps.delete();
    cand_birth.delete();
  endfunction

  function automatic void check_word(input int unsigned n);
    int unsigned w;
    logic [55:0] seen;
    logic [55:0] from_cur;
    logic [55:0] from_cand;
    bit adopted;
    int found;
    seen = out_hist[n];
    if (dac_paused) begin
      return;
    end
    if (out_must_be_zero(n)) begin
      if (seen !== '0) begin
        fail($sformatf("dac_data %h during DAC reset or its flush, expected 0", seen));
      end
      else begin
        window_ok[n] = 1;
      end
      return;
    end
    if (!checking || n < latency) begin
      return;
    end
    w = n - latency + 1;
    if (w < check_from_word) begin
      return;
    end

    // taps back to identity at the word where the reset is seen
    if (taps_reset_done != dac_fall_edge + 3 && w >= dac_fall_edge + 3 && dac_fall_edge > 0) begin
      taps_reset_done = dac_fall_edge + 3;
      cur_taps = identity_taps();
      while (cand_taps.size() > 0 && cand_birth[0] <= dac_fall_edge) begin
        void'(cand_taps.pop_front());
        void'(cand_birth.pop_front());
      end
    end

    from_cur = fir_word(xw(w), xw(w - 1), xw(w - 2), xw(w - 3), cur_taps);
    adopted = 0;
    if (strobe_hist[w] && cand_taps.size() > 0) begin
      found = -1;
      for (int c = 0; c < cand_taps.size(); c++) begin
        from_cand = fir_word(xw(w), xw(w - 1), xw(w - 2), xw(w - 3), cand_taps[c]);
        if (seen === from_cand && (seen !== from_cur || strict_hist[w])) begin
          found = c;
        end
      end
      if (found >= 0) begin
        cur_taps = cand_taps[found];
        for (int c = 0; c <= found; c++) begin
          void'(cand_taps.pop_front());
          void'(cand_birth.pop_front());
        end
        swap_words.push_back(w);
        $display("swap with the word sampled at edge %0d", w);
        adopted = 1;
      end
    end
    if (strict_hist[w] && !adopted) begin
      fail($sformatf("no swap at the strobe sampled with word %0d: dac_data %h, new taps give %h, old taps give %h",
                     w, seen,
                     fir_word(xw(w), xw(w - 1), xw(w - 2), xw(w - 3), cand_taps.size() > 0 ? cand_taps[0] : cur_taps),
                     from_cur));
      return;
    end
    if (!adopted && seen !== from_cur) begin
      fail($sformatf("dac_data %h for the word sampled at edge %0d, expected %h", seen, w, from_cur));
      return;
    end
    if (vec_hist[w]) begin
      vec_checked++;
      if (seen !== vec_expect[w]) begin
        fail($sformatf("dac_data %h for vector word at edge %0d, vector gives %h", seen, w, vec_expect[w]));
        return;
      end
    end
    words_checked++;
    window_ok[n] = 1;
  endfunction

  initial begin
    dac_edge = 0;
    in_data = '0;
    in_valid = 0;
    frame_strobe = 0;
    temp_code = '0;
    source = SRC_ZERO;
    const_word = '0;
    strobe_every = 0;
    strobe_request = 0;
    strobe_request_strict = 0;
    dac_fall_edge = 0;
    dac_rise_edge = 0;
    dac_in_reset = 1;
    release_word_valid = 0;
    dac_paused = 0;
    inputs_held = 0;
    latency = SPEC_LATENCY;
    checking = 0;
    check_from_word = 0;
    taps_reset_done = 0;
    cur_taps = identity_taps();
    forever begin
      qword_t next;
      @(posedge dac_clk);
      dac_edge++;
      if (dac_edge >= HSIZE - 2) begin
        $display("ERROR history full at dac cycle %0d", dac_edge);
        $display("BENCH FAIL history");
        $finish;
      end
      x_hist[dac_edge] = (word_in_reset(dac_edge) || !in_valid) ? 64'h0 : in_data;
      strobe_hist[dac_edge] = frame_strobe && !word_in_reset(dac_edge);
      #0.05;
      out_hist[dac_edge] = dac_data;
      window_ok[dac_edge] = 0;
      check_word(dac_edge);
      if (scan_en === 0 && scan_out !== '0) begin
        fail($sformatf("scan_out %h with scan_en low", scan_out));
      end
      if (inputs_held) begin
        strict_hist[dac_edge + 1] = 0;
        vec_hist[dac_edge + 1] = 0;
        continue;
      end

      // next word
      next = '0;
      if (drive_q.size() > 0) begin
        next = drive_q.pop_front();
      end
      else begin
        case (source)
          SRC_RANDOM: begin
            next.data = {$urandom, $urandom};
            next.valid = ($urandom % 5) != 0;
          end
          SRC_CONST: begin
            next.data = const_word;
            next.valid = 1;
          end
          SRC_SPARSE: begin
            next.data = sparse_word();
            next.valid = 1;
          end
          default: begin
            next.data = '0;
            next.valid = 0;
          end
        endcase
      end
      if (strobe_every) begin
        next.strobe = 1;
      end
      if (strobe_request) begin
        next.strobe = 1;
        next.strict = strobe_request_strict;
        strobe_request = 0;
        strobe_request_edge = dac_edge + 1;
      end
      if (!dac_in_reset && dac_edge + 1 == dac_rise_edge + 4 && !release_word_valid) begin
        next.valid = 0;
      end
      in_data = next.data;
      in_valid = next.valid;
      frame_strobe = next.strobe;
      strict_hist[dac_edge + 1] = next.strict;
      vec_hist[dac_edge + 1] = next.has_expect;
      vec_expect[dac_edge + 1] = next.expect_word;
    end
  end

  task automatic dac_cycles(input int count);
    repeat (count) @(posedge dac_clk);
    #0.1;
  endtask

  // one strobe on the next word; returns the edge that samples it
  task automatic strobe_once(input bit strict, output int unsigned strobe_edge);
    strobe_request_strict = strict;
    strobe_request = 1;
    wait (strobe_request == 0);
    strobe_edge = strobe_request_edge;
    while (dac_edge < strobe_edge + latency + 1) begin
      @(posedge dac_clk);
    end
    #0.1;
  endtask

  task automatic wait_queue_below(input int count);
    while (drive_q.size() > count) begin
      @(posedge dac_clk);
    end
    #0.1;
  endtask

  // ------------------------------------------------------------------
  // Feedback side: observation stream

  int unsigned fb_edge;
  logic [47:0] obs_hist [HSIZE];
  realtime fb_time [HSIZE];
  bit obs_const;
  logic [47:0] obs_const_word;

  function automatic logic [47:0] obs_hash(input int unsigned f);
    logic [47:0] word;
    logic [31:0] h;
    for (int i = 0; i < 4; i++) begin
      h = (f * 4 + i + 17) * 32'h9E3779B1;
      word[12 * i +: 12] = h[31:20];
    end
    return word;
  endfunction

  initial begin
    fb_edge = 0;
    obs_data = '0;
    obs_const = 0;
    obs_const_word = '0;
    forever begin
      @(posedge fb_clk);
      fb_edge++;
      if (fb_edge >= HSIZE - 2) begin
        $display("ERROR feedback history full");
        $display("BENCH FAIL history");
        $finish;
      end
      obs_hist[fb_edge] = obs_data;
      fb_time[fb_edge] = $realtime;
      #0.05;
      obs_data = obs_const ? obs_const_word : obs_hash(fb_edge + 1);
    end
  end

  // ------------------------------------------------------------------
  // AXI4-Lite master
  // Inputs change just after a rising edge of ctl_clk and outputs are sampled
  // 0.1 ns before the next one. The falling edge of ctl_clk is a DAC edge, at
  // which outputs fed from the DAC domain may still change.

  // In the test modes the control domain runs on scan_clk, so the master
  // follows it there.
  event ctl_sample;
  bit bus_scan = 0;
  logic bus_clk;

  assign bus_clk = bus_scan ? scan_clk : ctl_clk;

  initial begin
    wait (setup_done);
    forever begin
      if (bus_scan) begin
        @(negedge scan_clk);
        #4.9;
      end
      else begin
        @(negedge ctl_clk);
        #(dac_period - 0.1);
      end
      ->ctl_sample;
    end
  end

  bit axi_abort;
  int unsigned ctl_fall_edge;
  int unsigned ctl_edge;
  bit ctl_in_reset;
  int unsigned last_hs_dac_edge;
  int unsigned last_hs_fb_edge;
  int unsigned last_resp_dac_edge;
  int unsigned last_resp_fb_edge;
  int unsigned last_hs_ctl_edge;
  realtime last_resp_time;
  int axi_limit;

  always @(posedge bus_clk) begin
    ctl_edge++;
  end

  task automatic axi_fatal(input string message);
    fail(message);
    $display("BENCH FAIL %s", message);
    $finish;
  endtask

  task automatic axi_write_channel(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                   output logic [1:0] resp, output bit lost);
    bit handshake;
    int waited;
    resp = 2'b11;
    lost = 0;
    @(posedge bus_clk);
    #0.05;
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_awvalid = 1;
    axi_wvalid = 1;
    axi_bready = 1;
    waited = 0;
    forever begin
      @(ctl_sample);
      handshake = axi_awready && axi_wready;
      @(posedge bus_clk);
      if (handshake) begin
        break;
      end
      if (axi_abort) begin
        lost = 1;
        break;
      end
      waited++;
      if (waited > axi_limit) begin
        axi_fatal($sformatf("write to %h not taken in %0d control cycles", address, axi_limit));
      end
    end
    last_hs_dac_edge = dac_edge;
    last_hs_fb_edge = fb_edge;
    last_hs_ctl_edge = ctl_edge;
    #0.05;
    axi_awvalid = 0;
    axi_wvalid = 0;
    waited = 0;
    while (!lost) begin
      @(ctl_sample);
      handshake = axi_bvalid;
      resp = axi_bresp;
      @(posedge bus_clk);
      if (handshake) begin
        break;
      end
      if (axi_abort) begin
        lost = 1;
        break;
      end
      waited++;
      if (waited > axi_limit) begin
        axi_fatal($sformatf("no write response from %h in %0d control cycles", address, axi_limit));
      end
    end
    last_resp_dac_edge = dac_edge;
    last_resp_fb_edge = fb_edge;
    last_resp_time = $realtime;
    #0.05;
    axi_bready = 0;
  endtask

  task automatic axi_read_channel(input logic [13:0] address, output logic [31:0] data, output logic [1:0] resp,
                                  output bit lost);
    bit handshake;
    int waited;
    resp = 2'b11;
    data = '0;
    lost = 0;
    @(posedge bus_clk);
    #0.05;
    axi_araddr = address;
    axi_arvalid = 1;
    axi_rready = 1;
    waited = 0;
    forever begin
      @(ctl_sample);
      handshake = axi_arready;
      @(posedge bus_clk);
      if (handshake) begin
        break;
      end
      if (axi_abort) begin
        lost = 1;
        break;
      end
      waited++;
      if (waited > axi_limit) begin
        axi_fatal($sformatf("read of %h not taken in %0d control cycles", address, axi_limit));
      end
    end
    last_hs_dac_edge = dac_edge;
    last_hs_fb_edge = fb_edge;
    #0.05;
    axi_arvalid = 0;
    waited = 0;
    while (!lost) begin
      @(ctl_sample);
      handshake = axi_rvalid;
      data = axi_rdata;
      resp = axi_rresp;
      @(posedge bus_clk);
      if (handshake) begin
        break;
      end
      if (axi_abort) begin
        lost = 1;
        break;
      end
      waited++;
      if (waited > axi_limit) begin
        axi_fatal($sformatf("no read data from %h in %0d control cycles", address, axi_limit));
      end
    end
    last_resp_dac_edge = dac_edge;
    last_resp_fb_edge = fb_edge;
    last_resp_time = $realtime;
    #0.05;
    axi_rready = 0;
  endtask

  // One process per channel runs the handshakes, so that the many accesses
  // of the runs stay small after Verilator inlines them.
  bit write_request;
  logic [13:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic [1:0] write_resp;
  bit write_lost;
  bit read_request;
  logic [13:0] read_address;
  logic [31:0] read_data;
  logic [1:0] read_resp;
  bit read_lost;

  initial begin
    write_request = 0;
    forever begin
      wait (write_request);
      axi_write_channel(write_address, write_data, write_strobe, write_resp, write_lost);
      write_request = 0;
    end
  end

  initial begin
    read_request = 0;
    forever begin
      wait (read_request);
      axi_read_channel(read_address, read_data, read_resp, read_lost);
      read_request = 0;
    end
  end

  task automatic axi_write(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] resp, output bit lost);
    wait (!write_request);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_request = 1;
    wait (!write_request);
    resp = write_resp;
    lost = write_lost;
  endtask

  task automatic axi_read(input logic [13:0] address, output logic [31:0] data, output logic [1:0] resp,
                          output bit lost);
    wait (!read_request);
    read_address = address;
    read_request = 1;
    wait (!read_request);
    data = read_data;
    resp = read_resp;
    lost = read_lost;
  endtask

  // irq stays low while the bench has every enable off
  logic [3:0] irq_enable_image;
  bit irq_enable_changing;

  // Handshake rules seen at the pins. In the test modes the reset port
  // reaches the logic at the next edge, since the synchronizer is bypassed.
  always @(ctl_sample) begin
    if (setup_done && !state_unknown && !ctl_in_reset && !irq_enable_changing && irq_enable_image == 0 && irq !== 0) begin
      fail("irq high with IRQ_ENABLE at 0");
    end
    if ($test$plusargs("trace_axi")) begin
      $display("axi %0d: aw %b%b w %b%b b %b%b %b ar %b%b r %b%b %b rst %b%b", dac_edge, axi_awvalid, axi_awready,
               axi_wvalid, axi_wready, axi_bvalid, axi_bready, axi_bresp, axi_arvalid, axi_arready, axi_rvalid,
               axi_rready, axi_rresp, dac_rst_n, ctl_rst_n);
    end
    if (setup_done && !state_unknown && ctl_rst_n && !ctl_in_reset) begin
      if (axi_awready !== axi_wready) begin
        fail($sformatf("axi_awready %b and axi_wready %b differ", axi_awready, axi_wready));
      end
      if (axi_awready === 1 && !(axi_awvalid && axi_wvalid)) begin
        fail($sformatf("axi_awready without both valids (awvalid %b, wvalid %b)", axi_awvalid, axi_wvalid));
      end
    end
    if (setup_done && !state_unknown && ctl_in_reset && ctl_edge >= ctl_fall_edge + (scan_mode ? 1 : 3)) begin
      if (axi_awready !== 0 || axi_wready !== 0 || axi_arready !== 0 || axi_bvalid !== 0 || axi_rvalid !== 0) begin
        fail("AXI handshake output high during control reset");
      end
    end
  end

  logic [20:0] tap_image [64];
  logic [31:0] twiddle_image [256];

  task automatic write_expect(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected);
    logic [1:0] resp;
    bit lost;
    if (address == A_IRQ_ENABLE) begin
      irq_enable_changing = 1;
    end
    axi_write(address, data, strobe, resp, lost);
    if (address == A_IRQ_ENABLE) begin
      if (!lost && resp === OKAY && strobe[0]) begin
        irq_enable_image = data[3:0];
      end
      irq_enable_changing = 0;
    end
    if (lost) begin
      fail($sformatf("write to %h lost", address));
    end
    else if (resp !== expected) begin
      fail($sformatf("write %h to %h answered %b, expected %b", data, address, resp, expected));
    end
    if (!lost && resp === OKAY && strobe == 4'hF && address >= A_TAPS && address < A_TAPS + 256) begin
      tap_image[(address - A_TAPS) >> 2] = data[20:0];
    end
    if (!lost && resp === OKAY && address >= A_TWIDDLE && address < A_TWIDDLE + 1024) begin
      twiddle_image[(address - A_TWIDDLE) >> 2] = data;
    end
  endtask

  task automatic write_reg(input logic [13:0] address, input logic [31:0] data);
    write_expect(address, data, 4'hF, OKAY);
  endtask

  task automatic read_expect(input logic [13:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input logic [1:0] expected_resp);
    logic [31:0] data;
    logic [1:0] resp;
    bit lost;
    axi_read(address, data, resp, lost);
    if (lost) begin
      fail($sformatf("read of %h lost", address));
    end
    else if (resp !== expected_resp) begin
      fail($sformatf("read of %h answered %b, expected %b", address, resp, expected_resp));
    end
    else if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("read of %h gave %h, expected %h under mask %h", address, data, expected, mask));
    end
  endtask

  task automatic read_reg(input logic [13:0] address, output logic [31:0] data);
    logic [1:0] resp;
    bit lost;
    axi_read(address, data, resp, lost);
    if (lost || resp !== OKAY) begin
      fail($sformatf("read of %h answered %b", address, resp));
    end
  endtask

  // ------------------------------------------------------------------
  // Resets

  task automatic dac_reset_pulse(input int cycles);
    @(posedge dac_clk);
    #0.05;
    dac_rst_n = 0;
    dac_fall_edge = dac_edge;
    dac_in_reset = 1;
    repeat (cycles) @(posedge dac_clk);
    #0.05;
    dac_rst_n = 1;
    dac_rise_edge = dac_edge;
    dac_in_reset = 0;
  endtask

  task automatic ctl_reset_assert();
    @(posedge bus_clk);
    #0.05;
    ctl_rst_n = 0;
    ctl_fall_edge = ctl_edge;
    ctl_in_reset = 1;
    irq_enable_image = 0;
  endtask

  // returns once the control domain has left reset
  task automatic ctl_reset_release();
    @(posedge bus_clk);
    #0.05;
    ctl_rst_n = 1;
    repeat (5) @(posedge bus_clk);
    #0.05;
    ctl_in_reset = 0;
  endtask

  task automatic fb_reset_assert();
    #0.13;
    fb_rst_n = 0;
  endtask

  task automatic fb_reset_release();
    #0.13;
    fb_rst_n = 1;
  endtask

  // ------------------------------------------------------------------
  // Vectors

  localparam int VMAX = 4096;
  logic [67:0] vec_in_raw [VMAX];
  logic [59:0] vec_out_raw [VMAX];
  logic [23:0] vec_taps_raw [2 * NTAPS];
  logic [31:0] vec_word_raw [1];

  typedef struct {
    string name;
    int lines;
    logic [64:0] in_words [$];
    logic [55:0] out_words [$];
    logic [20:0] tap_words [$];
  } fir_case_t;

  function automatic int vector_length_in();
    for (int i = 0; i < VMAX; i++) begin
      if (vec_in_raw[i][67]) begin
        return i;
      end
    end
    return VMAX;
  endfunction

  task automatic load_fir_case(input string name, input int tap_count, output fir_case_t fc);
    int lines;
    logic [63:0] w0;
    logic [63:0] w1;
    logic [63:0] w2;
    logic [63:0] w3;
    logic [55:0] y;
    tapset_t taps;
    int bad;
    fc.name = name;
    for (int i = 0; i < VMAX; i++) begin
      vec_in_raw[i] = {4'h8, 64'h0};
      vec_out_raw[i] = {4'h8, 56'h0};
    end
    for (int k = 0; k < 2 * NTAPS; k++) begin
      vec_taps_raw[k] = 24'h800000;
    end
    $readmemh({"tests/cases/", name, "_in.hex"}, vec_in_raw);
    $readmemh({"tests/cases/", name, "_out.hex"}, vec_out_raw);
    $readmemh({"tests/cases/", name, "_taps.hex"}, vec_taps_raw);
    lines = vector_length_in();
    if (lines < 8 || vec_out_raw[lines - 1][59] || !vec_out_raw[lines][59]) begin
      fail($sformatf("vector case %s unreadable or _in and _out differ in length", name));
      lines = 0;
    end
    fc.lines = lines;
    for (int i = 0; i < lines; i++) begin
      fc.in_words.push_back(vec_in_raw[i][64:0]);
      fc.out_words.push_back(vec_out_raw[i][55:0]);
    end
    for (int k = 0; k < tap_count; k++) begin
      if (vec_taps_raw[k][23]) begin
        fail($sformatf("%s_taps.hex holds fewer than %0d taps", name, tap_count));
        break;
      end
      fc.tap_words.push_back(vec_taps_raw[k][20:0]);
    end

    // the bench filter against the reference model
    if (name != "fir_swap") begin
      for (int k = 0; k < NTAPS; k++) begin
        taps[k] = fc.tap_words[k][11:0];
      end
      bad = 0;
      w1 = '0;
      w2 = '0;
      w3 = '0;
      for (int i = 0; i < lines; i++) begin
        w0 = fc.in_words[i][64] ? fc.in_words[i][63:0] : 64'h0;
        y = fir_word(w0, w1, w2, w3, taps);
        if (y !== fc.out_words[i]) begin
          bad++;
        end
        w3 = w2;
        w2 = w1;
        w1 = w0;
      end
      if (bad > 0) begin
        fail($sformatf("bench filter disagrees with %s on %0d of %0d lines", name, bad, lines));
      end
    end
  endtask

  function automatic tapset_t taps_of(input fir_case_t fc, input int first);
    tapset_t t;
    for (int k = 0; k < NTAPS; k++) begin
      t[k] = fc.tap_words[first + k][11:0];
    end
    return t;
  endfunction

  function automatic tapset_t taps_of_set(input int set);
    tapset_t t;
    for (int k = 0; k < NTAPS; k++) begin
      t[k] = tap_image[SET_STRIDE * set + k][11:0];
    end
    return t;
  endfunction

  // queue case lines; a strobe is placed on line strobe_line
  function automatic void queue_case(input fir_case_t fc, input int first, input int last, input int strobe_line,
                                     input bit strict);
    qword_t q;
    for (int i = first; i <= last; i++) begin
      q = '0;
      q.valid = fc.in_words[i][64];
      q.data = fc.in_words[i][63:0];
      q.has_expect = i >= 4;
      q.expect_word = fc.out_words[i];
      if (i == strobe_line) begin
        q.strobe = 1;
        q.strict = strict;
      end
      drive_q.push_back(q);
    end
  endfunction

  task automatic write_taps(input int set, input fir_case_t fc, input int first);
    for (int k = 0; k < NTAPS; k++) begin
      write_reg(A_TAPS + 14'(4 * (SET_STRIDE * set + k)), {11'h0, fc.tap_words[first + k]});
    end
  endtask

  task automatic load_twiddle(input string file);
    logic [35:0] raw [256];
    for (int j = 0; j < 256; j++) begin
      raw[j] = {4'h8, 32'h0};
    end
    $readmemh(file, raw);
    for (int j = 0; j < 256; j++) begin
      if (raw[j][35]) begin
        fail($sformatf("twiddle file %s short at entry %0d", file, j));
        break;
      end
      twiddle_file[j] = raw[j][31:0];
    end
  endtask

  logic [31:0] twiddle_file [256];

  task automatic write_twiddle_table();
    for (int j = 0; j < 256; j++) begin
      write_reg(A_TWIDDLE + 14'(4 * j), twiddle_file[j]);
    end
  endtask

  // ------------------------------------------------------------------
  // Tap status helpers

  function automatic logic [7:0] tap_status_word(input int set, input bit valid, input bit loading, input bit ready,
                                                 input bit armed, input bit stale);
    return {stale, armed, ready, loading, valid, 3'(set)};
  endfunction

  task automatic wait_shadow_ready(input int set);
    logic [31:0] status;
    int tries;
    tries = 0;
    forever begin
      read_reg(A_TAP_STATUS, status);
      if (status[4] && (status[2:0] != 3'(set) || status[3])) begin
        fail($sformatf("TAP_STATUS %h during a load, expected set %0d loading and not valid", status, set));
      end
      if (status[5] && !status[4] && !status[7]) begin
        break;
      end
      tries++;
      if ($test$plusargs("trace_taps")) begin
        $display("TAP_STATUS %h at %0d", status, dac_edge);
      end
      if (tries > 40) begin
        fail($sformatf("shadow never ready for set %0d, TAP_STATUS %h", set, status));
        return;
      end
    end
    if (status[2:0] != 3'(set) || !status[3]) begin
      fail($sformatf("TAP_STATUS %h after load, expected held set %0d valid", status, set));
    end
  endtask

  // ------------------------------------------------------------------
  // Capture and correlator helpers

  int cap_dac [2048];
  int cap_obs [2048];

  function automatic logic [31:0] round_tone(input longint sum);
    longint r;
    r = (sum + 128) >>> 8;
    if (r > 64'sh7FFFFFFF) begin
      r = 64'sh7FFFFFFF;
    end
    if (r < -64'sh80000000) begin
      r = -64'sh80000000;
    end
    return 32'(r);
  endfunction

  function automatic logic [127:0] corr_tone(input int bin);
    longint dac_re;
    longint dac_im;
    longint obs_re;
    longint obs_im;
    int m;
    int cw;
    int sw;
    int c;
    int s;
    dac_re = 0;
    dac_im = 0;
    obs_re = 0;
    obs_im = 0;
    for (int n = 0; n < 2048; n++) begin
      m = (bin * n) % 1024;
      cw = int'($signed(twiddle_image[m % 256][31:16]));
      sw = int'($signed(twiddle_image[m % 256][15:0]));
      if (cw == -32768) begin
        cw = -32767;
      end
      if (sw == -32768) begin
        sw = -32767;
      end
      case (m / 256)
        0: begin
          c = cw;
          s = sw;
        end
        1: begin
          c = -sw;
          s = cw;
        end
        2: begin
          c = -cw;
          s = -sw;
        end
        default: begin
          c = sw;
          s = -cw;
        end
      endcase
      dac_re += longint'(cap_dac[n]) * longint'(c);
      dac_im -= longint'(cap_dac[n]) * longint'(s);
      obs_re += longint'(cap_obs[n]) * longint'(c);
      obs_im -= longint'(cap_obs[n]) * longint'(s);
    end
    return {round_tone(obs_im), round_tone(obs_re), round_tone(dac_im), round_tone(dac_re)};
  endfunction

  function automatic logic [63:0] dac_entry(input logic [55:0] word);
    logic [63:0] e;
    for (int i = 0; i < 4; i++) begin
      e[16 * i +: 16] = {{2{word[14 * i + 13]}}, word[14 * i +: 14]};
    end
    return e;
  endfunction

  function automatic logic [63:0] obs_entry(input logic [47:0] word);
    logic [63:0] e;
    for (int i = 0; i < 4; i++) begin
      e[16 * i +: 16] = {{4{word[12 * i + 11]}}, word[12 * i +: 12]};
    end
    return e;
  endfunction

  function automatic void fill_from_entries(input bit obs, input int e, input logic [63:0] entry);
    for (int i = 0; i < 4; i++) begin
      if (obs) begin
        cap_obs[4 * e + i] = int'($signed(entry[16 * i +: 16]));
      end
      else begin
        cap_dac[4 * e + i] = int'($signed(entry[16 * i +: 16]));
      end
    end
  endfunction

  task automatic read_entry(input bit obs, input int e, output logic [63:0] entry, output logic [1:0] resp);
    logic [31:0] low;
    logic [31:0] high;
    logic [1:0] resp_high;
    bit lost;
    logic [13:0] base;
    base = obs ? A_OBS_CAP : A_DAC_CAP;
    axi_read(base + 14'(8 * e), low, resp, lost);
    axi_read(base + 14'(8 * e + 4), high, resp_high, lost);
    if (resp_high !== resp) begin
      resp = 2'b11;
    end
    entry = {high, low};
  endtask

  int unsigned cmd_hs_edge;
  int unsigned cmd_resp_edge;
  int unsigned cmd_hs_fb;
  int unsigned cmd_resp_fb;

  task automatic command(input logic [31:0] bits, input logic [1:0] expected);
    write_expect(A_COMMAND, bits, 4'hF, expected);
    cmd_hs_edge = last_hs_dac_edge;
    cmd_resp_edge = last_resp_dac_edge;
    cmd_hs_fb = last_hs_fb_edge;
    cmd_resp_fb = last_resp_fb_edge;
  endtask

  // Waits for an IRQ_STATUS bit and returns the dac edge at which it was
  // first seen: from irq when enabled, else from polling every 16 cycles.
  task automatic wait_status(input int bit_index, input int limit_cycles, output int unsigned seen_edge);
    logic [31:0] status;
    int unsigned start;
    int unsigned first_high;
    int quiet;
    start = dac_edge;
    seen_edge = 0;
    first_high = 0;
    status = '0;
    while (dac_edge - start <= limit_cycles) begin
      quiet = 0;
      while (quiet < 8) begin
        @(ctl_sample);
        if (irq === 1) begin
          break;
        end
        first_high = 0;
        quiet++;
      end
      if (irq === 1 && first_high == 0) begin
        first_high = dac_edge;
      end
      read_reg(A_IRQ_STATUS, status);
      if (status[bit_index]) begin
        seen_edge = first_high != 0 ? first_high : dac_edge;
        break;
      end
    end
    if (seen_edge == 0) begin
      fail($sformatf("IRQ_STATUS %h: bit %0d not set within %0d cycles", status, bit_index, limit_cycles));
    end
  endtask

  // Finds where the DAC capture sits in the output history and checks every
  // entry that was read. Returns the dac edge of entry 0, or 0.
  function automatic int unsigned locate_dac(input logic [63:0] e0, input logic [63:0] e1, input int unsigned low,
                                             input int unsigned high);
    for (int unsigned k = low; k <= high; k++) begin
      if (dac_entry(out_hist[k]) === e0 && dac_entry(out_hist[k + 1]) === e1) begin
        return k;
      end
    end
    return 0;
  endfunction

  function automatic int unsigned locate_obs(input logic [63:0] e0, input logic [63:0] e1, input int unsigned low,
                                             input int unsigned high);
    for (int unsigned f = low; f <= high; f++) begin
      if (obs_entry(obs_hist[f]) === e0 && obs_entry(obs_hist[f + 1]) === e1) begin
        return f;
      end
    end
    return 0;
  endfunction

  // Reads both captures (all entries when full), checks them as contiguous
  // windows of dac_data and obs_data, and fills cap_dac and cap_obs.
  task automatic check_captures_body(input bit full, input bit dac_constant, input bit obs_constant);
    logic [63:0] entry;
    logic [63:0] first [2];
    logic [1:0] resp;
    int unsigned base_edge;
    int unsigned base_fb;

    // last observation entry first, as early as possible after done
    read_entry(1, 511, entry, resp);
    if (resp !== OKAY) begin
      fail($sformatf("observation entry 511 read answered %b", resp));
    end
    fill_from_entries(1, 511, entry);
    read_entry(1, 0, first[0], resp);
    read_entry(1, 1, first[1], resp);
    if (obs_constant) begin
      base_fb = 0;
      if (first[0] !== obs_entry(obs_const_word) || entry !== obs_entry(obs_const_word)) begin
        fail($sformatf("observation capture holds %h and %h, stream was %h", first[0], entry,
                       obs_entry(obs_const_word)));
      end
    end
    else begin
      base_fb = locate_obs(first[0], first[1], cmd_hs_fb > 8 ? cmd_hs_fb - 8 : 1, cmd_resp_fb + 40);
      if (base_fb == 0) begin
        fail($sformatf("observation entries 0 and 1 (%h %h) are not in the obs_data stream near the start",
                       first[0], first[1]));
      end
      else begin
        if (base_fb < cmd_hs_fb + 2 || base_fb > cmd_resp_fb + 24) begin
          fail($sformatf("observation capture starts at fb edge %0d, start command between %0d and %0d",
                         base_fb, cmd_hs_fb, cmd_resp_fb));
        end
        if (entry !== obs_entry(obs_hist[base_fb + 511])) begin
          fail($sformatf("observation entry 511 is %h, stream word %h: last write after done", entry,
                         obs_entry(obs_hist[base_fb + 511])));
        end
      end
    end
    fill_from_entries(1, 0, first[0]);
    fill_from_entries(1, 1, first[1]);

    read_entry(0, 0, first[0], resp);
    if (resp !== OKAY) begin
      fail($sformatf("DAC entry 0 read answered %b", resp));
    end
    read_entry(0, 1, first[1], resp);
    fill_from_entries(0, 0, first[0]);
    fill_from_entries(0, 1, first[1]);
    base_edge = 0;
    if (!dac_constant) begin
      base_edge = locate_dac(first[0], first[1], cmd_hs_edge > 4 ? cmd_hs_edge - 4 : 1, cmd_resp_edge + 40);
      if (base_edge == 0) begin
        fail($sformatf("DAC entries 0 and 1 (%h %h) are not in the dac_data stream near the start", first[0],
                       first[1]));
      end
      else if (base_edge < cmd_hs_edge + 1 || base_edge > cmd_resp_edge + 9) begin
        fail($sformatf("DAC capture starts with the output after edge %0d, start command between %0d and %0d",
                       base_edge, cmd_hs_edge, cmd_resp_edge));
      end
    end

    for (int e = 2; e < 512; e++) begin
      if (!full && e != 255 && e != 256 && e != 511) begin
        continue;
      end
      read_entry(0, e, entry, resp);
      fill_from_entries(0, e, entry);
      if (dac_constant) begin
        if (entry !== first[0]) begin
          fail($sformatf("DAC entry %0d is %h, constant stream gives %h", e, entry, first[0]));
        end
      end
      else if (base_edge != 0 && entry !== dac_entry(out_hist[base_edge + e])) begin
        fail($sformatf("DAC entry %0d is %h, dac_data after edge %0d was %h", e, entry, base_edge + e,
                       out_hist[base_edge + e]));
      end
      if (e == 511) begin
        continue;
      end
      read_entry(1, e, entry, resp);
      fill_from_entries(1, e, entry);
      if (obs_constant) begin
        if (entry !== obs_entry(obs_const_word)) begin
          fail($sformatf("observation entry %0d is %h, constant stream gives %h", e, entry,
                         obs_entry(obs_const_word)));
        end
      end
      else if (base_fb != 0 && entry !== obs_entry(obs_hist[base_fb + e])) begin
        fail($sformatf("observation entry %0d is %h, obs_data at fb edge %0d was %h", e, entry, base_fb + e,
                       obs_hist[base_fb + e]));
      end
    end

    // entries that were not read follow from the streams
    if (!full) begin
      for (int e = 0; e < 512; e++) begin
        if (dac_constant) begin
          fill_from_entries(0, e, first[0]);
        end
        else if (base_edge != 0) begin
          fill_from_entries(0, e, dac_entry(out_hist[base_edge + e]));
        end
        if (obs_constant) begin
          fill_from_entries(1, e, obs_entry(obs_const_word));
        end
        else if (base_fb != 0) begin
          fill_from_entries(1, e, obs_entry(obs_hist[base_fb + e]));
        end
      end
    end
  endtask

  bit capture_check_request;
  bit capture_check_full;
  bit capture_check_dac_constant;
  bit capture_check_obs_constant;

  initial begin
    capture_check_request = 0;
    forever begin
      wait (capture_check_request);
      check_captures_body(capture_check_full, capture_check_dac_constant, capture_check_obs_constant);
      capture_check_request = 0;
    end
  end

  task automatic check_captures(input bit full, input bit dac_constant, input bit obs_constant);
    capture_check_full = full;
    capture_check_dac_constant = dac_constant;
    capture_check_obs_constant = obs_constant;
    capture_check_request = 1;
    wait (!capture_check_request);
  endtask

  logic [127:0] corr_expected [$];

  // runs the correlator and compares each tone with expected[] or, when
  // expected is empty, with the bench's own sums over cap_dac and cap_obs
  task automatic run_correlator_body(input logic [31:0] cfg);
    int tones;
    int unsigned done_edge;
    logic [127:0] want;
    logic [31:0] word;
    int bin;
    write_reg(A_CORR_CFG, cfg);
    write_reg(A_IRQ_STATUS, 32'hF);
    tones = int'(cfg[27:20]) + 1;
    command(CMD_CORR, OKAY);
    wait_status(1, 2048 * tones + 200, done_edge);
    if (done_edge != 0 && done_edge > cmd_resp_edge + 2048 * tones + 16 + 40) begin
      fail($sformatf("correlator done after %0d cycles for %0d tones", done_edge - cmd_hs_edge, tones));
    end
    if (done_edge != 0 && done_edge < cmd_hs_edge + 2048 * tones) begin
      fail($sformatf("correlator done after only %0d cycles for %0d tones", done_edge - cmd_hs_edge, tones));
    end
    for (int t = 0; t < tones; t++) begin
      bin = (int'(cfg[9:0]) + t * int'(cfg[19:10])) % 1024;
      want = corr_expected.size() > t ? corr_expected[t] : corr_tone(bin);
      for (int i = 0; i < 4; i++) begin
        read_expect(A_RESPONSE + 14'(16 * t + 4 * i), want[32 * i +: 32], 32'hFFFFFFFF, OKAY);
      end
    end
  endtask

  bit corr_request;
  logic [31:0] corr_cfg;

  initial begin
    corr_request = 0;
    forever begin
      wait (corr_request);
      run_correlator_body(corr_cfg);
      corr_request = 0;
    end
  end

  task automatic run_correlator(input logic [31:0] cfg, input logic [127:0] expected [$]);
    corr_cfg = cfg;
    corr_expected = expected;
    corr_request = 1;
    wait (!corr_request);
  endtask

  // ------------------------------------------------------------------
  // Start-up: resets, then the latency probe

  task automatic bench_start();
    int unsigned probe_edge;
    int unsigned out_edge;
    qword_t q;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
    occ_trigger = 0;
    axi_awaddr = '0;
    axi_awvalid = 0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_wvalid = 0;
    axi_bready = 0;
    axi_araddr = '0;
    axi_arvalid = 0;
    axi_rready = 0;
    axi_abort = 0;
    axi_limit = 400;
    irq_enable_image = 0;
    irq_enable_changing = 0;
    ctl_edge = 0;
    ctl_fall_edge = POWER_UP_CYCLES;
    ctl_in_reset = 1;
    dac_rst_n = 0;
    fb_rst_n = 0;
    ctl_rst_n = 0;
    wait (setup_done);
    repeat (40) @(posedge dac_clk);
    #0.05;
    dac_rst_n = 1;
    dac_rise_edge = dac_edge;
    dac_in_reset = 0;
    fb_rst_n = 1;
    @(posedge ctl_clk);
    #0.05;
    ctl_rst_n = 1;
    repeat (6) @(posedge ctl_clk);
    #0.05;
    ctl_in_reset = 0;
    dac_cycles(8);

    // latency probe with the reset taps
    q = '0;
    drive_q.push_back(q);
    q.valid = 1;
    q.data = 64'h0000_0000_0000_4000;
    drive_q.push_back(q);
    q = '0;
    drive_q.push_back(q);
    wait (drive_q.size() == 1);
    probe_edge = dac_edge + 1;
    out_edge = 0;
    repeat (20) begin
      @(posedge dac_clk);
      #0.1;
      if (out_hist[dac_edge] !== '0 && out_edge == 0) begin
        out_edge = dac_edge;
      end
    end
    if (out_edge == 0) begin
      fail("latency probe: no output for an impulse within 20 cycles");
      latency = SPEC_LATENCY;
    end
    else begin
      latency = int'(out_edge - probe_edge) + 1;
      if (out_hist[out_edge] !== 56'h1000) begin
        fail($sformatf("latency probe: impulse 0x4000 through the reset taps gave %h, expected 1000",
                       out_hist[out_edge]));
      end
    end
    if (latency != SPEC_LATENCY) begin
      fail($sformatf("latency %0d cycles, specified %0d", latency, SPEC_LATENCY));
    end
    check_from_word = probe_edge;
    checking = 1;
  endtask

  // ------------------------------------------------------------------
  // Runs

  fir_case_t case_identity;
  fir_case_t case_random;
  fir_case_t case_saturate;
  fir_case_t case_swap;
  int swap_index;

  task automatic load_fir_cases();
    string names [4];
    fir_case_t loaded [4];
    names = '{"fir_identity", "fir_random", "fir_saturate", "fir_swap"};
    for (int i = 0; i < 4; i++) begin
      load_fir_case(names[i], i == 3 ? 2 * NTAPS : NTAPS, loaded[i]);
    end
    case_identity = loaded[0];
    case_random = loaded[1];
    case_saturate = loaded[2];
    case_swap = loaded[3];
    vec_word_raw[0] = 32'hFFFFFFFF;
    $readmemh("tests/cases/fir_swap_index.hex", vec_word_raw);
    swap_index = int'(vec_word_raw[0]);
    if (swap_index < 8 || swap_index >= case_swap.lines) begin
      fail($sformatf("fir_swap index %0d out of range", swap_index));
      swap_index = case_swap.lines / 2;
    end
  endtask

  task automatic wait_engines_idle(input int limit_cycles);
    logic [31:0] status;
    int unsigned start;
    start = dac_edge;
    forever begin
      read_reg(A_ENGINE_STATUS, status);
      if (status[2:0] == 3'b000) begin
        break;
      end
      if (dac_edge - start > limit_cycles) begin
        fail($sformatf("engines still busy after %0d cycles, ENGINE_STATUS %h", limit_cycles, status));
        break;
      end
      dac_cycles(16);
    end
  endtask

  task automatic capture_and_check(input bit full, input bit dac_constant, input bit obs_constant);
    int unsigned done_edge;
    write_reg(A_IRQ_STATUS, 32'hF);
    command(CMD_CAPTURE, OKAY);
    read_expect(A_ENGINE_STATUS, 32'h1, 32'h5, OKAY);
    wait_status(0, 3000, done_edge);
    read_expect(A_ENGINE_STATUS, 32'h0, 32'h7, OKAY);
    check_captures(full, dac_constant, obs_constant);
  endtask

  function automatic logic [63:0] lanes16(input logic [15:0] value);
    return {4{value}};
  endfunction

  // ------------------------------------------------------------------
  // workload: vector streams back to back with swaps, capture and correlator

  task automatic run_workload();
    int unsigned first_word;
    int unsigned last_word;
    int unsigned good;
    real per_cycle;
    logic [127:0] none [$];
    load_twiddle("tests/cases/twiddle.hex");
    source = SRC_RANDOM;

    write_taps(1, case_random, 0);
    write_taps(2, case_saturate, 0);
    write_taps(3, case_swap, 0);
    write_taps(0, case_swap, NTAPS);
    write_reg(A_IRQ_ENABLE, 32'hF);

    // reset taps
    wait_queue_below(0);
    queue_case(case_identity, 0, case_identity.lines - 1, -1, 0);
    write_reg(A_SET_SEL, 32'd1);
    wait_shadow_ready(1);
    write_twiddle_table();

    // random taps, then capture and correlator under traffic
    wait_queue_below(4);
    expect_swap(taps_of(case_random, 0));
    queue_case(case_random, 0, case_random.lines - 1, 2, 1);
    wait_queue_below(case_random.lines - 8);
    write_reg(A_SET_SEL, 32'd2);
    wait_shadow_ready(2);
    capture_and_check(0, 0, 0);
    run_correlator({4'h0, 8'd1, 10'd300, 10'd37}, none);

    // saturating taps
    wait_queue_below(4);
    expect_swap(taps_of(case_saturate, 0));
    queue_case(case_saturate, 0, case_saturate.lines - 1, 2, 1);
    wait_queue_below(case_saturate.lines - 4);
    write_reg(A_SET_SEL, 32'd3);
    wait_shadow_ready(3);

    // swap case: set A from line 2, set B exactly at the index
    wait_queue_below(4);
    expect_swap(taps_of(case_swap, 0));
    queue_case(case_swap, 0, swap_index - 1, 2, 1);
    wait_queue_below(swap_index - 4);
    write_reg(A_SET_SEL, 32'd0);
    wait_shadow_ready(0);
    if (drive_q.size() < 2) begin
      fail($sformatf("set B not ready before fir_swap line %0d", swap_index));
    end
    expect_swap(taps_of(case_swap, NTAPS));
    queue_case(case_swap, swap_index, case_swap.lines - 1, swap_index, 1);
    wait_queue_below(0);
    dac_cycles(latency + 4);

    // figures over the vector words
    first_word = 0;
    last_word = 0;
    for (int unsigned w = 1; w < dac_edge; w++) begin
      if (vec_hist[w]) begin
        if (first_word == 0) begin
          first_word = w;
        end
        last_word = w;
      end
    end
    good = 0;
    for (int unsigned w = first_word; w <= last_word; w++) begin
      if (window_ok[w + latency - 1]) begin
        good++;
      end
    end
    per_cycle = last_word > first_word ? 4.0 * real'(good) / real'(last_word - first_word + 1) : 0.0;
    if (swap_words.size() != 4) begin
      fail($sformatf("%0d swaps seen in the workload, expected 4", swap_words.size()));
    end
    $display("workload: %0d words from edge %0d to %0d, %0d checked against vectors", last_word - first_word + 1,
             first_word, last_word, vec_checked);
    $display("FIGURE samples_per_cycle %0.3f", per_cycle);
    $display("FIGURE latency_cycles %0d", latency);
    $display("FIGURE cycles %0d", dac_edge);
  endtask

  // ------------------------------------------------------------------
  // taps: loading by code and by firmware, HOLD, RELOAD, swap alignment

  task automatic run_taps();
    logic [31:0] status;
    int unsigned strobe_edge;
    tapset_t rewritten;
    source = SRC_RANDOM;

    // reset state
    read_expect(A_INFO, {20'h0, 4'(SETS), 8'(NTAPS)}, 32'hFFFFFFFF, OKAY);
    read_expect(A_TAP_STATUS, 32'h0, 32'hFFFFFFFF, OKAY);
    read_expect(A_CTRL, 32'h0, 32'hFFFFFFFF, OKAY);
    read_expect(A_SET_SEL, 32'h0, 32'hFFFFFFFF, OKAY);
    read_expect(A_SET_MAP, 32'h0, 32'hFFFFFFFF, OKAY);

    // sets in memory; bits 20:12 are stored and read back
    write_taps(1, case_random, 0);
    write_taps(2, case_saturate, 0);
    write_taps(3, case_swap, 0);
    write_taps(0, case_swap, NTAPS);
    for (int k = 0; k < NTAPS; k++) begin
      read_expect(A_TAPS + 14'(4 * (SET_STRIDE + k)), {11'h0, tap_image[SET_STRIDE + k]}, 32'hFFFFFFFF, OKAY);
    end

    // Nothing is armed, so no load starts. The held set after reset is set 0,
    // not valid, and the writes into its words mark it stale.
    read_expect(A_TAP_STATUS, {24'h0, tap_status_word(0, 0, 0, 0, 0, 1)}, 32'hFF, OKAY);

    // codes 0 to 3 name sets 1, 2, 3 and 0; codes 4 to 7 name their aliases
    write_reg(A_SET_MAP, {3'd4, 3'd7, 3'd6, 3'd5, 3'd0, 3'd3, 3'd2, 3'd1});
    read_expect(A_SET_MAP, 32'h9F50D1, 32'hFFFFFFFF, OKAY);

    // firmware selection
    write_reg(A_SET_SEL, 32'd1);
    wait_shadow_ready(1);
    read_expect(A_TAP_STATUS, {24'h0, tap_status_word(1, 1, 0, 1, 1, 0)}, 32'hFF, OKAY);
    expect_swap(taps_of_set(1));
    strobe_once(1, strobe_edge);
    read_expect(A_TAP_STATUS, {24'h0, tap_status_word(1, 1, 0, 0, 1, 0)}, 32'hFF, OKAY);

    // a strobe with no ready shadow does nothing
    strobe_once(0, strobe_edge);

    // HOLD blocks the swap of a ready shadow
    write_reg(A_SET_SEL, 32'd2);
    wait_shadow_ready(2);
    write_reg(A_CTRL, 32'h2);
    strobe_once(0, strobe_edge);
    strobe_once(0, strobe_edge);
    write_reg(A_CTRL, 32'h0);
    expect_swap(taps_of_set(2));
    strobe_once(1, strobe_edge);

    // automatic selection by temperature code
    temp_code = 3'd0;
    write_reg(A_CTRL, 32'h1);
    wait_shadow_ready(1);
    expect_swap(taps_of_set(1));
    strobe_once(1, strobe_edge);

    // code change during a load: the later code wins
    temp_code = 3'd1;
    dac_cycles(4);
    temp_code = 3'd2;
    dac_cycles(60);
    wait_shadow_ready(3);
    expect_swap(taps_of_set(3));
    strobe_once(1, strobe_edge);

    // firmware rewrites the held set, which reloads
    write_reg(A_TAPS + 14'(4 * (3 * SET_STRIDE)), 32'h0001F3);
    dac_cycles(40);
    wait_shadow_ready(3);
    read_expect(A_TAP_STATUS, {24'h0, tap_status_word(3, 1, 0, 1, 1, 0)}, 32'hFF, OKAY);
    expect_swap(taps_of_set(3));
    strobe_once(1, strobe_edge);

    // HOLD with strobes between two tap writes: no mixed set
    strobe_every = 1;
    write_reg(A_CTRL, 32'h3);
    write_reg(A_TAPS + 14'(4 * (3 * SET_STRIDE + 1)), 32'h000F85);
    dac_cycles(20);
    write_reg(A_TAPS + 14'(4 * (3 * SET_STRIDE + 2)), 32'h0003C0);
    dac_cycles(20);
    read_expect(A_TAP_STATUS, {24'h0, tap_status_word(3, 1, 0, 0, 1, 1)}, 32'hFF, OKAY);
    expect_swap(taps_of_set(3));
    write_reg(A_CTRL, 32'h1);
    dac_cycles(60);
    strobe_every = 0;
    dac_cycles(latency + 2);
    if (cand_taps.size() != 0) begin
      fail("rewritten set never swapped in after HOLD was cleared");
      clear_expect();
    end

    // RELOAD, first held off by HOLD
    write_reg(A_CTRL, 32'h3);
    command(CMD_RELOAD, OKAY);
    dac_cycles(30);
    read_expect(A_TAP_STATUS, {24'h0, tap_status_word(3, 1, 0, 0, 1, 1)}, 32'hFF, OKAY);
    write_reg(A_CTRL, 32'h1);
    wait_shadow_ready(3);
    expect_swap(taps_of_set(3));
    strobe_once(1, strobe_edge);

    // strobe on every cycle through a load
    strobe_every = 1;
    expect_swap(taps_of_set(0));
    temp_code = 3'd3;
    dac_cycles(60);
    strobe_every = 0;
    dac_cycles(latency + 2);
    if (cand_taps.size() != 0) begin
      fail("set 0 never swapped in with a strobe on every cycle");
      clear_expect();
    end

    // AXI read of the tap memory while a load runs
    temp_code = 3'd0;
    read_expect(A_TAPS + 14'(4 * (SET_STRIDE + 3)), {11'h0, tap_image[SET_STRIDE + 3]}, 32'hFFFFFFFF, OKAY);
    wait_shadow_ready(1);

    // write into the set being loaded
    expect_swap(taps_of_set(1));
    strobe_once(1, strobe_edge);
    strobe_every = 1;
    temp_code = 3'd1;
    expect_swap(taps_of_set(2));
    write_expect(A_TAPS + 14'(4 * (2 * SET_STRIDE)), 32'h000123, 4'hF, OKAY);
    expect_swap(taps_of_set(2));
    dac_cycles(80);
    strobe_every = 0;
    dac_cycles(latency + 2);
    if (cand_taps.size() != 0 || cur_taps !== taps_of_set(2)) begin
      fail("set 2 rewritten during its load never reached the active taps");
      clear_expect();
    end

    // words 10 to 15 of the held set's block are no taps, so writes there
    // leave it current, while a write of tap NTAPS-1 reloads it
    for (int w = NTAPS; w < SET_STRIDE; w++) begin
      write_reg(A_TAPS + 14'(4 * (2 * SET_STRIDE + w)), {11'h0, 21'h1ABC00 + 21'(w)});
    end
    dac_cycles(30);
    read_expect(A_TAP_STATUS, {24'h0, tap_status_word(2, 1, 0, 0, 1, 0)}, 32'hFF, OKAY);
    strobe_once(0, strobe_edge);
    for (int w = NTAPS; w < SET_STRIDE; w++) begin
      read_expect(A_TAPS + 14'(4 * (2 * SET_STRIDE + w)), {11'h0, tap_image[2 * SET_STRIDE + w]}, 32'hFFFFFFFF,
                  OKAY);
    end
    write_reg(A_TAPS + 14'(4 * (2 * SET_STRIDE + NTAPS - 1)), 32'h000E07);
    wait_shadow_ready(2);
    expect_swap(taps_of_set(2));
    strobe_once(1, strobe_edge);

    // codes 4 to 7 name sets 5, 6, 7 and 4, which must load and show as
    // sets 1, 2, 3 and 0
    for (int code = 4; code < 8; code++) begin
      temp_code = 3'(code);
      wait_shadow_ready((code + 1) % SETS);
      expect_swap(taps_of_set((code + 1) % SETS));
      strobe_once(1, strobe_edge);
    end

    // code 7 named set 0 as 4, so code 3 naming it as 0 loads nothing
    temp_code = 3'd3;
    dac_cycles(30);
    read_expect(A_TAP_STATUS, {24'h0, tap_status_word(0, 1, 0, 0, 1, 0)}, 32'hFF, OKAY);

    // SET_SEL 4 to 7 likewise; the value reads back as written
    write_reg(A_SET_SEL, 32'd6);
    read_expect(A_SET_SEL, 32'd6, 32'hFFFFFFFF, OKAY);
    dac_cycles(30);
    read_expect(A_TAP_STATUS, {24'h0, tap_status_word(0, 1, 0, 0, 1, 0)}, 32'hFF, OKAY);
    write_reg(A_CTRL, 32'h0);
    wait_shadow_ready(2);
    expect_swap(taps_of_set(2));
    strobe_once(1, strobe_edge);
    write_reg(A_SET_SEL, 32'd2);
    dac_cycles(30);
    read_expect(A_TAP_STATUS, {24'h0, tap_status_word(2, 1, 0, 0, 1, 0)}, 32'hFF, OKAY);
    write_reg(A_SET_SEL, 32'd5);
    wait_shadow_ready(1);
    expect_swap(taps_of_set(1));
    strobe_once(1, strobe_edge);

    // swap alignment on the fir_swap vectors, firmware mode. Set A goes to
    // set 0 and set B to set 3, away from the held set 1, so the control
    // reset below leaves a held set that differs from the reset SET_SEL.
    write_taps(0, case_swap, 0);
    write_taps(3, case_swap, NTAPS);
    read_expect(A_TAP_STATUS, {24'h0, tap_status_word(1, 1, 0, 0, 1, 0)}, 32'hFF, OKAY);
    write_reg(A_SET_SEL, 32'd0);
    wait_shadow_ready(0);
    wait_queue_below(0);
    expect_swap(taps_of_set(0));
    queue_case(case_swap, 0, swap_index - 1, 2, 1);
    wait_queue_below(swap_index - 4);
    write_reg(A_SET_SEL, 32'd3);
    wait_shadow_ready(3);
    if (drive_q.size() < 2) begin
      fail($sformatf("set B not ready before fir_swap line %0d", swap_index));
    end
    expect_swap(taps_of_set(3));
    queue_case(case_swap, swap_index, case_swap.lines - 1, swap_index, 1);
    wait_queue_below(0);
    dac_cycles(latency + 2);

    // DAC reset alone: identity, then the armed set again
    dac_reset_pulse(6);
    dac_cycles(12);
    read_expect(A_TAP_STATUS, 32'h40, 32'h40, OKAY);
    wait_shadow_ready(3);
    expect_swap(taps_of_set(3));
    strobe_once(1, strobe_edge);

    // control reset alone: disarmed, active taps kept
    ctl_reset_assert();
    ctl_reset_release();
    read_expect(A_TAP_STATUS, {24'h0, tap_status_word(3, 1, 0, 0, 0, 0)}, 32'hFF, OKAY);
    read_expect(A_SET_SEL, 32'h0, 32'hFFFFFFFF, OKAY);
    temp_code = 3'd2;
    dac_cycles(30);
    strobe_once(0, strobe_edge);
    read_expect(A_TAP_STATUS, {24'h0, tap_status_word(3, 1, 0, 0, 0, 0)}, 32'hFF, OKAY);
    write_reg(A_SET_SEL, 32'd1);
    wait_shadow_ready(1);
    expect_swap(taps_of_set(1));
    strobe_once(1, strobe_edge);

    // Booth digit patterns. Every digit of a tap reads three bits at
    // distinct positions mod 3, so over the eight rounds each digit of each
    // tap sees all eight recoding inputs (four for digit 0).
    source = SRC_SPARSE;
    for (int r = 0; r < 8; r++) begin
      int target;
      target = r % 2 == 0 ? 2 : 0;
      for (int k = 0; k < NTAPS; k++) begin
        write_reg(A_TAPS + 14'(4 * (SET_STRIDE * target + k)), {20'h0, booth_tap((r + k) % 8)});
      end
      write_reg(A_SET_SEL, 32'(target));
      wait_shadow_ready(target);
      expect_swap(taps_of_set(target));
      strobe_once(1, strobe_edge);
      dac_cycles(24);
    end
    source = SRC_RANDOM;
    $display("taps: %0d swaps, %0d words checked", swap_words.size(), words_checked);
    $display("FIGURE cycles %0d", dac_edge);
  endtask

  // ------------------------------------------------------------------
  // capture and correlator

  task automatic load_corr_case(input string name, input string twiddle, output logic [31:0] cfg,
                                output logic [127:0] responses [$]);
    logic [67:0] entries [512];
    logic [35:0] cfg_raw [1];
    logic [131:0] resp_raw [256];
    logic [127:0] got;
    int tones;
    for (int e = 0; e < 512; e++) begin
      entries[e] = {4'h8, 64'h0};
    end
    $readmemh({"tests/cases/", name, "_dac.hex"}, entries);
    for (int e = 0; e < 512; e++) begin
      if (entries[e][67]) begin
        fail($sformatf("%s_dac.hex short", name));
        break;
      end
      fill_from_entries(0, e, entries[e][63:0]);
      entries[e] = {4'h8, 64'h0};
    end
    $readmemh({"tests/cases/", name, "_obs.hex"}, entries);
    for (int e = 0; e < 512; e++) begin
      if (entries[e][67]) begin
        fail($sformatf("%s_obs.hex short", name));
        break;
      end
      fill_from_entries(1, e, entries[e][63:0]);
    end
    cfg_raw[0] = {4'h8, 32'h0};
    $readmemh({"tests/cases/", name, "_cfg.hex"}, cfg_raw);
    if (cfg_raw[0][35]) begin
      fail($sformatf("%s_cfg.hex unreadable", name));
    end
    cfg = cfg_raw[0][31:0];
    for (int t = 0; t < 256; t++) begin
      resp_raw[t] = {4'h8, 128'h0};
    end
    $readmemh({"tests/cases/", name, "_resp.hex"}, resp_raw);
    tones = int'(cfg[27:20]) + 1;
    load_twiddle(twiddle);
    for (int j = 0; j < 256; j++) begin
      twiddle_image[j] = twiddle_file[j];
    end

    // the bench's sums against the reference model
    responses.delete();
    for (int t = 0; t < tones; t++) begin
      if (resp_raw[t][131]) begin
        fail($sformatf("%s_resp.hex short at tone %0d", name, t));
        break;
      end
      responses.push_back(resp_raw[t][127:0]);
      got = corr_tone((int'(cfg[9:0]) + t * int'(cfg[19:10])) % 1024);
      if (got !== resp_raw[t][127:0]) begin
        fail($sformatf("bench correlator gives %h for %s tone %0d, the model %h", got, name, t,
                       resp_raw[t][127:0]));
      end
    end
  endtask

  task automatic run_capture();
    logic [31:0] cfg_pos;
    logic [31:0] cfg_neg;
    logic [31:0] cfg_clamp;
    logic [31:0] cfg_random;
    logic [127:0] resp_pos [$];
    logic [127:0] resp_neg [$];
    logic [127:0] resp_clamp [$];
    logic [127:0] resp_random [$];
    logic [127:0] none [$];
    logic [63:0] entry;
    logic [1:0] resp;

    string names [4];
    logic [31:0] cfgs [4];
    logic [127:0] responses [4][$];
    names = '{"corr_random", "corr_dc_pos", "corr_dc_neg", "corr_clamp"};
    for (int i = 0; i < 4; i++) begin
      load_corr_case(names[i], i == 3 ? "tests/cases/corr_clamp_twiddle.hex" : "tests/cases/twiddle.hex", cfgs[i],
                     responses[i]);
    end
    cfg_random = cfgs[0];
    resp_random = responses[0];
    cfg_pos = cfgs[1];
    resp_pos = responses[1];
    cfg_neg = cfgs[2];
    resp_neg = responses[2];
    cfg_clamp = cfgs[3];
    resp_clamp = responses[3];
    load_twiddle("tests/cases/twiddle.hex");
    write_twiddle_table();
    read_expect(A_TWIDDLE, 32'h7FFF0000, 32'hFFFFFFFF, OKAY);
    read_expect(A_TWIDDLE + 14'(4 * 128), twiddle_image[128], 32'hFFFFFFFF, OKAY);
    write_reg(A_IRQ_ENABLE, 32'hF);

    // positive full scale, both captures
    source = SRC_CONST;
    const_word = lanes16(16'h7FFF);
    obs_const_word = {4{12'h7FF}};
    obs_const = 1;
    dac_cycles(40);
    capture_and_check(0, 1, 1);
    if (cap_dac[0] != 8191) begin
      fail($sformatf("DAC capture of a 0x7FFF input holds %0d, expected 8191", cap_dac[0]));
    end
    run_correlator(cfg_pos, resp_pos);
    read_expect(A_IRQ_STATUS, 32'h2, 32'hF, OKAY);
    if (irq !== 1) begin
      fail("irq low with correlator done enabled and set");
    end
    write_reg(A_IRQ_STATUS, 32'h2);
    dac_cycles(4);
    if (irq !== 0) begin
      fail("irq high after its status was cleared");
    end

    // negative full scale
    const_word = lanes16(16'h8000);
    obs_const_word = {4{12'h800}};
    dac_cycles(40);
    capture_and_check(0, 1, 1);
    if (cap_dac[0] != -8192 || cap_obs[0] != -2048) begin
      fail($sformatf("negative full-scale captures hold %0d and %0d", cap_dac[0], cap_obs[0]));
    end
    run_correlator(cfg_neg, resp_neg);

    // a stored -32768 read as -32767; bins at multiples of 256 use entry 0 only
    write_reg(A_TWIDDLE, 32'h80008000);
    run_correlator(cfg_clamp, resp_clamp);
    write_reg(A_TWIDDLE, twiddle_file[0]);

    // random streams, whole captures read back, six tones with a step of 37
    source = SRC_RANDOM;
    obs_const = 0;
    dac_cycles(20);
    capture_and_check(1, 0, 0);
    run_correlator(cfg_random, none);

    // tones 0, 256 and 512 on the random captures
    run_correlator({4'h0, 8'd2, 10'd256, 10'd0}, none);

    // 129 tones, so the response table is written beyond tones 63 and 127
    run_correlator({4'h0, 8'd128, 10'd7, 10'd3}, none);
    $display("FIGURE cycles %0d", dac_edge);
  endtask

  // ------------------------------------------------------------------
  // meetings on one resource

  bit irq_seen;
  bit irq_watch;

  initial begin
    irq_seen = 0;
    irq_watch = 0;
  end

  always @(ctl_sample) begin
    if (irq_watch && irq === 1) begin
      irq_seen = 1;
    end
  end

  task automatic run_meetings();
    logic [31:0] data;
    logic [31:0] before_a;
    logic [31:0] before_b;
    logic [31:0] twiddle_before;
    logic [31:0] response_before;
    logic [1:0] resp;
    logic [1:0] read_resp;
    logic [31:0] read_data;
    bit lost;
    bit read_lost;
    int unsigned done_edge;
    int unsigned start_ctl;
    int unsigned irq_ctl;
    int unsigned irq_offset;
    int offset;
    int cleared_with_pulse;
    int stayed_set;
    logic [13:0] unmapped [7];
    source = SRC_RANDOM;

    // commands
    command(CMD_CAPTURE | CMD_CORR, SLVERR);
    command(CMD_ABORT | CMD_RELOAD, SLVERR);
    command(32'h0, OKAY);
    write_expect(A_COMMAND, CMD_CAPTURE, 4'b1110, OKAY);
    command(CMD_ABORT, OKAY);
    read_expect(A_ENGINE_STATUS, 32'h0, 32'h7, OKAY);
    read_expect(A_IRQ_STATUS, 32'h0, 32'hF, OKAY);
    read_expect(A_COMMAND, 32'h0, 32'hFFFFFFFF, OKAY);

    // unmapped addresses
    unmapped = '{14'h0028, 14'h00FC, 14'h0200, 14'h0300, 14'h0800, 14'h0C00, 14'h0FFC};
    foreach (unmapped[i]) begin
      read_expect(unmapped[i], 32'h0, 32'hFFFFFFFF, SLVERR);
    end
    write_expect(14'h0200, 32'h1234, 4'hF, SLVERR);
    write_expect(14'h0800, 32'h1234, 4'hF, SLVERR);

    // register byte strobes, memory words whole
    write_expect(A_CORR_CFG, 32'hFFFFFFFF, 4'b0001, OKAY);
    read_expect(A_CORR_CFG, 32'h000000FF, 32'hFFFFFFFF, OKAY);
    write_expect(A_CORR_CFG, 32'h00AB0000, 4'b0100, OKAY);
    read_expect(A_CORR_CFG, 32'h00AB00FF, 32'hFFFFFFFF, OKAY);
    write_reg(A_CORR_CFG, 32'h0);
    write_reg(A_TAPS + 14'(4 * 10), 32'h12345);
    write_expect(A_TAPS + 14'(4 * 10), 32'h0ABCD, 4'b0011, SLVERR);
    read_expect(A_TAPS + 14'(4 * 10), 32'h12345, 32'hFFFFFFFF, OKAY);
    write_reg(A_TWIDDLE + 14'(4 * 7), 32'h11112222);
    write_expect(A_TWIDDLE + 14'(4 * 7), 32'h33334444, 4'b1110, SLVERR);
    read_expect(A_TWIDDLE + 14'(4 * 7), 32'h11112222, 32'hFFFFFFFF, OKAY);

    // read-only memories
    read_reg(A_RESPONSE + 14'h10, response_before);
    write_expect(A_RESPONSE + 14'h10, ~response_before, 4'hF, SLVERR);
    read_expect(A_RESPONSE + 14'h10, response_before, 32'hFFFFFFFF, OKAY);
    read_reg(A_DAC_CAP + 14'h8, before_a);
    write_expect(A_DAC_CAP + 14'h8, ~before_a, 4'hF, SLVERR);
    read_expect(A_DAC_CAP + 14'h8, before_a, 32'hFFFFFFFF, OKAY);
    read_reg(A_OBS_CAP + 14'h8, before_b);
    write_expect(A_OBS_CAP + 14'h8, ~before_b, 4'hF, SLVERR);
    read_expect(A_OBS_CAP + 14'h8, before_b, 32'hFFFFFFFF, OKAY);

    // write and read pending together: the write first
    fork
      begin
        axi_write(A_CORR_CFG, 32'h0ABCDEF1, 4'hF, resp, lost);
      end
      begin
        axi_read(A_CORR_CFG, read_data, read_resp, read_lost);
      end
    join
    if (resp !== OKAY || read_resp !== OKAY || read_data !== 32'h0ABCDEF1) begin
      fail($sformatf("write and read together: write %b, read %b with %h, expected the new value", resp,
                     read_resp, read_data));
    end

    // during a capture
    write_reg(A_IRQ_STATUS, 32'hF);
    command(CMD_CAPTURE, OKAY);
    read_expect(A_DAC_CAP + 14'h8, 32'h0, 32'hFFFFFFFF, SLVERR);
    read_expect(A_OBS_CAP + 14'h8, 32'h0, 32'hFFFFFFFF, SLVERR);
    command(CMD_CAPTURE, SLVERR);
    read_expect(A_IRQ_STATUS, 32'h8, 32'h8, OKAY);
    write_reg(A_IRQ_STATUS, 32'h8);
    command(CMD_CORR, SLVERR);
    read_expect(A_IRQ_STATUS, 32'h8, 32'hA, OKAY);
    read_expect(A_ENGINE_STATUS, 32'h1, 32'h5, OKAY);
    wait_status(0, 3000, done_edge);
    read_expect(A_ENGINE_STATUS, 32'h0, 32'h7, OKAY);
    read_reg(A_DAC_CAP + 14'h100, before_a);
    read_reg(A_OBS_CAP + 14'h100, before_b);

    // during the correlator
    read_reg(A_TWIDDLE + 14'(4 * 7), twiddle_before);
    write_reg(A_CORR_CFG, {4'h0, 8'd1, 10'd1, 10'd3});
    write_reg(A_IRQ_STATUS, 32'hF);
    command(CMD_CORR, OKAY);
    read_expect(A_ENGINE_STATUS, 32'h4, 32'h5, OKAY);
    command(CMD_CAPTURE, SLVERR);
    read_expect(A_IRQ_STATUS, 32'h8, 32'h8, OKAY);
    write_reg(A_IRQ_STATUS, 32'h8);
    command(CMD_CORR, SLVERR);
    read_expect(A_IRQ_STATUS, 32'h8, 32'h8, OKAY);
    read_expect(A_TWIDDLE + 14'(4 * 7), 32'h0, 32'hFFFFFFFF, SLVERR);
    write_expect(A_TWIDDLE + 14'(4 * 7), 32'h55556666, 4'hF, SLVERR);
    read_expect(A_RESPONSE, 32'h0, 32'hFFFFFFFF, SLVERR);
    read_expect(A_DAC_CAP + 14'h100, 32'h0, 32'hFFFFFFFF, SLVERR);
    read_expect(A_OBS_CAP + 14'h100, 32'h0, 32'hFFFFFFFF, SLVERR);
    wait_status(1, 2 * 2048 + 200, done_edge);
    read_expect(A_ENGINE_STATUS, 32'h0, 32'h7, OKAY);
    read_expect(A_TWIDDLE + 14'(4 * 7), twiddle_before, 32'hFFFFFFFF, OKAY);
    read_expect(A_DAC_CAP + 14'h100, before_a, 32'hFFFFFFFF, OKAY);
    read_expect(A_OBS_CAP + 14'h100, before_b, 32'hFFFFFFFF, OKAY);

    // irq follows the enables
    write_reg(A_IRQ_STATUS, 32'hF);
    write_reg(A_IRQ_ENABLE, 32'h0);
    command(CMD_CAPTURE | CMD_CORR, SLVERR);
    command(CMD_CORR, OKAY);
    command(CMD_CORR, SLVERR);
    dac_cycles(8);
    if (irq !== 0) begin
      fail("irq high with every enable off");
    end
    write_reg(A_IRQ_ENABLE, 32'h8);
    dac_cycles(8);
    if (irq !== 1) begin
      fail("irq low with the access error status set and enabled");
    end
    write_reg(A_IRQ_ENABLE, 32'h7);
    dac_cycles(8);
    if (irq !== 0) begin
      fail("irq high with only other enables on");
    end
    command(CMD_ABORT, OKAY);
    read_expect(A_IRQ_STATUS, 32'hC, 32'hF, OKAY);
    dac_cycles(8);
    if (irq !== 1) begin
      fail("irq low with the abort status set and enabled");
    end
    write_reg(A_IRQ_STATUS, 32'h4);
    dac_cycles(8);
    if (irq !== 0) begin
      fail("irq high after the abort status was cleared");
    end
    read_expect(A_IRQ_STATUS, 32'h8, 32'hF, OKAY);
    wait_engines_idle(4000);

    // Write-one-to-clear meeting the capture done event. The capture is
    // repeated with the clear landing at each cycle around the event; when
    // the clear wins, irq must have been seen high first.
    write_reg(A_IRQ_ENABLE, 32'h1);
    write_reg(A_IRQ_STATUS, 32'hF);
    command(CMD_CAPTURE, OKAY);
    start_ctl = last_hs_ctl_edge;
    irq_ctl = 0;
    while (irq_ctl == 0 && ctl_edge < start_ctl + 2000) begin
      @(ctl_sample);
      if (irq === 1) begin
        irq_ctl = ctl_edge;
      end
    end
    if (irq_ctl == 0) begin
      fail("capture done never raised irq");
    end
    irq_offset = irq_ctl - start_ctl;
    wait_engines_idle(2000);
    cleared_with_pulse = 0;
    stayed_set = 0;
    for (offset = -8; offset <= 2 && irq_ctl != 0; offset++) begin
      write_reg(A_IRQ_STATUS, 32'hF);
      command(CMD_CAPTURE, OKAY);
      start_ctl = last_hs_ctl_edge;
      irq_seen = 0;
      irq_watch = 1;
      while (int'(ctl_edge) < int'(start_ctl + irq_offset) + offset - 1) begin
        @(posedge ctl_clk);
      end
      write_expect(A_IRQ_STATUS, 32'h1, 4'hF, OKAY);
      dac_cycles(20);
      irq_watch = 0;
      read_reg(A_IRQ_STATUS, data);
      if (data[0]) begin
        stayed_set++;
      end
      else if (irq_seen) begin
        cleared_with_pulse++;
      end
      else begin
        fail($sformatf("capture done lost to a write-one-to-clear at offset %0d (clear taken at control edge %0d, irq calibrated at %0d)",
                       offset, last_hs_ctl_edge - start_ctl, irq_offset));
      end
      wait_engines_idle(2000);
    end
    if (stayed_set == 0 || cleared_with_pulse == 0) begin
      fail($sformatf("clear sweep did not bracket the done event: %0d set, %0d cleared", stayed_set,
                     cleared_with_pulse));
    end
    $display("FIGURE cycles %0d", dac_edge);
  endtask

  // ------------------------------------------------------------------
  // resets of each domain alone

  task automatic run_resets();
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0] resp;
    bit lost;
    int unsigned strobe_edge;
    int unsigned done_edge;
    logic [31:0] obs_before [2];
    source = SRC_RANDOM;
    write_taps(1, case_random, 0);
    write_reg(A_SET_SEL, 32'd1);
    wait_shadow_ready(1);
    expect_swap(taps_of_set(1));
    strobe_once(1, strobe_edge);
    write_reg(A_IRQ_ENABLE, 32'hF);

    // DAC reset in mid-traffic, then the armed set again. Words 56 to 60
    // lie in set 3's block, away from the held set 1.
    dac_reset_pulse(8);
    wait (dac_edge >= dac_rise_edge + 5);
    write_reg(A_TAPS + 14'(4 * 56), 32'h0A5A5);
    read_expect(A_TAPS + 14'(4 * 56), 32'h0A5A5, 32'hFFFFFFFF, OKAY);
    wait_shadow_ready(1);
    expect_swap(taps_of_set(1));
    strobe_once(1, strobe_edge);

    // DAC resets of one and two cycles in mid-traffic. The domain is then in
    // reset for three or four edges, fewer than the pipeline holds, and the
    // word at the release edge is driven valid.
    source = SRC_CONST;
    for (int cycles = 1; cycles <= 2; cycles++) begin
      const_word = {$urandom, $urandom};
      release_word_valid = 1;
      dac_reset_pulse(cycles);
      wait (dac_edge >= dac_rise_edge + 12);
      release_word_valid = 0;
      wait_shadow_ready(1);
      expect_swap(taps_of_set(1));
      strobe_once(1, strobe_edge);
    end
    source = SRC_RANDOM;

    // DAC reset in mid-access: SLVERR with no effect, or OKAY with effect
    fork
      begin
        axi_write(A_TAPS + 14'(4 * 57), 32'h01111, 4'hF, resp, lost);
      end
      begin
        repeat (2) @(posedge ctl_clk);
        dac_reset_pulse(10);
      end
    join
    wait (dac_edge >= dac_rise_edge + 5);
    read_reg(A_TAPS + 14'(4 * 57), data);
    if (lost || (resp === OKAY && data !== 32'h01111) || (resp === SLVERR && data === 32'h01111) ||
        (resp !== OKAY && resp !== SLVERR)) begin
      fail($sformatf("tap write across a DAC reset answered %b and left %h", resp, data));
    end
    if (resp === OKAY) begin
      tap_image[57] = 21'h01111;
    end

    // access while the DAC domain is in reset. Word 58 is not written
    // before, so its power-up content is read first.
    read_reg(A_TAPS + 14'(4 * 58), data);
    tap_image[58] = data[20:0];
    fork
      begin
        dac_reset_pulse(60);
      end
      begin
        dac_cycles(6);
        write_expect(A_TAPS + 14'(4 * 58), 32'h02222, 4'hF, SLVERR);
        read_expect(A_TAPS + 14'(4 * 56), 32'h0, 32'hFFFFFFFF, SLVERR);
        write_expect(A_COMMAND, CMD_RELOAD, 4'hF, SLVERR);
      end
    join
    wait (dac_edge >= dac_rise_edge + 5);
    read_expect(A_TAPS + 14'(4 * 58), {11'h0, tap_image[58]}, 32'h1FFFFF, OKAY);
    wait_shadow_ready(1);
    expect_swap(taps_of_set(1));
    strobe_once(1, strobe_edge);

    // control reset in mid-access, then an access in its first cycle. Word
    // 59 is not written before either.
    read_reg(A_TAPS + 14'(4 * 59), data);
    tap_image[59] = data[20:0];
    fork
      begin
        axi_write(A_TAPS + 14'(4 * 59), 32'h03333, 4'hF, resp, lost);
      end
      begin
        repeat (2) @(posedge ctl_clk);
        ctl_reset_assert();
        axi_abort = 1;
        repeat (8) @(posedge ctl_clk);
      end
    join
    axi_abort = 0;
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_bready = 0;
    axi_arvalid = 0;
    axi_rready = 0;
    ctl_reset_release();
    write_reg(A_TAPS + 14'(4 * 60), 32'h04444);
    read_expect(A_TAPS + 14'(4 * 60), 32'h04444, 32'hFFFFFFFF, OKAY);
    read_reg(A_TAPS + 14'(4 * 59), data);
    if (data !== 32'h03333 && data !== {11'h0, tap_image[59]}) begin
      fail($sformatf("tap word after a control reset in mid-write holds %h", data));
    end
    read_expect(A_TAPS + 14'(4 * 60), 32'h04444, 32'hFFFFFFFF, OKAY);
    read_expect(A_CTRL, 32'h0, 32'hFFFFFFFF, OKAY);
    read_expect(A_SET_SEL, 32'h0, 32'hFFFFFFFF, OKAY);
    read_expect(A_IRQ_ENABLE, 32'h0, 32'hFFFFFFFF, OKAY);
    read_expect(A_TAP_STATUS, {24'h0, tap_status_word(1, 1, 0, 0, 0, 0)}, 32'hFF, OKAY);
    read_expect(A_ENGINE_STATUS, 32'h0, 32'h7, OKAY);
    write_reg(A_IRQ_ENABLE, 32'hF);

    // re-arming the held set after a control reset loads nothing: set 1 is
    // still held, valid and not stale
    write_reg(A_SET_SEL, 32'd1);
    dac_cycles(40);
    read_expect(A_TAP_STATUS, {24'h0, tap_status_word(1, 1, 0, 0, 1, 0)}, 32'hFF, OKAY);

    // control reset during a capture: the capture runs on
    write_reg(A_IRQ_STATUS, 32'hF);
    command(CMD_CAPTURE, OKAY);
    ctl_reset_assert();
    repeat (8) @(posedge ctl_clk);
    ctl_reset_release();
    read_expect(A_ENGINE_STATUS, 32'h1, 32'h1, OKAY);
    write_reg(A_IRQ_ENABLE, 32'hF);
    wait_status(0, 3000, done_edge);
    check_captures(0, 0, 0);
    write_reg(A_SET_SEL, 32'd1);
    dac_cycles(40);
    read_expect(A_TAP_STATUS, {24'h0, tap_status_word(1, 1, 0, 0, 1, 0)}, 32'hFF, OKAY);

    // feedback reset during a capture: abort, no done, no capture after
    write_reg(A_IRQ_STATUS, 32'hF);
    command(CMD_CAPTURE, OKAY);
    dac_cycles(100);
    fb_reset_assert();
    dac_cycles(20);
    fb_reset_release();
    dac_cycles(60);
    read_expect(A_IRQ_STATUS, 32'h4, 32'h5, OKAY);
    wait_engines_idle(2000);
    read_reg(A_OBS_CAP + 14'h0, obs_before[0]);
    read_reg(A_OBS_CAP + 14'(8 * 300), obs_before[1]);
    dac_cycles(1200);
    read_expect(A_IRQ_STATUS, 32'h4, 32'h5, OKAY);
    read_expect(A_ENGINE_STATUS, 32'h0, 32'h7, OKAY);
    read_expect(A_OBS_CAP + 14'h0, obs_before[0], 32'hFFFFFFFF, OKAY);
    read_expect(A_OBS_CAP + 14'(8 * 300), obs_before[1], 32'hFFFFFFFF, OKAY);
    write_reg(A_IRQ_STATUS, 32'hF);
    capture_and_check(0, 0, 0);

    // a start in the first cycle after a feedback reset ends
    fb_reset_assert();
    dac_cycles(20);
    fb_reset_release();
    write_reg(A_IRQ_STATUS, 32'hF);
    axi_write(A_COMMAND, CMD_CAPTURE, 4'hF, resp, lost);
    cmd_hs_edge = last_hs_dac_edge;
    cmd_resp_edge = last_resp_dac_edge;
    cmd_hs_fb = last_hs_fb_edge;
    cmd_resp_fb = last_resp_fb_edge;
    dac_cycles(1200);
    read_reg(A_IRQ_STATUS, status);
    if (resp === OKAY && status[0]) begin
      check_captures(0, 0, 0);
    end
    else if (!(resp === SLVERR || (resp === OKAY && status[2]))) begin
      fail($sformatf("start at feedback reset release answered %b, IRQ_STATUS %h", resp, status));
    end
    wait_engines_idle(2000);
    capture_and_check(0, 0, 0);

    // DAC reset during a capture: ends without status
    write_reg(A_IRQ_STATUS, 32'hF);
    command(CMD_CAPTURE, OKAY);
    dac_cycles(100);
    dac_reset_pulse(8);
    wait (dac_edge >= dac_rise_edge + 45);
    read_expect(A_ENGINE_STATUS, 32'h0, 32'h3, OKAY);
    dac_cycles(1200);
    read_expect(A_IRQ_STATUS, 32'h0, 32'h7, OKAY);
    read_expect(A_ENGINE_STATUS, 32'h0, 32'h7, OKAY);
    wait_shadow_ready(1);
    expect_swap(taps_of_set(1));
    strobe_once(1, strobe_edge);
    capture_and_check(0, 0, 0);

    // DAC reset during the correlator
    write_reg(A_IRQ_STATUS, 32'hF);
    write_reg(A_CORR_CFG, 32'h0);
    command(CMD_CORR, OKAY);
    dac_cycles(300);
    dac_reset_pulse(8);
    dac_cycles(2400);
    read_expect(A_IRQ_STATUS, 32'h0, 32'h7, OKAY);
    read_expect(A_ENGINE_STATUS, 32'h0, 32'h7, OKAY);
    wait_shadow_ready(1);
    expect_swap(taps_of_set(1));
    strobe_once(1, strobe_edge);

    // fb_clk stops after the feedback side took the request
    write_reg(A_IRQ_STATUS, 32'hF);
    command(CMD_CAPTURE, OKAY);
    dac_cycles(100);
    fb_running = 0;
    dac_cycles(700);
    read_expect(A_ENGINE_STATUS, 32'h3, 32'h3, OKAY);
    command(CMD_ABORT, OKAY);
    read_expect(A_IRQ_STATUS, 32'h4, 32'h5, OKAY);
    write_reg(A_IRQ_STATUS, 32'hF);
    command(CMD_CAPTURE, SLVERR);
    read_expect(A_IRQ_STATUS, 32'h8, 32'h9, OKAY);
    fb_running = 1;
    dac_cycles(60);
    wait_engines_idle(200);
    read_expect(A_IRQ_STATUS, 32'h0, 32'h1, OKAY);
    capture_and_check(0, 0, 0);

    // fb_clk stopped before the start: a retry after ABORT is taken at once
    fb_running = 0;
    dac_cycles(10);
    write_reg(A_IRQ_STATUS, 32'hF);
    command(CMD_CAPTURE, OKAY);
    dac_cycles(700);
    command(CMD_ABORT, OKAY);
    read_expect(A_IRQ_STATUS, 32'h4, 32'h5, OKAY);
    write_reg(A_IRQ_STATUS, 32'hF);
    command(CMD_CAPTURE, OKAY);
    dac_cycles(100);
    fb_running = 1;
    wait_status(0, 3000, done_edge);
    check_captures(0, 0, 0);

    // feedback reset with fb_clk stopped, then a start
    fb_running = 0;
    dac_cycles(10);
    fb_reset_assert();
    dac_cycles(20);
    fb_reset_release();
    dac_cycles(20);
    write_reg(A_IRQ_STATUS, 32'hF);
    axi_write(A_COMMAND, CMD_CAPTURE, 4'hF, resp, lost);
    cmd_hs_edge = last_hs_dac_edge;
    cmd_resp_edge = last_resp_dac_edge;
    cmd_hs_fb = last_hs_fb_edge;
    cmd_resp_fb = last_resp_fb_edge;
    dac_cycles(100);
    fb_running = 1;
    dac_cycles(1500);
    read_reg(A_IRQ_STATUS, status);
    if (status[0]) begin
      if (resp !== OKAY) begin
        fail($sformatf("capture done after a refused start, IRQ_STATUS %h", status));
      end
      check_captures(0, 0, 0);
    end
    wait_engines_idle(2000);
    capture_and_check(0, 0, 0);
    $display("FIGURE cycles %0d", dac_edge);
  endtask

  // ------------------------------------------------------------------
  // testmodes: capture and shift with scan_mode high, then func again

  function automatic logic [63:0] pw(input int p);
    return p <= 0 ? pulse_fill : pulse_word[p];
  endfunction

  // dac_data after pulse p: zero while the DAC reset is seen and for the
  // five pulses after it
  function automatic logic [55:0] pulse_output(input int p);
    for (int j = 0; j <= 5; j++) begin
      if (p - j >= 1 && pulse_reset[p - j]) begin
        return '0;
      end
    end
    return fir_word(pw(p - 5), pw(p - 6), pw(p - 7), pw(p - 8), p - 5 >= 1 ? pulse_taps[p - 5] : pulse_fill_taps);
  endfunction

  // mode pins change between edges and the domain clocks get their 50 ns
  realtime mode_change_time;

  task automatic set_mode(input bit mode, input bit enable);
    @(posedge scan_clk);
    #1.2;
    scan_mode = mode;
    scan_en = enable;
    mode_change_time = $realtime;
    if ($test$plusargs("trace_capture")) begin
      $display("scan_mode %b scan_en %b at %0t ns", mode, enable, $realtime);
    end
    #60.0;
  endtask

  // Inputs change 0.2 ns after the time of a dac_clk edge, whether or not
  // dac_clk runs.
  task automatic align_to_dac();
    realtime now;
    realtime next;
    now = $realtime;
    next = dac_period * ($floor(now / dac_period - 0.5) + 1.5) + 0.2;
    #(next - now);
  endtask

  // One rising edge of occ_trigger. Both pulses sample the inputs, which
  // change 10 ns before the edge. dac_data must not move before the edge and
  // must hold the output of the pulses 21 ns and 30 ns after it. A domain
  // whose clock is stopped gets no pulse.
  realtime trigger_time [$];

  task automatic trigger_once(input logic [63:0] word, input bit valid, input bit strobe);
    logic [55:0] want;
    align_to_dac();
    in_data = word;
    in_valid = valid;
    frame_strobe = strobe;
    want = mode_want;
    if (dac_running) begin
      for (int i = 0; i < 2; i++) begin
        pulse_count++;
        if (pulse_count >= PULSE_SIZE) begin
          $display("BENCH FAIL pulse history full");
          $finish;
        end
        pulse_reset[pulse_count] = !dac_rst_n;
        pulse_word[pulse_count] = (!dac_rst_n || !valid) ? 64'h0 : word;
        if (!dac_rst_n) begin
          mode_taps = identity_taps();
          mode_swap_armed = 0;
        end
        else if (strobe && mode_swap_armed) begin
          mode_taps = mode_swap_taps;
          mode_swap_armed = 0;
        end
        pulse_taps[pulse_count] = mode_taps;
      end
      want = pulse_output(pulse_count);
    end
    #10.0;
    if (mode_want_known && dac_data !== mode_want) begin
      fail($sformatf("capture: dac_data %h before trigger %0d, expected it to stay %h", dac_data,
                     trigger_time.size(), mode_want));
    end
    occ_trigger = 1;
    trigger_time.push_back($realtime);
    #10.0;
    occ_trigger = 0;
    #11.0;
    if (dac_data !== want) begin
      fail($sformatf("capture: dac_data %h 21 ns after trigger %0d (pulse %0d), expected %h", dac_data,
                     trigger_time.size(), pulse_count, want));
    end
    #8.9;
    if (dac_data !== want) begin
      fail($sformatf("capture: dac_data %h 30 ns after trigger %0d moved, expected %h", dac_data,
                     trigger_time.size(), want));
    end
    frame_strobe = 0;
    mode_want = want;
    mode_want_known = 1;
    triggers_checked++;
  endtask

  task automatic triggers(input int count);
    repeat (count) begin
      trigger_once({$urandom, $urandom}, ($urandom % 8) != 0, 0);
    end
  endtask

  // A transfer that crosses to the DAC domain needs pulses, so triggers
  // run until it has been answered.
  bit access_done = 0;

  task automatic triggers_during_access();
    while (!access_done) begin
      trigger_once({$urandom, $urandom}, 1, 0);
    end
  endtask

  task automatic read_with_triggers(input logic [13:0] address, input logic [31:0] expected,
                                    input logic [1:0] expected_resp);
    access_done = 0;
    fork
      begin
        read_expect(address, expected, 32'hFFFFFFFF, expected_resp);
        access_done = 1;
      end
      begin
        triggers_during_access();
      end
    join
  endtask

  task automatic command_with_triggers(input logic [31:0] bits, input logic [1:0] expected);
    access_done = 0;
    fork
      begin
        command(bits, expected);
        access_done = 1;
      end
      begin
        triggers_during_access();
      end
    join
  endtask

  // From func: a constant word for the pipeline depth, then capture. The
  // pulses of the 50 ns settling time leave the pipeline as it was.
  task automatic hold_word(input logic [63:0] word);
    source = SRC_CONST;
    const_word = word;
    wait_queue_below(0);
    dac_cycles(12);
  endtask

  task automatic enter_capture();
    inputs_held = 1;
    frame_strobe = 0;
    dac_paused = 1;
    mode_taps = cur_taps;
    mode_swap_armed = 0;
    pulse_count = 0;
    pulse_fill = const_word;
    pulse_fill_taps = cur_taps;
    mode_want = pulse_output(0);
    mode_want_known = 1;
    set_mode(1, 0);
    bus_scan = 1;
  endtask

  // back to func with the pipeline full of zeros, then the per-edge checker
  task automatic resume_func();
    repeat (5) begin
      trigger_once('0, 0, 0);
    end
    set_mode(0, 0);
    bus_scan = 0;
    cur_taps = mode_taps;
    clear_expect();
    source = SRC_ZERO;
    inputs_held = 0;
    dac_cycles(2);
    check_from_word = dac_edge + 1;
    dac_paused = 0;
  endtask

  // polls TAP_STATUS between triggers until the held set is loaded
  task automatic wait_shadow_ready_triggers(input int set);
    logic [31:0] status;
    status = '0;
    for (int tries = 0; tries < 20; tries++) begin
      triggers(1);
      read_reg(A_TAP_STATUS, status);
      if (status[4] && (status[2:0] != 3'(set) || status[3])) begin
        fail($sformatf("capture: TAP_STATUS %h during a load, expected set %0d loading and not valid", status, set));
      end
      if (status[5] && !status[4]) begin
        break;
      end
    end
    if (status[7:0] !== tap_status_word(set, 1, 0, 1, 1, 0)) begin
      fail($sformatf("capture: TAP_STATUS %h after the load, expected set %0d ready", status, set));
    end
  endtask

  // A capture started in func, recorded through capture mode and ended by
  // a DAC reset there: entries taken in func lie on consecutive fb_clk
  // edges, each trigger gives exactly two entries on consecutive edges
  // within 20 ns, and once the DAC reset port has fallen the feedback side
  // writes only in the next two triggers.
  realtime capture_enter_time;
  int fall_trigger;

  task automatic check_mixed_capture(input int count, input int unsigned fb_from);
    int unsigned index [logic [63:0]];
    int unsigned at [$];
    logic [63:0] entry;
    logic [1:0] resp;
    int written;
    int in_pulses;
    int in_func;
    int hits;
    int late;
    int unsigned hit_fb [$];
    realtime t;
    realtime bound;
    for (int unsigned f = fb_from; f <= fb_edge; f++) begin
      if (!index.exists(obs_entry(obs_hist[f]))) begin
        index[obs_entry(obs_hist[f])] = f;
      end
    end
    bound = trigger_time[fall_trigger + 1] + 20.0;
    written = 0;
    for (int e = 0; e < count; e++) begin
      read_entry(1, e, entry, resp);
      if (resp !== OKAY) begin
        fail($sformatf("mixed capture: observation entry %0d read answered %b", e, resp));
        return;
      end
      if (!index.exists(entry)) begin
        continue;
      end
      if (written != e) begin
        fail($sformatf("mixed capture: observation entry %0d holds the word of fb edge %0d, after unwritten entry %0d",
                       e, index[entry], written));
        continue;
      end
      at.push_back(index[entry]);
      written++;
      if ($test$plusargs("trace_capture")) begin
        $display("observation entry %0d: fb edge %0d at %0t ns", e, at[e], fb_time[at[e]]);
      end
      if (e > 0 && at[e] <= at[e - 1]) begin
        fail($sformatf("mixed capture: observation entry %0d sampled before entry %0d", e, e - 1));
      end
    end

    in_pulses = 0;
    in_func = 0;
    late = 0;
    for (int e = 0; e < written; e++) begin
      t = fb_time[at[e]];
      if (t > bound) begin
        late++;
        if (late == 1) begin
          fail($sformatf("mixed capture: observation entry %0d sampled at %0t ns, after the DAC reset fell and two triggers ended at %0t ns",
                         e, t, bound));
        end
      end
      else if (t < capture_enter_time) begin
        if (e > 0) begin
          in_func++;
          if (at[e] != at[e - 1] + 1) begin
            fail($sformatf("mixed capture: func entries %0d and %0d sampled %0d fb_clk edges apart", e - 1, e,
                           at[e] - at[e - 1]));
          end
        end
      end
      else if (t > capture_enter_time + 50.0) begin
        in_pulses++;
        hits = 0;
        foreach (trigger_time[i]) begin
          if (t > trigger_time[i] && t <= trigger_time[i] + 20.0) begin
            hits++;
          end
        end
        if (hits != 1) begin
          fail($sformatf("mixed capture: entry %0d sampled at %0t ns, outside every trigger's 20 ns", e, t));
        end
      end
    end
    for (int i = 0; i < fall_trigger; i++) begin
      hit_fb.delete();
      for (int e = 0; e < written; e++) begin
        t = fb_time[at[e]];
        if (t > trigger_time[i] && t <= trigger_time[i] + 20.0) begin
          hit_fb.push_back(at[e]);
        end
      end
      if (hit_fb.size() != 2 || hit_fb[1] != hit_fb[0] + 1) begin
        fail($sformatf("mixed capture: trigger %0d gave %0d observation words, expected two on consecutive edges",
                       i, hit_fb.size()));
      end
    end
    if (in_func < 4) begin
      fail($sformatf("mixed capture: only %0d func entries among the %0d written", in_func, written));
    end
    $display("mixed capture: %0d entries written, %0d in func, %0d in capture mode, %0d triggers before the DAC reset",
             written, in_func + 1, in_pulses, fall_trigger);
  endtask

  task automatic run_testmodes();
    logic [31:0] data;
    int unsigned strobe_edge;
    int unsigned fb_from;
    source = SRC_RANDOM;
    write_taps(1, case_random, 0);
    write_taps(2, case_saturate, 0);
    write_reg(A_CORR_CFG, 32'h0ABCDEF);
    write_reg(A_SET_SEL, 32'd1);
    wait_shadow_ready(1);
    expect_swap(taps_of_set(1));
    strobe_once(1, strobe_edge);
    dac_cycles(20);

    // func to capture with a capture running: the fast domains get two
    // pulses per trigger, the control domain runs on scan_clk, and no
    // state is lost
    hold_word({$urandom, $urandom});
    write_reg(A_IRQ_STATUS, 32'hF);
    command(CMD_CAPTURE, OKAY);
    fb_from = cmd_hs_fb > 20 ? cmd_hs_fb - 20 : 1;
    dac_cycles(16);
    enter_capture();
    capture_enter_time = mode_change_time;
    trigger_time.delete();
    triggers(24);
    read_expect(A_ENGINE_STATUS, 32'h3, 32'h3, OKAY);
    read_expect(A_TAP_STATUS, {24'h0, tap_status_word(1, 1, 0, 0, 1, 0)}, 32'hFF, OKAY);
    read_expect(A_CORR_CFG, 32'h0ABCDEF, 32'hFFFFFFFF, OKAY);
    write_reg(A_CORR_CFG, 32'h2AA);
    read_expect(A_CORR_CFG, 32'h2AA, 32'hFFFFFFFF, OKAY);
    triggers(4);

    // DAC reset with dac_clk stopped. The feedback side sees the reset
    // level at once, since the synchronizer is bypassed, and ends its
    // capture, while the DAC domain gets no pulse.
    dac_running = 0;
    #2.0;
    dac_rst_n = 0;
    fall_trigger = trigger_time.size();
    triggers(6);
    dac_running = 1;

    // the DAC domain in reset: dac_data 0, SLVERR, the capture ended
    // without status
    triggers(4);
    read_with_triggers(A_TAPS + 14'(4 * SET_STRIDE), 32'h0, SLVERR);
    read_expect(A_ENGINE_STATUS, 32'h0, 32'h3, OKAY);
    read_expect(A_TAP_STATUS, 32'h40, 32'hFF, OKAY);
    triggers(4);
    dac_rst_n = 1;
    read_expect(A_TAP_STATUS, 32'h40, 32'hFF, OKAY);
    read_expect(A_IRQ_STATUS, 32'h0, 32'h5, OKAY);

    // the armed set reloads after the reset and swaps on a pulse
    wait_shadow_ready_triggers(1);
    mode_swap_taps = taps_of_set(1);
    mode_swap_armed = 1;
    trigger_once({$urandom, $urandom}, 1, 1);
    if (mode_swap_armed) begin
      fail("capture: the strobe for the swap was taken in reset");
    end
    triggers(4);
    read_expect(A_TAP_STATUS, {24'h0, tap_status_word(1, 1, 0, 0, 1, 0)}, 32'hFF, OKAY);

    // control reset alone, held across triggers so that the DAC side
    // follows the request toggle, and an access in its first cycle
    write_reg(A_SET_MAP, 32'h123456);
    @(posedge bus_clk);
    #0.05;
    ctl_rst_n = 0;
    ctl_fall_edge = ctl_edge;
    ctl_in_reset = 1;
    irq_enable_image = 0;
    triggers(2);
    @(posedge bus_clk);
    #0.05;
    ctl_rst_n = 1;
    ctl_in_reset = 0;
    write_reg(A_CORR_CFG, 32'h155);
    read_expect(A_CORR_CFG, 32'h155, 32'hFFFFFFFF, OKAY);
    read_expect(A_SET_MAP, 32'h0, 32'hFFFFFFFF, OKAY);
    read_expect(A_SET_SEL, 32'h0, 32'hFFFFFFFF, OKAY);
    read_expect(A_TAP_STATUS, {24'h0, tap_status_word(1, 1, 0, 0, 0, 0)}, 32'hFF, OKAY);
    read_with_triggers(A_TAPS + 14'(4 * (SET_STRIDE + 3)), {11'h0, tap_image[SET_STRIDE + 3]}, OKAY);
    write_reg(A_SET_SEL, 32'd1);
    triggers(4);
    read_expect(A_TAP_STATUS, {24'h0, tap_status_word(1, 1, 0, 0, 1, 0)}, 32'hFF, OKAY);

    // func again: the capture read back, then a swap and a whole capture
    resume_func();
    source = SRC_RANDOM;
    dac_cycles(40);
    check_mixed_capture(128, fb_from);
    read_expect(A_ENGINE_STATUS, 32'h0, 32'h7, OKAY);
    capture_and_check(0, 0, 0);
    write_reg(A_SET_SEL, 32'd2);
    wait_shadow_ready(2);
    expect_swap(taps_of_set(2));
    strobe_once(1, strobe_edge);

    // capture mode again: a capture started there, ended by a feedback
    // reset alone with its abort status, and an access in its first cycle
    hold_word({$urandom, $urandom});
    enter_capture();
    write_reg(A_IRQ_STATUS, 32'hF);
    command_with_triggers(CMD_CAPTURE, OKAY);
    triggers(3);
    read_expect(A_ENGINE_STATUS, 32'h3, 32'h3, OKAY);
    fb_rst_n = 0;
    triggers(4);
    read_expect(A_IRQ_STATUS, 32'h4, 32'h5, OKAY);
    read_expect(A_ENGINE_STATUS, 32'h0, 32'h3, OKAY);
    fb_rst_n = 1;
    read_expect(A_ENGINE_STATUS, 32'h0, 32'h7, OKAY);
    triggers(2);
    read_expect(A_IRQ_STATUS, 32'h4, 32'h5, OKAY);

    // Shift: only scan_clk edges, with every reset asserted on the way.
    // Then capture mode with the resets held for 16 pulses, which define
    // every output again.
    state_unknown = 1;
    set_mode(1, 1);
    repeat (40) begin
      @(posedge scan_clk);
      #0.4;
      scan_in = 16'($urandom);
      in_data = {$urandom, $urandom};
      in_valid = 1;
    end
    dac_rst_n = 0;
    fb_rst_n = 0;
    ctl_rst_n = 0;
    ctl_in_reset = 1;
    irq_enable_image = 0;
    scan_in = '0;
    set_mode(1, 0);
    ctl_fall_edge = ctl_edge;
    state_unknown = 0;
    pulse_count = 0;
    mode_want_known = 0;
    mode_taps = identity_taps();
    mode_swap_armed = 0;
    triggers(8);
    @(posedge bus_clk);
    #0.05;
    ctl_rst_n = 1;
    ctl_in_reset = 0;
    read_expect(A_CTRL, 32'h0, 32'hFFFFFFFF, OKAY);
    read_expect(A_INFO, {20'h0, 4'(SETS), 8'(NTAPS)}, 32'hFFFFFFFF, OKAY);
    read_expect(A_SET_SEL, 32'h0, 32'hFFFFFFFF, OKAY);
    read_expect(A_SET_MAP, 32'h0, 32'hFFFFFFFF, OKAY);
    read_expect(A_CORR_CFG, 32'h0, 32'hFFFFFFFF, OKAY);
    read_expect(A_IRQ_ENABLE, 32'h0, 32'hFFFFFFFF, OKAY);
    read_expect(A_IRQ_STATUS, 32'h0, 32'hFFFFFFFF, OKAY);
    read_expect(A_TAP_STATUS, 32'h0, 32'hFFFFFFFF, OKAY);
    read_expect(A_ENGINE_STATUS, 32'h0, 32'hFFFFFFFF, OKAY);
    triggers(1);
    dac_rst_n = 1;
    fb_rst_n = 1;
    triggers(12);
    read_expect(A_TAP_STATUS, 32'h0, 32'hFFFFFFFF, OKAY);
    read_expect(A_ENGINE_STATUS, 32'h0, 32'hFFFFFFFF, OKAY);
    read_expect(A_IRQ_STATUS, 32'h0, 32'hFFFFFFFF, OKAY);

    // Func again. Shift may have written every memory, so the set is
    // written again before it is loaded. The capture is located by content,
    // so it runs with taps that do not saturate.
    resume_func();
    source = SRC_RANDOM;
    write_taps(1, case_random, 0);
    write_reg(A_SET_SEL, 32'd1);
    wait_shadow_ready(1);
    expect_swap(taps_of_set(1));
    strobe_once(1, strobe_edge);
    capture_and_check(0, 0, 0);
    $display("testmodes: %0d triggers checked, %0d swaps", triggers_checked, swap_words.size());
    $display("FIGURE cycles %0d", dac_edge);
  endtask

  // ------------------------------------------------------------------
  // control_reset: control resets with no DAC edge during them, in capture
  // mode and in func with dac_clk stopped

  task automatic write_with_triggers(input logic [13:0] address, input logic [31:0] data,
                                     input logic [1:0] expected);
    access_done = 0;
    fork
      begin
        write_expect(address, data, 4'hF, expected);
        access_done = 1;
      end
      begin
        triggers_during_access();
      end
    join
  endtask

  // An access held by a control reset without pulses is answered only after
  // the pulses of a later trigger. An early answer is the previous transfer's.
  function automatic void check_after_trigger(input string access, input int first_trigger);
    if (trigger_time.size() <= first_trigger || trigger_time[first_trigger] > last_resp_time) begin
      fail($sformatf("%s answered before any trigger after the control reset", access));
    end
  endfunction

  // The first triggers wait until the control side has handed the write to
  // the DAC domain, so no pulse comes between the reset and the request.
  task automatic write_with_late_triggers(input logic [13:0] address, input logic [31:0] data,
                                          input logic [1:0] expected);
    int first_trigger;
    first_trigger = trigger_time.size();
    access_done = 0;
    fork
      begin
        write_expect(address, data, 4'hF, expected);
        check_after_trigger($sformatf("write to %h", address), first_trigger);
        access_done = 1;
      end
      begin
        repeat (4) @(posedge bus_clk);
        triggers_during_access();
      end
    join
  endtask

  task automatic read_with_late_triggers(input logic [13:0] address, input logic [31:0] expected);
    int first_trigger;
    first_trigger = trigger_time.size();
    access_done = 0;
    fork
      begin
        read_expect(address, expected, 32'hFFFFFFFF, OKAY);
        check_after_trigger($sformatf("read of %h", address), first_trigger);
        access_done = 1;
      end
      begin
        repeat (4) @(posedge bus_clk);
        triggers_during_access();
      end
    join
  endtask

  // held across triggers, so the DAC domain sees it
  task automatic ctl_reset_with_pulses();
    ctl_reset_assert();
    triggers(2);
    @(posedge bus_clk);
    #0.05;
    ctl_rst_n = 1;
    ctl_in_reset = 0;
  endtask

  // Three scan_clk edges in reset and no trigger, so the DAC domain gets no
  // pulse while the port is low. Returns in the first cycle after it.
  task automatic ctl_reset_without_pulses();
    ctl_reset_assert();
    repeat (3) @(posedge bus_clk);
    #0.05;
    ctl_rst_n = 1;
    ctl_in_reset = 0;
  endtask

  // RELOAD as the last transfer before the reset, after extra_reads tap
  // reads. The load it starts ends before the reset, which then disarms the
  // selection, so a RELOAD taken again would leave the held set stale.
  task automatic reload_then_reset(input int extra_reads, input logic [13:0] offset, input logic [20:0] value);
    ctl_reset_with_pulses();
    write_reg(A_SET_SEL, 32'd1);
    for (int i = 0; i < extra_reads; i++) begin
      read_with_triggers(A_TAPS + 14'(4 * (SET_STRIDE + i)), {11'h0, tap_image[SET_STRIDE + i]}, OKAY);
    end
    command_with_triggers(CMD_RELOAD, OKAY);
    triggers(10);
    ctl_reset_without_pulses();
    triggers(4);
    read_expect(A_TAP_STATUS, {24'h0, tap_status_word(1, 1, 0, 1, 0, 0)}, 32'hFF, OKAY);
    read_expect(A_ENGINE_STATUS, 32'h0, 32'h7, OKAY);
    read_expect(A_IRQ_STATUS, 32'h0, 32'hF, OKAY);
    write_with_triggers(A_TAPS + offset, {11'h0, value}, OKAY);
    read_with_triggers(A_TAPS + offset, {11'h0, value}, OKAY);
    triggers(4);
    read_expect(A_TAP_STATUS, {24'h0, tap_status_word(1, 1, 0, 1, 0, 0)}, 32'hFF, OKAY);
  endtask

  // func: dac_clk stops low before the port falls and returns eight ctl_clk
  // cycles after the control domain has left reset
  realtime dac_restart_time;

  task automatic ctl_reset_clock_stopped();
    @(posedge ctl_clk);
    #0.3;
    dac_running = 0;
    dac_restart_time = 0;
    repeat (2) @(posedge ctl_clk);
    ctl_reset_assert();
    repeat (4) @(posedge ctl_clk);
    ctl_reset_release();
  endtask

  task automatic restart_dac_clock();
    repeat (8) @(posedge ctl_clk);
    #0.3;
    dac_running = 1;
    dac_restart_time = $realtime;
  endtask

  function automatic void check_after_restart(input string access);
    if (dac_restart_time == 0 || last_resp_time < dac_restart_time) begin
      fail($sformatf("%s answered while dac_clk was stopped", access));
    end
  endfunction

  // Each round begins with a control reset that the DAC domain sees and one
  // crossing transfer, so the request toggle is 1 when the stopped reset
  // clears it.
  task automatic control_reset_func(input logic [13:0] first_word, input logic [13:0] second_word);
    logic [13:0] third_word;
    logic [13:0] fourth_word;
    logic [13:0] fifth_word;
    third_word = 14'(4 * (3 * SET_STRIDE + 4));
    fourth_word = 14'(4 * (3 * SET_STRIDE + 5));
    fifth_word = 14'(4 * (3 * SET_STRIDE + 6));

    // RELOAD last before the reset, a write in its first cycle, a read as
    // dac_clk returns
    ctl_reset_assert();
    ctl_reset_release();
    write_reg(A_SET_SEL, 32'd1);
    command(CMD_RELOAD, OKAY);
    dac_cycles(40);
    read_expect(A_TAP_STATUS, {24'h0, tap_status_word(1, 1, 0, 1, 1, 0)}, 32'hFF, OKAY);
    ctl_reset_clock_stopped();
    fork
      begin
        write_expect(A_TAPS + third_word, 32'h0_5A5A5, 4'hF, OKAY);
        check_after_restart($sformatf("write to %h", A_TAPS + third_word));
      end
      begin
        restart_dac_clock();
        read_expect(A_TAPS + first_word, 32'h0_0C3C3, 32'hFFFFFFFF, OKAY);
      end
    join
    read_expect(A_TAPS + third_word, 32'h0_5A5A5, 32'hFFFFFFFF, OKAY);
    read_expect(A_TAP_STATUS, {24'h0, tap_status_word(1, 1, 0, 1, 0, 0)}, 32'hFF, OKAY);

    // a read last before the reset, a read in its first cycle, a write as
    // dac_clk returns
    ctl_reset_assert();
    ctl_reset_release();
    read_expect(A_TAPS + third_word, 32'h0_5A5A5, 32'hFFFFFFFF, OKAY);
    ctl_reset_clock_stopped();
    fork
      begin
        read_expect(A_TAPS + second_word, 32'h1_3C3C3, 32'hFFFFFFFF, OKAY);
        check_after_restart($sformatf("read of %h", A_TAPS + second_word));
      end
      begin
        restart_dac_clock();
        write_expect(A_TAPS + fourth_word, 32'h1_A5A5A, 4'hF, OKAY);
      end
    join
    read_expect(A_TAPS + fourth_word, 32'h1_A5A5A, 32'hFFFFFFFF, OKAY);
    read_expect(A_TAPS + third_word, 32'h0_5A5A5, 32'hFFFFFFFF, OKAY);
    read_expect(A_TAP_STATUS, {24'h0, tap_status_word(1, 1, 0, 1, 0, 0)}, 32'hFF, OKAY);

    // RELOAD last before the reset, nothing until dac_clk returns, then a
    // write at once. TAP_STATUS is read before the RELOAD, because any access
    // after it would replace the request that a broken crossing repeats.
    ctl_reset_assert();
    ctl_reset_release();
    write_reg(A_SET_SEL, 32'd1);
    read_expect(A_TAP_STATUS, {24'h0, tap_status_word(1, 1, 0, 1, 1, 0)}, 32'hFF, OKAY);
    command(CMD_RELOAD, OKAY);
    dac_cycles(40);
    ctl_reset_clock_stopped();
    restart_dac_clock();
    write_expect(A_TAPS + fifth_word, 32'h0_3C3C3, 4'hF, OKAY);
    read_expect(A_TAPS + fifth_word, 32'h0_3C3C3, 32'hFFFFFFFF, OKAY);
    read_expect(A_TAP_STATUS, {24'h0, tap_status_word(1, 1, 0, 1, 0, 0)}, 32'hFF, OKAY);
    dac_cycles(40);
  endtask

  task automatic run_control_reset();
    int unsigned strobe_edge;
    logic [13:0] first_word;
    logic [13:0] second_word;
    source = SRC_RANDOM;
    write_taps(1, case_random, 0);
    write_reg(A_SET_SEL, 32'd1);
    wait_shadow_ready(1);
    expect_swap(taps_of_set(1));
    strobe_once(1, strobe_edge);
    dac_cycles(20);
    hold_word({$urandom, $urandom});
    enter_capture();
    triggers(4);

    // RELOAD last before the reset, as the first and as the second crossing
    // transfer since the previous control reset
    reload_then_reset(0, 14'(4 * (3 * SET_STRIDE)), 21'h1A5A5);
    reload_then_reset(1, 14'(4 * (3 * SET_STRIDE + 1)), 21'h05A5A);

    // an access in the first cycle after the reset, before any pulse
    first_word = 14'(4 * (3 * SET_STRIDE + 2));
    second_word = 14'(4 * (3 * SET_STRIDE + 3));
    ctl_reset_with_pulses();
    write_with_triggers(A_TAPS + first_word, 32'h0_0C3C3, OKAY);
    ctl_reset_without_pulses();
    write_with_late_triggers(A_TAPS + second_word, 32'h1_3C3C3, OKAY);
    read_with_triggers(A_TAPS + first_word, 32'h0_0C3C3, OKAY);
    read_with_triggers(A_TAPS + second_word, 32'h1_3C3C3, OKAY);
    read_expect(A_TAP_STATUS, {24'h0, tap_status_word(1, 1, 0, 1, 0, 0)}, 32'hFF, OKAY);

    // a crossing read in the first cycle after the reset, before any pulse,
    // with the other word's read as the last response
    ctl_reset_with_pulses();
    read_with_triggers(A_TAPS + first_word, 32'h0_0C3C3, OKAY);
    ctl_reset_without_pulses();
    read_with_late_triggers(A_TAPS + second_word, 32'h1_3C3C3);
    read_with_triggers(A_TAPS + first_word, 32'h0_0C3C3, OKAY);
    read_expect(A_TAP_STATUS, {24'h0, tap_status_word(1, 1, 0, 1, 0, 0)}, 32'hFF, OKAY);

    // func again, with a tap read through the crossing
    resume_func();
    source = SRC_RANDOM;
    dac_cycles(40);
    read_expect(A_TAPS + first_word, 32'h0_0C3C3, 32'hFFFFFFFF, OKAY);
    control_reset_func(first_word, second_word);
    $display("control_reset: %0d triggers checked", triggers_checked);
    $display("FIGURE cycles %0d", dac_edge);
  endtask

  initial begin
    wait (setup_done);
    bench_start();
    if (test_name == "workload" || test_name == "taps" || test_name == "resets" || test_name == "testmodes"
        || test_name == "control_reset") begin
      load_fir_cases();
    end
    case (test_name)
      "workload": run_workload();
      "taps": run_taps();
      "capture": run_capture();
      "meetings": run_meetings();
      "resets": run_resets();
      "testmodes": run_testmodes();
      "control_reset": run_control_reset();
      default: fail({"unknown test ", test_name});
    endcase
    dac_cycles(12);
    finish_bench();
  end

endmodule
