// Four-state reset check: no control output of txeq is unknown once reset has acted
`timescale 1ns / 1ps

module xcheck_tb;

  // Every flop starts unknown, except the few that xcheck.mk gives a power-up
  // value in the netlist run. The resets are asserted at time zero with all
  // clocks running, and the control outputs are judged from CHECK_START on:
  // the domain clocks settle within 50 ns of power-up in func, and a reset is
  // seen at the third domain clock edge after its port falls.
  localparam realtime CHECK_START = 60.0;
  localparam realtime CTL_RELEASE = 100.3;
  localparam realtime DAC_RELEASE = 103.7;
  localparam realtime FB_RELEASE = 107.1;
  localparam realtime STOP = 600.0;

  // dac_data must be 0 from the third dac_clk edge after dac_rst_n falls,
  // where the logic sees the reset, until the ninth edge after it rises: the
  // release reaches the logic at the fourth or fifth edge and the output
  // stays 0 for 6 cycles more.
  localparam int DAC_ASSERT_EDGES = 3;
  localparam int DAC_QUIET_EDGES = 9;

  // DAC reset alone in mid-stream, with the port low for two edges
  localparam realtime DAC_PULSE = 2.2;

  localparam logic [13:0] IRQ_ENABLE = 14'h0024;
  localparam logic [13:0] INFO = 14'h0000;
  localparam logic [13:0] TAP_WORD = 14'h0104;
  localparam int AXI_TIMEOUT = 200;

  // ports
  logic        dac_clk = 1'b0;
  logic        dac_rst_n;
  logic [63:0] in_data;
  logic        in_valid;
  wire  [55:0] dac_data;
  logic [2:0]  temp_code;
  logic        frame_strobe;
  logic        fb_clk = 1'b0;
  logic        fb_rst_n;
  logic [47:0] obs_data;
  logic        ctl_clk = 1'b0;
  logic        ctl_rst_n;
  logic [13:0] axi_awaddr;
  logic        axi_awvalid;
  wire         axi_awready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_wvalid;
  wire         axi_wready;
  wire  [1:0]  axi_bresp;
  wire         axi_bvalid;
  logic        axi_bready;
  logic [13:0] axi_araddr;
  logic        axi_arvalid;
  wire         axi_arready;
  wire  [31:0] axi_rdata;
  wire  [1:0]  axi_rresp;
  wire         axi_rvalid;
  logic        axi_rready;
  wire         irq;
  logic        scan_clk = 1'b0;
  logic        scan_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;
  logic        occ_trigger;

  txeq u_dut (.*);

  // clocks: ctl_clk rises with every other dac_clk edge, fb_clk has its own phase
  always #0.5 dac_clk = ~dac_clk;
  always #1.0 ctl_clk = ~ctl_clk;
  always #5.0 scan_clk = ~scan_clk;

  initial begin
    #0.37;
    forever begin
      #0.5 fb_clk = ~fb_clk;
    end
  end

  int errors = 0;
  int checks = 0;
  bit checking = 1'b0;
  int dac_edges_after_fall = 0;
  int dac_edges_after_rise = 0;

  function automatic void report(string what);
    errors++;
    if (errors <= 20) begin
      $display("xcheck: FAIL at %0t ps: %s", $time, what);
    end
  endfunction

  // Control domain outputs, judged half a ctl_clk cycle after each edge. The
  // response codes are judged at every sample like the handshakes, because a
  // four-state bench at the chip level sees them whether valid is high or
  // not. axi_rdata is data and counts only while axi_rvalid is high.
  always @(negedge ctl_clk) begin
    if (checking) begin
      checks++;
      if ($isunknown(axi_awready)) report($sformatf("axi_awready is %b", axi_awready));
      if ($isunknown(axi_wready))  report($sformatf("axi_wready is %b", axi_wready));
      if ($isunknown(axi_bvalid))  report($sformatf("axi_bvalid is %b", axi_bvalid));
      if ($isunknown(axi_bresp))   report($sformatf("axi_bresp is %b", axi_bresp));
      if ($isunknown(axi_arready)) report($sformatf("axi_arready is %b", axi_arready));
      if ($isunknown(axi_rvalid))  report($sformatf("axi_rvalid is %b", axi_rvalid));
      if ($isunknown(axi_rresp))   report($sformatf("axi_rresp is %b", axi_rresp));
      if ($isunknown(irq))         report($sformatf("irq is %b", irq));
      if (axi_rvalid === 1'b1 && $isunknown(axi_rdata)) begin
        report($sformatf("axi_rdata is %h with axi_rvalid high", axi_rdata));
      end
      if (!ctl_rst_n && {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0) begin
        report("an AXI handshake is high during control reset");
      end
    end
  end

  // DAC domain and scan outputs
  always @(negedge dac_rst_n) begin
    dac_edges_after_fall = 0;
  end

  always @(posedge dac_rst_n) begin
    dac_edges_after_rise = 0;
  end

  always @(posedge dac_clk) begin
    dac_edges_after_fall <= dac_edges_after_fall + 1;
    dac_edges_after_rise <= dac_edges_after_rise + 1;
  end

  function automatic bit dac_quiet();
    return dac_edges_after_fall >= DAC_ASSERT_EDGES
           && (dac_rst_n !== 1'b1 || dac_edges_after_rise <= DAC_QUIET_EDGES);
  endfunction

  always @(negedge dac_clk) begin
    if (checking) begin
      checks++;
      if ($isunknown(dac_data)) begin
        report($sformatf("dac_data is %h", dac_data));
      end else if (dac_quiet() && dac_data !== 56'd0) begin
        report($sformatf("dac_data is %h, %0d edges after dac_rst_n fell and %0d after it rose",
                         dac_data, dac_edges_after_fall, dac_edges_after_rise));
      end
      if (scan_out !== 16'd0) report($sformatf("scan_out is %b with scan_en low", scan_out));
    end
  end

  // AXI master, driven on the falling edge
  task automatic axi_write(input logic [13:0] address, input logic [31:0] data);
    int cycles = 0;
    @(negedge ctl_clk);
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hf;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    do begin
      @(posedge ctl_clk);
      cycles++;
    end while (!(axi_awready === 1'b1 && axi_wready === 1'b1) && cycles < AXI_TIMEOUT);
    @(negedge ctl_clk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    while (axi_bvalid !== 1'b1 && cycles < AXI_TIMEOUT) begin
      @(posedge ctl_clk);
      cycles++;
    end
    if (cycles >= AXI_TIMEOUT) begin
      report($sformatf("write to %h not answered", address));
    end else if (axi_bresp !== 2'b00) begin
      report($sformatf("write to %h answered %b", address, axi_bresp));
    end
    @(negedge ctl_clk);
  endtask

  task automatic axi_read(input logic [13:0] address, output logic [31:0] data);
    int cycles = 0;
    @(negedge ctl_clk);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    do begin
      @(posedge ctl_clk);
      cycles++;
    end while (axi_arready !== 1'b1 && cycles < AXI_TIMEOUT);
    @(negedge ctl_clk);
    axi_arvalid = 1'b0;
    while (axi_rvalid !== 1'b1 && cycles < AXI_TIMEOUT) begin
      @(posedge ctl_clk);
      cycles++;
    end
    data = axi_rdata;
    if (cycles >= AXI_TIMEOUT) begin
      report($sformatf("read of %h not answered", address));
    end else if (axi_rresp !== 2'b00) begin
      report($sformatf("read of %h answered %b", address, axi_rresp));
    end
    @(negedge ctl_clk);
  endtask

  // stimulus
  logic [31:0] value;

  initial begin
    // idle pins and asserted resets, driven after time zero so that every
    // asynchronous clear in the design sees an edge
    #0.01;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    occ_trigger = 1'b0;
    dac_rst_n = 1'b0;
    fb_rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    in_data = '0;
    in_valid = 1'b0;
    temp_code = 3'd0;
    frame_strobe = 1'b0;
    obs_data = '0;
    axi_awaddr = '0;
    axi_awvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b1;
    axi_araddr = '0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;

    #(CHECK_START - $realtime);
    checking = 1'b1;

    #(CTL_RELEASE - $realtime);
    ctl_rst_n = 1'b1;
    #(DAC_RELEASE - $realtime);
    dac_rst_n = 1'b1;
    #(FB_RELEASE - $realtime);
    fb_rst_n = 1'b1;

    // A full-scale word from the first edge after release, so that a short
    // blanking window shows as a nonzero dac_data.
    @(negedge dac_clk);
    in_data = {4{16'h4000}};
    in_valid = 1'b1;

    // a register write, a register read and a tap memory round trip
    repeat (20) @(negedge ctl_clk);
    axi_write(IRQ_ENABLE, 32'h0000_000f);
    axi_read(INFO, value);
    axi_write(TAP_WORD, 32'h0012_3456);
    axi_read(TAP_WORD, value);
    if (value !== 32'h0012_3456) begin
      report($sformatf("tap word read back %h", value));
    end

    // DAC reset alone; the stream must be on the pins first, or the zero
    // window shows nothing
    @(negedge dac_clk);
    if (dac_data === 56'd0) begin
      report("dac_data is still 0 before the DAC reset pulse");
    end
    #0.3;
    dac_rst_n = 1'b0;
    #(DAC_PULSE);
    dac_rst_n = 1'b1;
    repeat (40) @(negedge dac_clk);
    if (dac_data === 56'd0) begin
      report("dac_data stays 0 after the DAC reset pulse");
    end

    #(STOP - $realtime);
    if (checks == 0) begin
      report("no output was sampled");
    end
    if (errors == 0) begin
      $display("xcheck: PASS, %0d samples of the control outputs known after reset", checks);
    end else begin
      $display("xcheck: FAIL, %0d of %0d samples", errors, checks);
    end
    $finish;
  end

endmodule
