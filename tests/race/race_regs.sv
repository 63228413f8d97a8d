// txeq_regs as the block instantiates it, around the mapped netlist. The
// netlist was elaborated inside txeq, so NTAPS is already in its gates; the
// bench compares it with INFO.
module txeq_regs #(
  parameter int NTAPS = 10
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [13:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [13:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic        irq,
  output logic        cfg_auto,
  output logic        cfg_hold,
  output logic        cfg_armed,
  output logic [2:0]  cfg_set_sel,
  output logic [23:0] cfg_map,
  output logic [9:0]  cfg_first,
  output logic [9:0]  cfg_step,
  output logic [7:0]  cfg_tones,
  output logic        req_toggle,
  output logic        req_resync,
  output logic        req_we,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        ack_toggle,
  input  logic        ack_resync,
  input  logic        resp_err,
  input  logic [31:0] resp_rdata,
  input  logic [7:0]  tap_status,
  input  logic [2:0]  engine_status,
  input  logic [3:0]  events
);

  txeq_regs_gates u_gates (.*);

endmodule
