--- a/rtl/txeq.sv
+++ b/rtl/txeq.sv
@@ -271,6 +271,7 @@
   logic [NTAPS*12-1:0] shadow_taps;
   logic                swap;
   logic [55:0]         cap_data;
+  logic [55:0]         fir_dac_data;
 
   txeq_taps #(
     .NTAPS(NTAPS)
@@ -306,9 +307,16 @@
     .shadow_taps (shadow_taps),
     .swap        (swap),
     .cap_data    (cap_data),
-    .dac_data    (dac_data)
+    .dac_data    (fir_dac_data)
   );
 
+  // The DAC PHY takes offset binary, so each sample's sign bit is inverted
+  // after the output register, which keeps its zero reset (mid-scale at the pins).
+  for (genvar lane = 0; lane < 4; lane++) begin : g_offset_binary
+    assign dac_data[14*lane+13] = ~fir_dac_data[14*lane+13];
+    assign dac_data[14*lane +: 13] = fir_dac_data[14*lane +: 13];
+  end
+
   // capture and correlator
   logic       corr_dac_rd;
   logic [8:0] corr_dac_addr;
--- a/model/txeq_model.py
+++ b/model/txeq_model.py
@@ -82,6 +82,20 @@
     return unpack(word, OUT_BITS, LANES)
 
 
+# Release 1.1 drives the pins in offset binary: each lane's sign bit is
+# inverted, so zero reads as mid-scale (0x2000)
+MID_SCALE = 1 << (OUT_BITS - 1)
+MID_SCALE_WORD = pack([MID_SCALE] * LANES, OUT_BITS)
+
+
+def port_word(samples):
+    return output_word(samples) ^ MID_SCALE_WORD
+
+
+def split_port_word(word):
+    return split_output_word(word ^ MID_SCALE_WORD)
+
+
 # tap memory
 
 def check_ntaps(ntaps):
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -78,6 +78,17 @@
     assert model.input_word([1, -1, 0x7FFF, -32768], 0) == 0x0_8000_7FFF_FFFF_0001
 
 
+def test_offset_binary_port():
+    assert model.MID_SCALE_WORD == 0x80020008002000
+    assert model.port_word([0, 0, 0, 0]) == 0x80020008002000
+    assert model.port_word([8191] * 4) == (1 << 56) - 1
+    assert model.port_word([-8192] * 4) == 0
+    assert model.port_word([1, -1, 0, -8192]) == 0x20007FFE001
+    assert model.split_port_word(0x20007FFE001) == [1, -1, 0, -8192]
+    for value in (-8192, -1, 0, 1, 8191):
+        assert (model.port_word([value] * 4) & 0x3FFF) == value + 8192
+
+
 def test_swap_uses_new_taps_for_every_term():
     before = model.identity_taps(8)
     after = [0, 0, 0, 0, 0x400, 0, 0, 0]
@@ -235,7 +246,19 @@
 
 # committed vectors
 
-CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
+# A patched copy of this file runs from inside the build folder, so the
+# vectors are looked for in the nearest folder above that holds them
+def cases_folder():
+    folder = os.path.dirname(os.path.abspath(__file__))
+    while not os.path.isdir(os.path.join(folder, "tests", "cases")):
+        parent = os.path.dirname(folder)
+        if parent == folder:
+            raise FileNotFoundError(f"no tests/cases above {__file__}")
+        folder = parent
+    return os.path.join(folder, "tests", "cases")
+
+
+CASES = cases_folder()
 
 
 def read_hex(name):
--- a/tb/txeq_tb.sv
+++ b/tb/txeq_tb.sv
@@ -118,6 +118,14 @@
     .occ_trigger(occ_trigger)
   );
 
