#!/bin/bash
# proof_copies.sh SOURCE_RTL OUT: the patched RTL that the mutant proofs read, with the cut and
# the mutations they need
set -e
source=$1
out=$2

# copy, apply one sed expression, and require its result
edit() {
  local file=$1 expression=$2 result=$3
  sed -e "$expression" "$out/$file" > "$out/$file.new"
  if [ "$(grep -cF -- "$result" "$out/$file.new")" != 1 ]; then
    echo "the edit of $file no longer applies: $expression"
    exit 1
  fi
  mv "$out/$file.new" "$out/$file"
}

for module in svu_pkg svu_dispatch svu_issue svu_scoreboard svu_collector svu_permute; do
  cp "$source/$module.sv" "$out/"
done
cp "$source/svu_permute.sv" "$out/svu_permute_mutant.sv"

# scoreboard: no op in issue waits for a pending multiply-add or load write, as admission
# guarantees and the RTL asserts, so the pending bits are cut from the source checks
edit svu_scoreboard.sv "s/^    assign pending_row = pending\[check\[e\].ctx\]\[check\[e\].beat\];$/    assign pending_row = '0;/" \
  "assign pending_row = '0;"
cp "$out/svu_scoreboard.sv" "$out/svu_scoreboard_mutant.sv"

# mutant 6 of the draw: read_a of entry 0 stuck at 1 in the EX2 bit of bypass_a
edit svu_scoreboard_mutant.sv 's/^module svu_scoreboard$/module svu_scoreboard_mutant/' 'module svu_scoreboard_mutant'
edit svu_scoreboard_mutant.sv "s/{3{check\[e\].read_a}} & result_a/({3{check[e].read_a}} | ((e == 0) ? 3'b010 : 3'b000)) \& result_a/" \
  "((e == 0) ? 3'b010 : 3'b000)) & result_a"

# mutant 25: bit 0 of the constant j inverted in the zero compare of compact, for j of 24 or 25
edit svu_permute_mutant.sv 's/^module svu_permute ($/module svu_permute_mutant #(parameter int MUTANT_J = 24) (/' \
  'module svu_permute_mutant #(parameter int MUTANT_J = 24) ('
edit svu_permute_mutant.sv "s/(6'(j) >= group_base\[4\])/(6'((j == MUTANT_J) ? (j ^ 1) : j) >= group_base[4])/" \
  "(6'((j == MUTANT_J) ? (j ^ 1) : j) >= group_base[4])"
