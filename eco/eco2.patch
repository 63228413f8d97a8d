diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-23 22:06:30.722830170 +0000
+++ b/design.json	2026-12-23 22:25:59.391435914 +0000
@@ -43,7 +43,7 @@
     "inc": [],
     "data": ["tests/cases"],
     "seconds": 40,
-    "plusargs": ["+test=workload", "+test=taps", "+test=capture", "+test=meetings", "+test=resets", "+test=testmodes", "+test=control_reset"]
+    "plusargs": ["+test=workload", "+test=taps", "+test=capture", "+test=meetings", "+test=resets", "+test=testmodes", "+test=control_reset", "+test=withdrawn"]
   },
   "spec": "doc/plan.rst",
   "model": "model/txeq_model.py",
diff -ruN a/rtl/txeq_regs.sv b/rtl/txeq_regs.sv
--- a/rtl/txeq_regs.sv	2026-12-23 22:06:30.724580383 +0000
+++ b/rtl/txeq_regs.sv	2026-12-23 22:06:30.988975774 +0000
@@ -94,6 +94,8 @@
   logic       dac_done;
   logic       known;
   logic       write_enable;
+  logic       write_withdrawn;
+  logic       read_withdrawn;
   logic [3:0] irq_status;
   logic [3:0] irq_enable;
   logic [3:0] irq_clear;
@@ -105,6 +107,13 @@
   assign to_dac = !register_space || (req_we && offset == COMMAND);
   assign dac_done = state == DAC_WAIT && ack_toggle == req_toggle;
 
+  // A master that shares ctl_rst_n drops its valids as the port falls, up to
+  // three edges before this logic sees the reset. A transfer whose valids are
+  // gone at the edge where its readies are high had no handshake, so it is
+  // dropped there with no effect and no response.
+  assign write_withdrawn = axi_awready && !(axi_awvalid && axi_wvalid);
+  assign read_withdrawn = axi_arready && !axi_arvalid;
+
   // handshakes and the request toggle
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -131,7 +140,9 @@
         WRITE_TAKEN: begin
           axi_awready <= 1'b0;
           axi_wready  <= 1'b0;
-          if (to_dac) begin
+          if (write_withdrawn) begin
+            state <= IDLE;
+          end else if (to_dac) begin
             if (!req_resync) begin
               req_toggle <= !req_toggle;
               state      <= DAC_WAIT;
@@ -144,7 +155,9 @@
 
         READ_TAKEN: begin
           axi_arready <= 1'b0;
-          if (to_dac) begin
+          if (read_withdrawn) begin
+            state <= IDLE;
+          end else if (to_dac) begin
             if (!req_resync) begin
               req_toggle <= !req_toggle;
               state      <= DAC_WAIT;
@@ -264,7 +277,7 @@
   end
 
   // register writes
-  assign write_enable = state == WRITE_TAKEN && register_space;
+  assign write_enable = state == WRITE_TAKEN && register_space && !write_withdrawn;
 
   always_ff @(posedge clk) begin
     if (rst) begin
diff -ruN a/tb/txeq_tb.sv b/tb/txeq_tb.sv
--- a/tb/txeq_tb.sv	2026-12-23 22:06:30.725644058 +0000
+++ b/tb/txeq_tb.sv	2026-12-23 22:55:20.164116355 +0000
@@ -3482,11 +3482,321 @@
     $display("FIGURE cycles %0d", dac_edge);
   endtask
 
