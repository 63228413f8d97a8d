// Tap loader. We keep the number of the set held in the shadow and active taps with
// valid and stale bits, and start a load whenever the armed selection differs from it,
// so loading follows levels rather than edges. A load reads NTAPS consecutive words of
// the tap memory into the shadow taps, and a frame strobe after a completed load asks
// the filter to copy them to the active taps. AXI accesses use the memory between loads.
module txeq_taps #(
  parameter int NTAPS = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [2:0]           temp_code,
  input  logic                 frame_strobe,
  input  logic                 cfg_auto,
  input  logic                 cfg_hold,
  input  logic                 cfg_armed,
  input  logic [2:0]           cfg_set_sel,
  input  logic [23:0]          cfg_map,
  input  logic                 reload,
  input  logic                 tap_req,
  input  logic                 tap_we,
  input  logic [5:0]           tap_addr,
  input  logic [20:0]          tap_wdata,
  output logic                 tap_ack,
  output logic [20:0]          tap_rdata,
  output logic [NTAPS*12-1:0]  shadow_taps,
  output logic                 swap,
  output logic [7:0]           status
);

  // Above 8 taps a set takes 16 words and only four sets fit.
  localparam bit WIDE = NTAPS > 8;
  localparam int INDEX_BITS = WIDE ? 4 : 3;
  localparam logic [INDEX_BITS-1:0] LAST = INDEX_BITS'(NTAPS - 1);

  // pin registers
  logic [2:0] code;

  always_ff @(posedge clk) begin
    code <= temp_code;
  end

  // selection
  logic [2:0] mapped;
  logic [2:0] selected;

  always_comb begin
    mapped = cfg_map[3*code +: 3];
    selected = cfg_auto ? mapped : cfg_set_sel;
    if (WIDE) begin
      selected[2] = 1'b0;
    end
  end

  // held set and load control
  logic                  held_valid;
  logic                  stale;
  logic [2:0]            held;
  logic                  loading;
  logic                  ready;
  logic                  swap_next;
  logic                  load_start;
  logic                  load_end;
  logic                  axi_waiting;
  logic                  memory_free;
  logic                  axi_issue;
  logic                  axi_write_hit;

  // memory port, registered
  logic                  mem_ce;
  logic                  mem_we;
  logic [5:0]            mem_addr;
  logic [20:0]           mem_wdata;
  logic [20:0]           mem_rdata;
  logic                  mem_axi;
  logic [INDEX_BITS-1:0] read_index;

  // read return
  logic                  shadow_fill;
  logic [INDEX_BITS-1:0] fill_index;
  logic                  axi_read_return;

  // AXI request held while a load runs
  logic                  pending;
  logic                  pending_we;
  logic [5:0]            pending_addr;
  logic [20:0]           pending_wdata;

  // A pending AXI access goes ahead of a new load, so it is served before the next one.
  assign load_start = cfg_armed && !cfg_hold && !loading && !pending && !tap_req
                      && (selected != held || !held_valid || stale);
  assign load_end = shadow_fill && fill_index == LAST;
  assign axi_waiting = tap_req || pending;
  assign memory_free = !loading || load_end;
  assign axi_issue = axi_waiting && memory_free;
  assign swap_next = frame_strobe && ready && !cfg_hold;

  // a write into the held set's words
  logic in_held_set;

  if (WIDE) begin : g_wide
    assign in_held_set = mem_addr[5:4] == held[1:0] && mem_addr[3:0] < 4'(NTAPS);
  end else if (NTAPS == 8) begin : g_full
    assign in_held_set = mem_addr[5:3] == held;
  end else begin : g_short
    assign in_held_set = mem_addr[5:3] == held && mem_addr[2:0] < 3'(NTAPS);
  end

  assign axi_write_hit = mem_ce && mem_we && mem_axi && in_held_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      held       <= 3'd0;
      held_valid <= 1'b0;
      stale      <= 1'b0;
      loading    <= 1'b0;
      ready      <= 1'b0;
      swap       <= 1'b0;
    end else begin
      swap <= swap_next;

      if (load_start) begin
        held       <= selected;
        held_valid <= 1'b0;
        loading    <= 1'b1;
      end else if (load_end) begin
        held_valid <= 1'b1;
        loading    <= 1'b0;
      end

      if (axi_write_hit || reload) begin
        stale <= 1'b1;
      end else if (load_end) begin
        stale <= 1'b0;
      end

      if (load_start || swap_next) begin
        ready <= 1'b0;
      end else if (load_end) begin
        ready <= 1'b1;
      end
    end
  end

  // pending AXI access
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else if (tap_req) begin
      pending <= !memory_free;
    end else if (axi_issue) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tap_req) begin
      pending_we    <= tap_we;
      pending_addr  <= tap_addr;
      pending_wdata <= tap_wdata;
    end
  end

  // memory inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      mem_ce     <= 1'b0;
      mem_we     <= 1'b0;
      mem_axi    <= 1'b0;
      read_index <= '0;
    end else if (load_start) begin
      mem_ce     <= 1'b1;
      mem_we     <= 1'b0;
      mem_axi    <= 1'b0;
      read_index <= '0;
    end else if (loading && !mem_axi && mem_ce && read_index != LAST) begin
      read_index <= read_index + 1'b1;
    end else if (axi_issue) begin
      mem_ce     <= 1'b1;
      mem_we     <= tap_req ? tap_we : pending_we;
      mem_axi    <= 1'b1;
    end else begin
      mem_ce     <= 1'b0;
      mem_we     <= 1'b0;
      mem_axi    <= 1'b0;
    end
  end

  // The address is reset although the macro's enable already is: in gates, its
  // unknown power-up value leaked through the load increment into the AXI hit test.
  always_ff @(posedge clk) begin
    if (rst) begin
      mem_addr <= '0;
    end else if (load_start) begin
      mem_addr <= WIDE ? {selected[1:0], 4'd0} : {selected, 3'd0};
    end else if (loading && mem_ce && !mem_axi) begin
      mem_addr <= mem_addr + 1'b1;
    end else if (axi_issue) begin
      mem_addr <= tap_req ? tap_addr : pending_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_issue && !(load_start || (loading && mem_ce && !mem_axi))) begin
      mem_wdata <= tap_req ? tap_wdata : pending_wdata;
    end
  end

  // The macro's enable is cut by the reset so that a write presented in the cycle the
  // reset arrives has no effect, matching the SLVERR that the access then gets.
  mem_tap u_mem (
    .clk   (clk),
    .ce    (mem_ce && !rst),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata),
    .rdata (mem_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_fill     <= 1'b0;
      axi_read_return <= 1'b0;
    end else begin
      shadow_fill     <= mem_ce && !mem_axi;
      axi_read_return <= mem_ce && mem_axi && !mem_we;
    end
  end

  always_ff @(posedge clk) begin
    fill_index <= read_index;
  end

  // shadow taps
  logic [11:0] shadow [NTAPS];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < NTAPS; k++) begin
        shadow[k] <= (k == 0) ? 12'h400 : 12'h000;
      end
    end else if (shadow_fill) begin
      shadow[fill_index] <= mem_rdata[11:0];
    end
  end

  always_comb begin
    for (int k = 0; k < NTAPS; k++) begin
      shadow_taps[12*k +: 12] = shadow[k];
    end
  end

  // Write acknowledges come in the cycle the macro sees the write, so the write and its
  // response take effect at the same edge and a reset cannot split them.
  assign tap_ack = (mem_ce && mem_axi && mem_we) || axi_read_return;
  assign tap_rdata = axi_read_return ? mem_rdata : 21'd0;

  assign status = {stale, cfg_armed, ready, loading, held_valid, held};

endmodule
