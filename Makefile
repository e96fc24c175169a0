# Jerez-BIS build from RTL to GDS and hand-off views, sign-off and CI

SHELL := /bin/bash
NUM_THREADS ?= 4
BUILD ?= build/jerez_bis
CONFIG := signoff/jerez_bis.toml
FINAL := $(BUILD)/10_final.odb
export NUM_THREADS
export BUILD_DIR := $(BUILD)

SETUP := flow/setup.tcl flow/settings.tcl constraints/func.sdc
OPENROAD := openroad -no_init -threads $(NUM_THREADS) -exit

include eco/eco1.mk

.PHONY: all synth floorplan pdn place repair detail cts grt route eco final gds views signoff early floorplan-check ci stats \
	power picture digest handoff checks clean

all: gds views

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb
repair: $(BUILD)/5_repair.odb
detail: $(BUILD)/6_detail.odb
cts: $(BUILD)/7_cts.odb
grt: $(BUILD)/8_grt.odb
route: $(BUILD)/9_route.odb
eco: $(BUILD)/9_eco.odb
final: $(FINAL)
gds: $(BUILD)/jerez_bis.gds
views: $(BUILD)/views/jerez_bis_SS.lib $(BUILD)/views/jerez_bis_TT.lib $(BUILD)/views/jerez_bis_FF.lib

