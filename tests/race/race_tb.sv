// Control reset swept across the AXI ready edge of a write, on the
// register block's netlist with SDF delays
`timescale 1ns / 1ps

module race_tb;

  localparam logic [13:0] A_INFO = 14'h0000;
  localparam logic [13:0] A_CTRL = 14'h0004;
  localparam logic [13:0] A_SET_SEL = 14'h0008;
  localparam logic [13:0] A_SET_MAP = 14'h000C;
  localparam logic [13:0] A_TAP_STATUS = 14'h0010;
  localparam logic [13:0] A_COMMAND = 14'h0014;
  localparam logic [13:0] A_TAPS = 14'h0100;

  localparam logic [31:0] CMD_RELOAD = 32'h8;
  localparam logic [1:0] OKAY = 2'b00;

  // TAP_STATUS fields
  localparam logic [7:0] ST_VALID = 8'h08;
  localparam logic [7:0] ST_LOADING = 8'h10;
  localparam logic [7:0] ST_READY = 8'h20;
  localparam logic [7:0] ST_ARMED = 8'h40;
  localparam logic [7:0] ST_STALE = 8'h80;

  localparam int SETS = 4;
  localparam int TEMP_CODE = 4;

  // Sweep of the reset fall before E1, in ps
  localparam int D_FIRST = 400;
  localparam int D_LAST = -50;
  localparam int D_STEP = 5;

  // The written tap word lies in set 2, away from the held set 0. The access
  // before it goes to a word that differs in every address bit, so that a
  // write that takes a stale address or stale data shows in the image. A
  // repeat of that access is not seen, since it writes the value that the
  // word holds.
  localparam int TARGET_WORD = 37;
  localparam int DECOY_WORD = 26;

  typedef enum int {W_SET_MAP, W_SET_SEL, W_CTRL, W_TAP_WORD} write_t;
  localparam int WRITES = 4;

  typedef enum int {NONE, WHOLE, PARTIAL} outcome_t;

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

  string corner;
  string sdf_file;
  int errors;

  initial begin
    if (!$value$plusargs("corner=%s", corner)) begin
      corner = "?";
    end
    if ($value$plusargs("sdf=%s", sdf_file)) begin
      $sdf_annotate(sdf_file, dut.u_regs.u_gates);
      $display("race: SDF %s annotated on dut.u_regs.u_gates", sdf_file);
    end
    else begin
      $display("ERROR no +sdf file given");
      $display("race: FAIL no SDF");
      $finish;
    end
  end

  function automatic void error(input string message);
    errors++;
    $display("ERROR %0t ps: %s", $time, message);
  endfunction

  // Clocks
  // dac_clk and ctl_clk change in one process, so no delta cycle separates
  // their common edges. fb_clk runs at the same rate with its own phase.
  bit ctl_phase;

  initial begin
    dac_clk = 0;
    ctl_clk = 0;
    ctl_phase = 0;
    forever begin
      #0.5;
      dac_clk = 1;
      ctl_clk = !ctl_phase;
      ctl_phase = !ctl_phase;
      #0.5;
      dac_clk = 0;
    end
  end

  initial begin
    fb_clk = 0;
    #0.37;
    forever begin
      #0.5;
      fb_clk = !fb_clk;
    end
  end

  initial begin
    scan_clk = 0;
    forever begin
      #5.0;
      scan_clk = !scan_clk;
    end
  end

  initial begin
    #3000000.0;
    $display("ERROR watchdog expired at %0t ps", $time);
    $display("race: FAIL watchdog");
    $finish;
  end

  // AXI4-Lite master
  // Inputs change 0.1 ns after a ctl_clk edge and outputs are sampled 0.1 ns
  // before the next one.
  localparam int AXI_LIMIT = 200;

  task automatic before_edge();
    @(negedge ctl_clk);
    #0.9;
  endtask

  task automatic axi_timeout(input string what);
    error($sformatf("%s not answered in %0d control cycles", what, AXI_LIMIT));
    $display("race: FAIL AXI time-out");
    $finish;
  endtask

  task automatic axi_write(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] resp);
    bit done;
    int waited;
    @(posedge ctl_clk);
    #0.1;
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_awvalid = 1;
    axi_wvalid = 1;
    axi_bready = 1;
    waited = 0;
    do begin
      before_edge();
      done = axi_awready === 1 && axi_wready === 1;
      @(posedge ctl_clk);
      if (++waited > AXI_LIMIT) axi_timeout($sformatf("write to %h", address));
    end while (!done);
    #0.1;
    axi_awvalid = 0;
    axi_wvalid = 0;
    waited = 0;
    do begin
      before_edge();
      done = axi_bvalid === 1;
      resp = axi_bresp;
      @(posedge ctl_clk);
      if (++waited > AXI_LIMIT) axi_timeout($sformatf("write response from %h", address));
    end while (!done);
    #0.1;
    axi_bready = 0;
  endtask

  task automatic axi_read(input logic [13:0] address, output logic [31:0] data, output logic [1:0] resp);
    bit done;
    int waited;
    @(posedge ctl_clk);
    #0.1;
    axi_araddr = address;
    axi_arvalid = 1;
    axi_rready = 1;
    waited = 0;
    do begin
      before_edge();
      done = axi_arready === 1;
      @(posedge ctl_clk);
      if (++waited > AXI_LIMIT) axi_timeout($sformatf("read of %h", address));
    end while (!done);
    #0.1;
    axi_arvalid = 0;
    waited = 0;
    do begin
      before_edge();
      done = axi_rvalid === 1;
      data = axi_rdata;
      resp = axi_rresp;
      @(posedge ctl_clk);
      if (++waited > AXI_LIMIT) axi_timeout($sformatf("read data from %h", address));
    end while (!done);
    #0.1;
    axi_rready = 0;
  endtask

  task automatic write_reg(input logic [13:0] address, input logic [31:0] data);
    logic [1:0] resp;
    axi_write(address, data, 4'hF, resp);
    if (resp !== OKAY) begin
      error($sformatf("write %h to %h answered %b", data, address, resp));
    end
  endtask

  task automatic read_reg(input logic [13:0] address, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(address, data, resp);
    if (resp !== OKAY || $isunknown(data)) begin
      error($sformatf("read of %h answered %b with %h", address, resp, data));
    end
  endtask

  task automatic read_status(output logic [7:0] status);
    logic [31:0] data;
    read_reg(A_TAP_STATUS, data);
    status = data[7:0];
  endtask

  task automatic strobe_once();
    @(posedge dac_clk);
    #0.1;
    frame_strobe = 1;
    @(posedge dac_clk);
    #0.1;
    frame_strobe = 0;
  endtask

  // Tap memory image
  logic [20:0] tap_image [64];

  function automatic logic [20:0] image_word(input int word);
    return 21'(word * 32'h1_2F35 + 32'h0_9A5C) ^ 21'(word << 15);
  endfunction

  task automatic write_tap(input int word, input logic [20:0] value);
    write_reg(A_TAPS + 14'(4 * word), {11'd0, value});
  endtask

  // Held set `set`, loaded afresh so that the shadow is ready and the
  // selection armed, with CTRL at its reset value
  task automatic settle_held(input int set);
    logic [7:0] status;
    int polls;
    write_reg(A_SET_SEL, set);
    write_reg(A_COMMAND, CMD_RELOAD);
    polls = 0;
    do begin
      read_status(status);
      if (++polls > 20) begin
        error($sformatf("set %0d not loaded, TAP_STATUS %h", set, status));
        break;
      end
    end while (status !== (ST_ARMED | ST_READY | ST_VALID | 8'(set)));
  endtask

  // Power-up
  task automatic power_up();
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
    occ_trigger = 0;
    in_data = '0;
    in_valid = 0;
    temp_code = 3'(TEMP_CODE);
    frame_strobe = 0;
    obs_data = '0;
    axi_awaddr = '0;
    axi_awvalid = 0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_wvalid = 0;
    axi_bready = 0;
    axi_araddr = '0;
    axi_arvalid = 0;
    axi_rready = 0;
    dac_rst_n = 0;
    fb_rst_n = 0;
    ctl_rst_n = 0;
    repeat (40) @(posedge dac_clk);
    #0.05;
    dac_rst_n = 1;
    fb_rst_n = 1;
    @(posedge ctl_clk);
    #0.05;
    ctl_rst_n = 1;
    repeat (8) @(posedge ctl_clk);
  endtask

  // One racing write: presented 0.1 ns after edge E-1, readies raised at E0,
  // ctl_rst_n and both valids fall d before E1 = E0 + 2 ns, and ctl_rst_n
  // rises 16 ns after it fell
  realtime ready_delay;

  task automatic race_write(input logic [13:0] address, input logic [31:0] data, input int d_ps);
    realtime e0;
    @(posedge ctl_clk);
    #0.1;
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_awvalid = 1;
    axi_wvalid = 1;
    axi_bready = 1;
    @(posedge ctl_clk);
    e0 = $realtime;
    @(posedge axi_awready or negedge ctl_clk);
    ready_delay = $realtime - e0;
    #(1.5 - ready_delay);
    if (axi_awready !== 1 || axi_wready !== 1) begin
      error($sformatf("readies not raised at E0 (awready %b, wready %b)", axi_awready, axi_wready));
    end
    #((500 - d_ps) / 1000.0);
    ctl_rst_n = 0;
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_bready = 0;
    #16.0;
    ctl_rst_n = 1;
    #60.0;
  endtask

  // Register writes, judged by the set that the DAC side loaded. Set numbers
  // alias modulo 4 at 10 taps, so a case sees bits 1:0 of the set only. The
  // SET_MAP case sees entry 4 alone. The CTRL case clears AUTO and HOLD
  // together, and a write that clears AUTO alone loads nothing, so it reads
  // as none. The selection is armed before every write, so a write that
  // loses only its arming is not seen either.
  int held_none [WRITES];
  int held_whole [WRITES];

  task automatic prepare(input write_t write);
    logic [7:0] status;
    settle_held(0);
    case (write)
      W_SET_MAP: begin
        write_reg(A_CTRL, 32'h1);
        held_none[write] = 0;
        held_whole[write] = 3;
      end
      W_SET_SEL: begin
        held_none[write] = 0;
        held_whole[write] = 3;
      end
      W_CTRL: begin
        // HOLD keeps both later writes from starting a load
        write_reg(A_CTRL, 32'h3);
        write_reg(A_SET_SEL, 32'h1);
        write_reg(A_SET_MAP, 32'h2 << (3 * TEMP_CODE));
        held_none[write] = 0;
        held_whole[write] = 1;
      end
      W_TAP_WORD: begin
        write_tap(DECOY_WORD, tap_image[DECOY_WORD]);
      end
    endcase
    read_status(status);
    if (status !== (ST_ARMED | ST_READY | ST_VALID)) begin
      error($sformatf("%s: TAP_STATUS %h before the write, expected %h", write_name(write), status,
                      ST_ARMED | ST_READY | ST_VALID));
    end
  endtask

  function automatic string write_name(input write_t write);
    case (write)
      W_SET_MAP: return "SET_MAP";
      W_SET_SEL: return "SET_SEL";
      W_CTRL: return "CTRL";
      default: return "TAP_WORD";
    endcase
  endfunction

  task automatic race_case(input write_t write, input int d_ps, output outcome_t outcome, output string detail);
    logic [7:0] released;
    logic [7:0] strobed;
    logic [31:0] data;
    int held;
    prepare(write);
    case (write)
      W_SET_MAP: race_write(A_SET_MAP, 32'h00FF_FFFF, d_ps);
      W_SET_SEL: race_write(A_SET_SEL, 32'h3, d_ps);
      W_CTRL: race_write(A_CTRL, 32'h0, d_ps);
      W_TAP_WORD: race_write(A_TAPS + 14'(4 * TARGET_WORD), {11'd0, ~tap_image[TARGET_WORD]}, d_ps);
    endcase
    read_status(released);
    if (write != W_TAP_WORD) begin
      strobe_once();
      read_status(strobed);
      held = strobed[2:0];
      detail = $sformatf("held set %0d, TAP_STATUS %h then %h", held, released, strobed);
      if (released !== (ST_READY | ST_VALID | 8'(held)) || strobed !== (ST_VALID | 8'(held))) begin
        outcome = PARTIAL;
        detail = {detail, $sformatf(", expected %h then %h", ST_READY | ST_VALID | 8'(held), ST_VALID | 8'(held))};
      end
      else if (held == held_none[write]) begin
        outcome = NONE;
      end
      else if (held == held_whole[write]) begin
        outcome = WHOLE;
      end
      else begin
        outcome = PARTIAL;
      end
    end
    else begin
      outcome = NONE;
      detail = $sformatf("TAP_STATUS %h", released);
      if (released !== (ST_READY | ST_VALID)) begin
        outcome = PARTIAL;
        detail = {detail, $sformatf(", expected %h", ST_READY | ST_VALID)};
      end
      for (int word = 0; word < 64; word++) begin
        read_reg(A_TAPS + 14'(4 * word), data);
        if (word == TARGET_WORD && data[20:0] === ~tap_image[word] && data[31:21] === '0) begin
          if (outcome == NONE) outcome = WHOLE;
          detail = {detail, $sformatf(", word %0d new", word)};
          write_tap(word, tap_image[word]);
        end
        else if (data !== {11'd0, tap_image[word]}) begin
          outcome = PARTIAL;
          detail = {detail, $sformatf(", word %0d reads %h, old %h", word, data, tap_image[word])};
          if (word == TARGET_WORD) begin
            detail = {detail, $sformatf(" new %h", ~tap_image[word])};
          end
          write_tap(word, tap_image[word]);
        end
        else if (word == TARGET_WORD) begin
          detail = {detail, $sformatf(", word %0d old", word)};
        end
      end
    end
  endtask

  // Sweep
  int count [WRITES][3];
  int lowest_none [WRITES];
  int highest_whole [WRITES];
  int cases;

  function automatic string outcome_name(input outcome_t outcome);
    case (outcome)
      NONE: return "none";
      WHOLE: return "whole";
      default: return "PARTIAL";
    endcase
  endfunction

  initial begin
    logic [31:0] info;
    outcome_t outcome;
    string detail;
    int sets;
    int failed_writes;

    errors = 0;
    cases = 0;
    power_up();

    // INFO comes from the netlist, so it shows the NTAPS that it was made with
    read_reg(A_INFO, info);
    sets = dut.NTAPS > 8 ? 4 : 8;
    if (info[7:0] !== 8'(dut.NTAPS) || info[11:8] !== 4'(sets)) begin
      error($sformatf("INFO %h, the block has NTAPS %0d and %0d sets", info, dut.NTAPS, sets));
    end
    if (sets != SETS) begin
      error($sformatf("the bench needs %0d tap sets, the block has %0d", SETS, sets));
    end

    for (int word = 0; word < 64; word++) begin
      tap_image[word] = image_word(word);
      write_tap(word, tap_image[word]);
    end

    for (int write = 0; write < WRITES; write++) begin
      lowest_none[write] = D_FIRST + D_STEP;
      highest_whole[write] = D_LAST - D_STEP;
      for (int d_ps = D_FIRST; d_ps >= D_LAST; d_ps -= D_STEP) begin
        race_case(write_t'(write), d_ps, outcome, detail);
        count[write][int'(outcome)]++;
        cases++;
        if (outcome == NONE && d_ps < lowest_none[write]) lowest_none[write] = d_ps;
        if (outcome == WHOLE && d_ps > highest_whole[write]) highest_whole[write] = d_ps;
        $display("race: %-8s %s d %6.3f ns  %-7s %s", write_name(write_t'(write)), corner, d_ps / 1000.0,
                 outcome_name(outcome), detail);
        if (d_ps == D_FIRST && outcome != NONE) begin
          error($sformatf("%s: d %0.3f ns, long before the edge, did not give none", write_name(write_t'(write)),
                          d_ps / 1000.0));
        end
        if (d_ps == D_LAST && outcome != WHOLE) begin
          error($sformatf("%s: d %0.3f ns, after the edge, did not give the whole write",
                          write_name(write_t'(write)), d_ps / 1000.0));
        end
      end
    end

    // Readies rise this long after their edge in the annotated netlist. A
    // netlist without delays would answer at once.
    $display("race: %s awready rises %0.3f ns after its ctl_clk edge", corner, ready_delay);
    if (ready_delay <= 0.0) begin
      error("no delay on axi_awready, the SDF did not take");
    end

    failed_writes = 0;
    for (int write = 0; write < WRITES; write++) begin
      $display("race: %-8s %s none %0d (down to d %0.3f ns), whole %0d (up to d %0.3f ns), PARTIAL %0d",
               write_name(write_t'(write)), corner, count[write][0], lowest_none[write] / 1000.0,
               count[write][1], highest_whole[write] / 1000.0, count[write][2]);
      if (count[write][2] > 0) failed_writes++;
    end
    $display("race: summary %s: %0d cases, %0d writes with a PARTIAL case, %0d errors", corner, cases,
             failed_writes, errors);
    if (failed_writes == 0 && errors == 0 && cases == WRITES * ((D_FIRST - D_LAST) / D_STEP + 1)) begin
      $display("race: PASS %s", corner);
    end
    else begin
      $display("race: FAIL %s", corner);
    end
    $finish;
  end

endmodule
