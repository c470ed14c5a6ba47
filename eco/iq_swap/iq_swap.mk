# ----------------------------------------------------------------------------
# iq_swap.mk : release 1.1, IQ_SWAP by functional ECO on release 1.0.1
# ----------------------------------------------------------------------------

# Release 1.0.1's build is the base and stays as it is. The patched RTL,
# model and bench live in a copy under the ECO's own build folder, and every
# ECO database is named iq_* there, except the final views, which keep the
# release's names so that the view and check scripts serve both.

IQ_BUILD   := $(ROOT)/build/monal_dfe_iq_swap
IQ_SRC     := $(IQ_BUILD)/src
IQ_DIR     := eco/iq_swap
IQ_PATCHES := $(IQ_DIR)/model.patch $(IQ_DIR)/rtl.patch $(IQ_DIR)/tb.patch
IQ_COPIED  := rtl model tb tests scripts flow constraints design.json
IQ_RUN     := BUILD=$(IQ_BUILD) $(RUN)
IQ_ECO     := flow/monal_dfe/eco.tcl
IQ_MODES   := func shift capture

.PHONY: iq-swap iq-swap-source iq-swap-signoff iq-swap-checks iq-swap-test

# ============================================================================
# Patched copy and its synthesis
# ============================================================================

iq-swap-source: $(IQ_SRC)/.patched $(IQ_BUILD)/design.json

