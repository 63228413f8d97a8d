// DAC side of the AXI crossing. A request is taken when the control side's toggle
// differs from our seen register, decoded against the memory map and passed to the tap
// loader, the capture or the correlator, or carried out here as a command; the
// acknowledge toggle and response change at the same edge. Seen and acknowledge follow
// the request toggle during a DAC reset, and from a control reset until the control
// side has seen our ack_resync, so an access outstanding at a DAC reset answers SLVERR
// with no effect and no access is taken twice, invented or lost.
module txeq_mem_access (
  input  logic        clk,
  input  logic        rst,

  // from the control side
  input  logic        req_toggle,
  input  logic        req_resync,
  input  logic        req_we,
  input  logic [11:0] req_addr,
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_wstrb,
  output logic        ack_toggle,
  output logic        ack_resync,
  output logic        resp_err,
  output logic [31:0] resp_rdata,

  // local bus, shared fields
  output logic        bus_we,
  output logic [10:0] bus_addr,
  output logic [31:0] bus_wdata,

  // tap loader
  output logic        tap_req,
  input  logic        tap_ack,
  input  logic [20:0] tap_rdata,
  output logic        reload,

  // capture
  output logic        cap_start,
  output logic        cap_abort,
  input  logic        cap_busy,
  input  logic        cap_done,
  input  logic        cap_aborted,
  output logic        cap_req,
  input  logic        cap_ack,
  input  logic        cap_err,
  input  logic [31:0] cap_rdata,

  // correlator
  output logic        corr_start,
  output logic        corr_abort,
  input  logic        corr_busy,
  input  logic        corr_done,
  input  logic        corr_aborted,
  output logic        corr_req,
  input  logic        corr_ack,
  input  logic        corr_err,
  input  logic [31:0] corr_rdata,

  // events for IRQ_STATUS, each high for two cycles
  output logic [3:0]  events
);

  localparam logic [11:0] COMMAND_WORD = 12'h005;

  // map decode, word address
  logic is_command;
  logic is_tap;
  logic is_twiddle;
  logic is_response;
  logic is_capture;
  logic whole_word;
  logic refused;

  assign is_command  = req_addr == COMMAND_WORD;
  assign is_tap      = req_addr[11:6] == 6'b000001;
  assign is_twiddle  = req_addr[11:8] == 4'b0001;
  assign is_response = req_addr[11:10] == 2'b01;
  assign is_capture  = req_addr[11];
  assign whole_word  = req_wstrb == 4'hF;

  // Refused here, with no effect: unmapped words, partial memory writes, writes to the
  // read-only memories, and the correlator's tables while it runs.
  always_comb begin
    refused = 1'b0;
    if (!(is_tap || is_twiddle || is_response || is_capture)) begin
      refused = 1'b1;
    end
    if (req_we && !whole_word) begin
      refused = 1'b1;
    end
    if (req_we && (is_response || is_capture)) begin
      refused = 1'b1;
    end
    if ((is_twiddle || is_response) && corr_busy) begin
      refused = 1'b1;
    end
  end

  // commands
  logic [3:0] command;
  logic       command_single;
  logic       engine_busy;
  logic       start_refused;

  assign command        = req_wdata[3:0] & {4{req_wstrb[0]}};
  assign command_single = command == 4'b0001 || command == 4'b0010
                          || command == 4'b0100 || command == 4'b1000;
  assign engine_busy    = cap_busy || corr_busy;
  assign start_refused  = engine_busy && (command == 4'b0001 || command == 4'b0010);

  // crossing
  logic follow;
  logic seen;
  logic waiting;
  logic take;
  logic unit_ack;
  logic unit_err;
  logic [31:0] unit_rdata;
  logic access_error;

  assign follow = rst || req_resync;
  assign take = !follow && !waiting && req_toggle != seen;
  assign unit_ack = tap_ack || cap_ack || corr_ack;

  always_comb begin
    unit_err = 1'b0;
    unit_rdata = 32'd0;
    if (tap_ack) begin
      unit_rdata = {11'd0, tap_rdata};
    end
    if (cap_ack) begin
      unit_err = cap_err;
      unit_rdata = cap_rdata;
    end
    if (corr_ack) begin
      unit_err = corr_err;
      unit_rdata = corr_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (follow) begin
      seen <= req_toggle;
      ack_toggle <= req_toggle;
    end else if (take) begin
      seen <= req_toggle;
      if (is_command || refused) begin
        ack_toggle <= req_toggle;
      end
    end else if (waiting && unit_ack) begin
      ack_toggle <= seen;
    end
  end

  // No reset, because the control side waits on it during a DAC reset as well.
  always_ff @(posedge clk) begin
    ack_resync <= req_resync;
  end

  // Only an access that the follow completes gets the error; a response already given
  // stays as it was until the control side has read it.
  always_ff @(posedge clk) begin
    if (follow) begin
      if (ack_toggle != req_toggle) begin
        resp_err <= 1'b1;
        resp_rdata <= 32'd0;
      end
    end else if (take && is_command) begin
      resp_err <= (!command_single && command != 4'd0) || start_refused;
      resp_rdata <= 32'd0;
    end else if (take && refused) begin
      resp_err <= 1'b1;
      resp_rdata <= 32'd0;
    end else if (waiting && unit_ack) begin
      resp_err <= unit_err;
      resp_rdata <= unit_err ? 32'd0 : unit_rdata;
    end
  end

  // local bus requests
  always_ff @(posedge clk) begin
    if (rst) begin
      waiting  <= 1'b0;
      tap_req  <= 1'b0;
      cap_req  <= 1'b0;
      corr_req <= 1'b0;
    end else begin
      tap_req  <= 1'b0;
      cap_req  <= 1'b0;
      corr_req <= 1'b0;
      if (take && !is_command && !refused) begin
        waiting  <= 1'b1;
        tap_req  <= is_tap;
        cap_req  <= is_capture;
        corr_req <= is_twiddle || is_response;
      end else if (unit_ack) begin
        waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      bus_we    <= req_we;
      bus_wdata <= req_wdata;
      if (is_tap) begin
        bus_addr <= {5'd0, req_addr[5:0]};
      end else if (is_capture) begin
        bus_addr <= {req_addr[10], req_addr[9:0]};
      end else if (is_response) begin
        bus_addr <= {1'b1, req_addr[9:0]};
      end else begin
        bus_addr <= {3'd0, req_addr[7:0]};
      end
    end
  end

  // command pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      cap_start    <= 1'b0;
      corr_start   <= 1'b0;
      cap_abort    <= 1'b0;
      corr_abort   <= 1'b0;
      reload       <= 1'b0;
      access_error <= 1'b0;
    end else begin
      cap_start    <= 1'b0;
      corr_start   <= 1'b0;
      cap_abort    <= 1'b0;
      corr_abort   <= 1'b0;
      reload       <= 1'b0;
      access_error <= 1'b0;
      if (take && is_command) begin
        cap_start    <= command == 4'b0001 && !engine_busy;
        corr_start   <= command == 4'b0010 && !engine_busy;
        cap_abort    <= command == 4'b0100 && cap_busy;
        corr_abort   <= command == 4'b0100 && corr_busy;
        reload       <= command == 4'b1000;
        access_error <= start_refused;
      end
    end
  end

  // Events are stretched to two DAC cycles, so exactly one control edge samples each.
  logic [3:0] event_pulse;
  logic [3:0] event_delay;

  assign event_pulse = {access_error, cap_aborted || corr_aborted, corr_done, cap_done};

  always_ff @(posedge clk) begin
    if (rst) begin
      event_delay <= 4'd0;
      events      <= 4'd0;
    end else begin
      event_delay <= event_pulse;
      events      <= event_pulse | event_delay;
    end
  end

endmodule
