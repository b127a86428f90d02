# final drop svu_fp8: a copy of the frozen sources with the patches of eco/svu_fp8 applied
FP8_SRC ?= build/fp8/src
FP8_DESIGN ?= build/fp8/design.json
FP8_PATCHES = $(sort $(wildcard eco/svu_fp8/*.patch))
FP8_MODULES = $(sort $(wildcard eco/svu_fp8/rtl/*.sv))
FP8_INPUTS = find rtl model tb sim tests/xstart eco/svu_fp8 -type f | sort | xargs sha256sum; sha256sum design.json eco/fp8.mk

# design description of the copy: rtl/, model/ and tb/ paths moved into it, the file list taken
# from the copy's own, and the widening run in place of the second random seed, because sign-off's
# bench takes twelve runs at most; make sim-bench-fp8 runs all thirteen
define fp8_design_program
import json
import sys

source = sys.argv[1]


def move(value):
    if isinstance(value, dict):
        return {key: move(item) for key, item in value.items()}
    if isinstance(value, list):
        return [move(item) for item in value]
    if isinstance(value, str) and value.split("/")[0] in ("rtl", "model", "tb"):
        return source + "/" + value
    return value


with open("design.json") as stream:
    design = move(json.load(stream))
with open(source + "/rtl/files.f") as stream:
    design["files"] = stream.read().split()
runs = design["bench"]["plusargs"]
runs[runs.index("+test=random +seed=2")] = "+test=widen"
with open(sys.argv[2], "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
endef

.PHONY: fp8-src

$(FP8_SRC).stamp: FORCE
	$(call stamp,$(FP8_INPUTS); echo $(FP8_SRC) $(FP8_DESIGN))

$(FP8_DESIGN): export FP8_DESIGN_PROGRAM = $(fp8_design_program)
$(FP8_DESIGN): $(FP8_SRC).stamp
	rm -rf $(FP8_SRC) $(FP8_DESIGN)
	mkdir -p $(FP8_SRC)/tests
	cp -r rtl model tb sim $(FP8_SRC)/
	cp -r tests/xstart $(FP8_SRC)/tests/
	@for patch in $(FP8_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch --forward -d $(FP8_SRC) -i $(CURDIR)/$$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@test -n "$(FP8_MODULES)" || { echo "no modules in eco/svu_fp8/rtl"; exit 1; }
	cp $(FP8_MODULES) $(FP8_SRC)/rtl/
	@grep -q '^rtl/svu_top\.sv$$' $(FP8_SRC)/rtl/files.f || { echo "no svu_top.sv in $(FP8_SRC)/rtl/files.f"; exit 1; }
	sed 's|^rtl/|$(FP8_SRC)/rtl/|' $(FP8_SRC)/rtl/files.f \
	  | awk -v modules="$(addprefix $(FP8_SRC)/rtl/,$(notdir $(FP8_MODULES)))" \
	    '/\/svu_top\.sv$$/ { count = split(modules, name, " "); for (i = 1; i <= count; i++) print name[i] } { print }' \
	  > $(FP8_SRC)/rtl/files.f.new
	mv $(FP8_SRC)/rtl/files.f.new $(FP8_SRC)/rtl/files.f
	@for file in $$(cat $(FP8_SRC)/rtl/files.f); do test -f $$file || { echo "$$file is listed but missing"; exit 1; }; done
	$(PYTHON) -c "$$FP8_DESIGN_PROGRAM" $(FP8_SRC) $@

fp8-src: $(FP8_DESIGN)

