module svu_top
  import svu_pkg::*;
#(
  parameter int COLLECTOR_SLOTS = 3,
  parameter int MAC_LATENCY = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  input  logic         disp_valid,
  output logic [3:0]   disp_ready,
  input  logic [1:0]   disp_ctx,
  input  logic [63:0]  disp_op,

  input  logic         ld_valid,
  output logic [3:0]   ld_ready,
  input  logic [1:0]   ld_ctx,
  input  logic [255:0] ld_data,

  output logic         st_valid,
  input  logic         st_ready,
  output logic [1:0]   st_ctx,
  output logic [7:0]   st_tag,
  output logic [1:0]   st_beat,
  output logic [255:0] st_data,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  output logic         cfg_clken,

  input  logic         l2_in_valid,
  input  logic [575:0] l2_in_bus,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  output logic         mac_op_valid,
  output logic [255:0] mac_op_a,
  output logic [255:0] mac_op_b,
  output logic [255:0] mac_op_c,
  output logic [2:0]   mac_op_func,
  output logic [8:0]   mac_op_tag,

  input  logic         mac_res_valid,
  input  logic [255:0] mac_res_data,
  input  logic [8:0]   mac_res_tag,

  output logic         chain_valid,
  output logic [255:0] chain_data,
  output logic [8:0]   chain_tag,

  output logic         l2_out_valid,
  output logic [575:0] l2_out_bus
);

  // resets
  logic core_rst;
  logic core_rst_early;
  logic core_rst_request;
  logic cfg_rst;
  logic cfg_rst_early;
  logic cfg_rst_request;

  svu_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst_request (core_rst_request),
    .rst_early   (core_rst_early),
    .rst         (core_rst)
  );

  svu_reset_sync u_cfg_reset (
    .clk         (core_clk),
    .rst_n_async (cfg_rst_n),
    .rst_request (cfg_rst_request),
    .rst_early   (cfg_rst_early),
    .rst         (cfg_rst)
  );

  // cfg_clk divider
  // The toggle runs through a cfg reset and is forced closed for one cycle when the synchronized
  // request falls. That gives it a known phase after power-up and can only widen a cfg_clk gap.
  // It also drives cfg_clken, and stands by the pin: a separate port register can power up
  // unlike the toggle and put cfg_clken high in two cycles in a row.
  logic cfg_clk;
  logic cfg_toggle;
  logic cfg_toggle_next;
  logic cfg_rst_exit;

  assign cfg_rst_exit = cfg_rst_early && !cfg_rst_request;
  assign cfg_toggle_next = !cfg_toggle && !cfg_rst_exit;

  always_ff @(posedge core_clk) begin
    cfg_toggle <= cfg_toggle_next;
  end

  svu_clock_gate u_cfg_clock_gate (
    .clk         (core_clk),
    .enable      (cfg_toggle),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  assign cfg_clken = cfg_toggle;

  // never two cfg_clk edges in a row
  assert property (@(posedge core_clk) cfg_clken |=> !cfg_clken);

  // cfg reset on cfg_clk edges
  // Three steps, one cfg_clk edge apart: the AXI readies are cleared, then the valids, then the
  // cfg logic enters reset. A request taken as the readies fall still shows its response for one
  // edge. The first step lasts to the fifth edge after the pin rises, the first edge after the
  // forced gap, so every step acts at a known edge after power-up.
  logic cfg_rst_ready;
  logic cfg_rst_valid;
  logic cfg_rst_logic;

  always_ff @(posedge core_clk) begin
    cfg_rst_ready <= cfg_rst_early || cfg_rst;
  end

  always_ff @(posedge cfg_clk) begin
    cfg_rst_valid <= cfg_rst_ready;
    cfg_rst_logic <= cfg_rst_valid;
  end

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // dispatch and queues
  logic            op_valid;
  logic [1:0]      op_ctx;
  queued_op_t      op;
  logic [3:0]      ctx_enable;
  logic [3:0][3:0] queue_count;
  logic [3:0]      queue_empty;
  logic            count_ops_accepted;
  logic            count_ops_dropped;

  svu_dispatch u_dispatch (
    .clk                (core_clk),
    .rst                (core_rst),
    .rst_early          (core_rst_early),
    .test_enable        (scan_en),
    .disp_valid         (disp_valid),
    .disp_ready         (disp_ready),
    .disp_ctx           (disp_ctx),
    .disp_op            (disp_op),
    .ctx_enable         (ctx_enable),
    .queue_count        (queue_count),
    .op_valid           (op_valid),
    .op_ctx             (op_ctx),
    .op                 (op),
    .count_ops_accepted (count_ops_accepted),
    .count_ops_dropped  (count_ops_dropped)
  );

  logic             cand_valid;
  logic [1:0]       cand_ctx;
  queued_op_t       cand_op;
  logic             cand_take;
  logic [3:0][31:0] pending_any;
  logic [1:0]       writer_valid;
  logic [1:0][1:0]  writer_ctx;
  logic [1:0][4:0]  writer_vd;
  logic             store_open;
  logic [3:0]       load_open;

  svu_opq u_opq (
    .clk           (core_clk),
    .rst           (core_rst),
    .test_enable   (scan_en),
    .op_valid      (op_valid),
    .op_ctx        (op_ctx),
    .op            (op),
    .pending_any   (pending_any),
    .writer_valid  (writer_valid),
    .writer_ctx    (writer_ctx),
    .writer_vd     (writer_vd),
    .store_open    (store_open),
    .load_open     (load_open),
    .cand_valid    (cand_valid),
    .cand_ctx      (cand_ctx),
    .cand_op       (cand_op),
    .cand_take     (cand_take),
    .queue_count   (queue_count),
    .queue_empty   (queue_empty)
  );

  // issue and scoreboard
  source_check_t [1:0]        check;
  logic [1:0]                 sources_ready;
  logic [1:0][2:0]            bypass_a;
  logic [1:0][2:0]            bypass_b;
  logic [1:0][2:0]            bypass_c;
  logic [1:0][2:0]            bypass_pred;
  logic [1:0]                 pending_wait;
  logic                       pending_set;
  beat_tag_t                  pending_tag;
  logic [3:0]                 pending_ctx;
  logic [COLLECTOR_SLOTS-1:0] slot_free;
  logic                       store_credit;
  logic                       store_take;
  logic [3:0]                 load_room;
  logic [3:0][2:0]            free_loads;
  logic                       load_issue;
  logic [1:0]                 load_ctx;
  logic [4:0]                 load_vd;
  logic [3:0]                 issue_busy;

  logic                       is_valid;
  logic                       is_launch;
  logic                       is_alloc;
  logic [COLLECTOR_SLOTS-1:0] is_slot;
  logic [2:0]                 is_read;
  logic [2:0][7:0]            is_bank;
  logic [2:0][5:0]            is_row;
  logic [2:0][2:0]            is_bypass;
  logic                       is_pred_read;
  logic [7:0]                 is_pred_row;
  logic [2:0]                 is_pred_bypass;
  logic [1:0]                 is_ctx;
  logic [2:0]                 is_class;
  logic [2:0]                 is_func;
  logic [1:0]                 is_pmode;
  logic [7:0]                 is_extra;
  logic [4:0]                 is_dest;
  logic [1:0]                 is_beat;
  logic                       is_cvt;

  svu_issue #(
    .SLOTS (COLLECTOR_SLOTS)
  ) u_issue (
    .clk            (core_clk),
    .rst            (core_rst),
    .cand_valid     (cand_valid),
    .cand_ctx       (cand_ctx),
    .cand_op        (cand_op),
    .cand_take      (cand_take),
    .check          (check),
    .sources_ready  (sources_ready),
    .bypass_a       (bypass_a),
    .bypass_b       (bypass_b),
    .bypass_c       (bypass_c),
    .bypass_pred    (bypass_pred),
    .pending_wait   (pending_wait),
    .pending_set    (pending_set),
    .pending_tag    (pending_tag),
    .writer_valid   (writer_valid),
    .writer_ctx     (writer_ctx),
    .writer_vd      (writer_vd),
    .slot_free      (slot_free),
    .store_credit   (store_credit),
    .store_take     (store_take),
    .load_room      (load_room),
    .free_loads     (free_loads),
    .load_issue     (load_issue),
    .load_ctx       (load_ctx),
    .load_vd        (load_vd),
    .store_open     (store_open),
    .load_open      (load_open),
    .is_valid       (is_valid),
    .is_launch      (is_launch),
    .is_alloc       (is_alloc),
    .is_slot        (is_slot),
    .is_read        (is_read),
    .is_bank        (is_bank),
    .is_row         (is_row),
    .is_bypass      (is_bypass),
    .is_pred_read   (is_pred_read),
    .is_pred_row    (is_pred_row),
    .is_pred_bypass (is_pred_bypass),
    .is_ctx         (is_ctx),
    .is_class       (is_class),
    .is_func        (is_func),
    .is_pmode       (is_pmode),
    .is_extra       (is_extra),
    .is_dest        (is_dest),
    .is_beat        (is_beat),
    .is_cvt         (is_cvt),
    .busy_ctx       (issue_busy)
  );

  logic [3:0]      stage_vector;
  logic [3:0]      stage_pred;
  logic            rd_late;
  beat_tag_t [3:0] stage_tag;
  logic [1:0]      side_write;
  logic [1:0][7:0] side_bank;
  logic [1:0][5:0] side_row;
  beat_tag_t [1:0] side_tag;
  logic [1:0][255:0] side_data;

  svu_scoreboard u_scoreboard (
    .clk          (core_clk),
    .rst          (core_rst),
    .check        (check),
    .ready        (sources_ready),
    .bypass_a     (bypass_a),
    .bypass_b     (bypass_b),
    .bypass_c     (bypass_c),
    .bypass_pred  (bypass_pred),
    .pending_wait (pending_wait),
    .stage_vector (stage_vector),
    .stage_pred   (stage_pred),
    .rd_late      (rd_late),
    .stage_tag    (stage_tag),
    .set_valid    (pending_set),
    .set_tag      (pending_tag),
    .clear_valid  (side_write),
    .clear_tag    (side_tag),
    .pending_any  (pending_any),
    .pending_ctx  (pending_ctx)
  );

  // operand collector and execute staging
  logic [7:0]        bank_read;
  logic [7:0][5:0]   bank_read_row;
  logic [7:0][255:0] bank_data;
  logic              pred_read;
  logic [7:0]        pred_read_row;
  logic [31:0]       pred_data;
  logic [7:0]        pipe_write;
  logic [5:0]        pipe_row;
  logic [255:0]      pipe_data;
  logic              pred_write;
  logic [7:0]        pred_write_row;
  logic [31:0]       pred_write_data;
  logic              lane_valid;
  logic [1:0]        lane_class;
  logic [2:0]        lane_func;
  logic [1:0]        lane_pmode;
  logic [7:0]        lane_active;
  logic [255:0]      lane_a;
  logic [255:0]      lane_b;
  logic [255:0]      lane_old;
  logic              perm_valid;
  logic [255:0]      ex1_a;
  logic [255:0]      ex1_b;
  logic [255:0]      ex1_c;
  logic [31:0]       ex1_pred;
  logic [2:0]        ex1_func;
  logic [7:0]        ex1_extra;
  beat_tag_t         ex1_tag;
  logic [255:0]      lane_ex1_result;
  logic [7:0]        lane_ex1_compare;
  logic [255:0]      lane_ex2_result;
  logic [255:0]      perm_result;
  logic              mac_beat;
  logic              chain_beat;
  logic              store_beat;
  logic              load_release;
  logic [3:0]        pipe_busy;
  logic              count_beats_issued;
  logic              count_conflict;
  logic              count_cvt_beat;

  svu_collector #(
    .SLOTS (COLLECTOR_SLOTS)
  ) u_collector (
    .clk                (core_clk),
    .rst                (core_rst),
    .test_enable        (scan_en),
    .is_valid           (is_valid),
    .is_launch          (is_launch),
    .is_alloc           (is_alloc),
    .is_slot            (is_slot),
    .is_read            (is_read),
    .is_bank            (is_bank),
    .is_row             (is_row),
    .is_bypass          (is_bypass),
    .is_pred_read       (is_pred_read),
    .is_pred_row        (is_pred_row),
    .is_pred_bypass     (is_pred_bypass),
    .is_ctx             (is_ctx),
    .is_class           (is_class),
    .is_func            (is_func),
    .is_pmode           (is_pmode),
    .is_extra           (is_extra),
    .is_dest            (is_dest),
    .is_beat            (is_beat),
    .is_cvt             (is_cvt),
    .slot_free          (slot_free),
    .bank_read          (bank_read),
    .bank_read_row      (bank_read_row),
    .bank_data          (bank_data),
    .pred_read          (pred_read),
    .pred_read_row      (pred_read_row),
    .pred_data          (pred_data),
    .pipe_write         (pipe_write),
    .pipe_row           (pipe_row),
    .pipe_data          (pipe_data),
    .pred_write         (pred_write),
    .pred_write_row     (pred_write_row),
    .pred_write_data    (pred_write_data),
    .stage_vector       (stage_vector),
    .stage_pred         (stage_pred),
    .rd_late            (rd_late),
    .stage_tag          (stage_tag),
    .lane_valid         (lane_valid),
    .lane_class         (lane_class),
    .lane_func          (lane_func),
    .lane_pmode         (lane_pmode),
    .lane_active        (lane_active),
    .lane_a             (lane_a),
    .lane_b             (lane_b),
    .lane_old           (lane_old),
    .perm_valid         (perm_valid),
    .ex1_a              (ex1_a),
    .ex1_b              (ex1_b),
    .ex1_c              (ex1_c),
    .ex1_pred           (ex1_pred),
    .ex1_func           (ex1_func),
    .ex1_extra          (ex1_extra),
    .ex1_tag            (ex1_tag),
    .lane_ex1_result    (lane_ex1_result),
    .lane_ex1_compare   (lane_ex1_compare),
    .lane_ex2_result    (lane_ex2_result),
    .perm_result        (perm_result),
    .mac_valid          (mac_beat),
    .chain_valid        (chain_beat),
    .store_valid        (store_beat),
    .load_release       (load_release),
    .busy_ctx           (pipe_busy),
    .count_beats_issued (count_beats_issued),
    .count_conflict     (count_conflict),
    .count_cvt_beat     (count_cvt_beat)
  );

  // register files
  for (genvar j = 0; j < BANKS; j++) begin : bank
    svu_vrf_bank u_bank (
      .clk         (core_clk),
      .read_enable (bank_read[j]),
      .read_row    (bank_read_row[j]),
      .pipe_write  (pipe_write[j]),
      .pipe_row    (pipe_row),
      .pipe_data   (pipe_data),
      .side0_write (side_write[0] && side_bank[0][j]),
      .side0_row   (side_row[0]),
      .side0_data  (side_data[0]),
      .side1_write (side_write[1] && side_bank[1][j]),
      .side1_row   (side_row[1]),
      .side1_data  (side_data[1]),
      .read_data   (bank_data[j])
    );
  end

  svu_prf u_prf (
    .clk          (core_clk),
    .read_enable  (pred_read),
    .read_row     (pred_read_row),
    .write_enable (pred_write),
    .write_row    (pred_write_row),
    .write_data   (pred_write_data),
    .read_data    (pred_data)
  );

  // execute units
  for (genvar i = 0; i < 8; i++) begin : lane
    svu_int_lane u_lane (
      .clk         (core_clk),
      .test_enable (scan_en),
      .rd_class    (lane_class),
      .rd_func     (lane_func),
      .rd_pmode    (lane_pmode),
      .ex1_valid   (lane_valid),
      .ex1_active  (lane_active[i]),
      .ex1_a       (lane_a[32 * i +: 32]),
      .ex1_b       (lane_b[32 * i +: 32]),
      .ex1_old     (lane_old[32 * i +: 32]),
      .ex1_result  (lane_ex1_result[32 * i +: 32]),
      .ex1_compare (lane_ex1_compare[i]),
      .ex2_result  (lane_ex2_result[32 * i +: 32])
    );
  end

  svu_permute u_permute (
    .clk         (core_clk),
    .test_enable (scan_en),
    .ex1_valid   (perm_valid),
    .ex1_func    (ex1_func),
    .ex1_imm     (ex1_extra[4:0]),
    .ex1_a       (ex1_a),
    .ex1_b       (ex1_b),
    .ex1_pred    (ex1_pred),
    .ex2_result  (perm_result)
  );

  // multiply-add row, write-back buffer and chain
  logic         result_valid;
  beat_tag_t    result_tag;
  logic [7:0]   result_bank;
  logic [255:0] result_data;
  logic         count_mac_dropped;

  svu_mac_port #(
    .MAC_LATENCY (MAC_LATENCY)
  ) u_mac_port (
    .clk               (core_clk),
    .rst               (core_rst),
    .test_enable       (scan_en),
    .beat_valid        (mac_beat),
    .beat_a            (ex1_a),
    .beat_b            (ex1_b),
    .beat_c            (ex1_c),
    .beat_func         (ex1_func),
    .beat_tag          (ex1_tag),
    .mac_op_valid      (mac_op_valid),
    .mac_op_a          (mac_op_a),
    .mac_op_b          (mac_op_b),
    .mac_op_c          (mac_op_c),
    .mac_op_func       (mac_op_func),
    .mac_op_tag        (mac_op_tag),
    .mac_res_valid     (mac_res_valid),
    .mac_res_data      (mac_res_data),
    .mac_res_tag       (mac_res_tag),
    .result_valid      (result_valid),
    .result_tag        (result_tag),
    .result_bank       (result_bank),
    .result_data       (result_data),
    .count_mac_dropped (count_mac_dropped)
  );

  logic         load_write;
  beat_tag_t    load_tag;
  logic [7:0]   load_bank;
  logic [255:0] load_data;
  logic         load_grant;

  svu_mac_wbq u_mac_wbq (
    .clk          (core_clk),
    .rst          (core_rst),
    .test_enable  (scan_en),
    .result_valid (result_valid),
    .result_tag   (result_tag),
    .result_bank  (result_bank),
    .result_data  (result_data),
    .load_valid   (load_write),
    .load_tag     (load_tag),
    .load_bank    (load_bank),
    .load_data    (load_data),
    .load_grant   (load_grant),
    .bank_read    (bank_read),
    .pipe_write   (pipe_write),
    .side_write   (side_write),
    .side_bank    (side_bank),
    .side_row     (side_row),
    .side_tag     (side_tag),
    .side_data    (side_data)
  );

  svu_chain u_chain (
    .clk         (core_clk),
    .rst         (core_rst),
    .test_enable (scan_en),
    .beat_valid  (chain_beat),
    .beat_data   (ex1_a),
    .beat_tag    (ex1_tag),
    .chain_valid (chain_valid),
    .chain_data  (chain_data),
    .chain_tag   (chain_tag)
  );

  // load and store ports
  svu_load u_load (
    .clk           (core_clk),
    .rst           (core_rst),
    .rst_early     (core_rst_early),
    .test_enable   (scan_en),
    .ld_valid      (ld_valid),
    .ld_ready      (ld_ready),
    .ld_ctx        (ld_ctx),
    .ld_data       (ld_data),
    .issue_valid   (load_issue),
    .issue_ctx     (load_ctx),
    .issue_vd      (load_vd),
    .room          (load_room),
    .free_loads    (free_loads),
    .release_valid (load_release),
    .release_ctx   (ex1_tag.ctx),
    .write_valid   (load_write),
    .write_tag     (load_tag),
    .write_bank    (load_bank),
    .write_data    (load_data),
    .write_grant   (load_grant)
  );

  logic [3:0] store_busy;
  logic       count_st_stall;

  svu_store u_store (
    .clk            (core_clk),
    .rst            (core_rst),
    .test_enable    (scan_en),
    .beat_valid     (store_beat),
    .beat_data      (ex1_a),
    .beat_ctx       (ex1_tag.ctx),
    .beat_op_tag    (ex1_extra),
    .beat_number    (ex1_tag.beat),
    .credit_take    (store_take),
    .credit_ok      (store_credit),
    .st_valid       (st_valid),
    .st_ready       (st_ready),
    .st_ctx         (st_ctx),
    .st_tag         (st_tag),
    .st_beat        (st_beat),
    .st_data        (st_data),
    .busy_ctx       (store_busy),
    .count_st_stall (count_st_stall)
  );

  // L2 array load bus
  logic         l2_mid_valid;
  logic [575:0] l2_mid_bus;

  svu_l2_stage #(
    .WIDTH (576)
  ) u_l2_stage1 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .in_valid    (l2_in_valid),
    .in_bus      (l2_in_bus),
    .out_valid   (l2_mid_valid),
    .out_bus     (l2_mid_bus)
  );

  svu_l2_stage #(
    .WIDTH (576)
  ) u_l2_stage2 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .in_valid    (l2_mid_valid),
    .in_bus      (l2_mid_bus),
    .out_valid   (l2_out_valid),
    .out_bus     (l2_out_bus)
  );

  // status
  logic [7:0] status_q;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      status_q <= '0;
    end
    else begin
      status_q <= {~(issue_busy | pipe_busy | pending_ctx | store_busy), queue_empty};
    end
  end

  svu_csr u_csr (
    .core_clk           (core_clk),
    .cfg_clk            (cfg_clk),
    .core_rst           (core_rst),
    .core_rst_request   (core_rst_request),
    .cfg_rst_ready      (cfg_rst_ready),
    .cfg_rst_valid      (cfg_rst_valid),
    .cfg_rst            (cfg_rst_logic),
    .test_enable        (scan_en),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awaddr         (axi_awaddr),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_araddr         (axi_araddr),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .ctx_enable         (ctx_enable),
    .status             (status_q),
    .count_ops_accepted (count_ops_accepted),
    .count_beats_issued (count_beats_issued),
    .count_conflict     (count_conflict),
    .count_mac_dropped  (count_mac_dropped),
    .count_cvt_beat     (count_cvt_beat),
    .count_ops_dropped  (count_ops_dropped),
    .count_st_stall     (count_st_stall)
  );

endmodule
