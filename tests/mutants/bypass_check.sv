module bypass_check
  import svu_pkg::*;
#(
  parameter bit LOADS_EXEMPT = 1'b1
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              disp_valid,
  input  logic [1:0]        disp_ctx,
  input  logic [63:0]       disp_op,
  input  logic              cand_valid,
  input  logic [1:0]        cand_ctx,
  input  logic              store_credit,
  input  logic [3:0]        load_room,
  input  logic [3:0][2:0]   free_loads,
  input  logic [1:0]        clear_valid,
  input  beat_tag_t [1:0]   clear_tag,
  input  logic [7:0][255:0] bank_data,
  input  logic [31:0]       pred_data,
  input  logic [255:0]      lane_ex1_result,
  input  logic [7:0]        lane_ex1_compare,
  input  logic [255:0]      lane_ex2_result,
  input  logic [255:0]      perm_result
);

  source_check_t [1:0] check;
  logic [1:0][2:0]     bypass_a;
  logic [3:0]          stage_vector;
  logic                rd_late;
  beat_tag_t [3:0]     stage_tag;
  logic [2:0]          slot_free;
  logic                is_valid;
  logic                is_alloc;
  logic                is_launch;
  logic [2:0]          is_slot;
  logic [2:0]          is_read;
  logic [2:0][2:0]     is_bypass;
  logic [2:0]          is_class;
  logic                pick;
  logic [1:0]          entry_valid;
  logic [1:0][1:0]     entry_group;

  issue_group u_group (
    .*,
    .issue_pick        (pick),
    .issue_entry_valid (entry_valid),
    .issue_entry_group (entry_group)
  );

  // the mutant's bypass select beside the design's, on the same checks and stages
  logic [1:0][2:0] mutant_a;
  logic [1:0][2:0] mutant_b;
  logic [1:0][2:0] mutant_c;
  logic [1:0][2:0] mutant_pred;
  logic [1:0]      mutant_ready;
  logic [1:0]      mutant_wait;
  logic [3:0][31:0] mutant_pending_any;
  logic [3:0]      mutant_pending_ctx;

  svu_scoreboard_mutant u_mutant (
    .clk          (clk),
    .rst          (rst),
    .check        (check),
    .ready        (mutant_ready),
    .bypass_a     (mutant_a),
    .bypass_b     (mutant_b),
    .bypass_c     (mutant_c),
    .bypass_pred  (mutant_pred),
    .pending_wait (mutant_wait),
    .stage_vector (stage_vector),
    .stage_pred   (4'b0000),
    .rd_late      (rd_late),
    .stage_tag    (stage_tag),
    .set_valid    (1'b0),
    .set_tag      ('0),
    .clear_valid  (2'b00),
    .clear_tag    ('0),
    .pending_any  (mutant_pending_any),
    .pending_ctx  (mutant_pending_ctx)
  );

  // the beat of the cycle before
  logic            last_valid;
  logic            last_pick;
  logic            last_alloc;
  logic            last_launch;
  logic [2:0]      last_slot;
  logic            last_read_a;
  logic [2:0]      last_bypass_a;
  logic            last_late;

  always_ff @(posedge clk) begin
    last_valid <= is_valid && !rst;
    last_pick <= pick;
    last_alloc <= is_alloc;
    last_launch <= is_launch;
    last_slot <= is_slot;
    last_read_a <= is_read[0];
    last_bypass_a <= is_bypass[0];
    last_late <= rd_late;
  end

  // Cycles since each entry's current beat issued its first read group. A pipe writer of the
  // first source of a beat between its read groups issued before that group, since only an
  // older op of the context writes that beat, and it launched the beat first.
  logic [1:0][2:0] since;

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (is_valid && (pick == e[0]) && is_alloc) begin
        since[e] <= 3'd1;
      end
      else if (since[e] != 3'd7) begin
        since[e] <= since[e] + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int e = 0; e < 2; e++) begin
        for (int i = 0; i < 4; i++) begin
          if (entry_valid[e] && (entry_group[e] != 2'd0) && stage_vector[i]
              && (stage_tag[i] == {check[e].ctx, check[e].register_a, check[e].beat})) begin
            assert (3'(i + 1) > since[e]);
          end
        end
      end
    end
  end

  // Where the mutant takes an EX2 bypass of vs1 that the design does not, the beat is a load,
  // or it is the second read group of a beat whose first group, in the cycle before and in the
  // same slot, took vs1 through the EX1 bypass from a writer with an EX1 result. That writer
  // is the one now in EX1, so the slot already holds the value that the EX2 bypass would bring.
  logic differs;

  assign differs = is_valid && !pick && (mutant_a[0] != bypass_a[0]);

  always_ff @(posedge clk) begin
    if (!rst && differs && !(LOADS_EXEMPT && (is_class == CLASS_LD))) begin
      assert (mutant_a[0] == 3'b010);
      assert (last_valid && !last_pick && last_alloc && !last_launch);
      assert (!is_alloc && (is_slot == last_slot));
      assert (!last_read_a && (last_bypass_a == 3'b001) && !last_late);
    end
  end

  // the second read group case is reached
  always_ff @(posedge clk) begin
    if (!rst) begin
      cover (differs && (is_class != CLASS_LD));
    end
  end

endmodule
