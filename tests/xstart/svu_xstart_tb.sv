`timescale 1ns/1ps
module svu_xstart_tb;
  logic core_clk = 0;
  always #0.4545 core_clk = ~core_clk;

  logic core_rst_n = 0, cfg_rst_n = 0;
  logic disp_valid = 0; logic [3:0] disp_ready; logic [1:0] disp_ctx = 0; logic [63:0] disp_op = 'x;
  logic ld_valid = 0; logic [3:0] ld_ready; logic [1:0] ld_ctx = 0; logic [255:0] ld_data = 'x;
  logic st_valid, st_ready = 0; logic [1:0] st_ctx; logic [7:0] st_tag; logic [1:0] st_beat; logic [255:0] st_data;
  logic axi_awvalid = 0, axi_awready; logic [11:0] axi_awaddr = 0; logic axi_wvalid = 0, axi_wready;
  logic [31:0] axi_wdata = 'x; logic [3:0] axi_wstrb = 4'hF; logic axi_bvalid, axi_bready = 1; logic [1:0] axi_bresp;
  logic axi_arvalid = 0, axi_arready; logic [11:0] axi_araddr = 0; logic axi_rvalid, axi_rready = 1;
  logic [31:0] axi_rdata; logic [1:0] axi_rresp; logic cfg_clken;
  logic l2_in_valid = 0; logic [575:0] l2_in_bus = 'x; logic scan_en = 0; logic [15:0] scan_in = 0, scan_out;
  logic mac_op_valid; logic [255:0] mac_op_a, mac_op_b, mac_op_c; logic [2:0] mac_op_func; logic [8:0] mac_op_tag;
  logic mac_res_valid = 0; logic [255:0] mac_res_data = 'x; logic [8:0] mac_res_tag = 0;
  logic chain_valid; logic [255:0] chain_data; logic [8:0] chain_tag;
  logic l2_out_valid; logic [575:0] l2_out_bus;

  svu_top dut (.*);

  int cycle = 0;
  int checking_from = 1 << 30;
  int unknown_cycles = 0;
  int ops = 0, stores = 0, macs = 0, reads = 0, writes = 0;
  logic [4:0] mac_valid_hist = 0;
  logic [8:0] mac_tag_hist [5];
  logic [11:0] addresses [12] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h100, 12'h104, 12'h108,
                                  12'h10C, 12'h110, 12'h114, 12'h118, 12'h200};

  function automatic logic [63:0] random_op();
    logic [63:0] w;
    logic [2:0] op_class;
    logic [2:0] func;
    w = {$urandom, $urandom};
    op_class = 3'($urandom_range(7));
    func = 3'($urandom_range(6));
    if (op_class >= 5) func = 0;
    w[5:0] = {op_class, func};
    w[31:30] = 2'($urandom_range(2));
    w[42:41] = 2'($urandom_range(3));
    return w;
  endfunction

  always @(posedge core_clk) begin
    logic control_unknown;
    cycle <= cycle + 1;
    control_unknown = $isunknown({disp_ready, ld_ready, st_valid, mac_op_valid, chain_valid, l2_out_valid,
                                  axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, cfg_clken});
    if (cycle >= checking_from && control_unknown) begin
      unknown_cycles++;
      if (unknown_cycles < 10)
        $display("cycle %0d: control output unknown: disp_ready %b ld_ready %b st %b mac %b chain %b l2 %b aw %b w %b b %b ar %b r %b clken %b",
                 cycle, disp_ready, ld_ready, st_valid, mac_op_valid, chain_valid, l2_out_valid,
                 axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, cfg_clken);
    end
    if (cycle >= checking_from) begin
      if (disp_valid && disp_ready[disp_ctx]) ops++;
      if (st_valid && st_ready) stores++;
      if (mac_op_valid) macs++;
      if (cfg_clken && axi_rvalid && axi_rready) reads++;
      if (cfg_clken && axi_bvalid && axi_bready) writes++;
    end
    // traffic after the resets
    if (cycle >= checking_from - 4) begin
      if (!(disp_valid && !disp_ready[disp_ctx])) begin
        disp_valid <= $urandom_range(99) < 70;
        disp_ctx <= 2'($urandom_range(3));
        disp_op <= random_op();
      end
      ld_valid <= $urandom_range(99) < 60;
      ld_ctx <= 2'($urandom_range(3));
      st_ready <= $urandom_range(99) < 50;
      l2_in_valid <= $urandom_range(1);
      if (cfg_clken) begin
        if (!axi_arvalid || axi_arready) begin
          axi_arvalid <= $urandom_range(1);
          axi_araddr <= addresses[$urandom_range(11)];
        end
        if (!axi_awvalid || axi_awready) begin
          axi_awvalid <= $urandom_range(99) < 20;
          axi_wvalid <= 0;
          axi_awaddr <= addresses[$urandom_range(11)];
          axi_wdata <= {$urandom} | 32'hF;
        end
        if (axi_awvalid && !axi_awready) axi_wvalid <= 1;
        if (axi_awready) axi_wvalid <= 0;
      end
    end
    mac_valid_hist <= {mac_valid_hist[3:0], mac_op_valid === 1'b1};
    mac_tag_hist[0] <= mac_op_tag;
    for (int i = 1; i < 5; i++) mac_tag_hist[i] <= mac_tag_hist[i - 1];
    mac_res_valid <= mac_valid_hist[2];
    mac_res_tag <= mac_tag_hist[2];
  end

  initial begin
    repeat (20) @(negedge core_clk);
    core_rst_n = 1;
    cfg_rst_n = 1;
    checking_from = cycle + 6;
    repeat (3000) @(negedge core_clk);
    // a second pair of resets in mid-traffic, then more traffic
    core_rst_n = 0;
    repeat (7) @(negedge core_clk);
    cfg_rst_n = 0;
    repeat (5) @(negedge core_clk);
    core_rst_n = 1;
    repeat (3) @(negedge core_clk);
    cfg_rst_n = 1;
    repeat (3000) @(negedge core_clk);
    $display("ops %0d stores %0d mac beats %0d axi reads %0d axi writes %0d", ops, stores, macs, reads, writes);
    if (unknown_cycles != 0)
      $error("XSTART FAIL: %0d cycles with an unknown control output", unknown_cycles);
    else if (ops == 0 || stores == 0 || macs == 0 || reads == 0 || writes == 0)
      $error("XSTART FAIL: no traffic of some kind after the resets");
    else
      $display("XSTART PASS");
    $finish;
  end
endmodule