# Input stamps
# A stamp holds the checksums of a stage's inputs and is rewritten only when one of them changes, so a stage
# reruns on new content and never on a new date alone.
# The 1.1 GHz part is laid out from release 1.2's RTL with ECO 1's patch, the copy that make eco1-source writes.
INPUTS_synth = flow/synth.tcl flow/settings.tcl $(sort $(wildcard $(ECO1)/src/rtl/*.v))
INPUTS_floorplan = flow/floorplan.tcl $(SETUP) $(BUILD)/1_synth.v
INPUTS_pdn = flow/pdn.tcl $(SETUP) $(BUILD)/2_floorplan.odb
INPUTS_place = flow/place.tcl flow/spares.tcl flow/scan.tcl flow/canonical_order.tcl scripts/region_util.tcl $(SETUP) constraints/shift.sdc $(BUILD)/3_pdn.odb
INPUTS_repair = flow/repair.tcl flow/canonical_order.tcl $(SETUP) $(BUILD)/4_place.odb
INPUTS_detail = flow/detail_place.tcl scripts/region_util.tcl scripts/picture.tcl $(SETUP) $(BUILD)/5_repair.odb
INPUTS_cts = flow/cts.tcl flow/canonical_order.tcl $(SETUP) $(BUILD)/6_detail.odb
INPUTS_grt = flow/global_route.tcl $(SETUP) $(BUILD)/7_cts.odb
INPUTS_route = flow/detail_route.tcl $(SETUP) $(BUILD)/8_grt.odb
INPUTS_eco = flow/eco.tcl flow/eco_apply.tcl $(SETUP) $(BUILD)/9_route.odb
INPUTS_final = flow/final.tcl $(SETUP) $(BUILD)/9_eco.odb
INPUTS_gds = flow/gds.py $(BUILD)/10_final.def

# The previous stage is built before its output is summed.
$(BUILD)/stamps/synth.sha: | $(ECO1)/src/.applied
$(BUILD)/stamps/floorplan.sha: | $(BUILD)/1_synth.v
$(BUILD)/stamps/pdn.sha: | $(BUILD)/2_floorplan.odb
$(BUILD)/stamps/place.sha: | $(BUILD)/3_pdn.odb
$(BUILD)/stamps/repair.sha: | $(BUILD)/4_place.odb
$(BUILD)/stamps/detail.sha: | $(BUILD)/5_repair.odb
$(BUILD)/stamps/cts.sha: | $(BUILD)/6_detail.odb
$(BUILD)/stamps/grt.sha: | $(BUILD)/7_cts.odb
$(BUILD)/stamps/route.sha: | $(BUILD)/8_grt.odb
$(BUILD)/stamps/eco.sha: | $(BUILD)/9_route.odb
$(BUILD)/stamps/final.sha: | $(BUILD)/9_eco.odb
$(BUILD)/stamps/gds.sha: | $(FINAL)

# Stages
$(BUILD)/1_synth.v: $(BUILD)/stamps/synth.sha
	@mkdir -p $(BUILD)/logs
	SYNTH_TOP=jerez_bis SYNTH_FILES="$$(ls $(ECO1)/src/rtl/*.v | sort | tr '\n' ' ')" \
		yosys -q -l $(BUILD)/logs/1_synth.log -c flow/synth.tcl

$(BUILD)/2_floorplan.odb: $(BUILD)/stamps/floorplan.sha
	@mkdir -p $(BUILD)/logs
	$(OPENROAD) flow/floorplan.tcl > $(BUILD)/logs/2_floorplan.log 2>&1 || (tail -20 $(BUILD)/logs/2_floorplan.log; exit 1)

$(BUILD)/3_pdn.odb: $(BUILD)/stamps/pdn.sha
	$(OPENROAD) flow/pdn.tcl > $(BUILD)/logs/3_pdn.log 2>&1 || (tail -20 $(BUILD)/logs/3_pdn.log; exit 1)

$(BUILD)/4_place.odb: $(BUILD)/stamps/place.sha
	$(OPENROAD) flow/place.tcl > $(BUILD)/logs/4_place.log 2>&1 || (tail -20 $(BUILD)/logs/4_place.log; exit 1)

$(BUILD)/5_repair.odb: $(BUILD)/stamps/repair.sha
	$(OPENROAD) flow/repair.tcl > $(BUILD)/logs/5_repair.log 2>&1 || (tail -20 $(BUILD)/logs/5_repair.log; exit 1)

$(BUILD)/6_detail.odb: $(BUILD)/stamps/detail.sha
	$(OPENROAD) flow/detail_place.tcl > $(BUILD)/logs/6_detail.log 2>&1 || (tail -20 $(BUILD)/logs/6_detail.log; exit 1)

$(BUILD)/7_cts.odb: $(BUILD)/stamps/cts.sha
	$(OPENROAD) flow/cts.tcl > $(BUILD)/logs/7_cts.log 2>&1 || (tail -20 $(BUILD)/logs/7_cts.log; exit 1)

$(BUILD)/8_grt.odb: $(BUILD)/stamps/grt.sha
	$(OPENROAD) flow/global_route.tcl > $(BUILD)/logs/8_grt.log 2>&1 || (tail -20 $(BUILD)/logs/8_grt.log; exit 1)

# Detailed routing is the one stage that takes more threads. make signoff routes the base and the grade side by
# side, eight threads each, on a 15-core machine.
ROUTE_THREADS ?= 8
$(BUILD)/9_route.odb: $(BUILD)/stamps/route.sha
	NUM_THREADS=$(ROUTE_THREADS) openroad -no_init -threads $(ROUTE_THREADS) -exit flow/detail_route.tcl \
		> $(BUILD)/logs/9_route.log 2>&1 || (tail -20 $(BUILD)/logs/9_route.log; exit 1)

$(BUILD)/9_eco.odb: $(BUILD)/stamps/eco.sha
	$(OPENROAD) flow/eco.tcl > $(BUILD)/logs/9_eco.log 2>&1 || (tail -20 $(BUILD)/logs/9_eco.log; exit 1)
	$(OPENROAD) flow/eco_apply.tcl >> $(BUILD)/logs/9_eco.log 2>&1 || (tail -20 $(BUILD)/logs/9_eco.log; exit 1)

# The final stage also writes the DEF, netlist and SPEF next to its database.
$(FINAL): $(BUILD)/stamps/final.sha
	$(OPENROAD) flow/final.tcl > $(BUILD)/logs/10_final.log 2>&1 || (tail -20 $(BUILD)/logs/10_final.log; exit 1)

$(BUILD)/jerez_bis.gds: $(BUILD)/stamps/gds.sha
	klayout -zz -r flow/gds.py -rd def=$(BUILD)/10_final.def -rd gds=$@ -rd top=jerez_bis \
		> $(BUILD)/logs/gds.log 2>&1 || (tail -20 $(BUILD)/logs/gds.log; exit 1)

# Checks
# The early run holds the placed design's constraints and taps to the limits.
early: $(BUILD)/4_place.odb
	signoff run $(CONFIG) -j $(NUM_THREADS) --early $(BUILD)/4_place.odb

floorplan-check: $(BUILD)/4_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

stats: $(BUILD)/1_synth.v
	$(OPENROAD) scripts/cell_stats.tcl

power: $(BUILD)/1_synth.v
	DESIGN_JSON=$(ECO1)/design.json $(OPENROAD) scripts/power.tcl

# Base-layer digest of the routed block, which release 1.2 commits under views/base_layers
digest: $(FINAL) $(BUILD)/jerez_bis.gds
	scripts/base_digest.sh $(FINAL) $(BUILD)/jerez_bis.gds $(BUILD)/base_layers

# Routed pictures with the spare islands highlighted, which needs the GUI loaded: with the wires, and with the
# cells alone
picture: $(FINAL)
	QT_QPA_PLATFORM=offscreen DB=$(FINAL) PICTURE=$(BUILD)/reports/layout.png \
		openroad -gui -no_init -exit scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen DB=$(FINAL) PICTURE=$(BUILD)/reports/spares.png PICTURE_CELLS=1 \
		openroad -gui -no_init -exit scripts/picture.tcl

# Sign-off
# The 1.1 GHz part and the 1.25 GHz grade are built side by side on their own pinned threads, after the patched
# copies are written. Each is judged by its own configuration, and every project script runs on both layouts. Every
# check runs even when one before it fails; the target fails at the end if any of them did, and names them.
CHECK_ENV = BUILD_DIR=$(BUILD) CHECK_DIR=$(BUILD)/checks
CHECKS = \
	"$(OPENROAD) scripts/check_floorplan.tcl" \
	"$(CHECK_ENV) CLOCK_INPUT=$(FINAL) $(OPENROAD) scripts/clock_report.tcl" \
	"$(CHECK_ENV) scripts/scan_shift.sh $(FINAL) $(BUILD)/scan_chains.txt" \
	"$(CHECK_ENV) scripts/reset_xcheck.sh $(ECO1)/design.json" \
	"$(CHECK_ENV) scripts/reset_edges.sh $(ECO1)/design.json" \
	"$(CHECK_ENV) STATS_INPUT=$(FINAL) $(OPENROAD) scripts/cell_stats.tcl" \
	"$(CHECK_ENV) POWER_INPUT=$(FINAL) DESIGN_JSON=$(ECO1)/design.json $(OPENROAD) scripts/power.tcl" \
	"$(CHECK_ENV) SPARE_INPUT=$(FINAL) $(OPENROAD) scripts/spare_report.tcl" \
	"scripts/base_digest.sh $(FINAL) $(BUILD)/jerez_bis.gds $(BUILD)/base_layers && \
		scripts/base_compare.sh views/base_layers $(BUILD)/base_layers"

signoff:
	@$(MAKE) --no-print-directory eco1-source grade-source
	@mkdir -p $(BUILD)/logs $(GRADE)/logs
	@failed=""; \
	echo "== builds: the 1.1 GHz part and the grade, side by side"; \
	$(MAKE) --no-print-directory -o $(ECO1)/src/.applied all > $(BUILD)/logs/make_signoff.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory -o $(ECO1)/src/.applied grade > $(GRADE)/logs/make_signoff.log 2>&1 & grade=$$!; \
	wait $$base || { failed="$$failed build"; tail -20 $(BUILD)/logs/make_signoff.log; }; \
	wait $$grade || { failed="$$failed grade-build"; tail -20 $(GRADE)/logs/make_signoff.log; }; \
	signoff run $(CONFIG) -j $(NUM_THREADS) || failed="$$failed signoff"; \
	$(MAKE) checks || failed="$$failed checks"; \
	echo "== make handoff"; $(MAKE) handoff || failed="$$failed handoff"; \
	signoff run $(GRADE_CONFIG) -j $(NUM_THREADS) || failed="$$failed signoff-grade"; \
	$(MAKE) grade-checks || failed="$$failed grade-checks"; \
	echo "== make grade-handoff"; $(MAKE) grade-handoff || failed="$$failed grade-handoff"; \
	if [ -n "$$failed" ]; then echo "Failed:$$failed"; exit 1; fi

# Project scripts on the 1.1 GHz part
checks: all
	@failed=""; \
	for check in $(CHECKS); do \
		echo "== $$check"; sh -c "$$check" || failed="$$failed [$$check]"; \
	done; \
	if [ -n "$$failed" ]; then echo "Failed:$$failed"; exit 1; fi

# Hand-off package of the 1.1 GHz part, after its sign-off run
handoff: all
	$(MAKE) --no-print-directory package

ci:
	.ci/run

include flow/handoff.mk
include grade/grade.mk

clean:
	rm -rf $(BUILD)
