diff -ruN a/rtl/txeq_regs.sv b/rtl/txeq_regs.sv
--- a/rtl/txeq_regs.sv
+++ b/rtl/txeq_regs.sv
@@ -76,10 +76,12 @@
   localparam logic [5:0] IRQ_STATUS    = 6'h08;
   localparam logic [5:0] IRQ_ENABLE    = 6'h09;
 
+  // IDLE is also the cycle in which the readies are high. SEND_HELD holds a memory
+  // access or command that has had its handshake until the DAC side is back in step
+  // after a control reset.
   typedef enum logic [2:0] {
     IDLE,
-    WRITE_TAKEN,
-    READ_TAKEN,
+    SEND_HELD,
     DAC_WAIT,
     WRITE_RESPONSE,
     READ_RESPONSE
@@ -93,111 +95,153 @@
   logic       to_dac;
   logic       dac_done;
   logic       known;
-  logic       write_enable;
-  logic       write_withdrawn;
-  logic       read_withdrawn;
-  logic [3:0] irq_status;
-  logic [3:0] irq_enable;
-  logic [3:0] irq_clear;
+  logic       write_ready;
+  logic       read_ready;
+  logic       offered;
+  logic       decided;
+  logic       taken;
+  logic       dropped;
+  logic       sent;
+  logic       toggle;
+  logic       bvalid;
+  logic       rvalid;
   logic [31:0] read_value;
 
+  // registers, as flops and as shown
+  logic        auto_q;
+  logic        hold_q;
+  logic        armed_q;
+  logic [2:0]  set_sel_q;
+  logic [23:0] map_q;
+  logic [9:0]  first_q;
+  logic [9:0]  step_q;
+  logic [7:0]  tones_q;
+  logic [3:0]  irq_enable_q;
+  logic [3:0]  irq_status;
+  logic [3:0]  irq_enable;
+  logic [3:0]  irq_status_q;
+  logic [3:0]  events_q;
+
   assign register_space = req_addr[11:6] == 6'd0;
   assign offset = req_addr[5:0];
   assign known = register_space && offset <= IRQ_ENABLE;
   assign to_dac = !register_space || (req_we && offset == COMMAND);
-  assign dac_done = state == DAC_WAIT && ack_toggle == req_toggle;
 
-  // A master that shares ctl_rst_n drops its valids as the port falls, up to
-  // three edges before this logic sees the reset. A transfer whose valids are
-  // gone at the edge where its readies are high had no handshake, so it is
-  // dropped there with no effect and no response.
-  assign write_withdrawn = axi_awready && !(axi_awvalid && axi_wvalid);
-  assign read_withdrawn = axi_arready && !axi_arvalid;
+  assign axi_awready = write_ready;
+  assign axi_wready  = write_ready;
+  assign axi_arready = read_ready;
+  assign offered = write_ready || read_ready;
+
+  // The single decision. A master that shares ctl_rst_n drops its valids as the
+  // port falls, at any moment and up to three edges before this logic sees the
+  // reset, so the valids may fall as an edge samples them. The flop taken alone
+  // samples them at the edge where the readies are high (the handshake edge);
+  // every other flop loads there what the transfer would leave if it was taken.
+  // In the cycle after that edge (decided), taken selects between that and the
+  // state from before the edge, so a transfer has its whole effect from the
+  // handshake edge, or none (dropped), and the logic is idle from the next edge.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      decided <= 1'b0;
+      taken   <= 1'b0;
+    end else begin
+      decided <= offered;
+      taken   <= write_ready ? axi_awvalid && axi_wvalid : read_ready && axi_arvalid;
+    end
+  end
+
+  assign dropped = decided && !taken;
+
+  // What the control side shows outside: the flops, with the transfer of the
+  // cycle after its handshake edge on them as taken says
+  assign req_toggle = toggle ^ (taken && sent);
+  assign axi_bvalid = bvalid && !dropped;
+  assign axi_rvalid = rvalid && !dropped;
+  assign dac_done = state == DAC_WAIT && !dropped && ack_toggle == req_toggle;
 
   // handshakes and the request toggle
   always_ff @(posedge clk) begin
     if (rst) begin
       state       <= IDLE;
-      axi_awready <= 1'b0;
-      axi_wready  <= 1'b0;
-      axi_arready <= 1'b0;
-      axi_bvalid  <= 1'b0;
-      axi_rvalid  <= 1'b0;
-      req_toggle  <= 1'b0;
+      write_ready <= 1'b0;
+      read_ready  <= 1'b0;
+      bvalid      <= 1'b0;
+      rvalid      <= 1'b0;
+      toggle      <= 1'b0;
+      sent        <= 1'b0;
     end else begin
-      case (state)
-        IDLE: begin
-          if (axi_awvalid && axi_wvalid) begin
-            axi_awready <= 1'b1;
-            axi_wready  <= 1'b1;
-            state       <= WRITE_TAKEN;
-          end else if (axi_arvalid) begin
-            axi_arready <= 1'b1;
-            state       <= READ_TAKEN;
+      toggle <= req_toggle;
+      sent   <= 1'b0;
+      if (dropped) begin
+        bvalid <= 1'b0;
+        rvalid <= 1'b0;
+        state  <= IDLE;
+      end else begin
+        case (state)
+          IDLE: begin
+            if (offered) begin
+              // the handshake edge: the successor of a taken transfer
+              write_ready <= 1'b0;
+              read_ready  <= 1'b0;
+              if (to_dac) begin
+                if (req_resync) begin
+                  state <= SEND_HELD;
+                end else begin
+                  sent  <= 1'b1;
+                  state <= DAC_WAIT;
+                end
+              end else if (write_ready) begin
+                bvalid <= 1'b1;
+                state  <= WRITE_RESPONSE;
+              end else begin
+                rvalid <= 1'b1;
+                state  <= READ_RESPONSE;
+              end
+            end else if (axi_awvalid && axi_wvalid) begin
+              write_ready <= 1'b1;
+            end else if (axi_arvalid) begin
+              read_ready <= 1'b1;
+            end
           end
-        end
 
-        WRITE_TAKEN: begin
-          axi_awready <= 1'b0;
-          axi_wready  <= 1'b0;
-          if (write_withdrawn) begin
-            state <= IDLE;
-          end else if (to_dac) begin
+          SEND_HELD: begin
             if (!req_resync) begin
-              req_toggle <= !req_toggle;
-              state      <= DAC_WAIT;
+              toggle <= !req_toggle;
+              state  <= DAC_WAIT;
             end
-          end else begin
-            axi_bvalid <= 1'b1;
-            state      <= WRITE_RESPONSE;
           end
-        end
 
-        READ_TAKEN: begin
-          axi_arready <= 1'b0;
-          if (read_withdrawn) begin
-            state <= IDLE;
-          end else if (to_dac) begin
-            if (!req_resync) begin
-              req_toggle <= !req_toggle;
-              state      <= DAC_WAIT;
+          DAC_WAIT: begin
+            if (dac_done) begin
+              if (req_we) begin
+                bvalid <= 1'b1;
+                state  <= WRITE_RESPONSE;
+              end else begin
+                rvalid <= 1'b1;
+                state  <= READ_RESPONSE;
+              end
             end
-          end else begin
-            axi_rvalid <= 1'b1;
-            state      <= READ_RESPONSE;
           end
-        end
 
-        DAC_WAIT: begin
-          if (dac_done) begin
-            if (req_we) begin
-              axi_bvalid <= 1'b1;
-              state      <= WRITE_RESPONSE;
-            end else begin
-              axi_rvalid <= 1'b1;
-              state      <= READ_RESPONSE;
+          WRITE_RESPONSE: begin
+            if (axi_bready) begin
+              bvalid <= 1'b0;
+              state  <= IDLE;
             end
           end
-        end
 
-        WRITE_RESPONSE: begin
-          if (axi_bready) begin
-            axi_bvalid <= 1'b0;
-            state      <= IDLE;
+          READ_RESPONSE: begin
+            if (axi_rready) begin
+              rvalid <= 1'b0;
+              state  <= IDLE;
+            end
           end
-        end
 
-        READ_RESPONSE: begin
-          if (axi_rready) begin
-            axi_rvalid <= 1'b0;
-            state      <= IDLE;
+          default: begin
+            state <= IDLE;
           end
-        end
-
-        default: begin
-          state <= IDLE;
-        end
-      endcase
+        endcase
+      end
     end
   end
 
@@ -215,10 +259,11 @@
     end
   end
 
-  // The request fields stay still from the handshake to the acknowledge, so the DAC
-  // domain reads them without a copy of its own.
+  // The request fields stay still from the edge that raises the readies to the
+  // acknowledge, so the DAC domain reads them without a copy of its own. A load
+  // here that the valids split as they fall is of a transfer that taken drops.
   always_ff @(posedge clk) begin
-    if (state == IDLE) begin
+    if (state == IDLE && !offered) begin
       if (axi_awvalid && axi_wvalid) begin
         req_we    <= 1'b1;
         req_addr  <= axi_awaddr[13:2];
@@ -231,11 +276,11 @@
     end
   end
 
-  // responses
+  // responses, loaded at the handshake edge and shown only if it was taken
   always_ff @(posedge clk) begin
     if (rst) begin
       axi_bresp <= OKAY;
-    end else if (state == WRITE_TAKEN) begin
+    end else if (state == IDLE && write_ready) begin
       axi_bresp <= known ? OKAY : SLVERR;
     end else if (dac_done) begin
       axi_bresp <= resp_err ? SLVERR : OKAY;
@@ -259,7 +304,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (state == READ_TAKEN) begin
+    if (state == IDLE && read_ready && !write_ready) begin
       axi_rdata <= known ? read_value : 32'd0;
     end else if (dac_done) begin
       axi_rdata <= resp_rdata;
@@ -269,87 +314,103 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       axi_rresp <= OKAY;
-    end else if (state == READ_TAKEN) begin
+    end else if (state == IDLE && read_ready && !write_ready) begin
       axi_rresp <= known ? OKAY : SLVERR;
     end else if (dac_done) begin
       axi_rresp <= resp_err ? SLVERR : OKAY;
     end
   end
 
-  // register writes
-  assign write_enable = state == WRITE_TAKEN && register_space && !write_withdrawn;
+  // Register writes. At the handshake edge of a register write the fields it
+  // hits are marked, one flag per register and byte lane, whatever the valids
+  // do; in the next cycle, if taken, the registers show the written bytes, and
+  // the flops take what they show at the edge after it.
+  typedef struct packed {
+    logic       ctrl;        // CTRL, any strobes (arms the selection)
+    logic       ctrl_b0;
+    logic       set_sel;     // SET_SEL, any strobes (arms the selection)
+    logic       set_sel_b0;
+    logic [2:0] map;         // SET_MAP bytes 0 to 2
+    logic [3:0] corr;        // CORR_CFG bytes 0 to 3
+    logic       irq_enable;
+    logic       irq_clear;
+  } hits_t;
+
+  hits_t hits;
+  hits_t write;
 
   always_ff @(posedge clk) begin
-    if (rst) begin
-      cfg_auto    <= 1'b0;
-      cfg_hold    <= 1'b0;
-      cfg_armed   <= 1'b0;
-      cfg_set_sel <= 3'd0;
-      cfg_map     <= 24'd0;
-      cfg_first   <= 10'd0;
-      cfg_step    <= 10'd0;
-      cfg_tones   <= 8'd0;
-      irq_enable  <= 4'd0;
-    end else if (write_enable) begin
-      case (offset)
-        CTRL: begin
-          cfg_armed <= 1'b1;
-          if (req_wstrb[0]) begin
-            cfg_auto <= req_wdata[0];
-            cfg_hold <= req_wdata[1];
-          end
-        end
-        SET_SEL: begin
-          cfg_armed <= 1'b1;
-          if (req_wstrb[0]) begin
-            cfg_set_sel <= req_wdata[2:0];
-          end
-        end
-        SET_MAP: begin
-          for (int b = 0; b < 3; b++) begin
-            if (req_wstrb[b]) begin
-              cfg_map[8*b +: 8] <= req_wdata[8*b +: 8];
-            end
-          end
-        end
-        CORR_CFG: begin
-          if (req_wstrb[0]) begin
-            cfg_first[7:0] <= req_wdata[7:0];
-          end
-          if (req_wstrb[1]) begin
-            cfg_first[9:8] <= req_wdata[9:8];
-            cfg_step[5:0]  <= req_wdata[15:10];
-          end
-          if (req_wstrb[2]) begin
-            cfg_step[9:6]  <= req_wdata[19:16];
-            cfg_tones[3:0] <= req_wdata[23:20];
-          end
-          if (req_wstrb[3]) begin
-            cfg_tones[7:4] <= req_wdata[27:24];
-          end
-        end
-        IRQ_ENABLE: begin
-          if (req_wstrb[0]) begin
-            irq_enable <= req_wdata[3:0];
-          end
-        end
-        default: begin
-        end
-      endcase
+    hits <= '0;
+    if (state == IDLE && write_ready && register_space) begin
+      hits.ctrl       <= offset == CTRL;
+      hits.ctrl_b0    <= offset == CTRL && req_wstrb[0];
+      hits.set_sel    <= offset == SET_SEL;
+      hits.set_sel_b0 <= offset == SET_SEL && req_wstrb[0];
+      hits.map        <= offset == SET_MAP ? req_wstrb[2:0] : 3'd0;
+      hits.corr       <= offset == CORR_CFG ? req_wstrb : 4'd0;
+      hits.irq_enable <= offset == IRQ_ENABLE && req_wstrb[0];
+      hits.irq_clear  <= offset == IRQ_STATUS && req_wstrb[0];
     end
   end
 
-  // An event sets its bit even in the cycle that a write clears it.
-  assign irq_clear = (write_enable && offset == IRQ_STATUS && req_wstrb[0]) ? req_wdata[3:0] : 4'd0;
+  assign write = taken ? hits : '0;
+
+  always_comb begin
+    cfg_auto    = write.ctrl_b0 ? req_wdata[0] : auto_q;
+    cfg_hold    = write.ctrl_b0 ? req_wdata[1] : hold_q;
+    cfg_armed   = armed_q || write.ctrl || write.set_sel;
+    cfg_set_sel = write.set_sel_b0 ? req_wdata[2:0] : set_sel_q;
+    cfg_map[7:0]   = write.map[0] ? req_wdata[7:0]   : map_q[7:0];
+    cfg_map[15:8]  = write.map[1] ? req_wdata[15:8]  : map_q[15:8];
+    cfg_map[23:16] = write.map[2] ? req_wdata[23:16] : map_q[23:16];
+    cfg_first[7:0] = write.corr[0] ? req_wdata[7:0]   : first_q[7:0];
+    cfg_first[9:8] = write.corr[1] ? req_wdata[9:8]   : first_q[9:8];
+    cfg_step[5:0]  = write.corr[1] ? req_wdata[15:10] : step_q[5:0];
+    cfg_step[9:6]  = write.corr[2] ? req_wdata[19:16] : step_q[9:6];
+    cfg_tones[3:0] = write.corr[2] ? req_wdata[23:20] : tones_q[3:0];
+    cfg_tones[7:4] = write.corr[3] ? req_wdata[27:24] : tones_q[7:4];
+    irq_enable     = write.irq_enable ? req_wdata[3:0] : irq_enable_q;
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      auto_q       <= 1'b0;
+      hold_q       <= 1'b0;
+      armed_q      <= 1'b0;
+      set_sel_q    <= 3'd0;
+      map_q        <= 24'd0;
+      first_q      <= 10'd0;
+      step_q       <= 10'd0;
+      tones_q      <= 8'd0;
+      irq_enable_q <= 4'd0;
+    end else begin
+      auto_q       <= cfg_auto;
+      hold_q       <= cfg_hold;
+      armed_q      <= cfg_armed;
+      set_sel_q    <= cfg_set_sel;
+      map_q        <= cfg_map;
+      first_q      <= cfg_first;
+      step_q       <= cfg_step;
+      tones_q      <= cfg_tones;
+      irq_enable_q <= irq_enable;
+    end
+  end
 
+  // An event sets its bit even in the cycle that a write clears it: the events
+  // sampled at an edge are kept apart from the status before it, which is all
+  // that a write taken at that edge clears.
   always_ff @(posedge clk) begin
     if (rst) begin
-      irq_status <= 4'd0;
+      irq_status_q <= 4'd0;
+      events_q     <= 4'd0;
     end else begin
-      irq_status <= (irq_status & ~irq_clear) | events;
+      irq_status_q <= irq_status;
+      events_q     <= events;
     end
   end
 
+  assign irq_status = (irq_status_q & ~(write.irq_clear ? req_wdata[3:0] : 4'd0)) | events_q;
+
   assign irq = |(irq_status & irq_enable);
 
 endmodule
