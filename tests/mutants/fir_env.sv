// FIR with the tap loader that drives its swap and shadow taps, as in txeq
module fir_env #(
  parameter int NTAPS = 10
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [63:0] in_data,
  input  logic        in_valid,
  input  logic [2:0]  temp_code,
  input  logic        frame_strobe,
  input  logic        cfg_auto,
  input  logic        cfg_hold,
  input  logic        cfg_armed,
  input  logic [2:0]  cfg_set_sel,
  input  logic [23:0] cfg_map,
  input  logic        reload,
  input  logic        tap_req,
  input  logic        tap_we,
  input  logic [5:0]  tap_addr,
  input  logic [20:0] tap_wdata,
  output logic [55:0] cap_data,
  output logic [55:0] dac_data
);

  logic [NTAPS*12-1:0] shadow_taps;
  logic                swap;
  logic                tap_ack;
  logic [20:0]         tap_rdata;
  logic [7:0]          status;

  txeq_taps #(
    .NTAPS(NTAPS)
  ) u_taps (
    .clk          (clk),
    .rst          (rst),
    .temp_code    (temp_code),
    .frame_strobe (frame_strobe),
    .cfg_auto     (cfg_auto),
    .cfg_hold     (cfg_hold),
    .cfg_armed    (cfg_armed),
    .cfg_set_sel  (cfg_set_sel),
    .cfg_map      (cfg_map),
    .reload       (reload),
    .tap_req      (tap_req),
    .tap_we       (tap_we),
    .tap_addr     (tap_addr),
    .tap_wdata    (tap_wdata),
    .tap_ack      (tap_ack),
    .tap_rdata    (tap_rdata),
    .shadow_taps  (shadow_taps),
    .swap         (swap),
    .status       (status)
  );

  txeq_fir #(
    .NTAPS(NTAPS)
  ) u_fir (
    .clk         (clk),
    .rst         (rst),
    .in_data     (in_data),
    .in_valid    (in_valid),
    .shadow_taps (shadow_taps),
    .swap        (swap),
    .cap_data    (cap_data),
    .dac_data    (dac_data)
  );

endmodule
