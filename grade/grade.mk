# Jerez-BIS 1.25 GHz grade, release 2.0 (included by the Makefile)
# The grade is release 1.3's function (release 1.2's sources with ECO 1's patch) with the changes of
# grade/grade.patch, at clk 0.800 ns. Nothing here is read by the 1.1 GHz part's stages: the grade has its own
# patched copy ($(GRADE)/src), design description, constraints (grade/func.sdc, grade/shift.sdc), synthesis script
# (grade/synth.tcl) and build folder. The layout stages are the 1.1 GHz part's, run by a second make on the grade's
# folder with the grade's constraints; that make takes the grade's netlist as made here and never synthesizes.
# Every step reruns only on new content.

GRADE := build/jerez_bis_1250
GRADE_CONFIG := signoff/jerez_bis_1250.toml
GRADE_PATCH := grade/grade.patch
GRADE_SYNTH ?= grade/synth.tcl
GRADE_FINAL := $(GRADE)/10_final.odb
GRADE_SETUP := flow/setup.tcl flow/settings.tcl grade/func.sdc
# Thread counts are pinned, since global placement of the grade came out differently with other counts (one trial
# at six threads did not converge). The 1.1 GHz part builds beside it.
GRADE_THREADS := 8
GRADE_ROUTE_THREADS := 8

ifneq ($(BUILD),$(GRADE))

