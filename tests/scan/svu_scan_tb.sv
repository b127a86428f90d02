`timescale 1ns/1ps
module svu_scan_tb;
  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;
  // Each chain takes the pattern of one 16-bit LFSR from its own phase, 4,096 steps apart. No shift
  // within the search range can then align one chain's pattern with another's.
  localparam int PHASE_STEP = 4096;

  real period_ns = 10.0;
  logic core_clk = 0;
  logic core_rst_n = 1, cfg_rst_n = 1;
  logic scan_en = 1;
  logic [CHAINS-1:0] scan_in = 0;
  wire [CHAINS-1:0] scan_out;

  svu_top dut (
    .core_clk, .core_rst_n, .cfg_rst_n, .scan_en, .scan_in, .scan_out,
    .disp_valid(1'b0), .disp_ctx(2'd0), .disp_op(64'd0),
    .ld_valid(1'b0), .ld_ctx(2'd0), .ld_data(256'd0), .st_ready(1'b0),
    .axi_awvalid(1'b0), .axi_awaddr(12'd0), .axi_wvalid(1'b0), .axi_wdata(32'd0), .axi_wstrb(4'd0),
    .axi_bready(1'b0), .axi_arvalid(1'b0), .axi_araddr(12'd0), .axi_rready(1'b0),
    .l2_in_valid(1'b0), .l2_in_bus(576'd0),
    .mac_res_valid(1'b0), .mac_res_data(256'd0), .mac_res_tag(9'd0)
  );

  // chain table from the netlist
  int source [CHAINS];
  int netlist_length [CHAINS];
  int netlist_inversions [CHAINS];
  int netlist_faults = -1;

  // pattern
  logic pattern [CHAINS][MAX_CYCLES];
  logic [CHAINS-1:0] observed [MAX_CYCLES];
  int cycles;

  task automatic read_table(string path);
    int file, chain, from, length, inversions, count;
    string word;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open the chain table %s", path);
    for (int k = 0; k < CHAINS; k++) begin
      count = $fscanf(file, "%d %d %d %d\n", chain, from, length, inversions);
      if (count != 4 || chain != k) $fatal(1, "line %0d of %s is not the row of chain %0d", k + 1, path, k);
      source[k] = from;
      netlist_length[k] = length;
      netlist_inversions[k] = inversions;
    end
    count = $fscanf(file, "%s %d", word, netlist_faults);
    if (count != 2 || word != "faults") $fatal(1, "%s has no faults line", path);
    $fclose(file);
  endtask

  task automatic make_patterns();
    logic [15:0] lfsr = 16'hACE1;
    logic bits [];
    int length = PHASE_STEP * CHAINS;
    bits = new[length];
    for (int t = 0; t < length; t++) begin
      bits[t] = lfsr[0];
      lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
    end
    for (int k = 0; k < CHAINS; k++)
      for (int t = 0; t < cycles; t++)
        pattern[k][t] = bits[(k * PHASE_STEP + t) % length];
  endtask

  // The first shift and polarity at which scan_out of one chain repeats the pattern of a scan input
  // in every later cycle. Cycles before the chain has filled show the unknown power-up state and
  // match nothing, so the first match is the chain's length.
  function automatic bit find_alignment(int chain, int from, output int shift, output int polarity);
    for (shift = 1; shift <= cycles / 2; shift++)
      for (polarity = 0; polarity < 2; polarity++) begin
        bit matched = 1;
        for (int t = shift; t < cycles && matched; t++)
          matched = observed[t][chain] === (pattern[from][t - shift] ^ polarity[0]);
        if (matched) return 1;
      end
    return 0;
  endfunction

  function automatic string check_chain(int chain);
    int shift, polarity, from;
    bit found = 0;
    string verdict;
    for (int j = 0; j < CHAINS && !found; j++) begin
      from = (chain + j) % CHAINS;
      found = find_alignment(chain, from, shift, polarity);
    end
    if (!found)
      verdict = "FAIL, no alignment with any scan input";
    else if (from != chain)
      verdict = $sformatf("FAIL, carries scan_in[%0d] at %0d flops", from, shift);
    else if (source[chain] != chain)
      verdict = "FAIL, the netlist trace does not reach this scan input";
    else if (shift != netlist_length[chain])
      verdict = $sformatf("FAIL, %0d flops in the netlist", netlist_length[chain]);
    else if (polarity != netlist_inversions[chain] % 2)
      verdict = $sformatf("FAIL, the netlist predicts %s", netlist_inversions[chain] % 2 ? "inverted" : "true");
    else
      verdict = "pass";
    $display("chain %2d: length %4s, netlist %4d flops, %4d inversions (%s), %s", chain,
             found ? $sformatf("%0d", shift) : "-", netlist_length[chain], netlist_inversions[chain],
             netlist_inversions[chain] % 2 ? "inverted" : "true", verdict);
    return verdict;
  endfunction

  initial begin
    static string table_path;
    static int longest = 0;
    static int failed = 0;
    if (!$value$plusargs("chains=%s", table_path)) $fatal(1, "no +chains=FILE given");
    void'($value$plusargs("period_ns=%f", period_ns));
    read_table(table_path);
    for (int k = 0; k < CHAINS; k++) longest = netlist_length[k] > longest ? netlist_length[k] : longest;
    if (longest == 0) longest = 1024;
    cycles = 2 * longest + 64;
    if (cycles > MAX_CYCLES) $fatal(1, "a chain of %0d flops is longer than the bench holds", longest);
    make_patterns();

    // shift
    // The shift constraints hold only scan_en, so both reset pins are free and toggle at random.
    for (int t = 0; t < cycles; t++) begin
      observed[t] = scan_out;
      for (int k = 0; k < CHAINS; k++) scan_in[k] = pattern[k][t];
      {core_rst_n, cfg_rst_n} = 2'($urandom);
      #(period_ns / 2) core_clk = 1;
      #(period_ns / 2) core_clk = 0;
    end
    $display("shifted %0d cycles at %.1f ns", cycles, period_ns);

    // compare
    for (int k = 0; k < CHAINS; k++)
      if (check_chain(k) != "pass") failed++;
    if (netlist_faults != 0) $display("the netlist trace found %0d faults", netlist_faults);
    if (failed != 0 || netlist_faults != 0) begin
      $display("SCAN FAIL");
      $fatal(1, "%0d chains failed", failed);
    end
    $display("SCAN PASS");
    $finish;
  end
endmodule
