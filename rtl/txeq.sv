// Transmit DAC sinc and passband equalizer, one DAC channel
module txeq #(
  parameter int NTAPS = 10
) (
  // DAC domain
  input  logic        dac_clk,
  input  logic        dac_rst_n,
  input  logic [63:0] in_data,
  input  logic        in_valid,
  output logic [55:0] dac_data,
  input  logic [2:0]  temp_code,
  input  logic        frame_strobe,

  // feedback domain
  input  logic        fb_clk,
  input  logic        fb_rst_n,
  input  logic [47:0] obs_data,

  // control domain
  input  logic        ctl_clk,
  input  logic        ctl_rst_n,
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

  // test
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  // Chains are stitched into the netlist after placement, so the RTL leaves the
  // inputs open and the outputs low.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out,
  input  logic        occ_trigger
);

  // clocks
  logic dac_clk_int;
  logic fb_clk_int;
  logic ctl_clk_int;

  txeq_occ u_occ_dac (
    .fast_clk  (dac_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .trigger   (occ_trigger),
    .clk_out   (dac_clk_int)
  );

  txeq_occ u_occ_fb (
    .fast_clk  (fb_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .trigger   (occ_trigger),
    .clk_out   (fb_clk_int)
  );

  clock_mux u_ctl_mux (
    .clk0    (ctl_clk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (ctl_clk_int)
  );

  // resets
  logic dac_rst;
  logic dac_rst_level;
  logic fb_rst;
  logic fb_rst_level;
  logic ctl_rst;
  logic fb_rst_level_sync;
  logic dac_rst_level_sync;

  reset_sync u_rst_dac (
    .clk       (dac_clk_int),
    .rst_n     (dac_rst_n),
    .test_mode (scan_mode),
    .rst       (dac_rst),
    .rst_level (dac_rst_level)
  );

  reset_sync u_rst_fb (
    .clk       (fb_clk_int),
    .rst_n     (fb_rst_n),
    .test_mode (scan_mode),
    .rst       (fb_rst),
    .rst_level (fb_rst_level)
  );

  // The DAC domain learns of a control reset from the register block's req_resync,
  // so the level output is not needed.
  /* verilator lint_off PINCONNECTEMPTY */
  reset_sync u_rst_ctl (
    .clk       (ctl_clk_int),
    .rst_n     (ctl_rst_n),
    .test_mode (scan_mode),
    .rst       (ctl_rst),
    .rst_level ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  sync_bit u_sync_fb_rst (
    .clk (dac_clk_int),
    .d   (fb_rst_level),
    .q   (fb_rst_level_sync)
  );

  sync_bit u_sync_dac_rst (
    .clk (fb_clk_int),
    .d   (dac_rst_level),
    .q   (dac_rst_level_sync)
  );

  // registers
  logic        cfg_auto;
  logic        cfg_hold;
  logic        cfg_armed;
  logic [2:0]  cfg_set_sel;
  logic [23:0] cfg_map;
  logic [9:0]  cfg_first;
  logic [9:0]  cfg_step;
  logic [7:0]  cfg_tones;
  logic        req_toggle;
  logic        req_resync;
  logic        req_we;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        ack_toggle;
  logic        ack_resync;
  logic        resp_err;
  logic [31:0] resp_rdata;
  logic [7:0]  tap_status;
  logic [3:0]  events;
  logic        cap_busy;
  logic        fb_ack;
  logic        corr_busy;

  txeq_regs #(
    .NTAPS(NTAPS)
  ) u_regs (
    .clk           (ctl_clk_int),
    .rst           (ctl_rst),
    .axi_awaddr    (axi_awaddr),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_araddr    (axi_araddr),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .irq           (irq),
    .cfg_auto      (cfg_auto),
    .cfg_hold      (cfg_hold),
    .cfg_armed     (cfg_armed),
    .cfg_set_sel   (cfg_set_sel),
    .cfg_map       (cfg_map),
    .cfg_first     (cfg_first),
    .cfg_step      (cfg_step),
    .cfg_tones     (cfg_tones),
    .req_toggle    (req_toggle),
    .req_resync    (req_resync),
    .req_we        (req_we),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_wstrb     (req_wstrb),
    .ack_toggle    (ack_toggle),
    .ack_resync    (ack_resync),
    .resp_err      (resp_err),
    .resp_rdata    (resp_rdata),
    .tap_status    (tap_status),
    .engine_status ({corr_busy, fb_ack, cap_busy}),
    .events        (events)
  );

  // memory access
  logic        bus_we;
  logic [10:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        tap_req;
  logic        tap_ack;
  logic [20:0] tap_rdata;
  logic        reload;
  logic        cap_start;
  logic        cap_abort;
  logic        cap_done;
  logic        cap_aborted;
  logic        cap_req;
  logic        cap_ack;
  logic        cap_err;
  logic [31:0] cap_rdata;
  logic        corr_start;
  logic        corr_abort;
  logic        corr_done;
  logic        corr_aborted;
  logic        corr_req;
  logic        corr_ack;
  logic        corr_err;
  logic [31:0] corr_rdata;

  txeq_mem_access u_mem_access (
    .clk          (dac_clk_int),
    .rst          (dac_rst),
    .req_toggle   (req_toggle),
    .req_resync   (req_resync),
    .req_we       (req_we),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .req_wstrb    (req_wstrb),
    .ack_toggle   (ack_toggle),
    .ack_resync   (ack_resync),
    .resp_err     (resp_err),
    .resp_rdata   (resp_rdata),
    .bus_we       (bus_we),
    .bus_addr     (bus_addr),
    .bus_wdata    (bus_wdata),
    .tap_req      (tap_req),
    .tap_ack      (tap_ack),
    .tap_rdata    (tap_rdata),
    .reload       (reload),
    .cap_start    (cap_start),
    .cap_abort    (cap_abort),
    .cap_busy     (cap_busy),
    .cap_done     (cap_done),
    .cap_aborted  (cap_aborted),
    .cap_req      (cap_req),
    .cap_ack      (cap_ack),
    .cap_err      (cap_err),
    .cap_rdata    (cap_rdata),
    .corr_start   (corr_start),
    .corr_abort   (corr_abort),
    .corr_busy    (corr_busy),
    .corr_done    (corr_done),
    .corr_aborted (corr_aborted),
    .corr_req     (corr_req),
    .corr_ack     (corr_ack),
    .corr_err     (corr_err),
    .corr_rdata   (corr_rdata),
    .events       (events)
  );

  // taps and filter
  logic [NTAPS*12-1:0] shadow_taps;
  logic                swap;
  logic [55:0]         cap_data;

  txeq_taps #(
    .NTAPS(NTAPS)
  ) u_taps (
    .clk          (dac_clk_int),
    .rst          (dac_rst),
    .temp_code    (temp_code),
    .frame_strobe (frame_strobe),
    .cfg_auto     (cfg_auto),
    .cfg_hold     (cfg_hold),
    .cfg_armed    (cfg_armed),
    .cfg_set_sel  (cfg_set_sel),
    .cfg_map      (cfg_map),
    .reload       (reload),
    .tap_req      (tap_req),
    .tap_we       (bus_we),
    .tap_addr     (bus_addr[5:0]),
    .tap_wdata    (bus_wdata[20:0]),
    .tap_ack      (tap_ack),
    .tap_rdata    (tap_rdata),
    .shadow_taps  (shadow_taps),
    .swap         (swap),
    .status       (tap_status)
  );

  txeq_fir #(
    .NTAPS(NTAPS)
  ) u_fir (
    .clk         (dac_clk_int),
    .rst         (dac_rst),
    .in_data     (in_data),
    .in_valid    (in_valid),
    .shadow_taps (shadow_taps),
    .swap        (swap),
    .cap_data    (cap_data),
    .dac_data    (dac_data)
  );

  // capture and correlator
  logic       corr_dac_rd;
  logic [8:0] corr_dac_addr;
  logic [63:0] corr_dac_data;
  logic       corr_obs_rd;
  logic [8:0] corr_obs_addr;
  logic [63:0] corr_obs_data;

  txeq_capture u_capture (
    .dac_clk            (dac_clk_int),
    .dac_rst            (dac_rst),
    .fb_clk             (fb_clk_int),
    .fb_rst             (fb_rst),
    .fb_rst_level_sync  (fb_rst_level_sync),
    .dac_rst_level_sync (dac_rst_level_sync),
    .scan_en            (scan_en),
    .start              (cap_start),
    .abort              (cap_abort),
    .cap_data           (cap_data),
    .obs_data           (obs_data),
    .busy               (cap_busy),
    .fb_ack             (fb_ack),
    .done               (cap_done),
    .aborted            (cap_aborted),
    .cap_req            (cap_req),
    .cap_we             (bus_we),
    .cap_addr           (bus_addr),
    .cap_wdata          (bus_wdata),
    .cap_ack            (cap_ack),
    .cap_err            (cap_err),
    .cap_rdata          (cap_rdata),
    .corr_busy          (corr_busy),
    .corr_dac_rd        (corr_dac_rd),
    .corr_dac_addr      (corr_dac_addr),
    .corr_dac_data      (corr_dac_data),
    .corr_obs_rd        (corr_obs_rd),
    .corr_obs_addr      (corr_obs_addr),
    .corr_obs_data      (corr_obs_data)
  );

  txeq_corr u_corr (
    .clk           (dac_clk_int),
    .rst           (dac_rst),
    .scan_en       (scan_en),
    .start         (corr_start),
    .abort         (corr_abort),
    .cfg_first     (cfg_first),
    .cfg_step      (cfg_step),
    .cfg_tones     (cfg_tones),
    .busy          (corr_busy),
    .done          (corr_done),
    .aborted       (corr_aborted),
    .corr_dac_rd   (corr_dac_rd),
    .corr_dac_addr (corr_dac_addr),
    .corr_dac_data (corr_dac_data),
    .corr_obs_rd   (corr_obs_rd),
    .corr_obs_addr (corr_obs_addr),
    .corr_obs_data (corr_obs_data),
    .corr_req      (corr_req),
    .corr_we       (bus_we),
    .corr_addr     (bus_addr),
    .corr_wdata    (bus_wdata),
    .corr_ack      (corr_ack),
    .corr_err      (corr_err),
    .corr_rdata    (corr_rdata)
  );

  assign scan_out = 16'd0;

endmodule
