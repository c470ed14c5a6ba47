# ----------------------------------------------------------------------------
# Makefile : monal_dfe build from RTL to placement
# ----------------------------------------------------------------------------

ROOT     := $(abspath .)
BUILD    := $(ROOT)/build/monal_dfe
THREADS  ?= 8
RTL_ROOT ?= $(ROOT)

export ROOT BUILD THREADS RTL_ROOT
export TMPDIR ?= /tmp
export TERM ?= xterm

# The C math library picks its exp, log, pow, sin and atan routines by CPU
# feature, and the FMA and AVX2 ones differ from the baseline ones in the
# last bit, which the placer follows. Every step is held to the baseline
# routines, so that hosts with other CPU features run the same code. Builds
# on an Intel and an AMD model gave equal databases (implementation chapter,
# repeatable builds).
export GLIBC_TUNABLES = glibc.cpu.hwcaps=-AVX2,-FMA

YOSYS    := yosys
OPENROAD := openroad -no_init -no_splash -exit
RUN      := $(ROOT)/scripts/run_logged.sh

RTL       := $(wildcard rtl/*.v)
FLOW_LIB  := flow/lib/platform.tcl flow/lib/open.tcl flow/lib/outline.tcl flow/lib/report.tcl
CONFIG    := flow/monal_dfe/config.tcl

.PHONY: all synth floorplan global place ci-flow clean

# The hand-off: GDS, LEF, Liberty and SDC by mode, netlist, SPEF and the
# spare list
all: views spares

# ============================================================================
# Stages
# ============================================================================

synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.v: design.json $(RTL) flow/monal_dfe/synth.tcl $(CONFIG) flow/lib/platform.tcl
	@mkdir -p $(BUILD)/logs
	$(RUN) $(BUILD)/logs/1_synth.log $(YOSYS) -c flow/monal_dfe/synth.tcl

floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/2_1_floorplan.odb: $(BUILD)/1_synth.v flow/monal_dfe/floorplan.tcl $(CONFIG) $(FLOW_LIB)
	$(RUN) $(BUILD)/logs/2_1_floorplan.log $(OPENROAD) flow/monal_dfe/floorplan.tcl

$(BUILD)/2_floorplan.odb: $(BUILD)/2_1_floorplan.odb flow/monal_dfe/pdn.tcl $(CONFIG)
	$(RUN) $(BUILD)/logs/2_2_pdn.log $(OPENROAD) flow/monal_dfe/pdn.tcl

global: $(BUILD)/3_1_global.odb

$(BUILD)/3_1_global.odb: $(BUILD)/2_floorplan.odb flow/monal_dfe/place.tcl $(CONFIG) flow/lib/spares.tcl $(wildcard flow/lib/scan.tcl)
	$(RUN) $(BUILD)/logs/3_1_global.log $(OPENROAD) flow/monal_dfe/place.tcl

place: $(BUILD)/3_place.odb $(BUILD)/reports/3_place.png

$(BUILD)/3_place.odb: $(BUILD)/3_1_global.odb flow/monal_dfe/repair.tcl $(CONFIG) flow/lib/mirror.tcl
	$(RUN) $(BUILD)/logs/3_2_repair.log $(OPENROAD) flow/monal_dfe/repair.tcl

$(BUILD)/reports/3_place.png: $(BUILD)/3_place.odb flow/lib/picture.tcl
	PICTURE_ODB=3_place.odb PICTURE_PNG=3_place.png QT_QPA_PLATFORM=offscreen \
	    $(RUN) $(BUILD)/logs/3_3_picture.log $(OPENROAD) flow/lib/picture.tcl

# ============================================================================
# Checks
# ============================================================================

ci-flow:
	scripts/ci_flow.sh

clean:
	rm -rf $(BUILD)

# ============================================================================
# Clock tree, routing and final views
# ============================================================================

.PHONY: cts route final gds views signoff clock-report

TREE_LIB  := $(FLOW_LIB) flow/lib/tree.tcl flow/lib/mirror.tcl
FLOW_SDC  := constraints/common.sdc constraints/flow.sdc
KLAYOUT   := klayout -zz

cts: $(BUILD)/4_cts.odb

$(BUILD)/4_cts.odb: $(BUILD)/3_place.odb flow/monal_dfe/cts.tcl $(CONFIG) $(TREE_LIB) $(FLOW_SDC)
	$(RUN) $(BUILD)/logs/4_cts.log $(OPENROAD) flow/monal_dfe/cts.tcl

route: $(BUILD)/5_route.odb

$(BUILD)/5_1_grt.odb: $(BUILD)/4_cts.odb flow/monal_dfe/global_route.tcl $(CONFIG) $(TREE_LIB)
	$(RUN) $(BUILD)/logs/5_1_grt.log $(OPENROAD) flow/monal_dfe/global_route.tcl

$(BUILD)/5_route.odb: $(BUILD)/5_1_grt.odb flow/monal_dfe/route.tcl $(CONFIG)
	$(RUN) $(BUILD)/logs/5_2_route.log $(OPENROAD) flow/monal_dfe/route.tcl

final: $(BUILD)/6_final.odb $(BUILD)/reports/6_final.png $(BUILD)/reports/6_final_spares.png

$(BUILD)/6_final.odb: $(BUILD)/6_eco.odb flow/monal_dfe/final.tcl
	$(RUN) $(BUILD)/logs/6_final.log $(OPENROAD) flow/monal_dfe/final.tcl

$(BUILD)/reports/6_final.png: $(BUILD)/6_final.odb flow/lib/picture.tcl
	PICTURE_ODB=6_final.odb PICTURE_PNG=6_final.png PICTURE_NETS=1 QT_QPA_PLATFORM=offscreen \
	    $(RUN) $(BUILD)/logs/6_picture.log $(OPENROAD) flow/lib/picture.tcl

# The GUI draws the highlights, offscreen
$(BUILD)/reports/6_final_spares.png: $(BUILD)/6_final.odb flow/lib/spare_picture.tcl
	PICTURE_ODB=6_final.odb PICTURE_PNG=6_final_spares.png QT_QPA_PLATFORM=offscreen \
	    $(RUN) $(BUILD)/logs/6_spare_picture.log openroad -no_init -no_splash -gui -exit flow/lib/spare_picture.tcl

gds: $(BUILD)/6_final.gds

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb flow/lib/stream.py
	$(RUN) $(BUILD)/logs/6_gds.log $(KLAYOUT) -rd design=monal_dfe \
	    -rd def_file=$(BUILD)/6_final.def -rd gds=$@ -r flow/lib/stream.py

# ============================================================================
# Own clock check and sign-off
# ============================================================================

CLOCK_ODB ?= $(BUILD)/6_final.odb

clock-report:
	ODB=$(CLOCK_ODB) $(OPENROAD) scripts/clock_report.tcl

# The command's verdict and the own checks are both reported before make
# stops on either. SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_OUT  := $(ROOT)/build/signoff_full
SIGNOFF_ARGS ?=

signoff: all eco $(BUILD)/reports/6_final.png $(BUILD)/reports/6_final_spares.png $(BUILD)/reports/digests.txt
	status=0; \
	signoff run signoff/monal_dfe.toml -D build=$(patsubst $(ROOT)/%,%,$(BUILD)) -j $(THREADS) \
	    --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	BUILD=$(BUILD) scripts/own_checks.sh $(BUILD)/own_checks || status=1; \
	exit $$status

# Stage digests, to compare two builds
.PHONY: digests
DIGEST_STAGES := 2_1_floorplan 2_floorplan 3_1_global 3_place 4_cts 5_1_grt 5_route 6_eco 6_final

digests: $(BUILD)/reports/digests.txt

$(BUILD)/reports/digests.txt: $(foreach stage,$(DIGEST_STAGES),$(BUILD)/$(stage).odb) $(BUILD)/1_synth.v \
        scripts/stage_digest.tcl scripts/stage_digests.sh
	scripts/stage_digests.sh $(BUILD) $@

# One session a mode and corner, so that no view mixes corners, and one
# for each mode's SDC, which reads the constraints at SS
VIEW_MODES   := func shift capture
VIEW_CORNERS := ss tt ff
VIEW_LIBS    := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/monal_dfe_$(mode)_$(corner).lib))
VIEW_SDCS    := $(foreach mode,$(VIEW_MODES),$(BUILD)/views/monal_dfe_$(mode).sdc)

.PHONY: check-views spares check-spares

views: gds $(BUILD)/6_final.lef $(VIEW_LIBS) $(VIEW_SDCS)

# Spare cell list for metal-only changes
SPARE_LIST := $(BUILD)/views/monal_dfe_spares.txt

spares: $(SPARE_LIST)

$(SPARE_LIST): $(BUILD)/6_final.odb scripts/spare_list.tcl scripts/check_spares.tcl \
        flow/lib/spares.tcl flow/lib/outline.tcl $(CONFIG)
	ODB=$(BUILD)/6_final.odb OUT=$@ $(RUN) $(BUILD)/logs/6_spare_list.log $(OPENROAD) scripts/spare_list.tcl

# Spare groups against their plan, and five broken copies that must fail
SPARES_ODB ?= $(BUILD)/6_final.odb

check-spares:
	ODB=$(SPARES_ODB) SPARES_PLAN=$(BUILD)/reports/3_1_spares.rpt $(OPENROAD) scripts/check_spares.tcl
	for mode in missing chain untied far used_open; do \
	    if ODB=$(SPARES_ODB) SPARES_BROKEN=$$mode $(OPENROAD) scripts/check_spares.tcl > /dev/null; then \
	        echo "SPARES_BROKEN=$$mode passes"; exit 1; \
	    fi; \
	done

$(BUILD)/6_final.lef: $(BUILD)/6_final.odb flow/monal_dfe/abstract.tcl
	$(RUN) $(BUILD)/logs/6_abstract.log $(OPENROAD) flow/monal_dfe/abstract.tcl

$(BUILD)/views/monal_dfe_%.lib: $(BUILD)/6_final.odb flow/monal_dfe/views.tcl flow/monal_dfe/port_driver.tcl \
        $(wildcard constraints/*.sdc)
	VIEW_OUTPUT=lib VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	    $(RUN) $(BUILD)/logs/6_view_$*.log $(OPENROAD) flow/monal_dfe/views.tcl

$(VIEW_SDCS): $(BUILD)/views/monal_dfe_%.sdc: $(BUILD)/6_final.odb flow/monal_dfe/views.tcl $(wildcard constraints/*.sdc)
	VIEW_OUTPUT=sdc VIEW_MODE=$* VIEW_CORNER=ss \
	    $(RUN) $(BUILD)/logs/6_view_$*_sdc.log $(OPENROAD) flow/monal_dfe/views.tcl

# The LEF against the DEF outline, and every Liberty view against the
# block's own timing, each also on a broken copy that must fail
check-views:
	scripts/check_lef.py --out $(BUILD)/check_views $(BUILD)/6_final.lef $(BUILD)/6_final.def
	! scripts/check_lef.py --out $(BUILD)/check_views --broken $(BUILD)/6_final.lef $(BUILD)/6_final.def
	set -e; for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	    MODE=$$mode CORNER=$$corner $(OPENROAD) scripts/check_liberty.tcl; \
	done; done
	! MODE=func CORNER=ss BROKEN=setup OUT=$(BUILD)/check_views $(OPENROAD) scripts/check_liberty.tcl
	! MODE=shift CORNER=tt BROKEN=setup OUT=$(BUILD)/check_views $(OPENROAD) scripts/check_liberty.tcl
	! MODE=capture CORNER=ff BROKEN=setup OUT=$(BUILD)/check_views $(OPENROAD) scripts/check_liberty.tcl
	! MODE=func CORNER=ss BROKEN=transition OUT=$(BUILD)/check_views $(OPENROAD) scripts/check_liberty.tcl

# ============================================================================
# Continuous integration
# ============================================================================

.PHONY: test check-chains occ-sim shift-sim xcheck xcheck-netlist formal

# The README's test command: vectors, function checks, the flow to global
# placement with its checks, the early sign-off and the OCC simulation.
test:
	scripts/ci_test.sh

# SPARES_USED names a change's list of used spares, whose flops the chain
# check and the shift simulation take as functional, and which adds the
# broken copy that takes the first used flop off its chain
SPARES_USED ?=
CHAINS_ODB  ?= $(BUILD)/3_place.odb
CHAINS_RUN  := ODB=$(CHAINS_ODB) SPARES_USED=$(SPARES_USED) $(OPENROAD) scripts/check_chains.tcl

check-chains:
	$(CHAINS_RUN)
	! CHAINS_BROKEN=offchain $(CHAINS_RUN)
	! CHAINS_BROKEN=spare $(CHAINS_RUN)
	$(if $(SPARES_USED),! CHAINS_BROKEN=used_off $(CHAINS_RUN))

occ-sim:
	scripts/occ_sim/run.sh
	! scripts/occ_sim/run.sh --broken wait
	! scripts/occ_sim/run.sh --broken pulses
	! scripts/occ_sim/run.sh --broken gate_se

# Scan shift through every chain, and unknown control outputs after reset
NETLIST ?= $(BUILD)/6_final.v

SHIFT_RUN := scripts/shift_sim/run.py $(if $(SPARES_USED),--used $(SPARES_USED))

shift-sim:
	$(SHIFT_RUN) $(NETLIST)
	! $(SHIFT_RUN) --broken swap $(NETLIST)
	! $(SHIFT_RUN) --broken tie $(NETLIST)
	! $(SHIFT_RUN) --broken offchain $(NETLIST)
	! $(SHIFT_RUN) --broken spare $(NETLIST)
	$(if $(SPARES_USED),! $(SHIFT_RUN) --broken used_off $(NETLIST))

xcheck:
	scripts/xcheck/run.py
	! scripts/xcheck/run.py --broken

xcheck-netlist:
	scripts/xcheck/run.py $(NETLIST)

# The holding word's surviving control mutant against the built pair, the
# BUS_ERROR mutants that no port shows against the built RTL, and broken
# copies of each that must end in a counterexample (exit 1)
formal:
	tests/formal/holding_word/run.sh
	tests/formal/holding_word/run.sh --broken resend; test $$? -eq 1
	tests/formal/holding_word/run.sh --broken ratio; test $$? -eq 1
	tests/formal/holding_word/run.sh --broken timing; test $$? -eq 1
	tests/formal/bus_error/run.sh
	tests/formal/bus_error/run.sh --broken data; test $$? -eq 1
	tests/formal/bus_error/run.sh --broken plain; test $$? -eq 1
	tests/formal/bus_error/run.sh --broken read; test $$? -eq 1

# ============================================================================
# ECO: hold repair by mode on the routed database
# ============================================================================

.PHONY: eco

# Extraction runs in its own session, one repair session follows a mode, and
# every mode is checked on the routed and on the repaired database. The func
# and shift rounds leave their nets on guides, and the capture round routes
# the changes of all three at once. Every round times from the routed
# database's extraction, and nets that an earlier round created are
# estimated from placement.
ECO_SCRIPT := flow/monal_dfe/eco.tcl
ECO_MODES  := func shift capture
ECO_SPEF   := $(addprefix $(BUILD)/,5_route.spef 6_eco.spef)
ECO_CHECKS := $(foreach stem,5_route 6_eco,$(foreach mode,$(ECO_MODES),$(BUILD)/reports/$(stem)_check_$(mode).rpt))

eco: $(BUILD)/reports/6_eco_slack.rpt

$(ECO_SPEF): $(BUILD)/%.spef: $(BUILD)/%.odb $(ECO_SCRIPT)
	ECO_ROUND=extract ECO_INPUT=$*.odb \
	    $(RUN) $(BUILD)/logs/$*_extract.log $(OPENROAD) $(ECO_SCRIPT)

$(BUILD)/6_1_eco_func.odb: $(BUILD)/5_route.spef constraints/common.sdc constraints/func.sdc
	ECO_ROUND=repair ECO_MODE=func ECO_INPUT=5_route.odb ECO_OUTPUT=6_1_eco_func.odb ECO_ROUTE=0 \
	    ECO_PARASITICS=5_route.spef \
	    $(RUN) $(BUILD)/logs/6_1_eco_func.log $(OPENROAD) $(ECO_SCRIPT)

$(BUILD)/6_2_eco_shift.odb: $(BUILD)/6_1_eco_func.odb constraints/shift.sdc
	ECO_ROUND=repair ECO_MODE=shift ECO_INPUT=6_1_eco_func.odb ECO_OUTPUT=6_2_eco_shift.odb ECO_ROUTE=0 \
	    ECO_PARASITICS=5_route.spef \
	    $(RUN) $(BUILD)/logs/6_2_eco_shift.log $(OPENROAD) $(ECO_SCRIPT)

$(BUILD)/6_eco.odb: $(BUILD)/6_2_eco_shift.odb constraints/capture.sdc
	ECO_ROUND=repair ECO_MODE=capture ECO_INPUT=6_2_eco_shift.odb ECO_OUTPUT=6_eco.odb \
	    ECO_PARASITICS=5_route.spef \
	    $(RUN) $(BUILD)/logs/6_3_eco_capture.log $(OPENROAD) $(ECO_SCRIPT)

$(BUILD)/reports/5_route_check_%.rpt: $(BUILD)/5_route.spef constraints/common.sdc constraints/%.sdc
	ECO_ROUND=check ECO_MODE=$* ECO_INPUT=5_route.odb \
	    $(RUN) $(BUILD)/logs/6_eco_check_route_$*.log $(OPENROAD) $(ECO_SCRIPT)

$(BUILD)/reports/6_eco_check_%.rpt: $(BUILD)/6_eco.spef constraints/common.sdc constraints/%.sdc
	ECO_ROUND=check ECO_MODE=$* ECO_INPUT=6_eco.odb \
	    $(RUN) $(BUILD)/logs/6_eco_check_$*.log $(OPENROAD) $(ECO_SCRIPT)

$(BUILD)/reports/6_eco_slack.rpt: $(ECO_CHECKS)
	awk 'NR == 1 || $$1 != "mode"' $^ > $@
	cat $@
