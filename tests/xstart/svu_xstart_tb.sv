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
  int errors = 0;
  int ops = 0, stores = 0, macs = 0, reads = 0, writes = 0;
  logic cfg_clken_last = 0;

  // cfg reset sweep state; fall_at and rise_at are the cycle counts that the monitor sees at
  // edges F1 and R1, and the clearing edges are found from cfg_clken
  bit sweeping = 0;
  bit pulse_live = 0;
  int pulses = 0;
  int fall_at = 0;
  int rise_at = 1 << 30;
  int readies_cleared_at = -1;
  int valids_cleared_at = -1;
  int taken_at_clearing = 0;
  bit read_waiting = 0;
  bit write_waiting = 0;
  logic [31:0] read_expected = 0;
  logic [31:0] scratch_shadow = 0;
  bit scratch_known = 0;
  bit read_known = 0;
  logic [31:0] write_count = 0;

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
    if (cycle >= checking_from && cfg_clken === 1'b1 && cfg_clken_last === 1'b1) begin
      errors++;
      if (errors < 20)
        $display("cycle %0d: cfg_clken high in two consecutive cycles", cycle);
    end
    cfg_clken_last <= cfg_clken;
    if (cycle >= checking_from) begin
      if (disp_valid && disp_ready[disp_ctx]) ops++;
      if (st_valid && st_ready) stores++;
      if (mac_op_valid) macs++;
      if (cfg_clken && axi_rvalid && axi_rready) reads++;
      if (cfg_clken && axi_bvalid && axi_bready) writes++;
    end
    // traffic after the resets
    if (cycle >= checking_from - 4 && !sweeping) begin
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

  // cfg reset sweep
  // Pulses of 1 to 12 edges, each started in both divider phases and at three offsets from the
  // request streams, while a read and a write of SCRATCH are offered at every cfg_clk edge.
  task automatic sweep_error(string text);
    errors++;
    if (errors < 20)
      $display("cycle %0d: cfg reset pulse %0d: %s", cycle, pulses, text);
  endtask

  always @(posedge core_clk) begin
    int f;
    int r;
    bit read_taken;
    bit write_taken;
    f = cycle - fall_at + 1;
    r = cycle - rise_at + 1;
    read_taken = cfg_clken === 1'b1 && axi_arvalid && axi_arready === 1'b1;
    write_taken = cfg_clken === 1'b1 && axi_awvalid && axi_wvalid && axi_awready === 1'b1;
    if (pulse_live) begin
      if ((r == 4 || r == 6 || r == 8 || r == 10) && cfg_clken !== 1'b0)
        sweep_error($sformatf("cfg_clken %b at R%0d, expected 0", cfg_clken, r));
      if ((r == 5 || r == 7 || r == 9 || r == 11) && cfg_clken !== 1'b1)
        sweep_error($sformatf("cfg_clken %b at R%0d, expected 1", cfg_clken, r));
      if (readies_cleared_at >= 0 && cycle > readies_cleared_at && r <= 9
          && {axi_awready, axi_wready, axi_arready} !== 3'b0)
        sweep_error($sformatf("AXI readies %b at F%0d, R%0d, after the clearing edge and up to R9",
                              {axi_awready, axi_wready, axi_arready}, f, r));
      if (valids_cleared_at >= 0 && cycle > valids_cleared_at && r <= 11
          && {axi_bvalid, axi_rvalid} !== 2'b0)
        sweep_error($sformatf("AXI valids %b at F%0d, R%0d, after their clearing edge and up to R11",
                              {axi_bvalid, axi_rvalid}, f, r));
      if (r == 11 && !(read_taken && write_taken))
        sweep_error("the read and the write offered through the reset were not taken at R11");
      if (r == 9) begin
        scratch_shadow = 0;
        scratch_known = 1;
      end
      if (cfg_clken === 1'b1 && readies_cleared_at >= 0 && valids_cleared_at < 0)
        valids_cleared_at = cycle;
      if (cfg_clken === 1'b1 && readies_cleared_at < 0 && f >= 4) begin
        readies_cleared_at = cycle;
        taken_at_clearing += read_taken + write_taken;
      end
    end

    // every request taken shows its response at the next cfg_clk edge
    if (sweeping && cfg_clken === 1'b1) begin
      if (read_waiting && (axi_rvalid !== 1'b1 || (read_known && axi_rdata !== read_expected)))
        sweep_error($sformatf("read response rvalid %b data %h, expected 1 and %h", axi_rvalid, axi_rdata,
                              read_expected));
      if (write_waiting && axi_bvalid !== 1'b1)
        sweep_error("no write response at the edge after the write was taken");
      read_waiting = read_taken;
      write_waiting = write_taken;
      if (read_taken) begin
        read_expected = scratch_shadow;
        read_known = scratch_known;
      end
      if (write_taken) begin
        scratch_shadow = axi_wdata;
        scratch_known = 1;
      end
    end
  end

  // the master changes its outputs at the falling core_clk edge after a cfg_clk edge
  task automatic cfg_edge();
    do @(negedge core_clk); while (cfg_clken_last !== 1'b1);
  endtask

  always @(negedge core_clk) begin
    if (sweeping && cfg_clken_last === 1'b1 && write_waiting) begin
      write_count++;
      axi_wdata = 32'h5C00_0000 | write_count;
    end
  end

  task automatic cfg_reset_pulse(int length, int phase, int offset);
    repeat (offset + 4) cfg_edge();
    repeat (phase) @(negedge core_clk);
    fall_at = cycle;
    rise_at = 1 << 30;
    readies_cleared_at = -1;
    valids_cleared_at = -1;
    pulse_live = 1;
    cfg_rst_n = 0;
    repeat (length) @(negedge core_clk);
    cfg_rst_n = 1;
    rise_at = cycle;
    repeat (14) @(negedge core_clk);
    pulse_live = 0;
    $display("cfg reset pulse %0d: %0d edges, readies cleared at F%0d, valids at F%0d",
             pulses, length, readies_cleared_at - fall_at + 1, valids_cleared_at - fall_at + 1);
    pulses++;
  endtask

  // a divider that never gives a known edge would leave the sweep waiting
  initial begin
    repeat (20000) @(posedge core_clk);
    $error("XSTART FAIL: still running after 20000 cycles, %0d cycles with an unknown control output",
           unknown_cycles);
    $finish;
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

    // cfg resets of every short length in both divider phases
    sweeping = 1;
    disp_valid = 0;
    ld_valid = 0;
    axi_araddr = 12'h008;
    axi_awaddr = 12'h008;
    axi_wdata = 32'h5C00_0000;
    repeat (10) @(negedge core_clk);
    axi_arvalid = 1;
    axi_awvalid = 1;
    axi_wvalid = 1;
    for (int length = 1; length <= 12; length++)
      for (int phase = 0; phase < 2; phase++)
        for (int offset = 0; offset < 3; offset++)
          cfg_reset_pulse(length, phase, offset);
    $display("requests taken at the edge that clears the readies: %0d", taken_at_clearing);

    $display("ops %0d stores %0d mac beats %0d axi reads %0d axi writes %0d", ops, stores, macs, reads, writes);
    if (unknown_cycles != 0)
      $error("XSTART FAIL: %0d cycles with an unknown control output", unknown_cycles);
    else if (errors != 0)
      $error("XSTART FAIL: %0d errors around the cfg resets", errors);
    else if (taken_at_clearing == 0)
      $error("XSTART FAIL: no request was taken at the edge that clears the readies");
    else if (ops == 0 || stores == 0 || macs == 0 || reads == 0 || writes == 0)
      $error("XSTART FAIL: no traffic of some kind after the resets");
    else
      $display("XSTART PASS");
    $finish;
  end
endmodule
