module svu_issue
  import svu_pkg::*;
#(
  parameter int SLOTS = 3
) (
  input  logic                 clk,
  input  logic                 rst,

  // next op from the queues
  input  logic                 cand_valid,
  input  logic [1:0]           cand_ctx,
  input  queued_op_t           cand_op,
  output logic                 cand_take,

  // scoreboard
  output source_check_t [1:0]  check,
  input  logic [1:0]           sources_ready,
  input  logic [1:0][2:0]      bypass_a,
  input  logic [1:0][2:0]      bypass_b,
  input  logic [1:0][2:0]      bypass_c,
  input  logic [1:0][2:0]      bypass_pred,
  input  logic [1:0]           pending_wait,
  output logic                 pending_set,
  output beat_tag_t            pending_tag,
  output logic [1:0]           writer_valid,
  output logic [1:0][1:0]      writer_ctx,
  output logic [1:0][4:0]      writer_vd,

  // resources
  input  logic [SLOTS-1:0]     slot_free,
  input  logic                 store_credit,
  output logic                 store_take,
  input  logic [3:0]           load_room,
  input  logic [3:0][2:0]      free_loads,
  output logic                 load_issue,
  output logic [1:0]           load_ctx,
  output logic [4:0]           load_vd,

  // admission of store and load ops from the queues
  output logic                 store_open,
  output logic [3:0]           load_open,

  // the beat or read group passing IS
  output logic                 is_valid,
  output logic                 is_launch,
  output logic                 is_alloc,
  output logic [SLOTS-1:0]     is_slot,
  output logic [2:0]           is_read,
  output logic [2:0][7:0]      is_bank,
  output logic [2:0][5:0]      is_row,
  output logic [2:0][2:0]      is_bypass,
  output logic                 is_pred_read,
  output logic [7:0]           is_pred_row,
  output logic [2:0]           is_pred_bypass,
  output logic [1:0]           is_ctx,
  output logic [2:0]           is_class,
  output logic [2:0]           is_func,
  output logic [1:0]           is_pmode,
  output logic [7:0]           is_extra,
  output logic [4:0]           is_dest,
  output logic [1:0]           is_beat,
  output logic                 is_cvt,

  output logic [3:0]           busy_ctx
);

  // two ops in flight
  logic [1:0]             entry_valid;
  logic [1:0][1:0]        entry_ctx;
  queued_op_t [1:0]       entry_op;
  logic [1:0][1:0]        entry_beat;
  logic [1:0][1:0]        entry_group;
  logic [1:0][SLOTS-1:0]  entry_slot;
  logic                   older0;
  logic                   last_pick;

  logic [1:0]             launch;
  logic [1:0]             ready;
  logic [1:0][2:0]        read_now;
  logic [1:0][2:0][4:0]   source;
  logic [1:0]             pred_now;
  logic [1:0]             stores;
  logic [1:0]             loads;
  logic [1:0]             credit_due;
  logic [1:0]             first_load_due;

  for (genvar e = 0; e < 2; e++) begin : in_flight
    queued_op_t op;
    logic       read_a;
    logic       read_b;
    logic       read_c;
    logic       read_pred;
    logic       other_older;
    logic       order_ok;
    logic       slot_ok;
    logic       store_ok;
    logic       load_ok;

    assign op = entry_op[e];
    assign stores[e] = op.op_class == CLASS_ST;
    assign loads[e] = op.op_class == CLASS_LD;
    assign read_a = reads_a(op.op_class);
    assign read_b = reads_b(op.op_class, op.func);
    assign read_c = reads_c(op.op_class, op.pmode);
    assign read_pred = reads_pred(op.op_class, op.func, op.pmode);

    assign launch[e] = entry_group[e] == op.last_group;
    assign read_now[e][0] = read_a && (entry_group[e] == 2'd0);
    assign read_now[e][1] = read_b && (2'(op.group_b) == entry_group[e]);
    assign read_now[e][2] = read_c && (op.group_c == entry_group[e]);
    assign pred_now[e] = read_pred && launch[e];
    assign source[e][0] = op.vs1;
    assign source[e][1] = op.vs2;
    assign source[e][2] = register_c(op.op_class, op.vd, op.extra);

    assign check[e].ctx = entry_ctx[e];
    assign check[e].beat = entry_beat[e];
    assign check[e].register_a = source[e][0];
    assign check[e].register_b = source[e][1];
    assign check[e].register_c = source[e][2];
    assign check[e].dest = op.vd;
    assign check[e].pg = op.pg;
    assign check[e].read_a = read_now[e][0];
    assign check[e].read_b = read_now[e][1];
    assign check[e].read_c = read_now[e][2];
    assign check[e].read_pred = pred_now[e];
    assign check[e].check_dest = launch[e] && (writes_vector(op.op_class) || writes_pending(op.op_class));

    // The younger op of a context never passes the older one's beat. Two stores of a context
    // keep op order, so that their beats leave in order, and two loads do, because the load
    // port hands its beats to the oldest load of the context.
    assign other_older = (e == 0) ? !older0 : older0;
    assign order_ok = !(entry_valid[1 - e] && other_older && (entry_ctx[1 - e] == entry_ctx[e])
                        && ((entry_beat[1 - e] <= entry_beat[e]) || (stores[e] && stores[1 - e]) || (loads[e] && loads[1 - e])));

    assign slot_ok = (entry_group[e] != 2'd0) || (slot_free != '0);
    assign store_ok = (op.op_class != CLASS_ST) || (entry_beat[e] != 2'd0) || store_credit;
    assign load_ok = (op.op_class != CLASS_LD) || (entry_beat[e] != 2'd0) || load_room[entry_ctx[e]];

    assign ready[e] = entry_valid[e] && order_ok && slot_ok && store_ok && load_ok && sources_ready[e];

    assign writer_valid[e] = entry_valid[e] && writes_pending(op.op_class);
    assign writer_ctx[e] = entry_ctx[e];
    assign writer_vd[e] = op.vd;
    assign credit_due[e] = entry_valid[e] && (op.op_class == CLASS_ST) && (entry_beat[e] == 2'd0);
    assign first_load_due[e] = entry_valid[e] && (op.op_class == CLASS_LD) && (entry_beat[e] == 2'd0);

    // admission leaves only pipe writers, bank conflicts, slots and op order to wait for
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(entry_valid[e] && pending_wait[e]));
        assert (!(entry_valid[e] && !store_ok));
        assert (!(entry_valid[e] && !load_ok));
      end
    end
  end

  // store and load admission, counting the loads in issue whose first beat has not yet issued
  assign store_open = store_credit && (credit_due == 2'b00);

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      logic [2:0] opening;
      opening = 3'(first_load_due[0] && (entry_ctx[0] == 2'(c))) + 3'(first_load_due[1] && (entry_ctx[1] == 2'(c)));
      load_open[c] = free_loads[c] > opening;
    end
  end

  // pick: a beat in the middle of its read groups first, else alternate
  logic [1:0] middle;
  logic       prefer1;
  logic       pick;

  assign middle[0] = entry_group[0] != 2'd0;
  assign middle[1] = entry_group[1] != 2'd0;
  assign prefer1 = (middle[1] && !middle[0]) || ((middle[1] == middle[0]) && !last_pick);
  assign pick = ready[1] && (!ready[0] || prefer1);
  assign is_valid = ready[0] || ready[1];

  // selected beat
  queued_op_t picked;
  logic [1:0] picked_beat;
  logic [1:0] picked_ctx;

  assign picked = entry_op[pick];
  assign picked_beat = entry_beat[pick];
  assign picked_ctx = entry_ctx[pick];

  assign is_launch = launch[pick];
  assign is_alloc = entry_group[pick] == 2'd0;
  assign is_slot = is_alloc ? slot_free : entry_slot[pick];

  always_comb begin
    logic [2:0][2:0] bypass;
    bypass[0] = bypass_a[pick];
    bypass[1] = bypass_b[pick];
    bypass[2] = bypass_c[pick];
    for (int x = 0; x < 3; x++) begin
      is_read[x] = read_now[pick][x] && (bypass[x] == '0);
      is_bank[x] = 8'(1) << bank_of(source[pick][x], picked_beat);
      is_row[x] = row_of(picked_ctx, source[pick][x], picked_beat);
      is_bypass[x] = bypass[x];
    end
  end

  assign is_pred_read = pred_now[pick] && (bypass_pred[pick] == '0);
  assign is_pred_row = {picked_ctx, picked.pg, picked_beat};
  assign is_pred_bypass = bypass_pred[pick];

  assign is_ctx = picked_ctx;
  assign is_class = picked.op_class;
  assign is_func = picked.func;
  assign is_pmode = picked.pmode;
  assign is_extra = picked.extra;
  assign is_dest = (picked.op_class == CLASS_CMP) ? {1'b0, picked.extra[3:0]} : picked.vd;
  assign is_beat = picked_beat;
  assign is_cvt = picked.cvt;

  // side effects of a launched beat
  assign pending_set = is_valid && is_launch && writes_pending(picked.op_class);
  assign pending_tag = {picked_ctx, picked.vd, picked_beat};
  assign store_take = is_valid && (picked.op_class == CLASS_ST) && (picked_beat == 2'd0);
  assign load_issue = is_valid && (picked.op_class == CLASS_LD) && (picked_beat == 2'd0);
  assign load_ctx = picked_ctx;
  assign load_vd = picked.vd;

  // refill one entry per cycle, also the entry whose last beat launches now
  logic [1:0] leaving;
  logic [1:0] free;
  logic       fill1;

  for (genvar e = 0; e < 2; e++) begin : refill
    assign leaving[e] = is_valid && (pick == e[0]) && launch[e] && (entry_beat[e] == 2'd3);
    assign free[e] = !entry_valid[e] || leaving[e];
  end

  assign cand_take = cand_valid && (free != 2'b00);
  assign fill1 = !free[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 2'b00;
      older0 <= 1'b0;
      last_pick <= 1'b0;
    end
    else begin
      for (int e = 0; e < 2; e++) begin
        if (leaving[e]) begin
          entry_valid[e] <= 1'b0;
        end
      end
      if (cand_take) begin
        entry_valid[fill1] <= 1'b1;
        older0 <= fill1 || !(entry_valid[1] && !free[1]);
      end
      if (is_valid) begin
        last_pick <= pick;
      end
    end
  end

  // A free entry takes the candidate whether or not it is taken, so admission stays off the
  // enable. entry_valid says whether the entry holds an op.
  always_ff @(posedge clk) begin
    if (free != 2'b00) begin
      entry_ctx[fill1] <= cand_ctx;
      entry_op[fill1] <= cand_op;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_beat <= '0;
      entry_group <= '0;
    end
    else begin
      if (is_valid && is_launch) begin
        entry_beat[pick] <= entry_beat[pick] + 2'd1;
        entry_group[pick] <= 2'd0;
      end
      else if (is_valid) begin
        entry_group[pick] <= entry_group[pick] + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (is_valid && is_alloc) begin
      entry_slot[pick] <= slot_free;
    end
  end

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      busy_ctx[c] = (entry_valid[0] && (entry_ctx[0] == 2'(c))) || (entry_valid[1] && (entry_ctx[1] == 2'(c)));
    end
  end

endmodule
