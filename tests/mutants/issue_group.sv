module issue_group
  import svu_pkg::*;
#(
  parameter int SLOTS = 3
) (
  input  logic                clk,
  input  logic                rst,

  input  logic                disp_valid,
  input  logic [1:0]          disp_ctx,
  input  logic [63:0]         disp_op,
  input  logic                cand_valid,
  input  logic [1:0]          cand_ctx,
  input  logic                store_credit,
  input  logic [3:0]          load_room,
  input  logic [3:0][2:0]     free_loads,
  input  logic [1:0]          clear_valid,
  input  beat_tag_t [1:0]     clear_tag,
  input  logic [7:0][255:0]   bank_data,
  input  logic [31:0]         pred_data,
  input  logic [255:0]        lane_ex1_result,
  input  logic [7:0]          lane_ex1_compare,
  input  logic [255:0]        lane_ex2_result,
  input  logic [255:0]        perm_result,

  output source_check_t [1:0] check,
  output logic [1:0][2:0]     bypass_a,
  output logic [3:0]          stage_vector,
  output logic                rd_late,
  output beat_tag_t [3:0]     stage_tag,
  output logic [SLOTS-1:0]    slot_free,
  output logic                is_valid,
  output logic                is_alloc,
  output logic                is_launch,
  output logic [SLOTS-1:0]    is_slot,
  output logic [2:0]          is_read,
  output logic [2:0][2:0]     is_bypass,
  output logic [2:0]          is_class,
  output logic                issue_pick,
  output logic [1:0]          issue_entry_valid,
  output logic [1:0][1:0]     issue_entry_group
);

  // The candidate is any op that dispatch decodes from a legal word, in place of the queue
  // heads. Admission's pending checks are left out with the pending bits of the proof copy's
  // scoreboard; its store and load checks stay.
  logic       op_valid;
  logic [1:0] op_ctx;
  queued_op_t cand_op;
  logic       count_ops_accepted;
  logic       count_ops_dropped;
  logic [3:0] disp_ready;

  svu_dispatch u_dispatch (
    .clk                (clk),
    .rst                (rst),
    .rst_early          (rst),
    .test_enable        (1'b0),
    .disp_valid         (disp_valid),
    .disp_ready         (disp_ready),
    .disp_ctx           (disp_ctx),
    .disp_op            (disp_op),
    .ctx_enable         (4'b1111),
    .queue_count        ('0),
    .op_valid           (op_valid),
    .op_ctx             (op_ctx),
    .op                 (cand_op),
    .count_ops_accepted (count_ops_accepted),
    .count_ops_dropped  (count_ops_dropped)
  );

  logic [3:0][31:0] pending_any;
  logic [1:0]       writer_valid;
  logic [1:0][1:0]  writer_ctx;
  logic [1:0][4:0]  writer_vd;
  logic             store_open;
  logic [3:0]       load_open;

  always_comb begin
    if (cand_valid) begin
      assume (op_valid);
      assume ((cand_op.op_class != CLASS_ST) || store_open);
      assume ((cand_op.op_class != CLASS_LD) || load_open[cand_ctx]);
    end
  end

  // the first cycle is a reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  logic                cand_take;
  logic [1:0]          sources_ready;
  logic [1:0][2:0]     bypass_b;
  logic [1:0][2:0]     bypass_c;
  logic [1:0][2:0]     bypass_pred;
  logic [1:0]          pending_wait;
  logic                pending_set;
  beat_tag_t           pending_tag;
  logic                store_take;
  logic                load_issue;
  logic [1:0]          load_ctx;
  logic [4:0]          load_vd;
  logic [2:0][7:0]     is_bank;
  logic [2:0][5:0]     is_row;
  logic                is_pred_read;
  logic [7:0]          is_pred_row;
  logic [2:0]          is_pred_bypass;
  logic [1:0]          is_ctx;
  logic [2:0]          is_func;
  logic [1:0]          is_pmode;
  logic [7:0]          is_extra;
  logic [4:0]          is_dest;
  logic [1:0]          is_beat;
  conversion_t         is_cvt;
  logic [3:0]          issue_busy;

  svu_issue #(
    .SLOTS (SLOTS)
  ) u_issue (
    .clk               (clk),
    .rst               (rst),
    .cand_valid        (cand_valid),
    .cand_ctx          (cand_ctx),
    .cand_op           (cand_op),
    .cand_take         (cand_take),
    .check             (check),
    .sources_ready     (sources_ready),
    .bypass_a          (bypass_a),
    .bypass_b          (bypass_b),
    .bypass_c          (bypass_c),
    .bypass_pred       (bypass_pred),
    .pending_wait      (pending_wait),
    .pending_set       (pending_set),
    .pending_tag       (pending_tag),
    .writer_valid      (writer_valid),
    .writer_ctx        (writer_ctx),
    .writer_vd         (writer_vd),
    .slot_free         (slot_free),
    .store_credit      (store_credit),
    .store_take        (store_take),
    .load_room         (load_room),
    .free_loads        (free_loads),
    .load_issue        (load_issue),
    .load_ctx          (load_ctx),
    .load_vd           (load_vd),
    .store_open        (store_open),
    .load_open         (load_open),
    .is_valid          (is_valid),
    .is_launch         (is_launch),
    .is_alloc          (is_alloc),
    .is_slot           (is_slot),
    .is_read           (is_read),
    .is_bank           (is_bank),
    .is_row            (is_row),
    .is_bypass         (is_bypass),
    .is_pred_read      (is_pred_read),
    .is_pred_row       (is_pred_row),
    .is_pred_bypass    (is_pred_bypass),
    .is_ctx            (is_ctx),
    .is_class          (is_class),
    .is_func           (is_func),
    .is_pmode          (is_pmode),
    .is_extra          (is_extra),
    .is_dest           (is_dest),
    .is_beat           (is_beat),
    .is_cvt            (is_cvt),
    .busy_ctx          (issue_busy)
  );

  assign issue_pick = u_issue.pick;
  assign issue_entry_valid = u_issue.entry_valid;
  assign issue_entry_group = u_issue.entry_group;

  logic [3:0] stage_pred;
  logic [3:0] pending_ctx;

  // pending bits cleared at will, in place of the write-back buffer's writes
  svu_scoreboard u_scoreboard (
    .clk          (clk),
    .rst          (rst),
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
    .clear_valid  (clear_valid),
    .clear_tag    (clear_tag),
    .pending_any  (pending_any),
    .pending_ctx  (pending_ctx)
  );

  logic [7:0]        bank_read;
  logic [7:0][5:0]   bank_read_row;
  logic              pred_read;
  logic [7:0]        pred_read_row;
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
  conversion_t       ex1_cvt;
  logic              mac_beat;
  logic              chain_beat;
  logic              store_beat;
  logic              load_release;
  logic [3:0]        pipe_busy;
  logic              count_beats_issued;
  logic              count_conflict;

  svu_collector #(
    .SLOTS (SLOTS)
  ) u_collector (
    .clk                (clk),
    .rst                (rst),
    .test_enable        (1'b0),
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
    .ex1_cvt            (ex1_cvt),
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
    .count_conflict     (count_conflict)
  );

  // read groups of a queued op, as dispatch sets them from its sources
  function automatic logic [4:0] groups(input queued_op_t op);
    logic       read_a;
    logic       read_b;
    logic       read_c;
    logic [4:0] source_c;
    logic       group_b;
    logic [1:0] group_c;
    logic [1:0] last_group;
    read_a = reads_a(op.op_class);
    read_b = reads_b(op.op_class, op.func);
    read_c = reads_c(op.op_class, op.pmode, op.cvt);
    source_c = register_c(op.op_class, op.vd, op.extra);
    group_b = read_a && (op.vs1[2:0] == op.vs2[2:0]) && (op.vs1 != op.vs2);
    if (read_a && (op.vs1 == source_c)) begin
      group_c = 2'd0;
    end
    else if (read_b && (op.vs2 == source_c)) begin
      group_c = 2'(group_b);
    end
    else begin
      group_c = 2'(read_a && (op.vs1[2:0] == source_c[2:0]))
              + 2'(read_b && (op.vs2[2:0] == source_c[2:0]) && !(read_a && (op.vs1 == op.vs2)));
    end
    last_group = (read_b && group_b) ? 2'd1 : 2'd0;
    if (read_c && (group_c > last_group)) begin
      last_group = group_c;
    end
    return {group_b, group_c, last_group};
  endfunction

  // Invariants of issue and the collector, proved with each check so that induction starts
  // from sound states. A slot is busy exactly while a beat holds it, from its first read group
  // to its EX1.
  logic [4:0][SLOTS-1:0] holder;
  logic [SLOTS-1:0]      held;
  int                    holders;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      holder[e] = (issue_entry_valid[e] && (issue_entry_group[e] != 2'd0)) ? u_issue.entry_slot[e] : '0;
    end
    holder[2] = (u_collector.ra_valid && u_collector.ra_launch) ? u_collector.ra_slot : '0;
    holder[3] = (u_collector.rd_valid && u_collector.rd_launch) ? u_collector.rd_slot : '0;
    holder[4] = u_collector.ex1_valid ? u_collector.ex1_slot : '0;
    held = '0;
    holders = 0;
    for (int h = 0; h < 5; h++) begin
      held = held | holder[h];
      for (int s = 0; s < SLOTS; s++) begin
        holders = holders + int'(holder[h][s]);
      end
    end
  end

  function automatic logic same_port(input queued_op_t first, input queued_op_t second);
    return ((first.op_class == CLASS_ST) && (second.op_class == CLASS_ST))
        || ((first.op_class == CLASS_LD) && (second.op_class == CLASS_LD));
  endfunction

  // one slot for each holder, and no slot held twice; an empty entry stands at beat 0, group
  // 0, a full one never past the op's last group, and its op's groups are dispatch's;
  // the younger op of a context has not begun a beat that the older one has not launched, nor
  // any beat beside an older store or load that shares its port
  logic [1:0] younger;

  always_comb begin
    younger[0] = !u_issue.older0;
    younger[1] = u_issue.older0;
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int e = 0; e < 2; e++) begin
        if ((&issue_entry_valid) && younger[e] && (u_issue.entry_ctx[0] == u_issue.entry_ctx[1])) begin
          assert ((u_issue.entry_beat[e] < u_issue.entry_beat[1 - e])
                  || ((u_issue.entry_beat[e] == u_issue.entry_beat[1 - e]) && (issue_entry_group[e] == 2'd0)));
          assert (!same_port(u_issue.entry_op[0], u_issue.entry_op[1])
                  || ((u_issue.entry_beat[e] == 2'd0) && (issue_entry_group[e] == 2'd0)));
        end
        assert (issue_entry_valid[e] || ((issue_entry_group[e] == 2'd0) && (u_issue.entry_beat[e] == 2'd0)));
        assert (!issue_entry_valid[e] || (issue_entry_group[e] <= u_issue.entry_op[e].last_group));
        assert (!issue_entry_valid[e] || (groups(u_issue.entry_op[e])
                                    == {u_issue.entry_op[e].group_b, u_issue.entry_op[e].group_c,
                                        u_issue.entry_op[e].last_group}));
      end
      assert (u_collector.slot_busy == held);
      for (int h = 0; h < 5; h++) begin
        assert ((holder[h] & (holder[h] - 1'b1)) == '0);
      end
      assert (holders == $countones(held));
    end
  end

endmodule
