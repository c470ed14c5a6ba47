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

# ============================================================================
# Edit and routing on release 2.0's final database
# ============================================================================

.PHONY: bus-error bus-error-signoff bus-error-checks

BE_ECO     := flow/monal_dfe/eco.tcl
BE_MODES   := func shift capture

# Spares named in the used list are wired to existing nets by query
$(BE_BUILD)/be_1_edit.odb: $(BUILD)/6_final.odb $(SPARE_LIST) $(BE_DIR)/edit.tcl $(BE_DIR)/wires.tcl $(BE_DIR)/used_spares.txt
	@mkdir -p $(BE_BUILD)/logs
	BASE=$(BUILD) $(BE_RUN) $(BE_BUILD)/logs/be_1_edit.log $(OPENROAD) $(BE_DIR)/edit.tcl

# The wiring to the pins that the edit took off a net is cut from the
# edit's DEF. The edit's nets are then routed in a scratch session that
# holds every other wire, and their routing is spliced into the trimmed DEF,
# from which the routed database is read
$(BE_BUILD)/be_1_trim.def: $(BE_BUILD)/be_1_edit.odb $(BE_DIR)/trim.py
	$(BE_DIR)/trim.py $(BE_BUILD)/be_1_edit.def $(BE_BUILD)/be_1_edit_pins.txt $@ $(BE_BUILD)/reports/be_1_trim.rpt \
	    $(BE_BUILD)/be_1_patches.txt

$(BE_BUILD)/be_2_route.odb: $(BE_BUILD)/be_1_trim.def $(BE_DIR)/route.sh $(BE_DIR)/route.tcl $(BE_DIR)/splice.py \
        $(BE_DIR)/import.tcl $(BE_DIR)/wires.tcl
	BUILD=$(BE_BUILD) $(BE_DIR)/route.sh > $(BE_BUILD)/logs/be_2_route.log 2>&1 || \
	    { cat $(BE_BUILD)/logs/be_2_route.log; exit 1; }
	cat $(BE_BUILD)/logs/be_2_route.log

# Extraction and timing in every mode, before any hold fix
$(BE_BUILD)/be_2_route.spef: $(BE_BUILD)/be_2_route.odb
	ECO_ROUND=extract ECO_INPUT=be_2_route.odb $(BE_RUN) $(BE_BUILD)/logs/be_2_route_extract.log $(OPENROAD) $(BE_ECO)

$(BE_BUILD)/reports/be_2_route_check_%.rpt: $(BE_BUILD)/be_2_route.spef
	ECO_ROUND=check ECO_MODE=$* ECO_INPUT=be_2_route.odb \
	    $(BE_RUN) $(BE_BUILD)/logs/be_2_route_check_$*.log $(OPENROAD) $(BE_ECO)

$(BE_BUILD)/reports/be_2_route_slack.rpt: $(foreach mode,$(BE_MODES),$(BE_BUILD)/reports/be_2_route_check_$(mode).rpt)
	awk 'NR == 1 || $$1 != "mode"' $^ > $@
	cat $@

# With every mode met, the routed edit is the ECO stage's database
$(BE_BUILD)/6_eco.odb: $(BE_BUILD)/reports/be_2_route_slack.rpt
	awk '$$1 != "mode" && ($$5 == "NA" || $$5 < 0) { bad = 1 } END { exit bad }' $< || \
	    { echo "bus_error: a mode misses timing on the routed edit"; exit 1; }
	cp $(BE_BUILD)/be_2_route.odb $@

# ============================================================================
# Final database and hand-off views
# ============================================================================

BE_LIBS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(BE_BUILD)/views/monal_dfe_$(mode)_$(corner).lib))
BE_SDCS := $(foreach mode,$(VIEW_MODES),$(BE_BUILD)/views/monal_dfe_$(mode).sdc)
BE_SPARE_LIST := $(BE_BUILD)/views/monal_dfe_spares.txt

$(BE_BUILD)/6_final.odb: $(BE_BUILD)/6_eco.odb flow/monal_dfe/final.tcl
	$(BE_RUN) $(BE_BUILD)/logs/6_final.log $(OPENROAD) flow/monal_dfe/final.tcl

