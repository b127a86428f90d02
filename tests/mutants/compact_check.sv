module compact_check #(
  parameter bit COMPARE_WORDS = 1'b1
) (
  input  logic         clk,
  input  logic         ex1_valid,
  input  logic [2:0]   ex1_func,
  input  logic [4:0]   ex1_imm,
  input  logic [255:0] ex1_a,
  input  logic [255:0] ex1_b,
  input  logic [31:0]  ex1_pred
);

  // a written predicate word has bit 4i for lane i and no other bit set
  always_comb begin
    if (COMPARE_WORDS) begin
      assume ((ex1_pred & 32'hEEEEEEEE) == '0);
    end
  end

  logic [255:0] design_result;
  logic [255:0] mutant_24_result;
  logic [255:0] mutant_25_result;

  svu_permute u_design (
    .clk         (clk),
    .test_enable (1'b0),
    .ex1_valid   (ex1_valid),
    .ex1_func    (ex1_func),
    .ex1_imm     (ex1_imm),
    .ex1_a       (ex1_a),
    .ex1_b       (ex1_b),
    .ex1_pred    (ex1_pred),
    .ex2_result  (design_result)
  );

  svu_permute_mutant #(
    .MUTANT_J (24)
  ) u_mutant_24 (
    .clk         (clk),
    .test_enable (1'b0),
    .ex1_valid   (ex1_valid),
    .ex1_func    (ex1_func),
    .ex1_imm     (ex1_imm),
    .ex1_a       (ex1_a),
    .ex1_b       (ex1_b),
    .ex1_pred    (ex1_pred),
    .ex2_result  (mutant_24_result)
  );

  svu_permute_mutant #(
    .MUTANT_J (25)
  ) u_mutant_25 (
    .clk         (clk),
    .test_enable (1'b0),
    .ex1_valid   (ex1_valid),
    .ex1_func    (ex1_func),
    .ex1_imm     (ex1_imm),
    .ex1_a       (ex1_a),
    .ex1_b       (ex1_b),
    .ex1_pred    (ex1_pred),
    .ex2_result  (mutant_25_result)
  );

  // The stage register loads in every step here, so from the second step on each result is
  // the function of the inputs one step earlier, for every input.
  logic loaded = 1'b0;

  always_ff @(posedge clk) begin
    loaded <= 1'b1;
  end

  always_comb begin
    if (loaded) begin
      assert (mutant_24_result == design_result);
      assert (mutant_25_result == design_result);
    end
  end

endmodule
