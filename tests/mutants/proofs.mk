# the final drop's surviving mutants, proved equivalent on copies of the patched RTL; each proof
# also has a case that must fail
SBY ?= sby
MUTANT_PROOF_DIR ?= build/fp8/mutants

.PHONY: prove-mutants-fp8

prove-mutants-fp8: fp8-src
	@rm -rf $(MUTANT_PROOF_DIR) && mkdir -p $(MUTANT_PROOF_DIR)
	tests/mutants/proof_copies.sh $(FP8_SRC)/rtl $(MUTANT_PROOF_DIR)
	cp tests/mutants/*.sv tests/mutants/*.sby $(MUTANT_PROOF_DIR)/
	@failed=0; for proof in slot_check bypass_check compact_check; do \
	  (cd $(MUTANT_PROOF_DIR) && $(SBY) -j 1 -f $$proof.sby > $$proof.log 2>&1); rc=$$?; \
	  grep -h 'DONE (' $(MUTANT_PROOF_DIR)/$$proof.log; \
	  if [ $$rc -eq 0 ]; then echo "pass $$proof"; else echo "FAIL $$proof (exit $$rc, $(MUTANT_PROOF_DIR)/$$proof.log)"; failed=1; fi; \
	done; exit $$failed
