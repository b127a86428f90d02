module slot_check
  import svu_pkg::*;
#(
  parameter int SLOTS = 3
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
  logic [SLOTS-1:0]    slot_free;
  logic                is_valid;
  logic                is_alloc;
  logic                is_launch;
  logic [SLOTS-1:0]    is_slot;
  logic [2:0]          is_read;
  logic [2:0][2:0]     is_bypass;
  logic [2:0]          is_class;
  logic                pick;
  logic [1:0]          entry_valid;
  logic [1:0][1:0]     entry_group;

  issue_group #(
    .SLOTS (SLOTS)
  ) u_group (
    .*,
    .issue_pick        (pick),
    .issue_entry_valid (entry_valid),
    .issue_entry_group (entry_group)
  );

  // A later read group of entry 0 always finds a free slot, so its slot check reads the same
  // with and without the group term.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(entry_valid[0] && (entry_group[0] != 2'd0) && (slot_free == '0)));
    end
  end

endmodule