$(BE_BUILD)/6_final.gds: $(BE_BUILD)/6_final.odb flow/lib/stream.py
	$(BE_RUN) $(BE_BUILD)/logs/6_gds.log $(KLAYOUT) -rd design=monal_dfe \
	    -rd def_file=$(BE_BUILD)/6_final.def -rd gds=$@ -r flow/lib/stream.py

$(BE_BUILD)/6_final.lef: $(BE_BUILD)/6_final.odb flow/monal_dfe/abstract.tcl
	$(BE_RUN) $(BE_BUILD)/logs/6_abstract.log $(OPENROAD) flow/monal_dfe/abstract.tcl

$(BE_BUILD)/views/monal_dfe_%.lib: $(BE_BUILD)/6_final.odb flow/monal_dfe/views.tcl
	VIEW_OUTPUT=lib VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	    $(BE_RUN) $(BE_BUILD)/logs/6_view_$*.log $(OPENROAD) flow/monal_dfe/views.tcl

$(BE_SDCS): $(BE_BUILD)/views/monal_dfe_%.sdc: $(BE_BUILD)/6_final.odb flow/monal_dfe/views.tcl
	VIEW_OUTPUT=sdc VIEW_MODE=$* VIEW_CORNER=ss \
	    $(BE_RUN) $(BE_BUILD)/logs/6_view_$*_sdc.log $(OPENROAD) flow/monal_dfe/views.tcl

$(BE_SPARE_LIST): $(BE_BUILD)/6_final.odb scripts/spare_list.tcl $(BE_DIR)/used_spares.txt
	ODB=$(BE_BUILD)/6_final.odb OUT=$@ SPARES_USED=$(BE_DIR)/used_spares.txt \
	    $(BE_RUN) $(BE_BUILD)/logs/6_spare_list.log $(OPENROAD) scripts/spare_list.tcl

bus-error: $(BE_BUILD)/design.json $(BE_BUILD)/1_synth.v $(BE_BUILD)/6_final.gds $(BE_BUILD)/6_final.lef \
        $(BE_LIBS) $(BE_SDCS) $(BE_SPARE_LIST)

# ============================================================================
# Sign-off
# ============================================================================

# The command's verdict and the own checks, which read the used-spare list,
# are both reported before make stops on either.
BE_SIGNOFF_OUT ?= $(ROOT)/build/signoff_bus_error

bus-error-signoff: bus-error
	status=0; \
	signoff run signoff/monal_dfe_bus_error.toml -D build=$(patsubst $(ROOT)/%,%,$(BE_BUILD)) \
	    -D base=$(patsubst $(ROOT)/%,%,$(BUILD)) -j $(THREADS) --out $(BE_SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory bus-error-checks || status=1; \
	exit $$status

bus-error-checks:
	BUILD=$(BE_BUILD) BASE_BUILD=$(BUILD) SPARES_USED=$(ROOT)/$(BE_DIR)/used_spares.txt \
	    scripts/own_checks.sh $(BE_BUILD)/own_checks
	scripts/lef_compare.py $(BUILD)/6_final.lef $(BE_BUILD)/6_final.lef

# The GUI draws the highlights, offscreen
$(BE_BUILD)/reports/6_final_spares.png: $(BE_BUILD)/6_final.odb $(BE_DIR)/picture.tcl $(BE_DIR)/used_spares.txt
	SPARES_USED=$(BE_DIR)/used_spares.txt QT_QPA_PLATFORM=offscreen \
	    $(BE_RUN) $(BE_BUILD)/logs/6_picture.log openroad -no_init -no_splash -gui -exit $(BE_DIR)/picture.tcl

bus-error: $(BE_BUILD)/reports/6_final_spares.png

# The flag's new paths at SS and FF in every mode
$(BE_BUILD)/reports/be_paths_%.rpt: $(BE_BUILD)/6_final.odb $(BE_DIR)/paths.tcl
	PATHS_MODE=$* $(BE_RUN) $(BE_BUILD)/logs/be_paths_$*.log $(OPENROAD) $(BE_DIR)/paths.tcl

$(BE_BUILD)/reports/be_paths.rpt: $(foreach mode,$(BE_MODES),$(BE_BUILD)/reports/be_paths_$(mode).rpt)
	awk 'NR == 1 || $$1 != "mode"' $^ > $@
	cat $@

bus-error: $(BE_BUILD)/reports/be_paths.rpt
