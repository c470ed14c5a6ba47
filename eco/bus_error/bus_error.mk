# ----------------------------------------------------------------------------
# bus_error.mk : release 2.1, STATUS BUS_ERROR by metal-only change
# ----------------------------------------------------------------------------

# Release 2.0's build is the base and stays as it is. The patched RTL, model
# and bench live in a copy under the change's own build folder, and every
# database of the change is named be_* there, except the final views, which
# keep the release's names so that the view and check scripts serve both.

BE_BUILD   := $(ROOT)/build/monal_dfe_bus_error
BE_SRC     := $(BE_BUILD)/src
BE_DIR     := eco/bus_error
BE_PATCHES := $(wildcard $(BE_DIR)/model.patch) $(BE_DIR)/rtl.patch $(wildcard $(BE_DIR)/tb.patch)
BE_COPIED  := rtl model tb tests scripts flow constraints design.json
BE_RUN     := BUILD=$(BE_BUILD) $(RUN)

.PHONY: bus-error-source bus-error-test

# ============================================================================
# Patched copy and its synthesis
# ============================================================================

bus-error-source: $(BE_SRC)/.patched $(BE_BUILD)/design.json

$(BE_SRC)/.patched: $(BE_PATCHES) $(RTL) $(wildcard model/*.py tb/* scripts/*/* scripts/*.* flow/*/*.tcl constraints/*.sdc) design.json
	rm -rf $(BE_SRC)
	mkdir -p $(BE_SRC)
	rsync -a $(BE_COPIED) $(BE_SRC)/
	set -e; for patch in $(BE_PATCHES); do \
	    patch -d $(BE_SRC) -p1 --no-backup-if-mismatch --forward < $$patch; \
	done
	touch $@

$(BE_BUILD)/design.json: $(BE_SRC)/.patched $(BE_DIR)/manifest.py
	$(BE_DIR)/manifest.py $(BE_SRC)/design.json $(patsubst $(ROOT)/%,%,$(BE_SRC)) > $@

$(BE_BUILD)/1_synth.v: $(BE_SRC)/.patched
	@mkdir -p $(BE_BUILD)/logs
	cd $(BE_SRC) && ROOT=$(BE_SRC) RTL_ROOT=$(BE_SRC) $(BE_RUN) $(BE_BUILD)/logs/1_synth.log \
	    $(YOSYS) -c flow/monal_dfe/synth.tcl

# Bench and coverage of the patched copy, then the new logic's mutants
bus-error-test: bus-error-source
	signoff run signoff/monal_dfe_bus_error.toml --only lock,design,bench,coverage -j 4 \
	    --out $(ROOT)/build/signoff/bus_error_test
	$(BE_DIR)/mutants/run.sh $(BE_SRC)
