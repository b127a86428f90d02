module svu_csr (
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        core_rst,
  input  logic        core_rst_request,
  input  logic        cfg_rst_ready,
  input  logic        cfg_rst_valid,
  input  logic        cfg_rst,
  input  logic        test_enable,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic [3:0]  ctx_enable,
  input  logic [7:0]  status,
  input  logic        count_ops_accepted,
  input  logic        count_beats_issued,
  input  logic        count_conflict,
  input  logic        count_mac_dropped,
  input  logic        count_cvt_beat,
  input  logic        count_ops_dropped,
  input  logic        count_st_stall
);

  localparam int COUNTERS = 7;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_SCRATCH = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [6:0]  ADDR_COUNTER_PAGE = 7'h08;

  localparam logic [31:0] ID_VALUE = 32'h5356_0001;
  localparam logic [3:0]  CTRL_RESET = 4'hF;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  function automatic logic is_counter(input logic [11:0] address);
    return (address[11:5] == ADDR_COUNTER_PAGE) && (address[4:2] != 3'd7) && (address[1:0] == 2'd0);
  endfunction

  function automatic logic is_core_register(input logic [11:0] address);
    return is_counter(address) || (address == ADDR_STATUS);
  endfunction

  function automatic logic is_mapped(input logic [11:0] address);
    return is_core_register(address) || (address == ADDR_ID) || (address == ADDR_CTRL) || (address == ADDR_SCRATCH);
  endfunction

  // write channel
  logic       write_ready_q;
  logic       write_offer;
  logic       write_take;
  logic       bvalid_q;
  logic [1:0] bresp_q;

  // a ready raised at one cfg edge is taken at the next, two core edges later, and
  // core_rst_request leads the core reset by two cycles: a core register is taken exactly
  // at the cfg edges at which the core logic is out of reset
  assign write_offer = axi_awvalid && axi_wvalid && !(is_core_register(axi_awaddr) && core_rst_request);
  assign write_take = write_ready_q && axi_awvalid && axi_wvalid;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst_ready || cfg_rst_valid) begin
      write_ready_q <= 1'b0;
    end
    else begin
      write_ready_q <= !write_ready_q && !bvalid_q && write_offer;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst_valid) begin
      bvalid_q <= 1'b0;
      bresp_q <= RESP_OKAY;
    end
    else if (write_take) begin
      bvalid_q <= 1'b1;
      bresp_q <= is_mapped(axi_awaddr) ? RESP_OKAY : RESP_SLVERR;
    end
    else if (axi_bready) begin
      bvalid_q <= 1'b0;
    end
  end

  // configuration registers
  logic [3:0]  ctrl_q;
  logic [31:0] scratch_q;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      ctrl_q <= CTRL_RESET;
    end
    else if (write_take && (axi_awaddr == ADDR_CTRL) && axi_wstrb[0]) begin
      ctrl_q <= axi_wdata[3:0];
    end
  end

  always_ff @(posedge cfg_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (cfg_rst) begin
        scratch_q[i*8 +: 8] <= 8'd0;
      end
      else if (write_take && (axi_awaddr == ADDR_SCRATCH) && axi_wstrb[i]) begin
        scratch_q[i*8 +: 8] <= axi_wdata[i*8 +: 8];
      end
    end
  end

  assign ctx_enable = ctrl_q;

  // counter clear request
  // the counters run one core cycle behind the events (see count inputs), so the clear
  // that the interface places at the write edge loads 0 at the core edge after it
  logic [COUNTERS-1:0] clear_q;
  logic                clear_seen_q;
  logic [COUNTERS-1:0] clear_now;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      clear_q <= '0;
    end
    else if (write_take && is_counter(axi_awaddr)) begin
      clear_q <= COUNTERS'(1) << axi_awaddr[4:2];
    end
    else begin
      clear_q <= '0;
    end
  end

  always_ff @(posedge core_clk) begin
    clear_seen_q <= |clear_q;
  end

  assign clear_now = clear_q & {COUNTERS{!clear_seen_q}};

  // counters
  logic [COUNTERS-1:0]       count_in;
  logic [COUNTERS-1:0][31:0] count_q;
  logic [COUNTERS-1:0][31:0] count_step;
  logic [COUNTERS-1:0][31:0] count_next;
  logic                      count_clk;
  logic [1:0]                cvt_delay_q;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cvt_delay_q <= '0;
    end
    else begin
      cvt_delay_q <= {cvt_delay_q[0], count_cvt_beat};
    end
  end

  // count inputs, each high in the core cycle after the edge at which the interface counts
  // its event, so count_q holds the interface count one cycle late:
  // ops accepted and dropped: the A register, loaded at the accept edge
  // beats issued and conflicts: the RA stage, loaded at the edge that ends the issue cycle
  // mac dropped: the result port register, loaded at the edge that ends the pin cycle
  // cvt beats: EX1, two cycles ahead of the port register's pin cycle, delayed by two
  // st stalls: the registered stall, loaded at the edge that ends the stall cycle
  assign count_in = {
    count_st_stall,
    count_ops_dropped,
    cvt_delay_q[1],
    count_mac_dropped,
    count_conflict,
    count_beats_issued,
    count_ops_accepted
  };

  // the count inputs arrive late, so they only select the stepped value
  always_comb begin
    for (int k = 0; k < COUNTERS; k++) begin
      count_step[k] = count_q[k] + 32'd1;
      if (clear_now[k]) begin
        count_next[k] = 32'd0;
      end
      else if (count_in[k]) begin
        count_next[k] = count_step[k];
      end
      else begin
        count_next[k] = count_q[k];
      end
    end
  end

  svu_clock_gate u_count_gate (
    .clk         (core_clk),
    .enable      (core_rst || (|count_in) || (|clear_now)),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (core_rst) begin
      count_q <= '0;
    end
    else begin
      count_q <= count_next;
    end
  end

  // read channel
  logic        read_ready_q;
  logic        read_offer;
  logic        read_take;
  logic        rvalid_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;
  logic [31:0] read_value;
  logic [31:0] core_value;
  logic [COUNTERS:0] core_select_q;

  assign read_offer = axi_arvalid && !(is_core_register(axi_araddr) && core_rst_request);
  assign read_take = read_ready_q && axi_arvalid;

  // core register select, decoded at the edge that raises arready; the master holds the
  // address from there to the edge that takes it
  always_ff @(posedge cfg_clk) begin
    for (int k = 0; k < COUNTERS; k++) begin
      core_select_q[k] <= is_counter(axi_araddr) && (axi_araddr[4:2] == 3'(k));
    end
    core_select_q[COUNTERS] <= axi_araddr == ADDR_STATUS;
  end

  // a counter read at a cfg edge returns count_q plus the count input of the core cycle that
  // ends there, the interface count one core cycle before that edge; no clear loads at a
  // cfg edge, as a write is never taken at the cfg edge before
  always_comb begin
    core_value = {24'd0, {8{core_select_q[COUNTERS]}} & status};
    for (int k = 0; k < COUNTERS; k++) begin
      core_value = core_value | ({32{core_select_q[k] && count_in[k]}} & count_step[k]);
      core_value = core_value | ({32{core_select_q[k] && !count_in[k]}} & count_q[k]);
    end
  end

  always_comb begin
    case (axi_araddr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = {28'd0, ctrl_q};
      ADDR_SCRATCH: read_value = scratch_q;
      default: read_value = core_value;
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst_ready || cfg_rst_valid) begin
      read_ready_q <= 1'b0;
    end
    else begin
      read_ready_q <= !read_ready_q && !rvalid_q && read_offer;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst_valid) begin
      rvalid_q <= 1'b0;
      rresp_q <= RESP_OKAY;
    end
    else if (read_take) begin
      rvalid_q <= 1'b1;
      rresp_q <= is_mapped(axi_araddr) ? RESP_OKAY : RESP_SLVERR;
    end
    else if (axi_rready) begin
      rvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (read_take) begin
      rdata_q <= read_value;
    end
  end

  assign axi_awready = write_ready_q;
  assign axi_wready = write_ready_q;
  assign axi_bvalid = bvalid_q;
  assign axi_bresp = bresp_q;
  assign axi_arready = read_ready_q;
  assign axi_rvalid = rvalid_q;
  assign axi_rresp = rresp_q;
  assign axi_rdata = rdata_q;

endmodule
