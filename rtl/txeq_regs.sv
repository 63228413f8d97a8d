// AXI4-Lite slave and control registers. One transfer is served at a time, a write
// ahead of a read that is pending with it. Register accesses finish here; memory
// accesses and COMMAND writes flip a request toggle towards the DAC domain and wait for
// its acknowledge toggle, which the same-root 2:1 clocks let us sample directly.
module txeq_regs #(
  parameter int NTAPS = 8
) (
  input  logic        clk,
  input  logic        rst,

  // AXI4-Lite; address bits 1:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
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
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic        irq,

  // registers read by the DAC domain
  output logic        cfg_auto,
  output logic        cfg_hold,
  output logic        cfg_armed,
  output logic [2:0]  cfg_set_sel,
  output logic [23:0] cfg_map,
  output logic [9:0]  cfg_first,
  output logic [9:0]  cfg_step,
  output logic [7:0]  cfg_tones,

  // requests to the DAC domain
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

  // DAC domain status
  input  logic [7:0]  tap_status,
  input  logic [2:0]  engine_status,
  input  logic [3:0]  events
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [7:0] TAP_COUNT = 8'(NTAPS);
  localparam logic [3:0] SET_COUNT = (NTAPS > 8) ? 4'd4 : 4'd8;

  // word offsets
  localparam logic [5:0] INFO          = 6'h00;
  localparam logic [5:0] CTRL          = 6'h01;
  localparam logic [5:0] SET_SEL       = 6'h02;
  localparam logic [5:0] SET_MAP       = 6'h03;
  localparam logic [5:0] TAP_STATUS    = 6'h04;
  localparam logic [5:0] COMMAND       = 6'h05;
  localparam logic [5:0] ENGINE_STATUS = 6'h06;
  localparam logic [5:0] CORR_CFG      = 6'h07;
  localparam logic [5:0] IRQ_STATUS    = 6'h08;
  localparam logic [5:0] IRQ_ENABLE    = 6'h09;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_TAKEN,
    READ_TAKEN,
    DAC_WAIT,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  state_t state;

  // transfer decode
  logic       register_space;
  logic [5:0] offset;
  logic       to_dac;
  logic       dac_done;
  logic       known;
  logic       write_enable;
  logic [3:0] irq_status;
  logic [3:0] irq_enable;
  logic [3:0] irq_clear;
  logic [31:0] read_value;

  assign register_space = req_addr[11:6] == 6'd0;
  assign offset = req_addr[5:0];
  assign known = register_space && offset <= IRQ_ENABLE;
  assign to_dac = !register_space || (req_we && offset == COMMAND);
  assign dac_done = state == DAC_WAIT && ack_toggle == req_toggle;

  // handshakes and the request toggle
  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= IDLE;
      axi_awready <= 1'b0;
      axi_wready  <= 1'b0;
      axi_arready <= 1'b0;
      axi_bvalid  <= 1'b0;
      axi_rvalid  <= 1'b0;
      req_toggle  <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (axi_awvalid && axi_wvalid) begin
            axi_awready <= 1'b1;
            axi_wready  <= 1'b1;
            state       <= WRITE_TAKEN;
          end else if (axi_arvalid) begin
            axi_arready <= 1'b1;
            state       <= READ_TAKEN;
          end
        end

        WRITE_TAKEN: begin
          axi_awready <= 1'b0;
          axi_wready  <= 1'b0;
          if (to_dac) begin
            if (!req_resync) begin
              req_toggle <= !req_toggle;
              state      <= DAC_WAIT;
            end
          end else begin
            axi_bvalid <= 1'b1;
            state      <= WRITE_RESPONSE;
          end
        end

        READ_TAKEN: begin
          axi_arready <= 1'b0;
          if (to_dac) begin
            if (!req_resync) begin
              req_toggle <= !req_toggle;
              state      <= DAC_WAIT;
            end
          end else begin
            axi_rvalid <= 1'b1;
            state      <= READ_RESPONSE;
          end
        end

        DAC_WAIT: begin
          if (dac_done) begin
            if (req_we) begin
              axi_bvalid <= 1'b1;
              state      <= WRITE_RESPONSE;
            end else begin
              axi_rvalid <= 1'b1;
              state      <= READ_RESPONSE;
            end
          end
        end

        WRITE_RESPONSE: begin
          if (axi_bready) begin
            axi_bvalid <= 1'b0;
            state      <= IDLE;
          end
        end

        READ_RESPONSE: begin
          if (axi_rready) begin
            axi_rvalid <= 1'b0;
            state      <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The DAC side follows the toggle while this is set. It is held past the reset until
  // the DAC side has seen it at an edge, because in capture or with dac_clk stopped a
  // control reset can begin and end with no DAC edge at all. An ack_resync still high
  // from the previous reset may clear it at once. That is safe, because no DAC edge has
  // come since that reset's follow, so seen and acknowledge are still 0 and no request
  // issued since then was taken.
  always_ff @(posedge clk) begin
    if (rst) begin
      req_resync <= 1'b1;
    end else if (ack_resync) begin
      req_resync <= 1'b0;
    end
  end

  // The request fields stay still from the handshake to the acknowledge, so the DAC
  // domain reads them without a copy of its own.
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      if (axi_awvalid && axi_wvalid) begin
        req_we    <= 1'b1;
        req_addr  <= axi_awaddr[13:2];
        req_wdata <= axi_wdata;
        req_wstrb <= axi_wstrb;
      end else if (axi_arvalid) begin
        req_we    <= 1'b0;
        req_addr  <= axi_araddr[13:2];
      end
    end
  end

  // responses
  always_ff @(posedge clk) begin
    if (rst) begin
      axi_bresp <= OKAY;
    end else if (state == WRITE_TAKEN) begin
      axi_bresp <= known ? OKAY : SLVERR;
    end else if (dac_done) begin
      axi_bresp <= resp_err ? SLVERR : OKAY;
    end
  end

  always_comb begin
    read_value = 32'd0;
    case (offset)
      INFO:          read_value = {20'd0, SET_COUNT, TAP_COUNT};
      CTRL:          read_value = {30'd0, cfg_hold, cfg_auto};
      SET_SEL:       read_value = {29'd0, cfg_set_sel};
      SET_MAP:       read_value = {8'd0, cfg_map};
      TAP_STATUS:    read_value = {24'd0, tap_status};
      ENGINE_STATUS: read_value = {29'd0, engine_status};
      CORR_CFG:      read_value = {4'd0, cfg_tones, cfg_step, cfg_first};
      IRQ_STATUS:    read_value = {28'd0, irq_status};
      IRQ_ENABLE:    read_value = {28'd0, irq_enable};
      default:       read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == READ_TAKEN) begin
      axi_rdata <= known ? read_value : 32'd0;
    end else if (dac_done) begin
      axi_rdata <= resp_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_rresp <= OKAY;
    end else if (state == READ_TAKEN) begin
      axi_rresp <= known ? OKAY : SLVERR;
    end else if (dac_done) begin
      axi_rresp <= resp_err ? SLVERR : OKAY;
    end
  end

  // register writes
  assign write_enable = state == WRITE_TAKEN && register_space;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_auto    <= 1'b0;
      cfg_hold    <= 1'b0;
      cfg_armed   <= 1'b0;
      cfg_set_sel <= 3'd0;
      cfg_map     <= 24'd0;
      cfg_first   <= 10'd0;
      cfg_step    <= 10'd0;
      cfg_tones   <= 8'd0;
      irq_enable  <= 4'd0;
    end else if (write_enable) begin
      case (offset)
        CTRL: begin
          cfg_armed <= 1'b1;
          if (req_wstrb[0]) begin
            cfg_auto <= req_wdata[0];
            cfg_hold <= req_wdata[1];
          end
        end
        SET_SEL: begin
          cfg_armed <= 1'b1;
          if (req_wstrb[0]) begin
            cfg_set_sel <= req_wdata[2:0];
          end
        end
        SET_MAP: begin
          for (int b = 0; b < 3; b++) begin
            if (req_wstrb[b]) begin
              cfg_map[8*b +: 8] <= req_wdata[8*b +: 8];
            end
          end
        end
        CORR_CFG: begin
          if (req_wstrb[0]) begin
            cfg_first[7:0] <= req_wdata[7:0];
          end
          if (req_wstrb[1]) begin
            cfg_first[9:8] <= req_wdata[9:8];
            cfg_step[5:0]  <= req_wdata[15:10];
          end
          if (req_wstrb[2]) begin
            cfg_step[9:6]  <= req_wdata[19:16];
            cfg_tones[3:0] <= req_wdata[23:20];
          end
          if (req_wstrb[3]) begin
            cfg_tones[7:4] <= req_wdata[27:24];
          end
        end
        IRQ_ENABLE: begin
          if (req_wstrb[0]) begin
            irq_enable <= req_wdata[3:0];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // An event sets its bit even in the cycle that a write clears it.
  assign irq_clear = (write_enable && offset == IRQ_STATUS && req_wstrb[0]) ? req_wdata[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= 4'd0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | events;
    end
  end

  assign irq = |(irq_status & irq_enable);

endmodule