INPUTS_grade_source = grade/grade.mk $(GRADE_PATCH) grade/grade_design.py $(ECO1_PATCH) $(ECO1_FILES)
INPUTS_grade_synth = $(GRADE_SYNTH) flow/settings.tcl $(sort $(wildcard $(GRADE)/src/rtl/*.v))

$(GRADE)/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GRADE)/stamps/grade_synth.sha: | $(GRADE)/src/.applied

.PHONY: grade-source grade-synth grade-place grade-grt grade-route grade-final grade-gds grade-views grade \
	grade-digest grade-checks grade-picture grade-handoff

grade-source: $(GRADE)/src/.applied $(GRADE)/design.json
grade-synth: $(GRADE)/1_synth.v

# Patched copy
# ECO 1's patched copy, then the grade's patch without fuzz. A patch that needs fuzz or leaves a reject fails, and
# the previous copy is removed with it.
$(GRADE)/src/.applied: $(GRADE)/stamps/grade_source.sha $(ECO1)/src/.applied
	@rm -rf $(GRADE)/src $(GRADE)/src.new
	@mkdir -p $(GRADE)
	@cp -r $(ECO1)/src $(GRADE)/src.new
	@rm -f $(GRADE)/src.new/.applied
	patch -p1 -F0 -s -N --no-backup-if-mismatch -r - -d $(GRADE)/src.new -i $(abspath $(GRADE_PATCH))
	@mv $(GRADE)/src.new $(GRADE)/src
	@touch $@

# ECO 1's description of the copy, with clk at 0.800 ns
$(GRADE)/design.json: $(GRADE)/src/.applied grade/grade_design.py eco/eco1_design.py
	python3 eco/eco1_design.py $(GRADE)/src $@.eco1
	python3 grade/grade_design.py $@.eco1 $@

# Netlist
$(GRADE)/1_synth.v: $(GRADE)/stamps/grade_synth.sha
	@mkdir -p $(GRADE)/logs
	SYNTH_TOP=jerez_bis SYNTH_FILES="$$(ls $(GRADE)/src/rtl/*.v | sort | tr '\n' ' ')" BUILD_DIR=$(GRADE) \
		yosys -q -l $(GRADE)/logs/1_synth.log -c $(GRADE_SYNTH)

# Layout
# The 1.1 GHz part's stages on the grade's folder. The netlist is taken as it is (-o), and the constraints are the
# grade's, both for the stages (SDC_FILE) and in every stage's input stamp (SETUP).
# The repair stage is the grade's own (grade/repair.tcl), and that make takes its database as it is too.
GRADE_MAKE = $(MAKE) --no-print-directory -o $(GRADE)/1_synth.v -o $(GRADE)/5_repair.odb BUILD=$(GRADE) \
	SETUP="$(GRADE_SETUP)" SDC_FILE=grade/func.sdc NUM_THREADS=$(GRADE_THREADS) ROUTE_THREADS=$(GRADE_ROUTE_THREADS)

grade-place: $(GRADE)/1_synth.v
	$(GRADE_MAKE) place

INPUTS_grade_repair = grade/repair.tcl flow/canonical_order.tcl $(GRADE_SETUP) $(GRADE)/4_place.odb
$(GRADE)/stamps/grade_repair.sha: | grade-place

$(GRADE)/5_repair.odb: $(GRADE)/stamps/grade_repair.sha
	BUILD_DIR=$(GRADE) SDC_FILE=grade/func.sdc NUM_THREADS=$(GRADE_THREADS) openroad -no_init -threads $(GRADE_THREADS) \
		-exit grade/repair.tcl > $(GRADE)/logs/5_repair.log 2>&1 || (tail -20 $(GRADE)/logs/5_repair.log; exit 1)

grade-grt: $(GRADE)/5_repair.odb
	$(GRADE_MAKE) grt
grade-route: $(GRADE)/5_repair.odb
	$(GRADE_MAKE) route
grade-final: $(GRADE)/5_repair.odb
	$(GRADE_MAKE) final
grade-gds: $(GRADE)/5_repair.odb
	$(GRADE_MAKE) gds

# Hand-off constraints and views
# flow/handoff_sdc.tcl reads its templates from constraints/, so it runs in a folder of the grade's build whose
# constraints/ holds the grade's templates and whose flow/ is the project's. The views are then written by release
# 1.2's rules from these constraints, which that make takes as they are.
GRADE_HANDOFF_SDC = $(GRADE)/views/handoff_func.sdc $(GRADE)/views/handoff_shift.sdc
INPUTS_grade_handoff_sdc = flow/handoff_sdc.tcl grade/handoff_func.sdc.in grade/handoff_shift.sdc.in $(GRADE_SETUP) \
	$(GRADE_FINAL) $(GRADE)/10_final.spef
$(GRADE)/stamps/grade_handoff_sdc.sha: | grade-final

$(GRADE_HANDOFF_SDC) &: $(GRADE)/stamps/grade_handoff_sdc.sha
	@rm -rf $(GRADE)/handoff_tree
	@mkdir -p $(GRADE)/handoff_tree/constraints $(GRADE)/logs
	@ln -s $(abspath flow) $(GRADE)/handoff_tree/flow
	@cp grade/handoff_func.sdc.in grade/handoff_shift.sdc.in $(GRADE)/handoff_tree/constraints/
	cd $(GRADE)/handoff_tree && BUILD_DIR=$(abspath $(GRADE)) NUM_THREADS=$(GRADE_THREADS) \
		openroad -no_init -threads $(GRADE_THREADS) -exit flow/handoff_sdc.tcl > $(abspath $(GRADE))/logs/handoff_sdc.log \
		2>&1 || (tail -20 $(GRADE)/logs/handoff_sdc.log; exit 1)
	sed -i -E 's#from constraints/handoff_(func|shift)\.sdc\.in#from grade/handoff_\1.sdc.in#' $(GRADE_HANDOFF_SDC)

grade-views: $(GRADE_HANDOFF_SDC)
	$(GRADE_MAKE) $(foreach file,$(GRADE_HANDOFF_SDC),-o $(file)) views

# The grade's layout, GDS and views
grade: grade-source grade-gds grade-views

# Hand-off package of the grade, with its LEF and view checks, after its sign-off run
GRADE_SIGNOFF_REPORT ?= build/signoff/jerez_bis_1250/report.json
grade-handoff: grade-views
	$(GRADE_MAKE) $(foreach file,$(GRADE_HANDOFF_SDC),-o $(file)) SIGNOFF_REPORT=$(GRADE_SIGNOFF_REPORT) package

# Project scripts on the grade
# The grade's base-layer digest is compared with its committed one (views/grade/base_layers), as the 1.1 GHz part's is.
GRADE_ENV = BUILD_DIR=$(GRADE) CHECK_DIR=$(GRADE)/checks SDC_FILE=grade/func.sdc NUM_THREADS=$(NUM_THREADS)
GRADE_CHECKS = \
	"$(GRADE_ENV) $(OPENROAD) scripts/check_floorplan.tcl" \
	"$(GRADE_ENV) CLOCK_INPUT=$(GRADE_FINAL) $(OPENROAD) scripts/clock_report.tcl" \
	"$(GRADE_ENV) scripts/scan_shift.sh $(GRADE_FINAL) $(GRADE)/scan_chains.txt" \
	"$(GRADE_ENV) scripts/reset_xcheck.sh $(GRADE)/design.json" \
	"$(GRADE_ENV) scripts/reset_edges.sh $(GRADE)/design.json" \
	"$(GRADE_ENV) STATS_INPUT=$(GRADE_FINAL) $(OPENROAD) scripts/cell_stats.tcl" \
	"$(GRADE_ENV) POWER_INPUT=$(GRADE_FINAL) DESIGN_JSON=$(GRADE)/design.json POWER_PERIOD_NS=0.8 \
		$(OPENROAD) scripts/power.tcl" \
	"$(GRADE_ENV) SPARE_INPUT=$(GRADE_FINAL) $(OPENROAD) scripts/spare_report.tcl" \
	"tests/grade_output_test.sh $(GRADE)/src/rtl" \
	"tests/first_bin_probe.sh $(GRADE)/src" \
	"$(MAKE) grade-digest"

grade-checks: grade
	@failed=""; \
	for check in $(GRADE_CHECKS); do \
		echo "== $$check"; sh -c "$$check" || failed="$$failed [$$check]"; \
	done; \
	if [ -n "$$failed" ]; then echo "Failed:$$failed"; exit 1; fi

grade-digest: grade-gds
	scripts/base_digest.sh $(GRADE_FINAL) $(GRADE)/jerez_bis.gds $(GRADE)/base_layers
	scripts/base_compare.sh views/grade/base_layers $(GRADE)/base_layers

# Routed picture with the spare islands
grade-picture: grade-final
	QT_QPA_PLATFORM=offscreen DB=$(GRADE_FINAL) PICTURE=$(GRADE)/reports/layout.png \
		openroad -gui -no_init -exit scripts/picture.tcl

endif