$(IQ_SRC)/.patched: $(IQ_PATCHES) $(RTL) $(wildcard model/*.py tb/* scripts/*/* scripts/*.* flow/*/*.tcl constraints/*.sdc) design.json
	rm -rf $(IQ_SRC)
	mkdir -p $(IQ_SRC)
	rsync -a $(IQ_COPIED) $(IQ_SRC)/
	set -e; for patch in $(IQ_PATCHES); do \
	    patch -d $(IQ_SRC) -p1 --no-backup-if-mismatch --forward < $$patch; \
	done
	touch $@

$(IQ_BUILD)/design.json: $(IQ_SRC)/.patched $(IQ_DIR)/manifest.py
	$(IQ_DIR)/manifest.py $(IQ_SRC)/design.json $(patsubst $(ROOT)/%,%,$(IQ_SRC)) > $@

$(IQ_BUILD)/1_synth.v: $(IQ_SRC)/.patched
	@mkdir -p $(IQ_BUILD)/logs
	cd $(IQ_SRC) && ROOT=$(IQ_SRC) RTL_ROOT=$(IQ_SRC) $(IQ_RUN) $(IQ_BUILD)/logs/1_synth.log \
	    $(YOSYS) -c flow/monal_dfe/synth.tcl

# ============================================================================
# Edit, repair by mode and incremental route
# ============================================================================

# The release's extracted parasitics time the unchanged nets until the
# edit is routed and extracted.
$(IQ_BUILD)/base.spef: $(BUILD)/6_final.odb
	@mkdir -p $(IQ_BUILD)/logs
	cp $(BUILD)/6_final.spef $@

$(IQ_BUILD)/iq_1_edit.odb: $(BUILD)/6_final.odb $(IQ_BUILD)/base.spef $(IQ_DIR)/edit.tcl
	BASE=$(BUILD) $(IQ_RUN) $(IQ_BUILD)/logs/iq_1_edit.log $(OPENROAD) $(IQ_DIR)/edit.tcl

# Round NAME INPUT OUTPUT PARASITICS ROUTE: one hold repair session of
# release 1.0.1's ECO stage. Its reports keep that stage's names, so they are
# copied under the round's name.
define iq_round
	ECO_ROUND=repair ECO_MODE=$(2) ECO_INPUT=$(3) ECO_OUTPUT=$(4) ECO_PARASITICS=$(5) ECO_ROUTE=$(6) \
	    $(IQ_RUN) $(IQ_BUILD)/logs/$(basename $(4)).log $(OPENROAD) $(IQ_ECO)
	for report in before repaired vt drc antennas congestion; do \
	    for file in $(IQ_BUILD)/reports/6_eco_$(2)_$$report.rpt; do \
	        [ ! -f $$file ] || mv $$file $(IQ_BUILD)/reports/$(basename $(4))_$$report.rpt; \
	    done; \
	done
endef

$(IQ_BUILD)/iq_2_func.odb: $(IQ_BUILD)/iq_1_edit.odb $(IQ_ECO)
	$(call iq_round,1,func,iq_1_edit.odb,iq_2_func.odb,base.spef,0)

$(IQ_BUILD)/iq_3_shift.odb: $(IQ_BUILD)/iq_2_func.odb
	$(call iq_round,2,shift,iq_2_func.odb,iq_3_shift.odb,base.spef,0)

$(IQ_BUILD)/iq_4_route.odb: $(IQ_BUILD)/iq_3_shift.odb
	$(call iq_round,3,capture,iq_3_shift.odb,iq_4_route.odb,base.spef,1)

# Extraction and timing in every mode on the routed edit
$(IQ_BUILD)/iq_4_route.spef $(IQ_BUILD)/6_eco.spef: $(IQ_BUILD)/%.spef: $(IQ_BUILD)/%.odb
	ECO_ROUND=extract ECO_INPUT=$*.odb $(IQ_RUN) $(IQ_BUILD)/logs/$*_extract.log $(OPENROAD) $(IQ_ECO)

$(IQ_BUILD)/reports/iq_4_route_check_%.rpt: $(IQ_BUILD)/iq_4_route.spef
	ECO_ROUND=check ECO_MODE=$* ECO_INPUT=iq_4_route.odb \
	    $(IQ_RUN) $(IQ_BUILD)/logs/iq_4_route_check_$*.log $(OPENROAD) $(IQ_ECO)

$(IQ_BUILD)/reports/6_eco_check_%.rpt: $(IQ_BUILD)/6_eco.spef
	ECO_ROUND=check ECO_MODE=$* ECO_INPUT=6_eco.odb \
	    $(IQ_RUN) $(IQ_BUILD)/logs/6_eco_check_$*.log $(OPENROAD) $(IQ_ECO)

# A second repair on the extracted wires. A mode whose hold margin is met
# leaves the database as it is, and anything repaired is routed in the
# capture round, so the final database is routed and extracted as a whole.
$(IQ_BUILD)/iq_5_func.odb: $(IQ_BUILD)/iq_4_route.spef $(foreach mode,$(IQ_MODES),$(IQ_BUILD)/reports/iq_4_route_check_$(mode).rpt)
	$(call iq_round,4,func,iq_4_route.odb,iq_5_func.odb,iq_4_route.spef,0)

$(IQ_BUILD)/iq_6_shift.odb: $(IQ_BUILD)/iq_5_func.odb
	$(call iq_round,5,shift,iq_5_func.odb,iq_6_shift.odb,iq_4_route.spef,0)

$(IQ_BUILD)/6_eco.odb: $(IQ_BUILD)/iq_6_shift.odb
	$(call iq_round,6,capture,iq_6_shift.odb,6_eco.odb,iq_4_route.spef,1)

$(IQ_BUILD)/reports/6_eco_slack.rpt: $(foreach stem,iq_4_route 6_eco,$(foreach mode,$(IQ_MODES),$(IQ_BUILD)/reports/$(stem)_check_$(mode).rpt))
	awk 'NR == 1 || $$1 != "mode"' $^ > $@
	cat $@

# ============================================================================
# Final database and hand-off views
# ============================================================================

IQ_LIBS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(IQ_BUILD)/views/monal_dfe_$(mode)_$(corner).lib))
IQ_SDCS := $(foreach mode,$(VIEW_MODES),$(IQ_BUILD)/views/monal_dfe_$(mode).sdc)

$(IQ_BUILD)/6_final.odb: $(IQ_BUILD)/6_eco.odb $(IQ_BUILD)/reports/6_eco_slack.rpt flow/monal_dfe/final.tcl
	$(IQ_RUN) $(IQ_BUILD)/logs/6_final.log $(OPENROAD) flow/monal_dfe/final.tcl

$(IQ_BUILD)/6_final.gds: $(IQ_BUILD)/6_final.odb flow/lib/stream.py
	$(IQ_RUN) $(IQ_BUILD)/logs/6_gds.log $(KLAYOUT) -rd design=monal_dfe \
	    -rd def_file=$(IQ_BUILD)/6_final.def -rd gds=$@ -r flow/lib/stream.py

$(IQ_BUILD)/6_final.lef: $(IQ_BUILD)/6_final.odb flow/monal_dfe/abstract.tcl
	$(IQ_RUN) $(IQ_BUILD)/logs/6_abstract.log $(OPENROAD) flow/monal_dfe/abstract.tcl

$(IQ_BUILD)/views/monal_dfe_%.lib: $(IQ_BUILD)/6_final.odb flow/monal_dfe/views.tcl
	VIEW_OUTPUT=lib VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	    $(IQ_RUN) $(IQ_BUILD)/logs/6_view_$*.log $(OPENROAD) flow/monal_dfe/views.tcl

$(IQ_SDCS): $(IQ_BUILD)/views/monal_dfe_%.sdc: $(IQ_BUILD)/6_final.odb flow/monal_dfe/views.tcl
	VIEW_OUTPUT=sdc VIEW_MODE=$* VIEW_CORNER=ss \
	    $(IQ_RUN) $(IQ_BUILD)/logs/6_view_$*_sdc.log $(OPENROAD) flow/monal_dfe/views.tcl

$(IQ_BUILD)/reports/6_final.png: $(IQ_BUILD)/6_final.odb $(IQ_DIR)/picture.tcl
	PICTURE_ODB=6_final.odb PICTURE_PNG=6_final.png QT_QPA_PLATFORM=offscreen \
	    $(IQ_RUN) $(IQ_BUILD)/logs/6_picture.log openroad -no_init -no_splash -gui -exit $(IQ_DIR)/picture.tcl

iq-swap: $(IQ_BUILD)/design.json $(IQ_BUILD)/1_synth.v $(IQ_BUILD)/6_final.gds $(IQ_BUILD)/6_final.lef \
        $(IQ_LIBS) $(IQ_SDCS) $(IQ_BUILD)/reports/6_final.png

# ============================================================================
# Sign-off
# ============================================================================

# The command's verdict and the own checks, which run from the patched copy
# so that they read its RTL, are both reported before make stops on either.
IQ_SIGNOFF_OUT ?= $(ROOT)/build/signoff_iq_swap

iq-swap-signoff: iq-swap
	status=0; \
	signoff run signoff/monal_dfe_iq_swap.toml -D build=$(patsubst $(ROOT)/%,%,$(IQ_BUILD)) \
	    -D base=$(patsubst $(ROOT)/%,%,$(BUILD)) -j $(THREADS) --out $(IQ_SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory iq-swap-checks || status=1; \
	exit $$status

iq-swap-checks:
	BUILD=$(IQ_BUILD) $(IQ_SRC)/scripts/own_checks.sh $(IQ_BUILD)/own_checks