+  // The pins carry offset binary, and every check but the port word check
+  // works in two's complement. Inverting each lane's sign bit is an XOR with
+  // the mid-scale word.
+  localparam logic [55:0] MID_SCALE = {4{14'h2000}};
+  logic [55:0] dac_samples;
+
+  assign dac_samples = dac_data ^ MID_SCALE;
+
   // run control
   string test_name;
   real dac_period;
@@ -281,6 +289,7 @@
   bit strobe_hist [HSIZE];
   bit strict_hist [HSIZE];
   logic [55:0] out_hist [HSIZE];
+  logic [55:0] port_hist [HSIZE];
   bit vec_hist [HSIZE];
   logic [55:0] vec_expect [HSIZE];
   bit window_ok [HSIZE];
@@ -516,7 +525,8 @@
       x_hist[dac_edge] = (word_in_reset(dac_edge) || !in_valid) ? 64'h0 : in_data;
       strobe_hist[dac_edge] = frame_strobe && !word_in_reset(dac_edge);
       #0.05;
-      out_hist[dac_edge] = dac_data;
+      out_hist[dac_edge] = dac_samples;
+      port_hist[dac_edge] = dac_data;
       window_ok[dac_edge] = 0;
       check_word(dac_edge);
       if (scan_en === 0 && scan_out !== '0) begin
@@ -2093,6 +2103,33 @@
     end
   endtask
 
+  // Offset-binary words as driven on the pins. A failing group is printed
+  // whatever the message limit, because on a design that still drives two's
+  // complement every converted check fails as well and uses up the limit.
+  int port_checked;
+
+  function automatic void check_port(input int unsigned first, input int unsigned last, input logic [55:0] expected,
+                                     input string what);
+    int wrong;
+    int unsigned first_wrong;
+    wrong = 0;
+    first_wrong = 0;
+    for (int unsigned n = first; n <= last; n++) begin
+      port_checked++;
+      if (port_hist[n] !== expected) begin
+        if (wrong == 0) begin
+          first_wrong = n;
+        end
+        wrong++;
+      end
+    end
+    if (wrong > 0) begin
+      errors += wrong;
+      $display("ERROR %0t ns dac cycle %0d: offset-binary dac_data %h after edge %0d (%s), expected %h, %0d of %0d words",
+               $time, dac_edge, port_hist[first_wrong], first_wrong, what, expected, wrong, last - first + 1);
+    end
+  endfunction
+
   task automatic run_capture();
     logic [31:0] cfg_pos;
     logic [31:0] cfg_neg;
@@ -2105,6 +2142,8 @@
     logic [127:0] none [$];
     logic [63:0] entry;
     logic [1:0] resp;
+    qword_t invalid;
+    int unsigned last_invalid_out;
 
     string names [4];
     logic [31:0] cfgs [4];
@@ -2128,12 +2167,24 @@
     read_expect(A_TWIDDLE + 14'(4 * 128), twiddle_image[128], 32'hFFFFFFFF, OKAY);
     write_reg(A_IRQ_ENABLE, 32'hF);
 
+    // mid-scale through the power-up reset and its flush
+    port_checked = 0;
+    check_port(POWER_UP_SEEN, dac_rise_edge + 9, MID_SCALE, "power-up reset");
+
     // positive full scale, both captures
     source = SRC_CONST;
     const_word = lanes16(16'h7FFF);
     obs_const_word = {4{12'h7FF}};
     obs_const = 1;
     dac_cycles(40);
+    check_port(dac_edge - 7, dac_edge, {4{14'h3FFF}}, "+8191 in every lane");
+
+    // DAC reset under full scale, mid-scale until the flush ends
+    dac_reset_pulse(8);
+    wait (dac_edge >= dac_rise_edge + 12);
+    #0.1;
+    check_port(dac_fall_edge + 3, dac_rise_edge + 9, MID_SCALE, "DAC reset in mid-stream");
+    check_port(dac_rise_edge + 12, dac_rise_edge + 12, {4{14'h3FFF}}, "+8191 after the DAC reset");
     capture_and_check(0, 1, 1);
     if (cap_dac[0] != 8191) begin
       fail($sformatf("DAC capture of a 0x7FFF input holds %0d, expected 8191", cap_dac[0]));
@@ -2153,6 +2204,24 @@
     const_word = lanes16(16'h8000);
     obs_const_word = {4{12'h800}};
     dac_cycles(40);
+    check_port(dac_edge - 7, dac_edge, 56'h0, "-8192 in every lane");
+
+    // Four invalid words carrying +full scale. The reset taps span one
+    // sample, so each of them reads mid-scale at once, and the stream
+    // returns to zero code right after them.
+    invalid = '0;
+    invalid.data = lanes16(16'h7FFF);
+    repeat (4) begin
+      drive_q.push_back(invalid);
+    end
+    wait (drive_q.size() == 0);
+    last_invalid_out = dac_edge + SPEC_LATENCY;
+    wait (dac_edge >= last_invalid_out + 2);
+    #0.1;
+    check_port(last_invalid_out - 4, last_invalid_out - 4, 56'h0, "-8192 before the invalid words");
+    check_port(last_invalid_out - 3, last_invalid_out, MID_SCALE, "words with in_valid low");
+    check_port(last_invalid_out + 1, last_invalid_out + 1, 56'h0, "-8192 after the invalid words");
+    $display("capture: %0d offset-binary port words checked", port_checked);
     capture_and_check(0, 1, 1);
     if (cap_dac[0] != -8192 || cap_obs[0] != -2048) begin
       fail($sformatf("negative full-scale captures hold %0d and %0d", cap_dac[0], cap_obs[0]));
@@ -2748,8 +2817,8 @@
       want = pulse_output(pulse_count);
     end
     #10.0;
-    if (mode_want_known && dac_data !== mode_want) begin
-      fail($sformatf("capture: dac_data %h before trigger %0d, expected it to stay %h", dac_data,
+    if (mode_want_known && dac_samples !== mode_want) begin
+      fail($sformatf("capture: dac_data %h before trigger %0d, expected it to stay %h", dac_samples,
                      trigger_time.size(), mode_want));
     end
     occ_trigger = 1;
@@ -2757,13 +2826,13 @@
     #10.0;
     occ_trigger = 0;
     #11.0;
-    if (dac_data !== want) begin
-      fail($sformatf("capture: dac_data %h 21 ns after trigger %0d (pulse %0d), expected %h", dac_data,
+    if (dac_samples !== want) begin
+      fail($sformatf("capture: dac_data %h 21 ns after trigger %0d (pulse %0d), expected %h", dac_samples,
                      trigger_time.size(), pulse_count, want));
     end
     #8.9;
-    if (dac_data !== want) begin
-      fail($sformatf("capture: dac_data %h 30 ns after trigger %0d moved, expected %h", dac_data,
+    if (dac_samples !== want) begin
+      fail($sformatf("capture: dac_data %h 30 ns after trigger %0d moved, expected %h", dac_samples,
                      trigger_time.size(), want));
     end
     frame_strobe = 0;
--- a/tests/xcheck/xcheck_tb.sv
+++ b/tests/xcheck/xcheck_tb.sv
@@ -14,12 +14,14 @@
   localparam realtime FB_RELEASE = 107.1;
   localparam realtime STOP = 600.0;
 
-  // dac_data must be 0 from the third dac_clk edge after dac_rst_n falls,
-  // where the logic sees the reset, until the ninth edge after it rises: the
-  // release reaches the logic at the fourth or fifth edge and the output
-  // stays 0 for 6 cycles more.
+  // dac_data must be mid-scale from the third dac_clk edge after dac_rst_n
+  // falls, where the logic sees the reset, until the ninth edge after it
+  // rises: the release reaches the logic at the fourth or fifth edge and the
+  // output stays at zero code for 6 cycles more. The pins carry offset
+  // binary, so zero code is 0x2000 in every lane.
   localparam int DAC_ASSERT_EDGES = 3;
   localparam int DAC_QUIET_EDGES = 9;
+  localparam logic [55:0] MID_SCALE = {4{14'h2000}};
 
   // DAC reset alone in mid-stream, with the port low for two edges
   localparam realtime DAC_PULSE = 2.2;
@@ -142,7 +144,7 @@
       checks++;
       if ($isunknown(dac_data)) begin
         report($sformatf("dac_data is %h", dac_data));
-      end else if (dac_quiet() && dac_data !== 56'd0) begin
+      end else if (dac_quiet() && dac_data !== MID_SCALE) begin
         report($sformatf("dac_data is %h, %0d edges after dac_rst_n fell and %0d after it rose",
                          dac_data, dac_edges_after_fall, dac_edges_after_rise));
       end
@@ -242,7 +244,7 @@
     fb_rst_n = 1'b1;
 
     // A full-scale word from the first edge after release, so that a short
-    // blanking window shows as a nonzero dac_data.
+    // blanking window shows as dac_data away from mid-scale.
     @(negedge dac_clk);
     in_data = {4{16'h4000}};
     in_valid = 1'b1;
@@ -257,19 +259,19 @@
       report($sformatf("tap word read back %h", value));
     end
 
-    // DAC reset alone; the stream must be on the pins first, or the zero
-    // window shows nothing
+    // DAC reset alone; the stream must be on the pins first, or the
+    // mid-scale window shows nothing
     @(negedge dac_clk);
-    if (dac_data === 56'd0) begin
-      report("dac_data is still 0 before the DAC reset pulse");
+    if (dac_data === MID_SCALE) begin
+      report("dac_data is still mid-scale before the DAC reset pulse");
     end
     #0.3;
     dac_rst_n = 1'b0;
     #(DAC_PULSE);
     dac_rst_n = 1'b1;
     repeat (40) @(negedge dac_clk);
-    if (dac_data === 56'd0) begin
-      report("dac_data stays 0 after the DAC reset pulse");
+    if (dac_data === MID_SCALE) begin
+      report("dac_data stays mid-scale after the DAC reset pulse");
     end
 
     #(STOP - $realtime);
