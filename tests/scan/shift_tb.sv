// Scan shift through every chain of the stitched txeq netlist
`timescale 1ns / 1ps

module shift_tb;

  localparam int CHAIN_COUNT = 16;

  // The domain clocks settle within 50 ns of a mode change; the bench waits
  // twice that before the first counted shift.
  localparam realtime SETTLE = 100.0;

  // ports
  logic        dac_clk = 1'b0;
  logic        fb_clk = 1'b0;
  logic        ctl_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        dac_rst_n;
  logic        fb_rst_n;
  logic        ctl_rst_n;
  logic [63:0] in_data;
  logic        in_valid;
  wire  [55:0] dac_data;
  logic [2:0]  temp_code;
  logic        frame_strobe;
  logic [47:0] obs_data;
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
  logic        scan_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;
  logic        occ_trigger;

  txeq u_dut (.*);

  // The functional clocks keep running, so the controllers and the mux must
  // keep them off the domains for the whole shift.
  always #0.5 dac_clk = ~dac_clk;
  always #1.0 ctl_clk = ~ctl_clk;
  always #5.0 scan_clk = ~scan_clk;

  initial begin
    #0.37;
    forever begin
      #0.5 fb_clk = ~fb_clk;
    end
  end

  // chain table from tests/scan/chains.py
  logic [16:0] table_words [CHAIN_COUNT];
  int          lengths [CHAIN_COUNT];
  bit          inverted [CHAIN_COUNT];
  int          longest;

  // Stream: zeros, a walking one, zeros, alternating bits, then a sequence of
  // its own per chain so that two swapped chains differ. Each segment is
  // longer than the longest chain.
  logic [15:0] stream [];
  int          segment;
  int          stream_length;
  int          one_at;

  function automatic logic [15:0] next_lfsr(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  task automatic build_stream();
    logic [15:0] lfsr [CHAIN_COUNT];
    logic [15:0] word;
    segment = longest + 8;
    one_at = segment;
    stream_length = 5 * segment + 1 + longest;
    stream = new[stream_length];
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      lfsr[chain] = 16'hace1 ^ (16'(chain) * 16'h1f35) | 16'h0001;
    end
    for (int shift = 0; shift < stream_length; shift++) begin
      word = '0;
      if (shift == one_at) begin
        word = '1;
      end else if (shift > 2 * segment && shift <= 4 * segment) begin
        word = {CHAIN_COUNT{shift[0]}};
      end else if (shift > 4 * segment && shift <= 5 * segment) begin
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
          word[chain] = lfsr[chain][0];
          lfsr[chain] = next_lfsr(lfsr[chain]);
        end
      end
      stream[shift] = word;
    end
  endtask

  int errors = 0;
  int compared [CHAIN_COUNT];

  // The walking one is found in the output by its shape, an isolated bit
  // between two of the other value, which measures each chain's length
  // without trusting the list.
  int one_seen [CHAIN_COUNT];
  logic [1:0] recent [CHAIN_COUNT];

  function automatic void report(string what);
    errors++;
    if (errors <= 30) begin
      $display("shift: FAIL at %0t ps: %s", $time, what);
    end
  endfunction

  string table_file;
  int shifts;

  initial begin
    #0.01;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    occ_trigger = 1'b0;
    dac_rst_n = 1'b1;
    fb_rst_n = 1'b1;
    ctl_rst_n = 1'b1;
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

    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("shift: FAIL, no +chains= table");
      $finish;
    end
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      table_words[chain] = 'x;
    end
    $readmemh(table_file, table_words);
    longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if ($isunknown(table_words[chain]) || table_words[chain][15:0] == 0) begin
        $display("shift: FAIL, chain %0d missing from %s", chain, table_file);
        $finish;
      end
      lengths[chain] = table_words[chain][15:0];
      inverted[chain] = table_words[chain][16];
      longest = lengths[chain] > longest ? lengths[chain] : longest;
      compared[chain] = 0;
      one_seen[chain] = -1;
      recent[chain] = 'x;
    end
    build_stream();
    $display("shift: longest chain %0d, %0d shifts", longest, stream_length);

    // Shift. scan_out is judged and scan_in driven at each falling edge of
    // scan_clk, after the number of rising edges counted in shifts.
    #(SETTLE - $realtime);
    @(negedge scan_clk);
    for (shifts = 0; shifts <= stream_length; shifts++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        int sent;
        logic [15:0] word;
        logic expected;
        sent = shifts - lengths[chain];
        if (sent >= 0) begin
          word = stream[sent];
          expected = word[chain] ^ inverted[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            report($sformatf("chain %0d after %0d shifts: scan_out %b, expected bit %0d of the stream, %b",
                             chain, shifts, scan_out[chain], sent, expected));
          end
        end
        if (shifts - 1 > one_at && shifts - 1 - one_at < segment && one_seen[chain] < 0
            && recent[chain][0] === ~inverted[chain]
            && recent[chain][1] === inverted[chain] && scan_out[chain] === inverted[chain]) begin
          one_seen[chain] = shifts - 1 - one_at;
        end
        recent[chain] = {recent[chain][0], scan_out[chain]};
      end
      if (shifts < stream_length) begin
        scan_in = stream[shifts];
      end
      @(negedge scan_clk);
    end

    // scan_out is held low once scan_en falls
    scan_en = 1'b0;
    #1.0;
    if (scan_out !== 16'd0) begin
      report($sformatf("scan_out is %b with scan_en low", scan_out));
    end

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("shift: chain %2d, %0d flops listed, walking one out after %0d shifts, %0d bits compared",
               chain, lengths[chain], one_seen[chain], compared[chain]);
      if (one_seen[chain] < 0) begin
        report($sformatf("chain %0d: walking one never seen at scan_out", chain));
      end else if (one_seen[chain] != lengths[chain]) begin
        report($sformatf("chain %0d: walking one out after %0d shifts, %0d flops listed",
                         chain, one_seen[chain], lengths[chain]));
      end
      if (compared[chain] != stream_length - lengths[chain] + 1) begin
        report($sformatf("chain %0d: %0d bits compared", chain, compared[chain]));
      end
    end
    if (errors == 0) begin
      $display("shift: PASS, %0d chains, every stream out of its scan_out as the chain list states", CHAIN_COUNT);
    end else begin
      $display("shift: FAIL, %0d mismatches", errors);
    end
    $finish;
  end

endmodule
