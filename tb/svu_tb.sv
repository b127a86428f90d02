`timescale 1ns/1ps

module svu_tb;
  import svu_model_pkg::*;

  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CTRL = 12'h004;
  localparam bit [11:0] ADDR_SCRATCH = 12'h008;
  localparam bit [11:0] ADDR_STATUS = 12'h00C;
  localparam bit [11:0] ADDR_OPS_ACCEPTED = 12'h100;
  localparam bit [11:0] ADDR_BEATS_ISSUED = 12'h104;
  localparam bit [11:0] ADDR_CONFLICTS = 12'h108;
  localparam bit [11:0] ADDR_MAC_DROPPED = 12'h10C;
  localparam bit [11:0] ADDR_CVT_BEATS = 12'h110;
  localparam bit [11:0] ADDR_OPS_DROPPED = 12'h114;
  localparam bit [11:0] ADDR_ST_STALLS = 12'h118;

  localparam bit [31:0] ID_VALUE = 32'h5356_0001;
  localparam bit [1:0] RESP_OKAY = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  localparam int HISTORY = 200000;
  localparam int WATCHDOG_CYCLES = 150000;
  localparam int STALL_CYCLES = 2000;

  typedef struct {
    bit [63:0] word;
    beat_t data[BEATS];
    bit has_data;
    int mark;
  } pending_op_t;

  // pins
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic disp_valid = 1'b0;
  logic [3:0] disp_ready;
  logic [1:0] disp_ctx = '0;
  logic [63:0] disp_op = '0;

  logic ld_valid = 1'b0;
  logic [3:0] ld_ready;
  logic [1:0] ld_ctx = '0;
  logic [255:0] ld_data = '0;

  logic st_valid;
  logic st_ready = 1'b0;
  logic [1:0] st_ctx;
  logic [7:0] st_tag;
  logic [1:0] st_beat;
  logic [255:0] st_data;

  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [11:0] axi_araddr = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic cfg_clken;

  logic l2_in_valid = 1'b0;
  logic [575:0] l2_in_bus = '0;
  logic l2_out_valid;
  logic [575:0] l2_out_bus;

  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic mac_op_valid;
  logic [255:0] mac_op_a;
  logic [255:0] mac_op_b;
  logic [255:0] mac_op_c;
  logic [2:0] mac_op_func;
  logic [8:0] mac_op_tag;
  logic mac_res_valid = 1'b0;
  logic [255:0] mac_res_data = '0;
  logic [8:0] mac_res_tag = '0;

  logic chain_valid;
  logic [255:0] chain_data;
  logic [8:0] chain_tag;

  svu_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .disp_valid    (disp_valid),
    .disp_ready    (disp_ready),
    .disp_ctx      (disp_ctx),
    .disp_op       (disp_op),
    .ld_valid      (ld_valid),
    .ld_ready      (ld_ready),
    .ld_ctx        (ld_ctx),
    .ld_data       (ld_data),
    .st_valid      (st_valid),
    .st_ready      (st_ready),
    .st_ctx        (st_ctx),
    .st_tag        (st_tag),
    .st_beat       (st_beat),
    .st_data       (st_data),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .cfg_clken     (cfg_clken),
    .l2_in_valid   (l2_in_valid),
    .l2_in_bus     (l2_in_bus),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mac_op_valid  (mac_op_valid),
    .mac_op_a      (mac_op_a),
    .mac_op_b      (mac_op_b),
    .mac_op_c      (mac_op_c),
    .mac_op_func   (mac_op_func),
    .mac_op_tag    (mac_op_tag),
    .mac_res_valid (mac_res_valid),
    .mac_res_data  (mac_res_data),
    .mac_res_tag   (mac_res_tag),
    .chain_valid   (chain_valid),
    .chain_data    (chain_data),
    .chain_tag     (chain_tag),
    .l2_out_valid  (l2_out_valid),
    .l2_out_bus    (l2_out_bus)
  );

  // clock
  real period_ns = 0.909;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  int cycle = 0;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // failure reporting
  int errors = 0;
  string test_name = "workload";

  task automatic fail(string text);
    errors++;
    $display("[cycle %0d] test %s: %s", cycle, test_name, text);
    $display("BENCH FAIL");
    $error("%s", text);
    $finish;
  endtask

  // bench state shared by the port models and the tests
  svu_model model = new();
  pending_op_t pending[CONTEXTS][$];

  // load beats the block is owed, and those the load port model still holds to offer
  beat_t ld_pending[CONTEXTS][$];
  beat_t ld_offer[CONTEXTS][$];

  bit checking = 1'b0;
  bit running = 1'b0;
  bit trace = 1'b0;
  int next_op_id = 0;
  int last_progress = 0;
  int accept_cycle[int];
  int op_class[int];
  int mark_to_id[int];
  int port_cycle[int];

  // place of each executed op in its context's op order, and the multiply-add and chain ops
  // whose first beat has left and whose last has not
  int context_ops[CONTEXTS] = '{0, 0, 0, 0};
  int op_order[int];
  bit mid_issue[int];

  longint accepted_total = 0;
  longint accepted_ctx[CONTEXTS] = '{0, 0, 0, 0};
  int last_accept_cycle = 0;
  longint visible_ops_total = 0;
  longint port_beats_total = 0;

  // pin events behind the counters: each is counted at the edge that ends its cycle
  localparam int EV_ACCEPTED = 0;
  localparam int EV_DROPPED = 1;
  localparam int EV_STALLS = 2;
  localparam int EV_MAC_DROPPED = 3;
  longint ev_total[4] = '{0, 0, 0, 0};
  int ev_hist[4][HISTORY];
  int ev_clears[4][$];
  bit mac_drop_next = 1'b0;
  int late_drops = 0;

  // port behaviour knobs
  int disp_gap_pct = 0;
  bit disp_sticky = 1'b0;
  int ld_gap_pct = 0;
  bit ld_offer_idle = 1'b0;
  bit ld_strict = 1'b0;
  bit ld_flush = 1'b0;
  bit [3:0] ld_hold = 4'b0;
  int ld_quota[CONTEXTS] = '{-1, -1, -1, -1};
  int st_mode = 0;
  int st_ready_pct = 100;
  int l2_valid_pct = 75;
  bit inject_extra_result = 1'b0;
  bit corrupt_next_tag = 1'b0;
  int rotate_start = 0;
  int ld_rotate_start = 0;

  // reset windows: index 0 is the core domain, 1 the cfg domain; low_run is the number of
  // the edge after the pin fell, high_run after it rose
  int low_run[2] = '{0, 0};
  int high_run[2] = '{0, 0};
  int last_low_len[2] = '{0, 0};
  int release_cycle[2] = '{0, 0};
  int cfg_reset_count = 0;
  bit core_hold_done = 1'b0;
  bit core_ar_held = 1'b0;
  bit core_aw_held = 1'b0;
  int core_hold_edge = -1;
  logic arvalid_prev = 1'b0;
  logic awvalid_prev = 1'b0;

  // cfg reset steps: C1 is the first cfg_clk edge from F4 on, C2 and C3 the two after it;
  // cfg_step_cycle[k] is the cycle of Ck in the last cfg reset
  int cfg_step = 0;
  int cfg_step_cycle[4] = '{0, 0, 0, 0};
  int cfg_valid_clears = 0;

  bit [3:0] ctrl_shadow = 4'hF;
  int ctrl_change_cycle = 0;

  // a context's load beats are held, or its quota of beats is used up
  function automatic bit ld_held(int c);
    return ld_hold[c] || ld_quota[c] == 0;
  endfunction

  // from edge from_fall after the pin fell up to edge upto_rise after it rose
  function automatic bit in_window(int d, int from_fall, int upto_rise);
    if (low_run[d] > 0)
      return low_run[d] >= from_fall;
    return high_run[d] >= 1 && high_run[d] <= upto_rise
           && last_low_len[d] + high_run[d] >= from_fall;
  endfunction

  // ready outputs low from edge 4 after the fall to edge 4 after the rise
  function automatic bit ready_low_required(int d);
    return in_window(d, 4, 4);
  endfunction

  // logic reset at edges 5 after the fall to 4 after the rise, so outputs hold their reset
  // values in the cycles that end at edges 6 after the fall to 5 after the rise
  function automatic bit logic_reset_edge(int d);
    return in_window(d, 5, 4);
  endfunction

  function automatic bit quiet_required(int d);
    return in_window(d, 6, 5);
  endfunction

  function automatic bit first_reset_edge(int d);
    return low_run[d] == 5
           || (low_run[d] == 0 && high_run[d] >= 1 && high_run[d] <= 4
               && last_low_len[d] + high_run[d] == 5);
  endfunction

  function automatic bit first_run_edge(int d);
    return low_run[d] == 0 && high_run[d] == 5;
  endfunction

  function automatic bit settled(int d);
    return low_run[d] == 0 && high_run[d] > 6;
  endfunction

  // AXI readies low in the cycles after C1 up to the one ending at R9
  function automatic bit cfg_readies_low();
    return cfg_step >= 1 && cycle > cfg_step_cycle[1] && in_window(1, 4, 9);
  endfunction

  // AXI valids and responses low in the cycles after C2 up to the one ending at R11
  function automatic bit cfg_valids_low();
    return cfg_step >= 2 && cycle > cfg_step_cycle[2] && in_window(1, 4, 11);
  endfunction

  // at power-up cfg_clken is known from R4, the AXI readies from R6 and the valids from R8
  function automatic bit cfg_known(int from_rise);
    return cfg_reset_count > 1 || (low_run[1] == 0 && high_run[1] >= from_rise);
  endfunction

  function automatic beat_t random_beat();
    beat_t value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = $urandom();
    return value;
  endfunction

  function automatic int event_kind(bit [11:0] addr);
    case (addr)
      ADDR_OPS_ACCEPTED: return EV_ACCEPTED;
      ADDR_OPS_DROPPED: return EV_DROPPED;
      ADDR_ST_STALLS: return EV_STALLS;
      ADDR_MAC_DROPPED: return EV_MAC_DROPPED;
      default: return -1;
    endcase
  endfunction

  // a read taken at edge h returns the events counted from the last clear, exclusive, to
  // edge h-1; a clear at edge h does not reach it
  function automatic longint counter_expected(int kind, int handshake);
    int from = -1;
    for (int i = 0; i < ev_clears[kind].size(); i++)
      if (ev_clears[kind][i] <= handshake - 1)
        from = ev_clears[kind][i];
    return ((handshake < 1) ? 0 : ev_hist[kind][handshake - 1])
           - ((from < 0) ? 0 : ev_hist[kind][from]);
  endfunction

  function automatic bit is_core_address(bit [11:0] addr);
    return addr == ADDR_STATUS || (addr >= ADDR_OPS_ACCEPTED && addr <= ADDR_ST_STALLS);
  endfunction

  // dispatch acceptance
  function automatic void accept_op(int c, pending_op_t po);
    int id = next_op_id++;
    op_t op = decode(po.word);
    beat_t data[BEATS];
    bit executed;
    for (int b = 0; b < BEATS; b++)
      data[b] = po.has_data ? po.data[b] : random_beat();
    accept_cycle[id] = cycle;
    op_class[id] = op.cls;
    if (po.mark != 0)
      mark_to_id[po.mark] = id;
    executed = model.accept(c, po.word, id, data);
    ev_total[EV_ACCEPTED]++;
    if (!executed)
      ev_total[EV_DROPPED]++;
    else
      op_order[id] = context_ops[c]++;
    if (trace)
      $display("[cycle %0d] accepted op %0d context %0d word %h class %0d func %0d vd %0d vs %0d %0d %0d pmode %0d%s",
               cycle, id, c, po.word, op.cls, op.func, op.vd, op.vs1, op.vs2, op.vs3, op.pmode,
               executed ? "" : " dropped");
    accepted_total++;
    accepted_ctx[c]++;
    if (executed && op.cls == CLASS_LD)
      for (int b = 0; b < BEATS; b++) begin
        ld_pending[c].push_back(data[b]);
        ld_offer[c].push_back(data[b]);
      end
    if (executed && (op.cls == CLASS_MAC || op.cls == CLASS_CHAIN || op.cls == CLASS_ST))
      visible_ops_total++;
  endfunction

  // the core logic is reset at this edge: ops, beats and results in flight are lost
  function automatic void core_reset_acted();
    model.core_reset();
    for (int c = 0; c < CONTEXTS; c++) begin
      ld_pending[c].delete();
      ld_offer[c].delete();
    end
    mid_issue.delete();
    ld_flush = 1'b0;
  endfunction

  // a beat that mac_op_ (port 0) or chain_ (port 1) may show next, with its place in the
  // model's queue for that port and context
  typedef struct {
    int port;
    int index;
    int op_id;
    int beat;
    bit [8:0] tag;
  } owed_beat_t;

  // next beat of each of the first two ops in a port's queue
  function automatic void first_owed(int c, int port, ref owed_beat_t first[$]);
    int size = (port == 0) ? model.mac_expect[c].size() : model.chain_expect[c].size();
    int found = 0;
    for (int i = 0; i < size && found < 2; i++) begin
      owed_beat_t owed;
      owed.port = port;
      owed.index = i;
      owed.op_id = (port == 0) ? model.mac_expect[c][i].op_id : model.chain_expect[c][i].op_id;
      owed.beat = (port == 0) ? model.mac_expect[c][i].beat : model.chain_expect[c][i].beat;
      owed.tag = (port == 0) ? model.mac_expect[c][i].tag : model.chain_expect[c][i].tag;
      if (i == 0 || owed.op_id != first[first.size() - 1].op_id) begin
        first.push_back(owed);
        found++;
      end
    end
  endfunction

  // Two ops of a context in issue alternate their beats, and the younger never passes the
  // older's beat number. An op of any other class between them holds the second place.
  function automatic void legal_beats(int c, ref owed_beat_t legal[$]);
    owed_beat_t first[$];
    int oldest = -1;
    int next = -1;
    legal.delete();
    first_owed(c, 0, first);
    first_owed(c, 1, first);
    foreach (first[i])
      if (oldest < 0 || op_order[first[i].op_id] < op_order[first[oldest].op_id])
        oldest = i;
    foreach (first[i])
      if (i != oldest && (next < 0 || op_order[first[i].op_id] < op_order[first[next].op_id]))
        next = i;
    if (oldest < 0)
      return;
    legal.push_back(first[oldest]);
    if (next >= 0 && op_order[first[next].op_id] == op_order[first[oldest].op_id] + 1
        && first[next].beat < first[oldest].beat)
      legal.push_back(first[next]);
  endfunction

  // the oldest legal beat at the port with the tag seen, or -1
  function automatic int match_beat(owed_beat_t legal[$], int port, bit [8:0] tag);
    foreach (legal[i])
      if (legal[i].port == port && legal[i].tag == tag)
        return i;
    return -1;
  endfunction

  // Both ports launch a beat a fixed number of cycles after its issue, so an op between its
  // first and its last beat there holds one of the two places in issue.
  task automatic issue_window(int op_id, int beat, string port);
    if (beat == 0) begin
      if (mid_issue.size() >= 2) begin
        string ops = "";
        foreach (mid_issue[id])
          ops = {ops, $sformatf(" %0d", id)};
        fail($sformatf("beat 0 of op %0d at %s while ops%s are between their first and last beats, three ops in issue",
                       op_id, port, ops));
      end
      mid_issue[op_id] = 1'b1;
    end
    if (beat == BEATS - 1)
      mid_issue.delete(op_id);
  endtask

  function automatic string legal_text(owed_beat_t legal[$]);
    string text;
    string port;
    if (legal.size() == 0)
      return "no beat at either port";
    foreach (legal[i]) begin
      port = (legal[i].port == 0) ? "mac_op" : "chain";
      if (i > 0)
        text = {text, " or "};
      text = {text, $sformatf("%s tag %h (op %0d beat %0d)", port, legal[i].tag, legal[i].op_id,
                              legal[i].beat)};
    end
    return text;
  endfunction

  // a result at the pins in the cycle ending at edge at, of an op at the pins at edge sent,
  // is dropped and counted when a core reset lay between them
  function automatic bit late_result(int sent, int at);
    int fall = release_cycle[0] - last_low_len[0];
    return low_run[0] == 0 && sent <= fall + 4 && at >= release_cycle[0] + 4;
  endfunction

  // multiply-add row: results leave exactly MAC_LATENCY cycles after their operands
  typedef struct {
    bit valid;
    bit [8:0] tag;
    beat_t data;
    int sampled;
  } row_stage_t;

  row_stage_t row_stage[3];

  initial
    for (int i = 0; i < 3; i++)
      row_stage[i] = '{valid: 1'b0, tag: '0, data: '0, sampled: 0};

  // store, L2 and AXI history
  bit st_prev_stalled = 1'b0;
  logic [1:0] st_prev_ctx = '0;
  logic [7:0] st_prev_tag = '0;
  logic [1:0] st_prev_beat = '0;
  logic [255:0] st_prev_data = '0;

  bit l2_in_valid_hist[4] = '{0, 0, 0, 0};
  logic [575:0] l2_in_bus_hist[4];
  bit l2_out_known = 1'b0;
  logic [575:0] l2_out_prev = '0;

  logic [40:0] axi_out_prev = '0;
  logic cfg_clken_prev = 1'b0;
  bit b_waiting = 1'b0;
  logic [1:0] b_prev_resp = '0;
  bit r_waiting = 1'b0;
  logic [33:0] r_prev = '0;
  int last_ar_cycle = -1;
  int last_aw_cycle = -1;

  // the AXI engines act on these samples, taken by the monitor before the edge updates the
  // block, because a process resumed by the clock edge may already see the new values
  event sampled;
  int s_cycle = 0;
  logic s_cfg_clken = 1'b0;
  logic s_arready = 1'b0;
  logic s_rvalid = 1'b0;
  logic [31:0] s_rdata = '0;
  logic [1:0] s_rresp = '0;
  logic s_awready = 1'b0;
  logic s_wready = 1'b0;
  logic s_bvalid = 1'b0;
  logic [1:0] s_bresp = '0;

  always @(posedge core_clk) begin : monitor
    bit accepted;
    bit [1:0] c;
    logic [40:0] axi_out;
    bit cfg_edge_now;
    logic pin;
    int slot;
    int pick;
    int cc;
    bit idle_offer;
    bit ld_taken;
    bit hold_offer;
    mac_expect_t mac_seen;
    chain_expect_t chain_seen;
    store_expect_t store_seen;
    owed_beat_t legal[$];
    int found;

    s_cycle = cycle;
    ld_taken = 1'b0;
    s_cfg_clken = cfg_clken;
    s_arready = axi_arready;
    s_rvalid = axi_rvalid;
    s_rdata = axi_rdata;
    s_rresp = axi_rresp;
    s_awready = axi_awready;
    s_wready = axi_wready;
    s_bvalid = axi_bvalid;
    s_bresp = axi_bresp;

    if (cycle >= WATCHDOG_CYCLES)
      fail($sformatf("watchdog: run still going after %0d cycles", cycle));
    if (!bench_busy() || !checking)
      last_progress = cycle;
    else if (cycle - last_progress > STALL_CYCLES)
      fail($sformatf("watchdog: no op accepted, no beat at a port and no load beat taken in %0d cycles with work outstanding:%s",
                     STALL_CYCLES, drain_report()));

    // reset windows
    for (int d = 0; d < 2; d++) begin
      pin = (d == 0) ? core_rst_n : cfg_rst_n;
      if (pin !== 1'b1) begin
        if (low_run[d] == 0 && d == 1) begin
          cfg_reset_count++;
          cfg_step = 0;
        end
        if (low_run[d] == 0 && d == 0)
          core_hold_done = 1'b0;
        low_run[d]++;
        high_run[d] = 0;
      end else if (low_run[d] > 0) begin
        last_low_len[d] = low_run[d];
        low_run[d] = 0;
        high_run[d] = 1;
        release_cycle[d] = cycle;
      end else if (high_run[d] < 1000000) begin
        high_run[d]++;
      end
    end

    // the last edge at which the core logic is reset clears the counters
    if (high_run[0] == 4)
      for (int k = 0; k < 4; k++)
        ev_clears[k].push_back(cycle);
    if (mac_drop_next)
      ev_total[EV_MAC_DROPPED]++;
    mac_drop_next = 1'b0;

    if (trace && (low_run[0] > 0 || high_run[0] < 8 || low_run[1] > 0 || high_run[1] < 8))
      $display("[cycle %0d] core_rst_n %b cfg_rst_n %b disp_valid %b ctx %0d disp_ready %b ld_valid %b ld_ready %b cfg_clken %b",
               cycle, core_rst_n, cfg_rst_n, disp_valid, disp_ctx, disp_ready, ld_valid, ld_ready, cfg_clken);

    if (quiet_required(0)) begin
      if (mac_op_valid !== 1'b0 || chain_valid !== 1'b0 || st_valid !== 1'b0)
        fail($sformatf("mac_op_valid %b, chain_valid %b or st_valid %b not low while the core logic is in reset",
                       mac_op_valid, chain_valid, st_valid));
    end
    if (ready_low_required(0)) begin
      if (disp_ready !== 4'b0 || ld_ready !== 4'b0)
        fail($sformatf("disp_ready %b or ld_ready %b high from the fourth edge after core_rst_n fell to the fourth after it rose",
                       disp_ready, ld_ready));
    end

    // cfg_clk edges at least two core_clk cycles apart in every state, and one skipped only at R4
    // of a cfg reset; before R4 of the first cfg reset the phase is not defined
    if (cycle > 0) begin
      if (cfg_clken === 1'b1 && cfg_clken_prev === 1'b1)
        fail("cfg_clken high in two consecutive cycles, so two cfg_clk edges one core_clk cycle apart");
      else if (low_run[1] == 0 && high_run[1] == 4) begin
        if (cfg_clken !== 1'b0)
          fail($sformatf("cfg_clken %b in the cycle ending at the fourth edge after cfg_rst_n rose", cfg_clken));
      end else if (cfg_known(4) && !$isunknown({cfg_clken, cfg_clken_prev}) && cfg_clken === cfg_clken_prev)
        fail("cfg_clken low in two consecutive cycles away from the fourth edge after cfg_rst_n rose");
    end

    // the cfg reset acts at three cfg_clk edges
    if (cfg_clken === 1'b1 && cfg_step < 3 && in_window(1, 4, 11)) begin
      cfg_step++;
      cfg_step_cycle[cfg_step] = cycle;
      if (cfg_step == 2)
        cfg_valid_clears++;
      if (cfg_step == 3) begin
        ctrl_shadow = 4'hF;
        ctrl_change_cycle = cycle;
      end
    end
    if (cfg_readies_low() && {axi_awready, axi_wready, axi_arready} !== 3'b0)
      fail($sformatf("AXI readies %b after C1 (cycle %0d) and up to the ninth edge after cfg_rst_n rose",
                     {axi_awready, axi_wready, axi_arready}, cfg_step_cycle[1]));
    if (cfg_valids_low() && {axi_bvalid, axi_rvalid, axi_bresp, axi_rresp} !== 6'b0)
      fail($sformatf("AXI valids %b, bresp %b, rresp %b after C2 (cycle %0d) and up to the eleventh edge after cfg_rst_n rose",
                     {axi_bvalid, axi_rvalid}, axi_bresp, axi_rresp, cfg_step_cycle[2]));

    if (checking) begin
      if ($isunknown({disp_ready, ld_ready, st_valid, mac_op_valid, chain_valid, l2_out_valid}))
        fail("a control output is unknown");
      if ((cfg_known(4) && $isunknown(cfg_clken))
          || (cfg_known(6) && $isunknown({axi_awready, axi_wready, axi_arready}))
          || (cfg_known(8) && $isunknown({axi_bvalid, axi_rvalid})))
        fail("cfg_clken or an AXI handshake output is unknown");

      // load port
      for (int k = 0; k < CONTEXTS; k++)
        if (ld_ready[k] === 1'b1 && ld_pending[k].size() == 0)
          fail($sformatf("ld_ready[%0d] high with no issued load awaiting beats", k));
      ld_taken = ld_valid === 1'b1 && ld_ready[ld_ctx] === 1'b1;
      if (ld_taken) begin
        c = ld_ctx;
        if (ld_pending[c].size() == 0)
          fail($sformatf("load beat accepted for context %0d with no issued load", c));
        else if (ld_pending[c][0] != ld_data)
          fail($sformatf("load beat taken for context %0d is not the next beat of its oldest issued load", c));
        else
          void'(ld_pending[c].pop_front());
        if (ld_offer[c].size() != 0)
          void'(ld_offer[c].pop_front());
        if (ld_quota[c] > 0)
          ld_quota[c]--;
        last_progress = cycle;
      end

      // dispatch port
      accepted = 0;
      for (int k = 0; k < CONTEXTS; k++)
        if (!ctrl_shadow[k] && cycle - ctrl_change_cycle > 4 && disp_ready[k] === 1'b1)
          fail($sformatf("disp_ready[%0d] high while the context is disabled in CTRL", k));
      if (disp_valid === 1'b1 && disp_ready[disp_ctx] === 1'b1) begin
        c = disp_ctx;
        if (pending[c].size() == 0 || pending[c][0].word != disp_op)
          fail("dispatch driver out of step");
        accept_op(c, pending[c].pop_front());
        accepted = 1;
        last_accept_cycle = cycle;
        last_progress = cycle;
      end
      if (first_run_edge(0)) begin
        if (cycle - ctrl_change_cycle > 4 && disp_ready !== ctrl_shadow)
          fail($sformatf("disp_ready %b at the fifth edge after core_rst_n rose, expected %b",
                         disp_ready, ctrl_shadow));
        if (disp_valid === 1'b1 && !accepted)
          fail("no op accepted at the fifth edge after core_rst_n rose");
      end

      // multiply-add and chain ports, which show beats in their order of issue
      if (mac_op_valid === 1'b1 && chain_valid === 1'b1)
        fail($sformatf("mac_op tag %h and chain tag %h in one cycle, but issue sends one beat per cycle",
                       mac_op_tag, chain_tag));

      if (mac_op_valid === 1'b1) begin
        c = mac_op_tag[8:7];
        port_beats_total++;
        last_progress = cycle;
        legal_beats(c, legal);
        found = match_beat(legal, 0, mac_op_tag);
        if (found < 0) begin
          fail($sformatf("mac_op tag %h func %0d, expected %s", mac_op_tag, mac_op_func, legal_text(legal)));
        end else begin
          mac_seen = model.mac_expect[c][legal[found].index];
          model.mac_expect[c].delete(legal[found].index);
          if (mac_op_func !== mac_seen.func)
            fail($sformatf("mac_op tag %h func %0d, expected func %0d (op %0d)", mac_op_tag,
                           mac_op_func, mac_seen.func, mac_seen.op_id));
          if (mac_seen.known && (mac_op_a !== mac_seen.a || mac_op_b !== mac_seen.b
                                 || mac_op_c !== mac_seen.c))
            fail($sformatf("mac_op operands of op %0d beat %0d tag %h\n a %h\n expected %h\n b %h\n expected %h\n c %h\n expected %h",
                           mac_seen.op_id, mac_seen.beat, mac_seen.tag, mac_op_a, mac_seen.a,
                           mac_op_b, mac_seen.b, mac_op_c, mac_seen.c));
          port_cycle[mac_seen.op_id * 4 + mac_seen.beat] = cycle;
          issue_window(mac_seen.op_id, mac_seen.beat, "mac_op");
          if (trace)
            $display("[cycle %0d] mac_op beat %0d of op %0d", cycle, mac_seen.beat, mac_seen.op_id);
        end
      end

      if (chain_valid === 1'b1) begin
        c = chain_tag[8:7];
        port_beats_total++;
        last_progress = cycle;
        legal_beats(c, legal);
        found = match_beat(legal, 1, chain_tag);
        if (found < 0) begin
          fail($sformatf("chain tag %h, expected %s", chain_tag, legal_text(legal)));
        end else begin
          chain_seen = model.chain_expect[c][legal[found].index];
          model.chain_expect[c].delete(legal[found].index);
          if (chain_seen.known && chain_data !== chain_seen.data)
            fail($sformatf("chain data of op %0d beat %0d tag %h\n seen     %h\n expected %h",
                           chain_seen.op_id, chain_seen.beat, chain_seen.tag, chain_data,
                           chain_seen.data));
          port_cycle[chain_seen.op_id * 4 + chain_seen.beat] = cycle;
          issue_window(chain_seen.op_id, chain_seen.beat, "chain");
          if (trace)
            $display("[cycle %0d] chain beat %0d of op %0d", cycle, chain_seen.beat, chain_seen.op_id);
        end
      end

      // store port
      if (st_valid === 1'b1) begin
        if (st_prev_stalled && (st_ctx !== st_prev_ctx || st_tag !== st_prev_tag
                                || st_beat !== st_prev_beat || st_data !== st_prev_data))
          fail("st_ctx, st_tag, st_beat or st_data changed while st_valid was high and st_ready low");
        if (st_ready === 1'b1) begin
          c = st_ctx;
          port_beats_total++;
          last_progress = cycle;
          if (model.store_expect[c].size() == 0) begin
            fail($sformatf("unexpected store beat, context %0d tag %h", st_ctx, st_tag));
          end else begin
            store_seen = model.store_expect[c].pop_front();
            if (st_tag !== store_seen.tag || st_beat !== store_seen.beat_number)
              fail($sformatf("store tag %h beat %0d, expected tag %h beat %0d (op %0d)",
                             st_tag, st_beat, store_seen.tag, store_seen.beat_number,
                             store_seen.op_id));
            if (store_seen.known && st_data !== store_seen.data)
              fail($sformatf("store data of op %0d beat %0d context %0d\n seen     %h\n expected %h",
                             store_seen.op_id, store_seen.beat_number, c, st_data,
                             store_seen.data));
            port_cycle[store_seen.op_id * 4 + int'(store_seen.beat_number)] = cycle;
            if (trace)
              $display("[cycle %0d] store beat %0d of op %0d", cycle, store_seen.beat_number,
                       store_seen.op_id);
          end
        end else begin
          ev_total[EV_STALLS]++;
        end
      end else if (st_prev_stalled && !quiet_required(0)) begin
        fail("st_valid fell while st_ready was low");
      end
      st_prev_stalled = st_valid === 1'b1 && st_ready !== 1'b1;
      st_prev_ctx = st_ctx;
      st_prev_tag = st_tag;
      st_prev_beat = st_beat;
      st_prev_data = st_data;
    end
    if (first_reset_edge(0))
      core_reset_acted();
    for (int k = 0; k < 4; k++)
      ev_hist[k][cycle] = int'(ev_total[k]);

    // row model
    if (row_stage[2].valid) begin
      mac_res_valid <= 1'b1;
      mac_res_tag <= corrupt_next_tag ? row_stage[2].tag ^ 9'h001 : row_stage[2].tag;
      mac_res_data <= row_stage[2].data;
      mac_drop_next = corrupt_next_tag || late_result(row_stage[2].sampled, cycle + 1);
      late_drops += late_result(row_stage[2].sampled, cycle + 1);
      corrupt_next_tag = 1'b0;
    end else if (inject_extra_result) begin
      mac_res_valid <= 1'b1;
      mac_res_tag <= 9'($urandom());
      mac_res_data <= random_beat();
      inject_extra_result = 1'b0;
      mac_drop_next = 1'b1;
    end else begin
      mac_res_valid <= 1'b0;
      mac_res_tag <= 9'($urandom());
      mac_res_data <= random_beat();
    end
    row_stage[2] = row_stage[1];
    row_stage[1] = row_stage[0];
    row_stage[0].valid = checking && mac_op_valid === 1'b1;
    row_stage[0].tag = mac_op_tag;
    row_stage[0].data = mac_row(mac_op_a, mac_op_b, mac_op_c, mac_op_func);
    row_stage[0].sampled = cycle;

    // L2 bus, checked through both resets
    if (cycle >= 3) begin
      slot = (cycle - 2) % 4;
      if (l2_in_valid_hist[slot]) begin
        if (l2_out_valid !== 1'b1 || l2_out_bus !== l2_in_bus_hist[slot])
          fail("l2_out_ differs from l2_in_ two cycles earlier");
        l2_out_known = 1'b1;
      end else begin
        if (l2_out_valid !== 1'b0)
          fail("l2_out_valid high two cycles after l2_in_valid was low");
        if (l2_out_known && l2_out_bus !== l2_out_prev)
          fail("l2_out_bus did not hold its value while l2_out_valid was low");
      end
    end
    l2_out_prev = l2_out_bus;
    l2_in_valid_hist[cycle % 4] = l2_in_valid === 1'b1;
    l2_in_bus_hist[cycle % 4] = l2_in_bus;
    l2_in_valid <= $urandom_range(99) < l2_valid_pct;
    for (int i = 0; i < 18; i++)
      l2_in_bus[32*i +: 32] <= $urandom();

    // AXI slave behaviour
    axi_out = {axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid,
               axi_rdata, axi_rresp};
    if (trace && (axi_arvalid || axi_awvalid || axi_out[40:33] != 0))
      $display("[cycle %0d] cfg_clken %b aw %b/%b w %b/%b b %b/%b ar %b/%b r %b/%b data %h",
               cycle, cfg_clken, axi_awvalid, axi_awready, axi_wvalid, axi_wready, axi_bvalid,
               axi_bready, axi_arvalid, axi_arready, axi_rvalid, axi_rready, axi_rdata);
    cfg_edge_now = cfg_clken === 1'b1;
    if (checking && cfg_clken_prev === 1'b0 && axi_out !== axi_out_prev)
      fail("an AXI output changed at a core_clk edge that was not a cfg_clk edge");
    if (cfg_valids_low()) begin
      b_waiting = 1'b0;
      r_waiting = 1'b0;
    end
    if (checking && cfg_edge_now && !cfg_readies_low()) begin
      if (axi_awready !== axi_wready)
        fail("axi_awready and axi_wready differ");
      if (axi_awready === 1'b1 && !(axi_awvalid === 1'b1 && axi_wvalid === 1'b1))
        fail("axi_awready raised without both axi_awvalid and axi_wvalid");
      if (axi_arready === 1'b1 && axi_arvalid !== 1'b1)
        fail("axi_arready raised without axi_arvalid");
      if (axi_awready === 1'b1 && axi_bvalid === 1'b1)
        fail("axi_awready raised while a write response is waiting");
      if (axi_arready === 1'b1 && axi_rvalid === 1'b1)
        fail("axi_arready raised while a read response is waiting");
      if (!cfg_valids_low() && b_waiting && (axi_bvalid !== 1'b1 || axi_bresp !== b_prev_resp))
        fail("write response not held until taken");
      if (!cfg_valids_low() && r_waiting && (axi_rvalid !== 1'b1 || {axi_rdata, axi_rresp} !== r_prev))
        fail("read response not held until taken");

      // an access offered at R9 of a cfg reset is taken at R11, and one held over a core reset
      // at the first cfg_clk edge from R5 on
      if (low_run[1] == 0 && high_run[1] == 11 && low_run[0] == 0 && high_run[0] >= 8) begin
        if (arvalid_prev === 1'b1 && axi_arvalid === 1'b1 && axi_arready !== 1'b1)
          fail("AXI read offered at the ninth edge after cfg_rst_n rose not taken at the eleventh");
        if (awvalid_prev === 1'b1 && axi_awvalid === 1'b1 && axi_awready !== 1'b1)
          fail("AXI write offered at the ninth edge after cfg_rst_n rose not taken at the eleventh");
      end
      if (!core_hold_done && low_run[0] == 0 && high_run[0] >= 5) begin
        core_hold_done = 1'b1;
        core_hold_edge = cycle;
        if (core_ar_held && axi_arready !== 1'b1)
          fail($sformatf("held AXI read of core-domain register %h not taken at the first cfg_clk edge after the core reset",
                         axi_araddr));
        if (core_aw_held && axi_awready !== 1'b1)
          fail($sformatf("held AXI write of core-domain register %h not taken at the first cfg_clk edge after the core reset",
                         axi_awaddr));
      end
      core_ar_held = axi_arvalid === 1'b1 && axi_arready !== 1'b1 && is_core_address(axi_araddr)
                     && !(axi_rvalid === 1'b1 && axi_rready !== 1'b1);
      core_aw_held = axi_awvalid === 1'b1 && axi_wvalid === 1'b1 && axi_awready !== 1'b1
                     && is_core_address(axi_awaddr) && !(axi_bvalid === 1'b1 && axi_bready !== 1'b1);

      b_waiting = axi_bvalid === 1'b1 && axi_bready !== 1'b1;
      b_prev_resp = axi_bresp;
      r_waiting = axi_rvalid === 1'b1 && axi_rready !== 1'b1;
      r_prev = {axi_rdata, axi_rresp};
      if (axi_arvalid === 1'b1 && axi_arready === 1'b1) begin
        last_ar_cycle = cycle;
        if (is_core_address(axi_araddr) && logic_reset_edge(0))
          fail($sformatf("AXI read of core-domain register %h taken during the core reset", axi_araddr));
      end
      if (axi_awvalid === 1'b1 && axi_awready === 1'b1) begin
        last_aw_cycle = cycle;
        if (axi_awaddr == ADDR_CTRL) begin
          if (axi_wstrb[0])
            ctrl_shadow = axi_wdata[3:0];
          ctrl_change_cycle = cycle;
        end
        if (event_kind(axi_awaddr) >= 0)
          ev_clears[event_kind(axi_awaddr)].push_back(cycle);
        if (is_core_address(axi_awaddr) && logic_reset_edge(0))
          fail($sformatf("AXI write of core-domain register %h taken during the core reset", axi_awaddr));
      end
    end
    if (cfg_edge_now) begin
      arvalid_prev = axi_arvalid;
      awvalid_prev = axi_awvalid && axi_wvalid;
    end
    axi_out_prev = axi_out;
    cfg_clken_prev = cfg_clken;

    // drive the dispatch port
    if (checking) begin
      if (!(disp_valid === 1'b1 && !accepted && disp_sticky && pending[disp_ctx].size() > 0)) begin
        pick = -1;
        if ($urandom_range(99) >= disp_gap_pct) begin
          for (int k = 0; k < CONTEXTS && pick < 0; k++) begin
            cc = (rotate_start + k) % CONTEXTS;
            if (pending[cc].size() > 0 && disp_ready[cc] === 1'b1)
              pick = cc;
          end
          for (int k = 0; k < CONTEXTS && pick < 0; k++) begin
            cc = (rotate_start + k) % CONTEXTS;
            if (pending[cc].size() > 0)
              pick = cc;
          end
        end
        if (pick >= 0) begin
          disp_valid <= 1'b1;
          disp_ctx <= 2'(pick);
          disp_op <= pending[pick][0].word;
          rotate_start = pick + 1;
        end else begin
          disp_valid <= 1'b0;
        end
      end
    end

    // drive the load port
    // The load unit drops every beat it holds while core_rst_n is low, and offers no beat of an
    // accepted load until the reset has acted, because the port cannot tell old beats from new.
    if (low_run[0] == 1)
      ld_flush = 1'b1;
    if (ld_flush || low_run[0] > 0)
      for (int k = 0; k < CONTEXTS; k++)
        ld_offer[k].delete();
    if (checking) begin
      pick = -1;
      idle_offer = 1'b0;
      // a strict sender keeps its beat on the pins until it is taken
      hold_offer = ld_strict && !ld_flush && low_run[0] == 0 && ld_valid === 1'b1 && !ld_taken;
      if (!hold_offer) begin
        if ($urandom_range(99) >= ld_gap_pct) begin
          for (int k = 0; k < CONTEXTS && pick < 0; k++) begin
            cc = (ld_rotate_start + k) % CONTEXTS;
            if (ld_offer[cc].size() > 0 && !ld_held(cc) && (ld_strict || ld_ready[cc] === 1'b1))
              pick = cc;
          end
          for (int k = 0; k < CONTEXTS && pick < 0; k++) begin
            cc = (ld_rotate_start + k) % CONTEXTS;
            if (ld_offer[cc].size() > 0 && !ld_held(cc))
              pick = cc;
          end
          if (pick < 0 && ld_offer_idle && !ld_strict) begin
            for (int k = 0; k < CONTEXTS && pick < 0; k++) begin
              cc = (ld_rotate_start + k) % CONTEXTS;
              if (ld_pending[cc].size() == 0 && ld_offer[cc].size() == 0)
                pick = cc;
            end
            idle_offer = pick >= 0;
          end
        end
        if (pick >= 0) begin
          ld_valid <= 1'b1;
          ld_ctx <= 2'(pick);
          ld_data <= idle_offer ? random_beat() : ld_offer[pick][0];
          ld_rotate_start = pick + 1;
        end else begin
          ld_valid <= 1'b0;
        end
      end

      case (st_mode)
        0: st_ready <= 1'b1;
        1: st_ready <= ~st_ready;
        2: st_ready <= $urandom_range(99) < st_ready_pct;
        default: st_ready <= 1'b0;
      endcase
    end
    -> sampled;
  end

  // op queues of the four cores
  function automatic void push_op(int c, bit [63:0] word, int mark = 0);
    pending_op_t po;
    po.word = word;
    po.has_data = 1'b0;
    po.mark = mark;
    for (int b = 0; b < BEATS; b++)
      po.data[b] = '0;
    pending[c].push_back(po);
  endfunction

  function automatic void push_load(int c, int vd, beat_t data[BEATS], int mark = 0);
    pending_op_t po;
    po.word = encode(CLASS_LD, 0, vd);
    po.has_data = 1'b1;
    po.mark = mark;
    po.data = data;
    pending[c].push_back(po);
  endfunction

  function automatic int pending_total();
    int total = 0;
    for (int c = 0; c < CONTEXTS; c++)
      total += pending[c].size();
    return total;
  endfunction

  task automatic wait_cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic wait_dispatched(int limit = 20000);
    int start = cycle;
    while (pending_total() != 0) begin
      @(posedge core_clk);
      if (cycle - start > limit)
        fail("ops were not accepted at the dispatch port in time");
    end
  endtask

  function automatic bit bench_busy();
    if (pending_total() != 0 || model.pending_beats() != 0)
      return 1;
    for (int c = 0; c < CONTEXTS; c++)
      if (ld_pending[c].size() != 0)
        return 1;
    for (int i = 0; i < 3; i++)
      if (row_stage[i].valid)
        return 1;
    return 0;
  endfunction

  function automatic string drain_report();
    string text = "";
    for (int c = 0; c < CONTEXTS; c++)
      text = {text, $sformatf(" ctx%0d pending %0d loads %0d mac %0d chain %0d store %0d;", c,
              pending[c].size(), ld_pending[c].size(), model.mac_expect[c].size(),
              model.chain_expect[c].size(), model.store_expect[c].size())};
    return {text, $sformatf(" ld_valid %b ld_ctx %0d ld_ready %b disp_ready %b", ld_valid, ld_ctx,
                            ld_ready, disp_ready)};
  endfunction

  int idle_run = 0;

  always @(posedge core_clk)
    idle_run <= bench_busy() ? 0 : idle_run + 1;

  task automatic drain(int limit = 20000);
    int since = cycle;
    wait ((idle_run >= 24 && cycle >= since + 24) || cycle > since + limit);
    if (idle_run < 24)
      fail({"drain timed out:", drain_report()});
  endtask

  task automatic wait_accept();
    longint count = accepted_total;
    while (accepted_total == count)
      @(posedge core_clk);
  endtask

  task automatic wait_mark(int mark, int limit = 5000);
    int start = cycle;
    while (!mark_to_id.exists(mark)) begin
      @(posedge core_clk);
      if (cycle - start > limit)
        fail($sformatf("op with mark %0d was not accepted", mark));
    end
  endtask

  task automatic wait_port(int mark, int beat, int limit = 5000);
    int start = cycle;
    wait_mark(mark, limit);
    while (!port_cycle.exists(mark_to_id[mark] * 4 + beat)) begin
      @(posedge core_clk);
      if (cycle - start > limit)
        fail($sformatf("beat %0d of op with mark %0d did not reach its port", beat, mark));
    end
  endtask

  // cycles from the accepting edge to the first cycle the beat is valid at the pins
  function automatic int beat_delay(int mark, int beat, int from_mark);
    return port_cycle[mark_to_id[mark] * 4 + beat] - accept_cycle[mark_to_id[from_mark]] - 1;
  endfunction

  // AXI4-Lite master on cfg_clk, with one engine for each direction so that a read and a
  // write can be offered at the same cfg_clk edge. A response that a cfg reset drops at C2
  // is recorded with response code 3.
  typedef struct {
    bit [11:0] addr;
    bit [31:0] data;
    bit [3:0] strb;
    int ready_delay;
  } axi_request_t;

  axi_request_t read_requests[$];
  axi_request_t write_requests[$];
  int reads_issued = 0;
  int reads_done = 0;
  int writes_issued = 0;
  int writes_done = 0;
  bit [31:0] read_data[int];
  bit [1:0] read_resp[int];
  int read_handshake[int];
  bit [1:0] write_resp[int];
  int write_handshake[int];

  task automatic cfg_edge();
    do
      @(sampled);
    while (s_cfg_clken !== 1'b1);
  endtask

  initial begin : read_engine
    axi_request_t request;
    int epoch;
    forever begin
      cfg_edge();
      if (read_requests.size() != 0) begin
        request = read_requests.pop_front();
        axi_arvalid <= 1'b1;
        axi_araddr <= request.addr;
        do
          cfg_edge();
        while (s_arready !== 1'b1);
        read_handshake[reads_done] = s_cycle;
        epoch = cfg_valid_clears;
        axi_arvalid <= 1'b0;
        repeat (request.ready_delay)
          cfg_edge();
        axi_rready <= 1'b1;
        do
          cfg_edge();
        while (s_rvalid !== 1'b1 && epoch == cfg_valid_clears);
        read_data[reads_done] = s_rdata;
        read_resp[reads_done] = (s_rvalid === 1'b1) ? s_rresp : 2'b11;
        axi_rready <= 1'b0;
        reads_done++;
      end
    end
  end

  initial begin : write_engine
    axi_request_t request;
    int epoch;
    forever begin
      cfg_edge();
      if (write_requests.size() != 0) begin
        request = write_requests.pop_front();
        axi_awvalid <= 1'b1;
        axi_awaddr <= request.addr;
        axi_wvalid <= 1'b1;
        axi_wdata <= request.data;
        axi_wstrb <= request.strb;
        do
          cfg_edge();
        while (!(s_awready === 1'b1 && s_wready === 1'b1));
        write_handshake[writes_done] = s_cycle;
        epoch = cfg_valid_clears;
        axi_awvalid <= 1'b0;
        axi_wvalid <= 1'b0;
        repeat (request.ready_delay)
          cfg_edge();
        axi_bready <= 1'b1;
        do
          cfg_edge();
        while (s_bvalid !== 1'b1 && epoch == cfg_valid_clears);
        write_resp[writes_done] = (s_bvalid === 1'b1) ? s_bresp : 2'b11;
        axi_bready <= 1'b0;
        writes_done++;
      end
    end
  end

  // requests are queued on the falling edge, so both engines see them at one cfg_clk edge
  task automatic axi_read(input bit [11:0] addr, output bit [31:0] data, output bit [1:0] resp,
                          output int handshake, input int ready_delay = 0);
    int id;
    @(negedge core_clk);
    id = reads_issued++;
    read_requests.push_back('{addr: addr, data: 32'h0, strb: 4'h0, ready_delay: ready_delay});
    wait (reads_done > id);
    data = read_data[id];
    resp = read_resp[id];
    handshake = read_handshake[id];
  endtask

  task automatic axi_write(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strb,
                           output bit [1:0] resp, output int handshake, input int ready_delay = 0);
    int id;
    @(negedge core_clk);
    id = writes_issued++;
    write_requests.push_back('{addr: addr, data: data, strb: strb, ready_delay: ready_delay});
    wait (writes_done > id);
    resp = write_resp[id];
    handshake = write_handshake[id];
  endtask

  // a read and a write offered at one cfg_clk edge. The bench has no fork...join, because the
  // simulator's coverage build drops the join's state when it splits a long process.
  task automatic axi_read_write(input bit [11:0] addr, input bit [31:0] write_data,
                                output bit [31:0] data, output bit [1:0] resp,
                                output int read_cycle, output int write_cycle);
    int read_id;
    int write_id;
    @(negedge core_clk);
    read_id = reads_issued++;
    write_id = writes_issued++;
    read_requests.push_back('{addr: addr, data: 32'h0, strb: 4'h0, ready_delay: 0});
    write_requests.push_back('{addr: addr, data: write_data, strb: 4'hF, ready_delay: 0});
    wait (reads_done > read_id && writes_done > write_id);
    data = read_data[read_id];
    resp = read_resp[read_id];
    read_cycle = read_handshake[read_id];
    write_cycle = write_handshake[write_id];
  endtask

  task automatic read_expect(bit [11:0] addr, bit [31:0] expected, string name,
                             bit [1:0] expected_resp = RESP_OKAY);
    bit [31:0] data;
    bit [1:0] resp;
    int handshake;
    axi_read(addr, data, resp, handshake, $urandom_range(2));
    if (resp !== expected_resp)
      fail($sformatf("%s read response %0d, expected %0d", name, resp, expected_resp));
    if (data !== expected)
      fail($sformatf("%s read %h, expected %h", name, data, expected));
  endtask

  task automatic write_expect(bit [11:0] addr, bit [31:0] data, bit [3:0] strb, string name,
                              bit [1:0] expected_resp = RESP_OKAY);
    bit [1:0] resp;
    int handshake;
    axi_write(addr, data, strb, resp, handshake, $urandom_range(2));
    if (resp !== expected_resp)
      fail($sformatf("%s write response %0d, expected %0d", name, resp, expected_resp));
  endtask

  // a counter that counts pin events, read while it counts
  task automatic read_counter(bit [11:0] addr, string name);
    bit [31:0] data;
    bit [1:0] resp;
    int handshake;
    axi_read(addr, data, resp, handshake);
    check_counter_read(addr, data, resp, handshake, name);
  endtask

  task automatic check_counter_read(bit [11:0] addr, bit [31:0] data, bit [1:0] resp,
                                    int handshake, string name);
    longint expected = counter_expected(event_kind(addr), handshake);
    if (trace)
      $display("[cycle %0d] %s read %0d, address taken at cycle %0d", cycle, name, data, handshake);
    if (resp !== RESP_OKAY || data !== 32'(expected))
      fail($sformatf("%s read %0d (response %0d), address taken at cycle %0d, expected %0d", name, data,
                     resp, handshake, expected));
  endtask

  task automatic check_counters();
    read_counter(ADDR_OPS_ACCEPTED, "OPS_ACCEPTED");
    read_expect(ADDR_BEATS_ISSUED, 32'(model.beats_issued), "BEATS_ISSUED");
    read_expect(ADDR_CONFLICTS, 32'(model.conflicts), "CONFLICTS");
    read_counter(ADDR_MAC_DROPPED, "MAC_DROPPED");
    read_expect(ADDR_CVT_BEATS, 32'(model.cvt_beats), "CVT_BEATS");
    read_counter(ADDR_OPS_DROPPED, "OPS_DROPPED");
    read_counter(ADDR_ST_STALLS, "ST_STALLS");
  endtask

  task automatic check_idle_status();
    bit [31:0] data;
    bit [1:0] resp;
    int handshake;
    axi_read(ADDR_STATUS, data, resp, handshake);
    if (resp !== RESP_OKAY || data[7:0] !== 8'hFF)
      fail($sformatf("STATUS %h (response %0d) with every context idle, expected bits 7:0 all set",
                     data, resp));
  endtask

  // resets
  task automatic reset_both();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (10) @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    checking = 1'b1;
    repeat (8) @(posedge core_clk);
    running = 1'b1;
  endtask

  task automatic pulse_reset(int domain, int length);
    @(negedge core_clk);
    if (domain == 0)
      core_rst_n = 1'b0;
    else
      cfg_rst_n = 1'b0;
    repeat (length) @(negedge core_clk);
    if (domain == 0)
      core_rst_n = 1'b1;
    else
      cfg_rst_n = 1'b1;
  endtask

  // register set-up and dump
  task automatic init_registers();
    for (int c = 0; c < CONTEXTS; c++)
      for (int r = 0; r < VREGS; r++)
        push_op(c, encode(CLASS_LD, 0, r));
    for (int c = 0; c < CONTEXTS; c++)
      for (int p = 0; p < PREGS; p++)
        push_op(c, encode(CLASS_CMP, 2 + $urandom_range(3), 0, $urandom_range(31),
                          $urandom_range(31), 0, 0, 0, p));
    drain();
    wait_block_idle();
  endtask

  // compares leave nothing at the ports, so the set-up ends when STATUS shows the block idle
  task automatic wait_block_idle(int limit = 2000);
    bit [31:0] data;
    bit [1:0] resp;
    int handshake;
    int start = cycle;
    do begin
      axi_read(ADDR_STATUS, data, resp, handshake);
      if (cycle - start > limit)
        fail($sformatf("STATUS %h, not every context idle %0d cycles after the set-up drained", data, limit));
    end while (data[7:0] !== 8'hFF);
  endtask

  task automatic dump_registers(bit predicates);
    for (int c = 0; c < CONTEXTS; c++)
      for (int r = 0; r < VREGS; r++)
        push_op(c, encode(CLASS_ST, 0, 0, r, 0, 0, 0, 0, 0, 0, 0, 0, 0, r));
    if (predicates) begin
      beat_t identity[BEATS];
      for (int b = 0; b < BEATS; b++)
        for (int j = 0; j < 32; j++)
          identity[b][8*j +: 8] = 8'h40 + j;
      for (int c = 0; c < CONTEXTS; c++) begin
        push_load(c, 30, identity);
        for (int p = 0; p < PREGS; p++) begin
          push_op(c, encode(CLASS_PERM, 6, 31, 30, 0, 0, p));
          push_op(c, encode(CLASS_ST, 0, 0, 31, 0, 0, 0, 0, 0, 0, 0, 0, 0, 8'h80 + p));
        end
      end
    end
    drain();
  endtask

  // op generators
  function automatic void distinct_residues(int count, int avoid, ref int residues[$]);
    residues.delete();
    while (residues.size() < count) begin
      int r = $urandom_range(7);
      bit used = (r == avoid);
      foreach (residues[i])
        if (residues[i] == r)
          used = 1;
      if (!used)
        residues.push_back(r);
    end
  endfunction

  int pipe_rotate[CONTEXTS] = '{0, 0, 0, 0};
  int long_rotate[CONTEXTS] = '{0, 0, 0, 0};

  // sources come from z0 to z15 in distinct banks, pipe results go to z16 to z23, and
  // multiply-add and load results rotate through z24 to z31 so that no op waits on them
  function automatic bit [63:0] workload_op(int c, int mac_weight = 22);
    int residues[$];
    int pick = $urandom_range(99);
    int vd_pipe = 16 + (pipe_rotate[c] % 8);
    int vd_long = 24 + (long_rotate[c] % 8);
    int s1;
    int s2;
    int s3;
    int pg = $urandom_range(7);
    int pd = 8 + $urandom_range(7);
    int tag = $urandom_range(255);
    int cvt = ($urandom_range(7) == 0) ? 1 + $urandom_range(2) : 0;
    int rest = 100 - mac_weight;
    distinct_residues(3, vd_pipe % 8, residues);
    s1 = residues[0] + 8 * $urandom_range(1);
    s2 = residues[1] + 8 * $urandom_range(1);
    s3 = residues[2] + 8 * $urandom_range(1);
    if (pick < mac_weight) begin
      long_rotate[c]++;
      return encode(CLASS_MAC, $urandom_range(7), vd_long, s1, s2, s3, 0, 0, 0, 0, cvt,
                    $urandom_range(1), $urandom_range(2), tag);
    end
    pick = (pick - mac_weight) * 78 / rest;
    if (pick < 18) begin
      pipe_rotate[c]++;
      return encode(CLASS_INT, $urandom_range(6), vd_pipe, s1, s2, 0, pg, $urandom_range(2));
    end
    if (pick < 28) begin
      pipe_rotate[c]++;
      return encode(CLASS_MINMAX, $urandom_range(6), vd_pipe, s1, s2, 0, pg, $urandom_range(2));
    end
    if (pick < 36)
      return encode(CLASS_CMP, $urandom_range(5), 0, s1, s2, 0, pg, $urandom_range(2), pd);
    if (pick < 50) begin
      pipe_rotate[c]++;
      return encode(CLASS_PERM, $urandom_range(6), vd_pipe, s1, s2, 0, pg, 0, 0,
                    $urandom_range(31));
    end
    if (pick < 60)
      return encode(CLASS_CHAIN, 0, $urandom_range(31), s1, 0, 0, 0, 0, 0, 0, cvt);
    if (pick < 66) begin
      long_rotate[c]++;
      return encode(CLASS_LD, 0, vd_long);
    end
    return encode(CLASS_ST, 0, 0, s1, 0, 0, 0, 0, 0, 0, 0, 0, 0, tag);
  endfunction

  function automatic bit [63:0] random_op();
    int cls = $urandom_range(7);
    int func = $urandom_range(7);
    int pmode = $urandom_range(2);
    if ($urandom_range(49) == 0)
      pmode = 3;
    if ($urandom_range(9) != 0) begin
      case (cls)
        CLASS_INT, CLASS_MINMAX, CLASS_PERM: func = $urandom_range(6);
        CLASS_CMP: func = $urandom_range(5);
        CLASS_MAC: ;
        default: func = 0;
      endcase
    end
    return encode(cls, func, $urandom_range(31), $urandom_range(31), $urandom_range(31),
                  $urandom_range(31), $urandom_range(15), pmode, $urandom_range(15),
                  $urandom_range(31), $urandom_range(3), $urandom_range(1), $urandom_range(3),
                  $urandom_range(255));
  endfunction

  // keeps every core's op queue topped up
  bit feeding = 1'b0;
  int feed_kind = 0;
  bit [3:0] feed_mask = 4'hF;

  function automatic bit [63:0] undefined_op();
    int cls = $urandom_range(7);
    if ($urandom_range(1) == 0)
      return encode(cls, 1 + $urandom_range(6), 20, 1, 2, 3, 0, 3);
    return encode(cls, (cls == CLASS_CMP) ? 6 + $urandom_range(1) : 7, 20, 1, 2, 3);
  endfunction

  task automatic feed();
    while (feeding) begin
      for (int c = 0; c < CONTEXTS; c++)
        while (feed_mask[c] && pending[c].size() < 4)
          if (feed_kind == 2 && $urandom_range(5) == 0)
            push_op(c, undefined_op());
          else
            push_op(c, (feed_kind == 1) ? random_op() : workload_op(c));
      @(posedge core_clk);
    end
  endtask

  task automatic inject_results();
    while (feeding) begin
      wait_cycles(7 + $urandom_range(20));
      inject_extra_result = 1'b1;
    end
  endtask

  // runs
  task automatic run_workload();
    longint accepted_start;
    longint visible_start;
    longint ports_start;
    int window_start;
    int window;
    bit [31:0] issued_start;
    bit [31:0] issued_end;
    bit [1:0] resp;
    int handshake_start;
    int handshake_end;
    longint beats;
    longint figure;
    longint port_beats;
    longint visible_beats;
    longint counted;

    init_registers();
    st_mode = 0;
    feed_kind = 0;
    feeding = 1'b1;
    fork
      feed();
    join_none
    wait_cycles(400);

    // the window runs from one accepted op to another, so it holds whole ops
    axi_read(ADDR_BEATS_ISSUED, issued_start, resp, handshake_start);
    wait_accept();
    accepted_start = accepted_total;
    visible_start = visible_ops_total;
    ports_start = port_beats_total;
    window_start = last_accept_cycle;
    wait_cycles(6000);
    wait_accept();
    window = last_accept_cycle - window_start;
    beats = 4 * (accepted_total - accepted_start);
    visible_beats = 4 * (visible_ops_total - visible_start);
    port_beats = port_beats_total - ports_start;
    axi_read(ADDR_BEATS_ISSUED, issued_end, resp, handshake_end);
    counted = longint'(issued_end - issued_start);
    figure = (beats * 1000 + window / 2) / window;
    $display("FIGURE sustained_beats_per_kcycle %0d", figure);
    $display("workload: %0d ops accepted in %0d cycles, BEATS_ISSUED advanced %0d in %0d cycles, %0d beats at mac_op_, chain_ and st_ against %0d expected",
             beats / 4, window, counted, handshake_end - handshake_start, port_beats, visible_beats);
    if (figure < 1000)
      fail($sformatf("sustained throughput %0d beats per 1,000 cycles, below 1,000", figure));
    if (counted * 1000 / (handshake_end - handshake_start) < 990
        || counted * 1000 / (handshake_end - handshake_start) > 1010)
      fail($sformatf("BEATS_ISSUED advanced %0d in %0d cycles, not one beat per cycle",
                     counted, handshake_end - handshake_start));
    if (port_beats < visible_beats - 160 || port_beats > visible_beats + 160)
      fail($sformatf("%0d beats seen at the ports against %0d from accepted ops", port_beats,
                     visible_beats));

    feeding = 1'b0;
    drain();
    dump_registers(1);
    check_counters();
    check_idle_status();
  endtask

  // accept-to-array limits in edges
  localparam int IDLE_EDGES = 5;
  localparam int MID_ISSUE_EDGES = 7;
  localparam int GOAL_EDGES = 8;

  localparam int AHEAD_CLASSES = 9;
  localparam int NO_RESULT = 0;
  localparam int BYPASSED = 1;
  localparam int NOT_BYPASSED = 2;

  // The op behind is accepted offset edges after the op ahead, both on an idle pipe. Each is
  // pushed right after the monitor has driven the dispatch port, so it is offered at the next
  // edge and accepted at the one after.
  task automatic latency_case(int ahead_ctx, bit [63:0] ahead, bit [63:0] behind, int offset,
                              int mark, output int edges);
    @(sampled);
    push_op(ahead_ctx, ahead, mark);
    repeat (offset) @(sampled);
    push_op(0, behind, mark + 1);
    wait_port(mark + 1, 0);
    if (accept_cycle[mark_to_id[mark + 1]] - accept_cycle[mark_to_id[mark]] != offset)
      fail($sformatf("latency case accepted its two ops %0d edges apart, expected %0d",
                     accept_cycle[mark_to_id[mark + 1]] - accept_cycle[mark_to_id[mark]], offset));
    edges = beat_delay(mark + 1, 0, mark + 1);
    drain();
  endtask

  function automatic bit [63:0] behind_op(int kind, int source);
    if (kind == 0)
      return encode(CLASS_MAC, 1, 20, source, 4, 5);
    return encode(CLASS_CHAIN, 0, 21, source);
  endfunction

  task automatic run_latency();
    int idle[2];
    string idle_names[2] = '{"multiply-add", "chain op"};
    string behind_names[2] = '{"multiply-add", "chain op"};
    string ahead_names[AHEAD_CLASSES] = '{"an add", "a maximum", "a shift", "a permute",
                                          "a compare", "a multiply-add", "a chain op", "a load",
                                          "a store"};
    string form_names[3] = '{"same context", "other context", "reading its result"};
    string case_names[3] = '{"of its context", "of another context", "whose result it reads"};
    bit [63:0] ahead_ops[AHEAD_CLASSES];
    int result_kind[AHEAD_CLASSES] = '{BYPASSED, BYPASSED, BYPASSED, BYPASSED, NO_RESULT,
                                       NOT_BYPASSED, NO_RESULT, NOT_BYPASSED, NO_RESULT};
    int result_reg[AHEAD_CLASSES] = '{10, 10, 10, 10, 0, 11, 0, 11, 0};
    string over[$];
    string worst_case = "";
    int worst = 0;
    int mark = 100;
    init_registers();

    // op on an idle pipe
    push_op(0, encode(CLASS_MAC, 0, 20, 1, 2, 3), 1);
    wait_port(1, 0);
    idle[0] = beat_delay(1, 0, 1);
    drain();

    push_op(1, encode(CLASS_CHAIN, 0, 21, 4), 2);
    wait_port(2, 0);
    idle[1] = beat_delay(2, 0, 2);
    drain();

    foreach (idle[i]) begin
      $display("latency: %s on an idle pipe, %0d edges", idle_names[i], idle[i]);
      if (idle[i] != IDLE_EDGES)
        over.push_back($sformatf("%s on an idle pipe took %0d edges, expected %0d", idle_names[i],
                                 idle[i], IDLE_EDGES));
      if (idle[i] > worst) begin
        worst = idle[i];
        worst_case = {idle_names[i], " on an idle pipe"};
      end
    end

    // a chain op writes no register, so a load pending on the register in its tag does not
    // keep it from skipping Q
    ld_hold[2] = 1'b1;
    push_op(2, encode(CLASS_LD, 0, 25));
    wait_cycles(20);
    push_op(2, encode(CLASS_CHAIN, 0, 25, 4), 7);
    wait_port(7, 0);
    $display("latency: idle chain port with a load pending on the register in its tag, %0d cycles",
             beat_delay(7, 0, 7));
    if (beat_delay(7, 0, 7) > idle[1])
      fail($sformatf("a chain op whose tag register has a load pending took %0d cycles to its port, %0d on an idle pipe",
                     beat_delay(7, 0, 7), idle[1]));
    ld_hold[2] = 1'b0;
    drain();

    // The op ahead reads z1, z2 and z6, the op behind z3, z4 and z5, all in different banks. A
    // compare, a chain op and a store leave no vector result for the op behind to read. A reader
    // of a multiply-add or load result waits in its queue, which is not part of the goal.
    ahead_ops[0] = encode(CLASS_INT, 0, 10, 1, 2);
    ahead_ops[1] = encode(CLASS_MINMAX, 1, 10, 1, 2);
    ahead_ops[2] = encode(CLASS_MINMAX, 4, 10, 1, 2);
    ahead_ops[3] = encode(CLASS_PERM, 1, 10, 1, 2);
    ahead_ops[4] = encode(CLASS_CMP, 2, 0, 1, 2, 0, 0, 0, 9);
    ahead_ops[5] = encode(CLASS_MAC, 0, 11, 1, 2, 6);
    ahead_ops[6] = encode(CLASS_CHAIN, 0, 13, 1);
    ahead_ops[7] = encode(CLASS_LD, 0, 11);
    ahead_ops[8] = encode(CLASS_ST, 0, 0, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 8'h5A);

    // alternation delays the first beat by one edge at most, a dependency by two
    for (int behind = 0; behind < 2; behind++)
      for (int ahead = 0; ahead < AHEAD_CLASSES; ahead++) begin
        string text = "";
        string waiting = "";
        for (int form = 0; form < 3; form++) begin
          bit goal = form < 2 || result_kind[ahead] == BYPASSED;
          int limit = (form == 2) ? IDLE_EDGES + 2 : IDLE_EDGES + 1;
          string seen = "";
          if (form == 2 && result_kind[ahead] == NO_RESULT)
            continue;
          limit = (limit < MID_ISSUE_EDGES) ? limit : MID_ISSUE_EDGES;
          limit = (limit < GOAL_EDGES) ? limit : GOAL_EDGES;
          for (int offset = 1; offset <= 4; offset++) begin
            int edges;
            string unit = (offset == 1) ? "edge" : "edges";
            string name = $sformatf("%s accepted %0d %s after %s %s", behind_names[behind], offset,
                                    unit, ahead_names[ahead], case_names[form]);
            latency_case((form == 1) ? 1 : 0, ahead_ops[ahead],
                         behind_op(behind, (form == 2) ? result_reg[ahead] : 3), offset, mark, edges);
            mark += 2;
            seen = {seen, $sformatf(" %0d", edges)};
            if (!goal)
              continue;
            if (edges > limit)
              over.push_back($sformatf("%s took %0d edges, limit %0d", name, edges, limit));
            if (edges > worst) begin
              worst = edges;
              worst_case = name;
            end
          end
          if (!goal)
            waiting = seen;
          else if (form == 0)
            text = {form_names[form], seen};
          else
            text = {text, ", ", form_names[form], seen};
        end
        $display("latency: %s 1 to 4 edges behind %s: %s", behind_names[behind], ahead_names[ahead], text);
        if (waiting != "")
          $display("latency: %s 1 to 4 edges behind %s whose result it reads:%s, not part of the goal",
                   behind_names[behind], ahead_names[ahead], waiting);
      end

    $display("FIGURE accept_to_array_cycles %0d", worst);
    $display("latency: worst %0d edges, %s", worst, worst_case);
    foreach (over[i])
      $display("latency: over the limit: %s", over[i]);
    if (over.size() != 0)
      fail($sformatf("%0d latency cases off their limit, the first: %s", over.size(), over[0]));

    dump_registers(0);
    check_counters();
  endtask

  bit [31:0] conflicts_seen = 0;

  task automatic expect_conflicts(int delta, string name);
    bit [31:0] data;
    bit [1:0] resp;
    int handshake;
    axi_read(ADDR_CONFLICTS, data, resp, handshake);
    if (data - conflicts_seen != delta)
      fail($sformatf("%s: CONFLICTS advanced by %0d, expected %0d", name, data - conflicts_seen, delta));
    conflicts_seen = data;
  endtask

  task automatic conflict_case(int vs1, int vs2, int vs3, int extra, int mark, string name);
    push_op(0, encode(CLASS_MAC, 0, 20, vs1, vs2, vs3), mark);
    push_op(0, encode(CLASS_CHAIN, 0, 21, 28), mark + 1);
    wait_port(mark + 1, 3);
    wait_port(mark, 3);
    for (int b = 1; b < BEATS; b++)
      if (beat_delay(mark, b, mark) - beat_delay(mark, b - 1, mark) < 1 + extra)
        fail($sformatf("%s: beats %0d and %0d left %0d cycles apart, expected at least %0d", name,
                       b - 1, b, beat_delay(mark, b, mark) - beat_delay(mark, b - 1, mark), 1 + extra));
    begin
      int first = beat_delay(mark, 0, mark);
      int last = beat_delay(mark, 3, mark);
      if (beat_delay(mark + 1, 3, mark) > last)
        last = beat_delay(mark + 1, 3, mark);
      $display("conflicts: %s, beats at %0d %0d %0d %0d, the op and its follower span %0d cycles", name,
               beat_delay(mark, 0, mark), beat_delay(mark, 1, mark), beat_delay(mark, 2, mark),
               beat_delay(mark, 3, mark), last - first + 1 + extra);
      if (last - first + 1 + extra != 4 * (1 + extra) + 4)
        fail($sformatf("%s: the op and an independent follower took %0d issue cycles, expected %0d",
                       name, last - first + 1 + extra, 4 * (1 + extra) + 4));
    end
    drain();
    expect_conflicts(4 * extra, name);
  endtask

  // a two-row multiply-add while an add of another context waits in its queue for load data
  task automatic conflict_beside_wait(int mark);
    string name = "two rows in one bank beside an op waiting for load data";
    ld_hold[1] = 1'b1;
    push_op(1, encode(CLASS_LD, 0, 11));
    push_op(1, encode(CLASS_INT, 0, 20, 3, 11));
    wait_cycles(20);
    push_op(2, encode(CLASS_MAC, 0, 21, 4, 12, 5), mark);
    wait_port(mark, 3);
    $display("conflicts: %s, beats at %0d %0d %0d %0d", name, beat_delay(mark, 0, mark),
             beat_delay(mark, 1, mark), beat_delay(mark, 2, mark), beat_delay(mark, 3, mark));
    for (int b = 1; b < BEATS; b++)
      if (beat_delay(mark, b, mark) - beat_delay(mark, b - 1, mark) != 2)
        fail($sformatf("%s: beats %0d and %0d left %0d cycles apart, expected 2", name, b - 1, b,
                       beat_delay(mark, b, mark) - beat_delay(mark, b - 1, mark)));
    ld_hold[1] = 1'b0;
    drain();
    expect_conflicts(8, name);
  endtask

  // timing cases start once an op has passed through the pipe after the register set-up
  task automatic warm_up();
    push_op(3, encode(CLASS_CHAIN, 0, 0, 0));
    drain();
  endtask

  task automatic run_conflicts();
    init_registers();
    warm_up();
    begin
      bit [31:0] data;
      bit [1:0] resp;
      int handshake;
      axi_read(ADDR_CONFLICTS, conflicts_seen, resp, handshake);
    end

    conflict_case(3, 11, 5, 1, 10, "two rows in one bank");
    conflict_case(3, 11, 19, 2, 20, "three rows in one bank");
    conflict_case(3, 3, 3, 0, 30, "three sources naming one register");
    conflict_case(3, 11, 3, 1, 40, "two rows, one register named twice");
    conflict_beside_wait(50);

    push_op(1, encode(CLASS_INT, 0, 8, 0, 16, 0, 0, 1));
    push_op(1, encode(CLASS_ST, 0, 0, 8, 0, 0, 0, 0, 0, 0, 0, 0, 0, 8));
    drain();
    expect_conflicts(8, "merging op whose old destination is a third row");

    push_op(1, encode(CLASS_INT, 1, 9, 1, 2, 0, 1, 1));
    push_op(1, encode(CLASS_ST, 0, 0, 9, 0, 0, 0, 0, 0, 0, 0, 0, 0, 9));
    drain();
    expect_conflicts(4, "merging op whose old destination is a second row");

    push_op(1, encode(CLASS_INT, 1, 10, 2, 18, 0, 1, 2));
    push_op(1, encode(CLASS_ST, 0, 0, 10, 0, 0, 0, 0, 0, 0, 0, 0, 0, 10));
    drain();
    expect_conflicts(4, "zeroing op does not read its old destination");

    push_op(2, encode(CLASS_INT, 0, 4, 3, 3));
    push_op(2, encode(CLASS_PERM, 6, 5, 13, 21, 0, 2));
    push_op(2, encode(CLASS_INT, 6, 6, 14, 22));
    push_op(2, encode(CLASS_ST, 0, 0, 4));
    push_op(2, encode(CLASS_ST, 0, 0, 5));
    push_op(2, encode(CLASS_ST, 0, 0, 6));
    drain();
    expect_conflicts(0, "sources that are read once");

    dump_registers(0);
    check_counters();
  endtask

  // Context 0 has three loads awaiting beats, a chain op and two more loads. The fourth load
  // takes the last room while it waits behind the chain op, so the fifth stays in its queue. In
  // issue it would hold a place until context 0's data came, and context 1's dependent pair
  // would lose its two-cycle spacing.
  task automatic load_room_pair(int base, int sched[4], int mark);
    ld_hold[0] = 1'b1;
    for (int r = 24; r < 27; r++)
      push_op(0, encode(CLASS_LD, 0, r));
    push_op(0, encode(CLASS_CHAIN, 0, 3, 3), mark);
    push_op(0, encode(CLASS_LD, 0, 27));
    push_op(0, encode(CLASS_LD, 0, 28));
    wait_port(mark, 3);
    wait_cycles(20);

    push_op(1, encode(CLASS_INT, 0, 12, 3, 5), mark + 1);
    push_op(1, encode(CLASS_CHAIN, 0, 12, 12), mark + 2);
    wait_port(mark + 2, 3);
    $display("dependent: an add feeding a chain op while a load of another context waits for load room, beats at %0d %0d %0d %0d",
             beat_delay(mark + 2, 0, mark + 1), beat_delay(mark + 2, 1, mark + 1),
             beat_delay(mark + 2, 2, mark + 1), beat_delay(mark + 2, 3, mark + 1));
    for (int b = 0; b < BEATS; b++)
      if (beat_delay(mark + 2, b, mark + 1) > base + sched[b])
        fail($sformatf("beside a load waiting for room: dependent beat %0d left %0d cycles after the producer's acceptance, expected at most %0d",
                       b, beat_delay(mark + 2, b, mark + 1), base + sched[b]));

    ld_hold[0] = 1'b0;
    for (int r = 24; r < 29; r++)
      push_op(0, encode(CLASS_ST, 0, 0, r, 0, 0, 0, 0, 0, 0, 0, 0, 0, r));
    drain();
  endtask

  task automatic run_dependent();
    int base;
    int sched_int[4] = '{2, 4, 6, 7};
    int sched_slow[4] = '{3, 5, 6, 7};
    int sched_free[4] = '{1, 3, 5, 7};
    int mark = 100;

    init_registers();
    warm_up();

    push_op(0, encode(CLASS_CHAIN, 0, 1, 2), mark);
    wait_port(mark, 0);
    base = beat_delay(mark, 0, mark);
    $display("dependent: a lone chain op reaches its port %0d cycles after acceptance", base);
    if (base > 8)
      fail($sformatf("a lone chain op took %0d cycles to its port, limit 8", base));
    drain();

    // producer and a chain op reading its result
    for (int cls = 0; cls < 4; cls++) begin
      for (int func = 0; func < 7; func++) begin
        int sched[4];
        bit [63:0] producer;
        if (cls == CLASS_CMP)
          continue;
        mark += 10;
        if (cls == CLASS_INT)
          sched = sched_int;
        else
          sched = sched_slow;
        producer = encode(cls, func, 12, 3, 5, 0, 1, 0, 0, 7);
        push_op(1, producer, mark);
        push_op(1, encode(CLASS_CHAIN, 0, 12, 12), mark + 1);
        wait_port(mark + 1, 3);
        $display("dependent: class %0d function %0d feeding a chain op, beats at %0d %0d %0d %0d",
                 cls, func, beat_delay(mark + 1, 0, mark), beat_delay(mark + 1, 1, mark),
                 beat_delay(mark + 1, 2, mark), beat_delay(mark + 1, 3, mark));
        for (int b = 0; b < BEATS; b++)
          if (beat_delay(mark + 1, b, mark) > base + sched[b])
            fail($sformatf("class %0d function %0d: dependent beat %0d left %0d cycles after the producer's acceptance, expected at most %0d",
                           cls, func, b, beat_delay(mark + 1, b, mark), base + sched[b]));
        drain();
      end
    end

    mark += 10;
    push_op(1, encode(CLASS_INT, 0, 12, 3, 5), mark);
    push_op(1, encode(CLASS_CHAIN, 0, 13, 14), mark + 1);
    wait_port(mark + 1, 3);
    for (int b = 0; b < BEATS; b++)
      if (beat_delay(mark + 1, b, mark) > base + sched_free[b])
        fail($sformatf("independent chain beat %0d left %0d cycles after the first op's acceptance, expected at most %0d",
                       b, beat_delay(mark + 1, b, mark), base + sched_free[b]));
    drain();

    mark += 10;
    load_room_pair(base, sched_int, mark);

    // An op right behind a multiply-add of its result, on an idle pipe, enters issue only once
    // all four result beats are written. Beat 3 is offered for writing two cycles after it is
    // at the mac_res_ pins, which is four after its operands, and the reader's beat then needs
    // IS, RA, RD, EX1 and its port register. The reader takes the result as each of its sources.
    for (int source = 0; source < 3; source++) begin
      int gap;
      mark += 10;
      push_op(2, encode(CLASS_MAC, 2, 12, 3, 5, 6), mark);
      case (source)
        0: push_op(2, encode(CLASS_CHAIN, 0, 12, 12), mark + 1);
        1: push_op(2, encode(CLASS_MAC, 1, 14, 3, 12, 6), mark + 1);
        default: push_op(2, encode(CLASS_MAC, 1, 14, 3, 5, 12), mark + 1);
      endcase
      wait_port(mark + 1, 0);
      gap = beat_delay(mark + 1, 0, mark) - beat_delay(mark, 3, mark);
      $display("dependent: an op reading a multiply-add result as source %0d leaves %0d cycles after the multiply-add's last beat",
               source + 1, gap);
      if (gap < 11)
        fail($sformatf("an op reading a multiply-add result as source %0d left %0d cycles after the multiply-add's last beat, expected at least 11",
                       source + 1, gap));
      drain();
    end

    // producers whose results are not bypassed, and predicate producers
    push_op(2, encode(CLASS_MAC, 3, 12, 3, 5, 6));
    push_op(2, encode(CLASS_CHAIN, 0, 12, 12));
    push_op(2, encode(CLASS_LD, 0, 13));
    push_op(2, encode(CLASS_ST, 0, 0, 13));
    push_op(2, encode(CLASS_LD, 0, 14));
    push_op(2, encode(CLASS_INT, 0, 15, 14, 13));
    push_op(2, encode(CLASS_CHAIN, 0, 15, 15));
    for (int func = 0; func < 6; func++) begin
      push_op(3, encode(CLASS_CMP, func, 0, 3, 5, 0, 0, 0, 9));
      push_op(3, encode(CLASS_INT, 6, 16, 4, 0, 0, 9, 2));
      push_op(3, encode(CLASS_CHAIN, 0, 16, 16));
      push_op(3, encode(CLASS_PERM, 6, 17, 7, 0, 0, 9));
      push_op(3, encode(CLASS_ST, 0, 0, 17));
      push_op(3, encode(CLASS_INT, 0, 18, 5, 6, 0, 9, 1));
      push_op(3, encode(CLASS_ST, 0, 0, 18));
    end
    drain();

    // accumulate chains in one context at full rate
    mark += 10;
    for (int i = 0; i < 32; i++)
      push_op(0, encode(CLASS_INT, (i % 3 == 2) ? 4 : 0, 1, 1, 2 + (i % 6)), (i == 0) ? mark : 0);
    push_op(0, encode(CLASS_CHAIN, 0, 1, 1), mark + 1);
    wait_port(mark + 1, 0);
    $display("dependent: 32 accumulating adds, then a chain op after %0d cycles", beat_delay(mark + 1, 0, mark));
    if (beat_delay(mark + 1, 0, mark) > base + 4 * 32 + 2)
      fail($sformatf("32 accumulating adds took %0d cycles to the chain port, expected at most %0d",
                     beat_delay(mark + 1, 0, mark), base + 4 * 32 + 2));
    drain();

    mark += 10;
    for (int i = 0; i < 32; i++)
      push_op(0, encode(CLASS_CMP, (i % 2 == 0) ? 2 : 5, 0, 2 + (i % 3), 13 + (i % 2), 0, 1, 1, 1),
              (i == 0) ? mark : 0);
    push_op(0, encode(CLASS_INT, 6, 20, 4, 0, 0, 1, 2));
    push_op(0, encode(CLASS_CHAIN, 0, 20, 20), mark + 1);
    wait_port(mark + 1, 0);
    $display("dependent: 32 chained compares, then a chain op after %0d cycles", beat_delay(mark + 1, 0, mark));
    if (beat_delay(mark + 1, 0, mark) > base + 4 * 33 + 2)
      fail($sformatf("32 chained compares took %0d cycles to the chain port, expected at most %0d",
                     beat_delay(mark + 1, 0, mark), base + 4 * 33 + 2));
    drain();

    newer_writers();

    dump_registers(1);
    check_counters();
  endtask

  // A newer pipe op takes over the scoreboard entry of a register whose older pipe write is
  // still in the pipe: A writes z1, B reads it, C writes z1 again and issues its first beat
  // before B's last, then readers of B's and C's results follow. Each case runs alone.
  task automatic newer_writers();
    int classes[3] = '{CLASS_INT, CLASS_MINMAX, CLASS_PERM};
    foreach (classes[i]) begin
      push_op(0, encode(classes[i], 1, 1, 2, 3));
      push_op(0, encode(CLASS_INT, 0, 5, 1, 4));
      push_op(0, encode(classes[i], 1, 1, 6, 7));
      push_op(0, encode(CLASS_CHAIN, 0, 5, 5));
      push_op(0, encode(CLASS_CHAIN, 0, 1, 1));
      drain();

      // the two writers back to back
      push_op(0, encode(classes[i], 2, 1, 2, 3));
      push_op(0, encode(classes[i], 3, 1, 6, 7));
      push_op(0, encode(CLASS_CHAIN, 0, 1, 1));
      drain();

      // accumulating form
      push_op(0, encode(classes[i], 0, 1, 2, 3));
      push_op(0, encode(CLASS_INT, 0, 1, 1, 4));
      push_op(0, encode(classes[i], 0, 1, 6, 7));
      push_op(0, encode(CLASS_CHAIN, 0, 1, 1));
      push_op(0, encode(CLASS_ST, 0, 0, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 8'h31));
      drain();
    end

    // a compare writing p1, a zeroing add governed by it, a second compare writing p1
    push_op(0, encode(CLASS_CMP, 2, 0, 2, 3, 0, 0, 0, 1));
    push_op(0, encode(CLASS_INT, 0, 5, 1, 4, 0, 1, 2));
    push_op(0, encode(CLASS_CMP, 4, 0, 6, 7, 0, 0, 0, 1));
    push_op(0, encode(CLASS_CHAIN, 0, 5, 5));
    push_op(0, encode(CLASS_INT, 6, 8, 9, 0, 0, 1, 2));
    push_op(0, encode(CLASS_CHAIN, 0, 8, 8));
    drain();

    // accumulating compares
    push_op(0, encode(CLASS_CMP, 2, 0, 2, 3, 0, 0, 0, 1));
    push_op(0, encode(CLASS_CMP, 5, 0, 1, 4, 0, 1, 2, 1));
    push_op(0, encode(CLASS_CMP, 4, 0, 6, 7, 0, 0, 0, 1));
    push_op(0, encode(CLASS_INT, 6, 8, 9, 0, 0, 1, 2));
    push_op(0, encode(CLASS_CHAIN, 0, 8, 8));
    drain();
  endtask

  task automatic run_macwb();
    longint accepted_start;
    int window_start;
    longint figure;

    init_registers();
    st_mode = 0;
    for (int round = 0; round < 100; round++) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        int j = round % 8;
        push_op(c, encode(CLASS_MAC, round % 8, 16 + j, j % 8, 8 + (j + 1) % 8, (j + 2) % 8));
        push_op(c, encode(CLASS_INT, round % 6, 24 + (round % 8), (j + 3) % 8, 8 + (j + 4) % 8));
        push_op(c, encode(CLASS_MAC, (round + 3) % 8, 16 + (j + 4) % 8, 8 + (j + 5) % 8, (j + 6) % 8,
                          8 + (j + 7) % 8));
        if (round % 2 == 0)
          push_op(c, encode(CLASS_CHAIN, 0, 1, 16 + (j + 6) % 8));
        else
          push_op(c, encode(CLASS_ST, 0, 0, 16 + (j + 6) % 8, 0, 0, 0, 0, 0, 0, 0, 0, 0, round));
      end
    end
    wait_cycles(300);
    accepted_start = accepted_total;
    window_start = cycle;
    wait_cycles(4000);
    if (pending_total() < 32)
      fail("the multiply-add stream ran dry inside the measurement window");
    figure = (4 * (accepted_total - accepted_start) * 1000) / (cycle - window_start);
    $display("macwb: %0d beats per 1,000 cycles with half the ops multiply-add", figure);
    drain();
    if (figure < 1000)
      fail($sformatf("multiply-add stream at %0d beats per 1,000 cycles, below 1,000", figure));

    // readers right behind the multiply-add
    for (int c = 0; c < CONTEXTS; c++) begin
      push_op(c, encode(CLASS_MAC, c, 20, 1, 2, 3));
      push_op(c, encode(CLASS_CHAIN, 0, 20, 20));
      push_op(c, encode(CLASS_MAC, 4 + c, 21, 20, 4, 5));
      push_op(c, encode(CLASS_ST, 0, 0, 21));
      push_op(c, encode(CLASS_INT, 0, 22, 21, 20, 0, 3, 1));
      push_op(c, encode(CLASS_ST, 0, 0, 22));
    end
    drain();

    side_writes();
    two_write_rows();

    dump_registers(0);
    check_counters();
  endtask

  // multiply-add results and load beats at the bank write ports in one cycle, swept over their
  // offset, while a chain op waits for the last two beats of a load of another context
  task automatic side_writes();
    int mark = 600;
    ld_hold = 4'b1000;
    ld_quota[1] = 2;
    push_op(0, encode(CLASS_INT, 0, 20, 1, 2));
    push_op(1, encode(CLASS_LD, 0, 21));
    push_op(1, encode(CLASS_CHAIN, 0, 21, 21));
    for (int d = 0; d < 12; d++)
      for (int v = 5; v <= 6; v++) begin
        push_op(3, encode(CLASS_LD, 0, v));
        push_op(2, encode(CLASS_MAC, mark % 8, 5, 1, 2, 3), mark);
        wait_port(mark, 0);
        wait_cycles(d);
        ld_hold[3] = 1'b0;
        while (ld_pending[3].size() != 0)
          @(posedge core_clk);
        ld_hold[3] = 1'b1;
        push_op(2, encode(CLASS_ST, 0, 0, 5, 0, 0, 0, 0, 0, 0, 0, 0, 0, mark));
        push_op(3, encode(CLASS_ST, 0, 0, v, 0, 0, 0, 0, 0, 0, 0, 0, 0, mark));
        mark++;
      end
    push_op(0, encode(CLASS_ST, 0, 0, 20, 0, 0, 0, 0, 0, 0, 0, 0, 0, 8'h20));
    ld_hold = 4'b0;
    ld_quota[1] = -1;
    drain();
  endtask

  // every register of every context written by the second side channel in a two-write cycle:
  // four loads of one context whose beats visit the banks in turn, four multiply-adds of the
  // next context whose results follow them, swept over eight offsets, each offset stored
  task automatic two_write_rows();
    int mark = 1000;
    for (int c = 0; c < CONTEXTS; c++)
      for (int quad = 0; quad < 8; quad++) begin
        int low = quad % 4 + 16 * (quad / 4);
        for (int d = 0; d < 8; d++) begin
          ld_hold[c] = 1'b1;
          for (int k = 0; k < 4; k++)
            push_op(c, encode(CLASS_LD, 0, low + 4 * k));
          wait_dispatched();
          wait_cycles(24);
          // sources off the written banks, so that no read refuses the second write
          for (int k = 0; k < 4; k++)
            push_op((c + 1) % CONTEXTS, encode(CLASS_MAC, k, low + 4 * k, quad % 4 + 1,
                                               quad % 4 + 2, quad % 4 + 3), (k == 0) ? mark : 0);
          wait_port(mark, 0);
          wait_cycles(d);
          ld_hold[c] = 1'b0;
          while (ld_pending[c].size() != 0)
            @(posedge core_clk);
          for (int k = 0; k < 4; k++)
            push_op(c, encode(CLASS_ST, 0, 0, low + 4 * k, 0, 0, 0, 0, 0, 0, 0, 0, 0, d),
                    (k == 3) ? mark + 1 : 0);
          wait_port(mark + 1, 3);
          mark += 2;
        end
      end
    drain();
  endtask

  task automatic run_backpressure();
    int start;
    longint ports_start;
    longint chain_before;
    int rate;

    init_registers();

    // sustained stores, st_ready high
    st_mode = 0;
    for (int i = 0; i < 200; i++)
      push_op(i % 4, encode(CLASS_ST, 0, 0, i % 32, 0, 0, 0, 0, 0, 0, 0, 0, 0, i));
    wait_cycles(100);
    ports_start = port_beats_total;
    start = cycle;
    wait_cycles(400);
    rate = int'((port_beats_total - ports_start) * 1000 / (cycle - start));
    $display("backpressure: %0d store beats per 1,000 cycles with st_ready high", rate);
    if (rate < 1000)
      fail($sformatf("stores at %0d beats per 1,000 cycles with st_ready high, below 1,000", rate));
    drain();

    // st_ready toggling, other contexts keep going
    st_mode = 1;
    for (int i = 0; i < 120; i++) begin
      push_op(0, encode(CLASS_ST, 0, 0, i % 32, 0, 0, 0, 0, 0, 0, 0, 0, 0, i));
      push_op(1 + i % 3, workload_op(1 + i % 3));
    end
    drain();

    // st_ready held low with one store op, which fits in the store buffer, so other ops go on
    st_mode = 3;
    wait_cycles(2);
    push_op(0, encode(CLASS_ST, 0, 0, 9, 0, 0, 0, 0, 0, 0, 0, 0, 0, 8'h99));
    for (int i = 0; i < 16; i++) begin
      push_op(1, encode(CLASS_CHAIN, 0, i, 1 + (i % 4) * 8));
      push_op(2, encode(CLASS_MAC, 0, 24 + i % 8, 2, 11, 4));
    end
    wait_cycles(30);
    chain_before = port_beats_total;
    wait_cycles(64);
    $display("backpressure: %0d chain and multiply-add beats in 64 cycles with st_ready low",
             port_beats_total - chain_before);
    if (port_beats_total - chain_before < 60)
      fail($sformatf("only %0d chain and multiply-add beats in 64 cycles while st_ready was low",
                     port_beats_total - chain_before));
    wait_cycles(40);
    st_mode = 2;
    st_ready_pct = 30;
    drain();

    // load beats with gaps, and beats offered for contexts with no issued load
    st_mode = 0;
    ld_gap_pct = 60;
    ld_offer_idle = 1'b1;
    for (int i = 0; i < 40; i++) begin
      push_op(i % 4, encode(CLASS_LD, 0, 20 + i % 8));
      push_op(i % 4, encode(CLASS_INT, 0, 28, 20 + i % 8, 2));
      push_op(i % 4, encode(CLASS_ST, 0, 0, 28));
    end
    drain();
    ld_gap_pct = 0;
    wait_cycles(50);
    ld_offer_idle = 1'b0;

    // dispatch held for a context whose queue is full
    ld_hold = 4'b0001;
    disp_sticky = 1'b1;
    push_op(0, encode(CLASS_LD, 0, 5));
    push_op(0, encode(CLASS_INT, 0, 6, 5, 5));
    for (int i = 0; i < 24; i++)
      push_op(0, encode(CLASS_CHAIN, 0, i, 7 + i % 8));
    wait_cycles(150);
    if (disp_ready[0] !== 1'b0)
      fail("disp_ready[0] high with the context's queue full behind a load awaiting beats");
    if (pending[0].size() == 0)
      fail("every op was accepted while the context was held behind a load");
    begin
      bit [31:0] data;
      bit [1:0] resp;
      int handshake;
      axi_read(ADDR_STATUS, data, resp, handshake);
      if (data[0] !== 1'b0 || data[4] !== 1'b0)
        fail($sformatf("STATUS %h with context 0 full, expected bits 0 and 4 clear", data));
    end
    ld_hold = 4'b0;
    drain();
    disp_sticky = 1'b0;

    dump_registers(0);
    check_counters();
  endtask

  // core-domain register reads kept going across a reset
  bit axi_reading = 1'b0;

  task automatic counter_reader();
    bit [11:0] addrs[4] = '{ADDR_OPS_ACCEPTED, ADDR_ST_STALLS, ADDR_MAC_DROPPED, ADDR_OPS_DROPPED};
    string names[4] = '{"OPS_ACCEPTED", "ST_STALLS", "MAC_DROPPED", "OPS_DROPPED"};
    for (int i = 0; axi_reading; i++)
      read_counter(addrs[i % 4], names[i % 4]);
  endtask

  task automatic reset_traffic(int count);
    for (int i = 0; i < count; i++)
      for (int c = 0; c < CONTEXTS; c++) begin
        int pick = $urandom_range(5);
        int s1 = $urandom_range(15);
        int s2 = $urandom_range(15);
        int vd = 16 + $urandom_range(15);
        case (pick)
          0: push_op(c, encode(CLASS_MAC, $urandom_range(7), vd, s1, s2, $urandom_range(15)));
          1: push_op(c, encode(CLASS_CHAIN, 0, vd, s1));
          2: push_op(c, encode(CLASS_ST, 0, 0, s1, 0, 0, 0, 0, 0, 0, 0, 0, 0, i));
          3: push_op(c, encode(CLASS_LD, 0, vd));
          4: push_op(c, encode(CLASS_CMP, $urandom_range(5), 0, s1, s2, 0, 0, 0, 8 + $urandom_range(7)));
          default: push_op(c, encode(CLASS_INT, $urandom_range(6), vd, s1, s2));
        endcase
      end
  endtask

  task automatic forget_volatile();
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int r = 16; r < VREGS; r++)
        model.forget_vreg(c, r);
      for (int p = 8; p < PREGS; p++)
        model.forget_preg(c, p);
    end
  endtask

  task automatic reload_volatile();
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int r = 16; r < VREGS; r++)
        push_op(c, encode(CLASS_LD, 0, r));
      for (int p = 8; p < PREGS; p++)
        push_op(c, encode(CLASS_CMP, 3, 0, $urandom_range(15), $urandom_range(15), 0, 0, 0, p));
    end
    drain();
  endtask

  // AXI accesses beside a core reset
  bit reset_access_done = 1'b0;

  task automatic reset_access(int n);
    bit [1:0] resp;
    int write_cycle;
    if (n == 0) begin
      // a cfg-domain register is written while the core reset is asserted
      wait_cycles(6);
      axi_write(ADDR_SCRATCH, 32'hC0DE_0000, 4'hF, resp, write_cycle);
      if (resp !== RESP_OKAY || low_run[0] == 0)
        fail("SCRATCH write did not complete while the core reset was asserted");
    end else if (n == 2) begin
      // a counter write offered inside the core reset waits for its end
      wait_cycles(4);
      axi_write(ADDR_OPS_ACCEPTED, 32'h0, 4'hF, resp, write_cycle);
      if (resp !== RESP_OKAY)
        fail("OPS_ACCEPTED write offered during the core reset did not complete normally");
      if (write_cycle != core_hold_edge)
        fail($sformatf("OPS_ACCEPTED write held over the core reset taken at cycle %0d, expected %0d",
                       write_cycle, core_hold_edge));
    end
    reset_access_done = 1'b1;
  endtask

  task automatic run_core_reset();
    int lengths[3] = '{20, 2, 8};
    init_registers();
    ld_offer_idle = 1'b1;
    st_mode = 2;
    st_ready_pct = 70;

    for (int n = 0; n < 3; n++) begin
      reset_traffic(60);
      axi_reading = 1'b1;
      fork
        counter_reader();
      join_none
      wait_cycles(150 + n);
      if (n == 1) begin
        // multiply-add beats at the pins up to the fifth edge, whose results come after the
        // reset: a stream on every context, with the reset started once the third op of
        // context 0 is at the pins
        for (int c = 0; c < CONTEXTS; c++)
          for (int i = 5; i >= 0; i--)
            pending[c].push_front('{word: encode(CLASS_MAC, i, 24 + i, i, 9 + i, 2 + i), data: '{default: '0},
                                    has_data: 1'b0, mark: (c == 0) ? 300 + i : 0});
        wait_port(302, 0);
        late_drops = 0;
      end

      reset_access_done = 1'b0;
      fork
        reset_access(n);
      join_none
      pulse_reset(0, lengths[n]);
      wait (reset_access_done);
      forget_volatile();
      wait_cycles(100);
      if (n == 1 && late_drops == 0)
        fail("no multiply-add result of an op from before the short core reset arrived after it");
      if (n == 1)
        $display("core_reset: %0d multiply-add results of ops from before the short reset arrived after it",
                 late_drops);
      axi_reading = 1'b0;
      drain();
      wait_cycles(20);
      if (n == 0)
        read_expect(ADDR_SCRATCH, 32'hC0DE_0000, "SCRATCH after the core reset");

      // stable registers keep their values and the counters count from the reset
      dump_partial();
      check_counters();
      check_idle_status();
      reload_volatile();
    end
    reset_mid_load();
    ld_offer_idle = 1'b0;
    st_mode = 0;
    dump_registers(1);
    reset_keeps_registers();
  endtask

  // Context 0 has taken two of its load's four beats when the core reset comes. The load port
  // model drops the other two, and beats offered for context 0 afterwards must not be taken.
  task automatic reset_mid_load();
    beat_t data[BEATS];
    int start = cycle;
    ld_quota[0] = 2;
    push_op(0, encode(CLASS_LD, 0, 5));
    while (ld_quota[0] != 0) begin
      @(posedge core_clk);
      if (cycle - start > 1000)
        fail("context 0 did not take two beats of its load before the core reset");
    end
    wait_cycles(8);
    pulse_reset(0, 6);
    model.forget_vreg(0, 5);
    ld_quota[0] = -1;
    wait_cycles(40);

    // a new load of the same register and its readers
    for (int b = 0; b < BEATS; b++)
      data[b] = random_beat();
    push_load(0, 5, data);
    push_op(0, encode(CLASS_ST, 0, 0, 5, 0, 0, 0, 0, 0, 0, 0, 0, 0, 8'h55));
    push_op(0, encode(CLASS_CHAIN, 0, 5, 5));
    push_op(0, encode(CLASS_INT, 0, 6, 5, 1));
    push_op(0, encode(CLASS_MAC, 0, 7, 5, 2, 5));
    push_op(0, encode(CLASS_ST, 0, 0, 6, 0, 0, 0, 0, 0, 0, 0, 0, 0, 8'h56));
    push_op(0, encode(CLASS_ST, 0, 0, 7, 0, 0, 0, 0, 0, 0, 0, 0, 0, 8'h57));
    drain();
    wait_cycles(20);
    check_counters();
    check_idle_status();
  endtask

  // Every register and predicate is written under traffic that reads other rows of the written
  // banks, so that many writes go to a bank's second copy. A core reset alone follows, with
  // the block idle, and every register and predicate is then read out.
  task automatic reset_keeps_registers();
    for (int i = 0; i < VREGS; i++)
      for (int c = 0; c < CONTEXTS; c++) begin
        push_op(c, encode((i % 3 == 2) ? CLASS_MINMAX : CLASS_INT, $urandom_range(5), i,
                          (i + 7) % VREGS, (i + 14) % VREGS, 0, $urandom_range(15), $urandom_range(2)));
        if (i % 2 == 1)
          push_op(c, encode(CLASS_CMP, $urandom_range(5), 0, (i + 9) % VREGS, (i + 20) % VREGS, 0,
                            $urandom_range(15), 1 + $urandom_range(1), i / 2));
      end
    drain();
    wait_block_idle();
    pulse_reset(0, 8);
    wait_cycles(20);
    dump_registers(1);
    check_counters();
    check_idle_status();
  endtask

  task automatic dump_partial();
    for (int c = 0; c < CONTEXTS; c++)
      for (int r = 0; r < 16; r++)
        push_op(c, encode(CLASS_ST, 0, 0, r, 0, 0, 0, 0, 0, 0, 0, 0, 0, r));
    drain();
  endtask

  bit [31:0] scratch_value = 0;

  // requests queued at a falling edge are offered at the next cfg_clk edge by an idle engine
  function automatic int queue_read(bit [11:0] addr, int ready_delay = 0);
    read_requests.push_back('{addr: addr, data: 32'h0, strb: 4'h0, ready_delay: ready_delay});
    return reads_issued++;
  endfunction

  function automatic int queue_write(bit [11:0] addr, bit [31:0] data, int ready_delay = 0);
    write_requests.push_back('{addr: addr, data: data, strb: 4'hF, ready_delay: ready_delay});
    return writes_issued++;
  endfunction

  // a lost response is recorded with response code 3 and its data is not checked
  task automatic expect_read(int id, int handshake, bit [31:0] expected, string name, bit lost = 1'b0);
    wait (reads_done > id);
    if (read_resp[id] !== (lost ? 2'b11 : RESP_OKAY) || (!lost && read_data[id] !== expected)
        || read_handshake[id] != handshake)
      fail($sformatf("%s read %h (response %0d) taken at cycle %0d, expected %h (response %0d) taken at cycle %0d",
                     name, read_data[id], read_resp[id], read_handshake[id], expected,
                     lost ? 2'b11 : RESP_OKAY, handshake));
  endtask

  task automatic expect_write(int id, int handshake, string name, bit lost = 1'b0);
    wait (writes_done > id);
    if (write_resp[id] !== (lost ? 2'b11 : RESP_OKAY) || write_handshake[id] != handshake)
      fail($sformatf("%s write (response %0d) taken at cycle %0d, expected response %0d at cycle %0d",
                     name, write_resp[id], write_handshake[id], lost ? 2'b11 : RESP_OKAY, handshake));
  endtask

  // One cfg reset in mid-traffic. The pin falls one cycle after (phase 0) or before (phase 1)
  // the cfg_clk edge W at which a read and a write are offered, so that C1 takes them. When
  // held is set they are offered one cfg_clk edge later and wait over the reset for R11. Every
  // third length the master raises its ready late, so that C2 drops the responses of C1.
  task automatic cfg_pulse(int n, int length, int phase, bit held);
    bit [11:0] write_addrs[4] = '{ADDR_OPS_ACCEPTED, ADDR_SCRATCH, ADDR_ST_STALLS, ADDR_CTRL};
    string write_names[4] = '{"OPS_ACCEPTED", "SCRATCH", "ST_STALLS", "CTRL"};
    bit [11:0] read_addr = (length % 2 == 0) ? ADDR_CTRL : ADDR_SCRATCH;
    bit [11:0] other_addr = (length % 2 == 0) ? ADDR_SCRATCH : ADDR_CTRL;
    int pick = (length + n / 2) % 4;
    bit lose = !held && length % 3 == 0;
    bit [11:0] write_addr = write_addrs[pick];
    bit [31:0] write_data = 32'h5C00_0000 + n;
    bit [31:0] read_before;
    int fall = (phase == 0) ? 3 : 2;
    int mark = 1000 + 2 * n;
    int read_id;
    int write_id;
    int run_at;
    int taken;

    if (write_addr == ADDR_CTRL)
      write_data = held ? 32'hF : 32'h1;
    write_expect(ADDR_CTRL, 32'h3, 4'hF, "CTRL");
    scratch_value = 32'h1234_5600 + n;
    write_expect(ADDR_SCRATCH, scratch_value, 4'hF, "SCRATCH");
    read_before = (read_addr == ADDR_CTRL) ? 32'h3 : scratch_value;
    for (int i = 0; i < 6; i++) begin
      push_op(0, workload_op(0));
      push_op(1, workload_op(1));
    end
    push_op(2, encode(CLASS_ST, 0, 0, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 8'hC2), mark);
    push_op(3, encode(CLASS_CHAIN, 0, 3, 3), mark + 1);
    wait_cycles(2 + n % 3);

    // W is the second cfg_clk edge after this one
    cfg_edge();
    for (int k = 1; k <= fall + length; k++) begin
      @(negedge core_clk);
      if (k == (held ? 3 : 1)) begin
        read_id = queue_read(read_addr, lose);
        write_id = queue_write(write_addr, write_data, lose);
      end
      if (k == fall)
        cfg_rst_n = 1'b0;
      if (k == fall + length)
        cfg_rst_n = 1'b1;
    end

    // a request taken at C1 is carried out, one held is taken at R11 against reset values
    wait (reads_done > read_id && writes_done > write_id && low_run[1] == 0 && high_run[1] >= 1);
    run_at = release_cycle[1] + 10;
    if (held) begin
      expect_read(read_id, run_at, (read_addr == ADDR_CTRL) ? 32'hF : 32'h0, "held");
      expect_write(write_id, run_at, "held");
      scratch_value = (write_addr == ADDR_SCRATCH) ? write_data : 32'h0;
    end else begin
      expect_read(read_id, cfg_step_cycle[1], read_before, "C1", lose);
      expect_write(write_id, cfg_step_cycle[1], "C1", lose);
      scratch_value = 32'h0;

      // an access raised at R7 is offered at R9 and taken at R11; an engine still busy at R5
      // raises it at the second cfg_clk edge after it is free
      wait (low_run[1] == 0 && high_run[1] >= 5);
      taken = release_cycle[1] + high_run[1] + 5;
      @(negedge core_clk);
      read_id = queue_read(other_addr);
      write_id = queue_write(ADDR_SCRATCH, ~write_data);
      expect_read(read_id, taken, (other_addr == ADDR_CTRL) ? 32'hF : 32'h0, "first");
      expect_write(write_id, taken, "first");
      scratch_value = ~write_data;
    end
    if (write_addr == ADDR_OPS_ACCEPTED || write_addr == ADDR_ST_STALLS)
      read_counter(write_addr, write_names[pick]);

    // the contexts that CTRL disabled are enabled at C3
    for (int c = 2; c < 4; c++) begin
      int accepted_at;
      wait_mark(mark + c - 2, 200);
      accepted_at = accept_cycle[mark_to_id[mark + c - 2]];
      if (accepted_at <= cfg_step_cycle[3] || accepted_at > cfg_step_cycle[3] + 16)
        fail($sformatf("op for context %0d accepted at cycle %0d, C3 at cycle %0d", c, accepted_at,
                       cfg_step_cycle[3]));
    end
    if (trace)
      $display("[cycle %0d] cfg reset %0d: %0d edges, phase %0d, held %0d, C1 %0d C2 %0d C3 %0d R1 %0d",
               cycle, n, length, phase, held, cfg_step_cycle[1], cfg_step_cycle[2], cfg_step_cycle[3],
               release_cycle[1]);
  endtask

  task automatic run_cfg_reset();
    int n = 0;
    init_registers();
    st_mode = 2;
    st_ready_pct = 80;
    ld_offer_idle = 1'b1;
    for (int length = 1; length <= 12; length++)
      for (int phase = 0; phase < 2; phase++)
        for (int held = 0; held < 2; held++)
          cfg_pulse(n++, length, phase, held);
    read_expect(ADDR_CTRL, 32'hF, "CTRL after the cfg resets");
    read_expect(ADDR_SCRATCH, scratch_value, "SCRATCH after the cfg resets");
    drain();
    ld_offer_idle = 1'b0;
    st_mode = 0;
    dump_registers(1);
    check_counters();
    check_idle_status();
  endtask

  task automatic run_csr();
    bit [31:0] data;
    bit [1:0] resp;
    int read_cycle;
    int write_cycle;

    // reset values
    read_expect(ADDR_ID, ID_VALUE, "ID");
    read_expect(ADDR_CTRL, 32'hF, "CTRL");
    read_expect(ADDR_SCRATCH, 32'h0, "SCRATCH");
    check_idle_status();
    check_counters();

    // unmapped addresses
    read_expect(12'h010, 32'h0, "unmapped 0x010", RESP_SLVERR);
    read_expect(12'h0FC, 32'h0, "unmapped 0x0FC", RESP_SLVERR);
    read_expect(12'h11C, 32'h0, "unmapped 0x11C", RESP_SLVERR);
    read_expect(12'hFFC, 32'h0, "unmapped 0xFFC", RESP_SLVERR);
    read_expect(12'h808, 32'h0, "unmapped 0x808", RESP_SLVERR);
    write_expect(12'h808, 32'hFFFF_FFFF, 4'hF, "unmapped 0x808", RESP_SLVERR);
    write_expect(12'h904, 32'h0, 4'hF, "unmapped 0x904", RESP_SLVERR);
    write_expect(12'h010, 32'hFFFF_FFFF, 4'hF, "unmapped 0x010", RESP_SLVERR);
    read_expect(ADDR_SCRATCH, 32'h0, "SCRATCH after unmapped writes");
    read_expect(ADDR_CTRL, 32'hF, "CTRL after unmapped writes");

    // read-only registers
    write_expect(ADDR_ID, 32'h0, 4'hF, "ID");
    write_expect(ADDR_STATUS, 32'h0, 4'hF, "STATUS");
    read_expect(ADDR_ID, ID_VALUE, "ID after a write");
    check_idle_status();

    // strobes
    write_expect(ADDR_SCRATCH, 32'hA1B2_C3D4, 4'hF, "SCRATCH");
    read_expect(ADDR_SCRATCH, 32'hA1B2_C3D4, "SCRATCH");
    write_expect(ADDR_SCRATCH, 32'h1122_3344, 4'b0001, "SCRATCH");
    read_expect(ADDR_SCRATCH, 32'hA1B2_C344, "SCRATCH byte 0");
    write_expect(ADDR_SCRATCH, 32'h5566_7788, 4'b0110, "SCRATCH");
    read_expect(ADDR_SCRATCH, 32'hA166_7744, "SCRATCH bytes 1 and 2");
    write_expect(ADDR_SCRATCH, 32'h99AA_BBCC, 4'b1000, "SCRATCH");
    read_expect(ADDR_SCRATCH, 32'h9966_7744, "SCRATCH byte 3");
    write_expect(ADDR_SCRATCH, 32'h0, 4'b0000, "SCRATCH");
    read_expect(ADDR_SCRATCH, 32'h9966_7744, "SCRATCH without strobes");
    write_expect(ADDR_CTRL, 32'hFFFF_FFF5, 4'b1110, "CTRL");
    read_expect(ADDR_CTRL, 32'hF, "CTRL without byte 0");
    write_expect(ADDR_CTRL, 32'hFFFF_FFF5, 4'b0001, "CTRL");
    read_expect(ADDR_CTRL, 32'h5, "CTRL other bits");

    // disabled contexts take no op
    write_expect(ADDR_CTRL, 32'hF, 4'hF, "CTRL");
    init_registers();
    write_expect(ADDR_CTRL, 32'h5, 4'h1, "CTRL");
    disp_sticky = 1'b1;
    push_op(1, encode(CLASS_CHAIN, 0, 1, 1));
    push_op(3, encode(CLASS_CHAIN, 0, 3, 3));
    wait_cycles(60);
    if (pending[1].size() != 1 || pending[3].size() != 1)
      fail("an op was accepted for a context disabled in CTRL");
    write_expect(ADDR_CTRL, 32'hF, 4'hF, "CTRL");
    disp_sticky = 1'b0;
    drain();

    // a read and a write of one register in one cfg cycle
    write_expect(ADDR_SCRATCH, 32'h0BAD_F00D, 4'hF, "SCRATCH");
    axi_read_write(ADDR_SCRATCH, 32'h600D_CAFE, data, resp, read_cycle, write_cycle);
    $display("csr: SCRATCH read taken at cycle %0d, write at cycle %0d, read %h", read_cycle, write_cycle, data);
    if (read_cycle == write_cycle && data !== 32'h0BAD_F00D)
      fail($sformatf("SCRATCH read in the cycle of a write returned %h, expected the old value", data));
    if (read_cycle != write_cycle)
      fail("the read and the write were not taken at one cfg_clk edge");
    read_expect(ADDR_SCRATCH, 32'h600D_CAFE, "SCRATCH after the write");

    // counters while they count
    feed_kind = 2;
    st_mode = 1;
    feeding = 1'b1;
    fork
      feed();
      inject_results();
    join_none
    wait_cycles(200);
    for (int i = 0; i < 3; i++) begin
      read_counter(ADDR_OPS_ACCEPTED, "OPS_ACCEPTED while counting");
      read_counter(ADDR_ST_STALLS, "ST_STALLS while counting");
      read_counter(ADDR_OPS_DROPPED, "OPS_DROPPED while counting");
      read_counter(ADDR_MAC_DROPPED, "MAC_DROPPED while counting");
    end
    write_expect(ADDR_ST_STALLS, 32'hFFFF_FFFF, 4'b0001, "ST_STALLS");
    write_expect(ADDR_OPS_ACCEPTED, 32'h0, 4'b0000, "OPS_ACCEPTED");
    write_expect(ADDR_OPS_DROPPED, 32'h0, 4'b0100, "OPS_DROPPED");
    write_expect(ADDR_MAC_DROPPED, 32'h0, 4'b1000, "MAC_DROPPED");
    wait_cycles(30);
    read_counter(ADDR_OPS_ACCEPTED, "OPS_ACCEPTED after a write while counting");
    read_counter(ADDR_ST_STALLS, "ST_STALLS after a write while counting");
    read_counter(ADDR_OPS_DROPPED, "OPS_DROPPED after a write while counting");
    read_counter(ADDR_MAC_DROPPED, "MAC_DROPPED after a write while counting");
    for (int i = 0; i < 4; i++) begin
      bit [11:0] addr = (i % 2 == 0) ? ADDR_OPS_ACCEPTED : ADDR_ST_STALLS;
      axi_read_write(addr, 32'h1, data, resp, read_cycle, write_cycle);
      if (read_cycle != write_cycle)
        fail("the counter read and write were not taken at one cfg_clk edge");
      check_counter_read(addr, data, resp, read_cycle, "counter read in the cycle of its write");
      wait_cycles(20 + i);
      read_counter(addr, "counter after a clear");
    end
    feeding = 1'b0;
    st_mode = 0;
    drain();

    // every counter cleared by a write with any strobe
    write_expect(ADDR_OPS_ACCEPTED, 32'h0, 4'b1000, "OPS_ACCEPTED");
    write_expect(ADDR_BEATS_ISSUED, 32'h0, 4'b0100, "BEATS_ISSUED");
    write_expect(ADDR_CONFLICTS, 32'h0, 4'b0010, "CONFLICTS");
    write_expect(ADDR_MAC_DROPPED, 32'h0, 4'b0001, "MAC_DROPPED");
    write_expect(ADDR_CVT_BEATS, 32'h0, 4'b0000, "CVT_BEATS");
    write_expect(ADDR_OPS_DROPPED, 32'h0, 4'hF, "OPS_DROPPED");
    write_expect(ADDR_ST_STALLS, 32'h0, 4'hF, "ST_STALLS");
    model.clear_counters();
    check_counters();

    // undefined ops, conversion fields and unexpected results
    for (int cls = 0; cls < 8; cls++)
      for (int func = 0; func < 8; func++)
        push_op(cls % 4, encode(cls, func, 20, 1, 2, 3, 1, (cls + func) % 4, 10, 3,
                                (func + cls) % 4, func % 2, (func + 1) % 4, cls * 8 + func));
    for (int fmt = 0; fmt < 4; fmt++)
      for (int scale = 0; scale < 4; scale++) begin
        push_op(fmt, encode(CLASS_MAC, scale, 21, 4, 5, 6, 0, 0, 0, 0, fmt, scale % 2, scale));
        push_op(scale, encode(CLASS_CHAIN, 0, 22, 7, 0, 0, 0, 0, 0, 0, fmt, fmt % 2, scale));
      end
    push_op(2, encode(CLASS_LD, 0, 23, 0, 0, 0, 0, 3));
    drain();

    inject_extra_result = 1'b1;
    wait_cycles(10);
    push_op(1, encode(CLASS_MAC, 2, 24, 1, 2, 3));
    wait_cycles(3);
    corrupt_next_tag = 1'b1;
    push_op(1, encode(CLASS_ST, 0, 0, 24, 0, 0, 0, 0, 0, 0, 0, 0, 0, 8'h24));
    drain();
    if (corrupt_next_tag)
      fail("the corrupted-tag result was never sent");
    inject_extra_result = 1'b1;
    wait_cycles(10);
    check_counters();

    dump_registers(1);
    check_counters();
    check_idle_status();
  endtask

  task automatic run_random(int seed);
    init_registers();
    st_mode = 2;
    st_ready_pct = 40 + 20 * (seed % 3);
    disp_gap_pct = 10;
    ld_gap_pct = 30;
    for (int phase = 0; phase < 4; phase++) begin
      for (int i = 0; i < 150; i++) begin
        int c = $urandom_range(3);
        push_op(c, random_op());
        if (pending[c].size() > 12)
          @(posedge core_clk);
      end
      if (phase == 2) begin
        st_ready_pct = 95;
        disp_gap_pct = 0;
        ld_gap_pct = 0;
      end
      wait_dispatched();
    end
    drain();
    st_mode = 0;
    dump_registers(1);
    check_counters();
    check_idle_status();
  endtask

  // Issue places held by ops that wait for load data must not stop other contexts. Contexts 0
  // and 1 each load z1 and add from it, with their load data held back; context 2 then loads
  // z1, and a strict sender offers context 2's beats first and only then those of 0 and 1.
  localparam int HELD_WINDOW = 400;

  task automatic run_progress();
    int start;
    longint ops_start;
    longint ops;
    longint figure;
    longint bound;

    init_registers();
    ld_strict = 1'b1;
    ld_hold = 4'b0011;
    for (int c = 0; c < 2; c++) begin
      push_op(c, encode(CLASS_LD, 0, 1));
      push_op(c, encode(CLASS_INT, 0, 2, 1, 3));
    end
    wait_dispatched();
    wait_cycles(20);
    push_op(2, encode(CLASS_LD, 0, 1));
    wait_dispatched();
    start = cycle;
    while (ld_pending[2].size() != 0)
      @(posedge core_clk);
    $display("progress: context 2 took its load beats %0d cycles after its load was accepted", cycle - start);
    ld_hold = 4'b0;
    for (int c = 0; c < 3; c++) begin
      push_op(c, encode(CLASS_ST, 0, 0, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 8'h10 + c));
      if (c < 2)
        push_op(c, encode(CLASS_ST, 0, 0, 2, 0, 0, 0, 0, 0, 0, 0, 0, 0, 8'h20 + c));
    end
    drain();
    ld_strict = 1'b0;

    // Context 0's load data is held while the other three contexts stream independent ops with
    // sources in different banks. At one beat per cycle they issue HELD_WINDOW / 4 ops in the
    // window, and counting ops at acceptance can miss one at its ends.
    st_mode = 0;
    feed_kind = 0;
    feed_mask = 4'b1110;
    feeding = 1'b1;
    fork
      feed();
    join_none
    wait_cycles(200);
    ld_hold[0] = 1'b1;
    push_op(0, encode(CLASS_LD, 0, 20));
    push_op(0, encode(CLASS_INT, 0, 21, 20, 3));
    push_op(0, encode(CLASS_CHAIN, 0, 21, 21));
    push_op(0, encode(CLASS_ST, 0, 0, 20, 0, 0, 0, 0, 0, 0, 0, 0, 0, 8'h40));
    push_op(0, encode(CLASS_MAC, 1, 22, 20, 21, 4));
    push_op(0, encode(CLASS_ST, 0, 0, 22, 0, 0, 0, 0, 0, 0, 0, 0, 0, 8'h41));
    while (pending[0].size() != 0)
      @(posedge core_clk);
    wait_cycles(40);
    ops_start = accepted_ctx[1] + accepted_ctx[2] + accepted_ctx[3];
    wait_cycles(HELD_WINDOW);
    ops = accepted_ctx[1] + accepted_ctx[2] + accepted_ctx[3] - ops_start;
    figure = 4 * ops * 1000 / HELD_WINDOW;
    bound = 1000 - 4 * 1000 / HELD_WINDOW;
    $display("FIGURE held_load_beats_per_kcycle %0d", figure);
    $display("progress: %0d ops of contexts 1 to 3 accepted in %0d cycles while context 0 waits for load data",
             ops, HELD_WINDOW);
    if (figure < bound)
      fail($sformatf("contexts 1 to 3 issued %0d beats per 1,000 cycles while context 0 waited for load data, expected at least %0d",
                     figure, bound));
    ld_hold[0] = 1'b0;
    feeding = 1'b0;
    feed_mask = 4'hF;
    drain();

    dump_registers(1);
    check_counters();
    check_idle_status();
  endtask

  int run_index = -1;
  int seed = 1;

  task automatic finish_run();
    drain();
    if (model.unknown_beats != 0)
      fail($sformatf("%0d expected beats came from registers never written, so their data went unchecked",
                     model.unknown_beats));
    $display("svu_tb: %0d ops accepted, %0d beats checked at the ports, %0d cycles", accepted_total,
             port_beats_total, cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    string names[11] = '{"workload", "latency", "conflicts", "dependent", "macwb", "backpressure",
                         "core_reset", "cfg_reset", "csr", "random", "progress"};
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    $display("svu_tb: test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);
    foreach (names[i])
      if (names[i] == test_name)
        run_index = i;
    if (run_index < 0)
      fail($sformatf("unknown test %s", test_name));
    reset_both();
  end

  initial begin wait (running && run_index == 0); run_workload(); finish_run(); end
  initial begin wait (running && run_index == 1); run_latency(); finish_run(); end
  initial begin wait (running && run_index == 2); run_conflicts(); finish_run(); end
  initial begin wait (running && run_index == 3); run_dependent(); finish_run(); end
  initial begin wait (running && run_index == 4); run_macwb(); finish_run(); end
  initial begin wait (running && run_index == 5); run_backpressure(); finish_run(); end
  initial begin wait (running && run_index == 6); run_core_reset(); finish_run(); end
  initial begin wait (running && run_index == 7); run_cfg_reset(); finish_run(); end
  initial begin wait (running && run_index == 8); run_csr(); finish_run(); end
  initial begin wait (running && run_index == 9); run_random(seed); finish_run(); end
  initial begin wait (running && run_index == 10); run_progress(); finish_run(); end

endmodule
