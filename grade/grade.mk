# Jerez-BIS 1.25 GHz grade, release 2.0 (included by the Makefile)
# The grade is release 1.3's function (release 1.2's sources with ECO 1's patch) with the changes of
# grade/grade.patch, at clk 0.800 ns. Nothing here is read by release 1.2's stages or by ECO 1: the grade has its own
# patched copy ($(GRADE)/src), design description, constraints (grade/func.sdc, grade/shift.sdc), synthesis script
# (grade/synth.tcl) and build folder. The layout stages are release 1.2's, run by a second make on the grade's
# folder with the grade's constraints; that make takes the grade's netlist as made here and never synthesizes.
# Every step reruns only on new content.

GRADE := build/jerez_bis_1250
GRADE_CONFIG := signoff/jerez_bis_1250.toml
GRADE_PATCH := grade/grade.patch
GRADE_SYNTH ?= grade/synth.tcl
GRADE_FINAL := $(GRADE)/10_final.odb
GRADE_SETUP := flow/setup.tcl flow/settings.tcl grade/func.sdc
# Thread counts are pinned, since global placement of the grade came out differently with other counts (one trial
# at six threads did not converge). Release 1.2's base builds beside it on its own four threads.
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

.PHONY: grade-source grade-synth grade-place grade-grt grade-route grade-final grade-gds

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
# Release 1.2's stages on the grade's folder. The netlist is taken as it is (-o), and the constraints are the
# grade's, both for the stages (SDC_FILE) and in every stage's input stamp (SETUP).
GRADE_MAKE = $(MAKE) --no-print-directory -o $(GRADE)/1_synth.v BUILD=$(GRADE) SETUP="$(GRADE_SETUP)" \
	SDC_FILE=grade/func.sdc NUM_THREADS=$(GRADE_THREADS) ROUTE_THREADS=$(GRADE_ROUTE_THREADS)

grade-place: $(GRADE)/1_synth.v
	$(GRADE_MAKE) place
grade-grt: $(GRADE)/1_synth.v
	$(GRADE_MAKE) grt
grade-route: $(GRADE)/1_synth.v
	$(GRADE_MAKE) route
grade-final: $(GRADE)/1_synth.v
	$(GRADE_MAKE) final
grade-gds: $(GRADE)/1_synth.v
	$(GRADE_MAKE) gds

endif