+  // ------------------------------------------------------------------
+  // withdrawn: a master that shares ctl_rst_n drops its valids as the port
+  // falls, before or after the readies rose. Such a transfer had no
+  // handshake. One that holds its valids through the edge had one.
+
+  typedef enum {
+    WITHDRAWN_TAP_WRITE,
+    WITHDRAWN_CTRL_WRITE,
+    WITHDRAWN_SET_SEL_WRITE,
+    WITHDRAWN_START,
+    WITHDRAWN_TAP_READ,
+    WITHDRAWN_INFO_READ
+  } withdrawn_kind_t;
+
+  localparam int WITHDRAWN_KINDS = 6;
+  localparam int WITHDRAWN_WORD = 35;
+  localparam logic [13:0] A_WITHDRAWN_WORD = A_TAPS + 14'(4 * WITHDRAWN_WORD);
+  localparam logic [20:0] WITHDRAWN_OLD = 21'h0_6170E;
+  localparam logic [20:0] WITHDRAWN_NEW = 21'h0_7E7FE;
+
+  // Fall of ctl_rst_n in ctl_clk cycles from the edge at which the readies
+  // rise. Points near 0.5 straddle the dac_clk edge inside the cycle.
+  localparam int FALL_POINTS = 9;
+  real fall_points [FALL_POINTS] = '{-0.65, -0.30, -0.03, 0.03, 0.20, 0.40, 0.60, 0.80, 0.97};
+
+  function automatic string withdrawn_name(input withdrawn_kind_t kind);
+    case (kind)
+      WITHDRAWN_TAP_WRITE: return "tap write";
+      WITHDRAWN_CTRL_WRITE: return "CTRL write";
+      WITHDRAWN_SET_SEL_WRITE: return "SET_SEL write";
+      WITHDRAWN_START: return "CAPTURE_START";
+      WITHDRAWN_TAP_READ: return "tap read";
+      default: return "INFO read";
+    endcase
+  endfunction
+
+  function automatic string fall_name(input real offset);
+    if (offset < 0) begin
+      return $sformatf("ctl_rst_n fell %0.2f cycle before the ready edge", -offset);
+    end
+    return $sformatf("ctl_rst_n fell %0.2f cycle after the ready rose", offset);
+  endfunction
+
+  function automatic string case_name(input withdrawn_kind_t kind, input real offset, input bit hold);
+    string how;
+    how = "withdrawn";
+    if (hold) begin
+      how = "held through the handshake edge";
+    end
+    return $sformatf("%s %s, %s", withdrawn_name(kind), how, fall_name(offset));
+  endfunction
+
+  // Drives one transfer at the pins and lets ctl_rst_n fall at offset. The
+  // valids drop with the port, or just after the next edge when hold is
+  // set. Returns in the first cycle after the control reset.
+  task automatic withdraw(input withdrawn_kind_t kind, input real offset, input bit hold);
+    real ctl_period;
+    bit write;
+    bit ready_seen;
+    bit reported;
+    int unsigned fall_edge;
+    string name;
+    ctl_period = 2.0 * dac_period;
+    write = kind != WITHDRAWN_TAP_READ && kind != WITHDRAWN_INFO_READ;
+    name = case_name(kind, offset, hold);
+    @(posedge bus_clk);
+    #0.05;
+    case (kind)
+      WITHDRAWN_TAP_WRITE: begin
+        axi_awaddr = A_WITHDRAWN_WORD;
+        axi_wdata = {11'h0, WITHDRAWN_NEW};
+      end
+      WITHDRAWN_CTRL_WRITE: begin
+        axi_awaddr = A_CTRL;
+        axi_wdata = 32'h1;
+      end
+      WITHDRAWN_SET_SEL_WRITE: begin
+        axi_awaddr = A_SET_SEL;
+        axi_wdata = 32'd2;
+      end
+      WITHDRAWN_START: begin
+        axi_awaddr = A_COMMAND;
+        axi_wdata = CMD_CAPTURE;
+      end
+      WITHDRAWN_TAP_READ: begin
+        axi_araddr = A_WITHDRAWN_WORD;
+      end
+      default: begin
+        axi_araddr = A_INFO;
+      end
+    endcase
+    if (write) begin
+      axi_wstrb = 4'hF;
+      axi_awvalid = 1;
+      axi_wvalid = 1;
+      axi_bready = 1;
+    end
+    else begin
+      axi_arvalid = 1;
+      axi_rready = 1;
+    end
+
+    // the fall, before the first edge that can take the valids or after the
+    // readies are seen high
+    if (offset < 0) begin
+      #(ctl_period * (1.0 + offset) - 0.05);
+    end
+    else begin
+      ready_seen = 0;
+      for (int waited = 0; waited < axi_limit && !ready_seen; waited++) begin
+        @(posedge bus_clk);
+        #0.01;
+        ready_seen = write ? axi_awready === 1 : axi_arready === 1;
+      end
+      if (!ready_seen) begin
+        axi_fatal($sformatf("%s: ready never rose", name));
+      end
+      #(ctl_period * offset - 0.01);
+    end
+    ctl_rst_n = 0;
+    ctl_fall_edge = ctl_edge;
+    ctl_in_reset = 1;
+    irq_enable_image = 0;
+    fall_edge = ctl_edge;
+    if (hold) begin
+      @(posedge bus_clk);
+      #0.05;
+    end
+    axi_awvalid = 0;
+    axi_wvalid = 0;
+    axi_arvalid = 0;
+    axi_bready = 0;
+    axi_rready = 0;
+
+    // From the first edge after the fall the slave is idle: no ready and no
+    // response until the reset ends. The bench's own check takes over once
+    // the logic is in reset.
+    reported = 0;
+    fork
+      begin
+        while (!hold && ctl_in_reset) begin
+          @(ctl_sample);
+          if (ctl_in_reset && ctl_edge > fall_edge && !reported &&
+              (axi_awready !== 0 || axi_wready !== 0 || axi_arready !== 0 || axi_bvalid !== 0 ||
+               axi_rvalid !== 0)) begin
+            fail($sformatf("%s: answered without a handshake at edge %0d after the fall (%s)", name,
+                           ctl_edge - fall_edge, $sformatf("awready %b, bvalid %b, arready %b, rvalid %b",
+                           axi_awready, axi_bvalid, axi_arready, axi_rvalid)));
+            reported = 1;
+          end
+        end
+      end
+      begin
+        repeat (8) @(posedge bus_clk);
+        ctl_reset_release();
+      end
+    join
+  endtask
+
+  // Checks after the reset, from its first cycle. The withdrawn transfer
+  // must have had no effect, and a held one must have been carried out.
+  task automatic withdrawn_check(input withdrawn_kind_t kind, input real offset, input bit hold);
+    logic [31:0] data;
+    logic [31:0] status;
+    logic [31:0] expected;
+    logic [1:0] resp;
+    bit lost;
+    int unsigned done_edge;
+    string name;
+    name = case_name(kind, offset, hold);
+    case (kind)
+      WITHDRAWN_TAP_WRITE: begin
+        expected = {11'h0, hold ? WITHDRAWN_NEW : WITHDRAWN_OLD};
+        axi_read(A_WITHDRAWN_WORD, data, resp, lost);
+        if (lost || resp !== OKAY || data !== expected) begin
+          fail($sformatf("%s: word %0d reads %h (%b), expected %h", name, WITHDRAWN_WORD, data, resp, expected));
+        end
+        if (data === {11'h0, WITHDRAWN_NEW}) begin
+          write_reg(A_WITHDRAWN_WORD, {11'h0, WITHDRAWN_OLD});
+        end
+      end
+
+      // Set 1 stays held and valid with no shadow ready. The withdrawn
+      // write would have selected set 0 or 2 and started a load.
+      WITHDRAWN_CTRL_WRITE, WITHDRAWN_SET_SEL_WRITE: begin
+        expected = {24'h0, tap_status_word(1, 1, 0, 0, 0, 0)};
+        read_reg(A_TAP_STATUS, status);
+        if (status[7:0] !== expected[7:0]) begin
+          fail($sformatf("%s: TAP_STATUS %h, expected %h with no load and the selection not armed", name,
+                         status[7:0], expected[7:0]));
+        end
+        read_reg(kind == WITHDRAWN_CTRL_WRITE ? A_CTRL : A_SET_SEL, data);
+        if (data !== 32'h0) begin
+          fail($sformatf("%s: register reads %h after the reset, expected 0", name, data));
+        end
+      end
+
+      // a held start runs to its end before the next case
+      WITHDRAWN_START: begin
+        read_reg(A_ENGINE_STATUS, status);
+        if (hold && status[0] !== 1) begin
+          fail($sformatf("%s: ENGINE_STATUS %h, expected a capture running", name, status));
+        end
+        if (!hold && status[2:0] !== 3'b000) begin
+          fail($sformatf("%s: ENGINE_STATUS %h, expected no capture running", name, status));
+        end
+        if (!hold) begin
+          axi_write(A_COMMAND, CMD_CAPTURE, 4'hF, resp, lost);
+          read_reg(A_IRQ_STATUS, status);
+          if (lost || resp !== OKAY || status[3] !== 0) begin
+            fail($sformatf("%s: the next CAPTURE_START answered %b with IRQ_STATUS %h, %s", name, resp, status,
+                           "expected OKAY and no access error"));
+          end
+        end
+        wait_status(0, 3000, done_edge);
+        wait_engines_idle(2000);
+        write_reg(A_IRQ_STATUS, 32'hF);
+      end
+
+      // the slave serves the same read at once
+      default: begin
+        if (kind == WITHDRAWN_TAP_READ) begin
+          expected = {11'h0, WITHDRAWN_OLD};
+          axi_read(A_WITHDRAWN_WORD, data, resp, lost);
+        end
+        else begin
+          expected = {20'h0, 4'(SETS), 8'(NTAPS)};
+          axi_read(A_INFO, data, resp, lost);
+        end
+        if (lost || resp !== OKAY || data !== expected) begin
+          fail($sformatf("%s: the next read answered %b with %h, expected OKAY and %h", name, resp, data, expected));
+        end
+      end
+    endcase
+  endtask
+
+  // A load that a withdrawn write started is undone, so that every case
+  // begins with set 1 held and swapped in
+  task automatic withdrawn_restore();
+    logic [31:0] status;
+    int unsigned strobe_edge;
+    read_reg(A_TAP_STATUS, status);
+    if (status[7:0] !== tap_status_word(1, 1, 0, 0, 0, 0)) begin
+      write_reg(A_SET_SEL, 32'd1);
+      wait_shadow_ready(1);
+      expect_swap(taps_of_set(1));
+      strobe_once(1, strobe_edge);
+    end
+  endtask
+
+  task automatic run_withdrawn();
+    int unsigned strobe_edge;
+    int errors_before;
+    int cases;
+    string failed_points [WITHDRAWN_KINDS];
+    int failed [WITHDRAWN_KINDS];
+    withdrawn_kind_t kind;
+
+    // set 1 held and swapped in, sets 0 and 2 written, selection armed
+    source = SRC_RANDOM;
+    write_taps(0, case_identity, 0);
+    write_taps(1, case_random, 0);
+    write_taps(2, case_saturate, 0);
+    write_reg(A_WITHDRAWN_WORD, {11'h0, WITHDRAWN_OLD});
+    write_reg(A_SET_SEL, 32'd1);
+    wait_shadow_ready(1);
+    expect_swap(taps_of_set(1));
+    strobe_once(1, strobe_edge);
+
+    // every kind at every point, withdrawn with the port
+    cases = 0;
+    for (int k = 0; k < WITHDRAWN_KINDS; k++) begin
+      kind = withdrawn_kind_t'(k);
+      failed[k] = 0;
+      failed_points[k] = "";
+      for (int p = 0; p < FALL_POINTS; p++) begin
+        errors_before = errors;
+        withdraw(kind, fall_points[p], 0);
+        withdrawn_check(kind, fall_points[p], 0);
+        cases++;
+        if (errors != errors_before) begin
+          failed[k]++;
+          failed_points[k] = {failed_points[k], $sformatf(" %s%0.2f", fall_points[p] < 0 ? "-" : "+",
+                                                          fall_points[p] < 0 ? -fall_points[p] : fall_points[p])};
+        end
+        withdrawn_restore();
+      end
+    end
+
+    // a tap write and a start held through the handshake edge are carried out
+    for (int p = 0; p < FALL_POINTS; p++) begin
+      if (fall_points[p] > 0) begin
+        withdraw(WITHDRAWN_TAP_WRITE, fall_points[p], 1);
+        withdrawn_check(WITHDRAWN_TAP_WRITE, fall_points[p], 1);
+        withdraw(WITHDRAWN_START, fall_points[p], 1);
+        withdrawn_check(WITHDRAWN_START, fall_points[p], 1);
+        cases += 2;
+      end
+    end
+
+    // set 1 still held, with no load left running
+    read_expect(A_TAP_STATUS, {24'h0, tap_status_word(1, 1, 0, 0, 0, 0)}, 32'hFF, OKAY);
+    for (int k = 0; k < WITHDRAWN_KINDS; k++) begin
+      $display("withdrawn: %s at %0d points, %0d failed%s", withdrawn_name(withdrawn_kind_t'(k)), FALL_POINTS,
+               failed[k], failed_points[k]);
+    end
+    $display("withdrawn: %0d cases", cases);
+    $display("FIGURE cycles %0d", dac_edge);
+  endtask
+
   initial begin
     wait (setup_done);
     bench_start();
     if (test_name == "workload" || test_name == "taps" || test_name == "resets" || test_name == "testmodes"
-        || test_name == "control_reset") begin
+        || test_name == "control_reset" || test_name == "withdrawn") begin
       load_fir_cases();
     end
     case (test_name)
@@ -3497,6 +3807,7 @@
       "resets": run_resets();
       "testmodes": run_testmodes();
       "control_reset": run_control_reset();
+      "withdrawn": run_withdrawn();
       default: fail({"unknown test ", test_name});
     endcase
     dac_cycles(12);
