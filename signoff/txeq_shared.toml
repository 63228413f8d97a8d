# Macros, scan and crossings, shared by every release and grade

# ctl_clk comes from the DAC clock's root, divided by two outside the block
related_clocks = [["dac_clk", "ctl_clk"]]

# macros
[[macro]]
name = "fakeram7_64x21"
model = ["tb/models/fakeram7_64x21.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after floorplan and chains are stitched after global placement"

# crossings between dac_clk and fb_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_capture.request"]
to = ["u_capture.u_fb.u_sync_request.first"]
reason = "capture request level, held until the feedback acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.u_fb.ack", "u_capture.u_fb.done"]
to = ["u_capture.u_sync_ack.first", "u_capture.u_sync_done.first"]
reason = "feedback acknowledge and done levels of the four-phase capture handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_dac.level", "u_rst_fb.level"]
to = ["u_sync_dac_rst.first", "u_sync_fb_rst.first"]
reason = "each capture domain's reset level, seen by the other side so that it can abort and realign its handshake"

# asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["occ_trigger"]
to = ["u_occ_dac.u_sync_trigger.first", "u_occ_fb.u_sync_trigger.first"]
reason = "tester trigger, sampled by each clock controller on its own fast clock"

[[crossing]]
scheme = "other"
from = ["dac_rst_n", "fb_rst_n"]
to = ["u_rst_dac.level", "u_rst_fb.level"]
modes = ["func"]
reason = "each capture domain's reset level flop is set straight from its port, so that the other domain sees the reset even with this domain's clock stopped; it is released on its own clock and the other domain synchronizes it"

[[crossing]]
scheme = "reset"
from = ["dac_rst_n", "fb_rst_n", "ctl_rst_n"]
modes = ["func"]
reason = "reset ports, asserted asynchronously and released through each domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["dac_rst_n", "fb_rst_n", "ctl_rst_n"]
modes = ["shift", "capture"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives each domain's reset straight from its port and holds it while the domain is clocked"

# scan_clk crossings in capture
[[crossing]]
scheme = "synchroniser"
from = ["u_occ_dac.scan_on", "u_occ_fb.scan_on"]
to = ["u_occ_dac.u_sync_scan_leg.first", "u_occ_fb.u_sync_scan_leg.first"]
reason = "scan leg enable of each clock controller, seen off on the fast clock before the fast leg may open"

[[crossing]]
scheme = "other"
from = ["u_regs.*"]
modes = ["capture"]
reason = "in capture the control domain runs on scan_clk, which the tester keeps low from 5 ns before each rise of occ_trigger until 25 ns after it, while the DAC pulses come three fast periods to 20 ns after the rise; each path settles with the scan_clk end still, and the SDC holds it to one fast period without clock latency"

[[crossing]]
scheme = "other"
from = ["u_mem_access.*", "u_taps.*", "u_capture.*", "u_corr.*", "u_sync_fb_rst.*"]
to = ["u_regs.*"]
modes = ["capture"]
reason = "status read by the control domain, which runs on scan_clk in capture; the tester gives no scan_clk edge until 25 ns after each rise of occ_trigger, and the DAC pulses end by 20 ns, so each path settles before the control domain's next edge; the SDC holds it to one fast period without clock latency"

# mode pins
[[crossing]]
scheme = "static"
from = ["scan_mode", "scan_en"]
reason = "tester mode pins, static within each mode and held by case analysis; the clock controllers synchronize them before any clock leg changes"

# port bits read by nothing
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "byte address bits 1:0, ignored by the 32-bit register and memory map"

# outputs that never change
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (2'b00) or SLVERR (2'b10)"
