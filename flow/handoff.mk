# Hand-off views and package for the top level, in $(BUILD)/views and $(BUILD)/handoff
# The Makefile includes it, for the 1.1 GHz part and, through the grade's second make, for the grade. It takes
# BUILD, FINAL, SETUP and OPENROAD from there.

HANDOFF = $(BUILD)/handoff
HANDOFF_CORNERS = SS TT FF
HANDOFF_SDC = $(BUILD)/views/handoff_func.sdc $(BUILD)/views/handoff_shift.sdc
SIGNOFF_REPORT ?= build/signoff/jerez_bis/report.json
POWER_REPORT ?= $(BUILD)/power/10_final/power.txt
VIEW_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/views/jerez_bis_$(corner).lib)
HANDOFF_CHECKS = $(BUILD)/reports/handoff_lef.rpt \
	$(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/reports/handoff_views_$(corner).rpt)

.PHONY: package FORCE

package: $(HANDOFF_CHECKS) \
	$(HANDOFF)/jerez_bis.gds $(HANDOFF)/jerez_bis.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/jerez_bis_$(corner).lib) \
	$(HANDOFF)/jerez_bis.v $(HANDOFF)/jerez_bis.spef \
	$(HANDOFF)/jerez_bis_func.sdc $(HANDOFF)/jerez_bis_shift.sdc \
	$(HANDOFF)/jerez_bis_power.txt $(HANDOFF)/integration.rst

# Input stamps
# A stamp holds the checksums of a stage's inputs and is rewritten only when one of them changes, so a stage
# reruns on new content and never on a new date alone.
$(BUILD)/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

INPUTS_views = flow/views.tcl $(SETUP) $(FINAL) $(BUILD)/10_final.spef
$(BUILD)/stamps/views.sha: | $(FINAL)

# The views are written from the hand-off constraints, so they are written again when those change. The view
# sessions and the checks read files that the typical session writes beside its Liberty.
INPUTS_handoff_sdc = flow/handoff_sdc.tcl constraints/handoff_func.sdc.in constraints/handoff_shift.sdc.in \
	$(SETUP) $(FINAL) $(BUILD)/10_final.spef
$(BUILD)/stamps/handoff_sdc.sha: | $(FINAL)
INPUTS_view_sdc = $(HANDOFF_SDC)
$(BUILD)/stamps/view_sdc.sha: | $(HANDOFF_SDC)
$(VIEW_LIBS): $(BUILD)/stamps/view_sdc.sha

INPUTS_handoff_lef = scripts/check_lef.py $(BUILD)/views/jerez_bis.lef $(BUILD)/10_final.def
$(BUILD)/stamps/handoff_lef.sha: | $(BUILD)/views/jerez_bis_TT.lib

INPUTS_handoff_views_SS = scripts/check_views.tcl $(SETUP) $(BUILD)/views/handoff_func.sdc \
	$(BUILD)/views/jerez_bis_SS.lib $(FINAL) $(BUILD)/10_final.spef
INPUTS_handoff_views_TT = scripts/check_views.tcl $(SETUP) $(BUILD)/views/handoff_func.sdc \
	$(BUILD)/views/jerez_bis_TT.lib $(FINAL) $(BUILD)/10_final.spef
INPUTS_handoff_views_FF = scripts/check_views.tcl $(SETUP) $(BUILD)/views/handoff_func.sdc \
	$(BUILD)/views/jerez_bis_FF.lib $(FINAL) $(BUILD)/10_final.spef
$(BUILD)/stamps/handoff_views_SS.sha: | $(BUILD)/views/jerez_bis_SS.lib
$(BUILD)/stamps/handoff_views_TT.sha: | $(BUILD)/views/jerez_bis_TT.lib
$(BUILD)/stamps/handoff_views_FF.sha: | $(BUILD)/views/jerez_bis_FF.lib

INPUTS_handoff_power = $(SIGNOFF_REPORT) $(POWER_REPORT) $(FINAL)
$(BUILD)/stamps/handoff_power.sha: | $(FINAL)

# Views
# Each corner's timing view is written in a session of its own. The typical one also writes the LEF, netlist,
# SPEF and SDC.
$(BUILD)/views/jerez_bis_%.lib: $(BUILD)/stamps/views.sha
	@mkdir -p $(BUILD)/logs
	VIEW_CORNER=$* $(OPENROAD) flow/views.tcl > $(BUILD)/logs/views_$*.log 2>&1 || (tail -20 $(BUILD)/logs/views_$*.log; exit 1)

# Checks
# A check that fails leaves no report behind, so the next make runs it again.
$(BUILD)/reports/handoff_lef.rpt: $(BUILD)/stamps/handoff_lef.sha
	@mkdir -p $(@D)
	python3 scripts/check_lef.py $(BUILD)/views/jerez_bis.lef $(BUILD)/10_final.def > $@.new \
		|| (cat $@.new; rm -f $@.new; exit 1)
	mv $@.new $@

$(BUILD)/reports/handoff_views_%.rpt: $(BUILD)/stamps/handoff_views_%.sha
	VIEW_CORNER=$* $(OPENROAD) scripts/check_views.tcl > $(BUILD)/logs/handoff_views_$*.log 2>&1 \
		|| (tail -40 $(BUILD)/logs/handoff_views_$*.log; rm -f $@; exit 1)

# Package
$(HANDOFF)/jerez_bis.gds: $(BUILD)/jerez_bis.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/jerez_bis.spef: $(FINAL)
	@mkdir -p $(@D)
	cp $(BUILD)/10_final.spef $@

$(HANDOFF)/jerez_bis_%.lib: $(BUILD)/views/jerez_bis_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/jerez_bis.lef $(HANDOFF)/jerez_bis.v: $(HANDOFF)/jerez_bis.%: $(BUILD)/views/jerez_bis_TT.lib
	@mkdir -p $(@D)
	cp $(BUILD)/views/jerez_bis.$* $@

$(HANDOFF)/jerez_bis_%.sdc: $(BUILD)/views/handoff_%.sdc
	@mkdir -p $(@D)
	cp $< $@

# Hand-off constraints
# The reference registers of the port budgets are taken from the routed block, so both modes are written together.
$(HANDOFF_SDC) &: $(BUILD)/stamps/handoff_sdc.sha
	@mkdir -p $(BUILD)/logs
	$(OPENROAD) flow/handoff_sdc.tcl > $(BUILD)/logs/handoff_sdc.log 2>&1 || (tail -20 $(BUILD)/logs/handoff_sdc.log; exit 1)

$(HANDOFF)/integration.rst: doc/integration.rst
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/jerez_bis_power.txt: $(BUILD)/stamps/handoff_power.sha
	@mkdir -p $(@D)
	python3 -c "$$HANDOFF_POWER_SUMMARY" $(SIGNOFF_REPORT) $(POWER_REPORT) $(FINAL) > $@.new \
		|| (rm -f $@.new; exit 1)
	mv $@.new $@

# Power and drop summary
# Every figure is read from the sign-off report and the power script's summary, and a missing one stops the
# summary. The report must have judged this very database.
define HANDOFF_POWER_SUMMARY
import hashlib
import json
import os
import re
import sys

report_path, power_path, database = sys.argv[1:4]
report = json.load(open(report_path))
# The ECO's report also holds its frozen start, the base's final database, so the path must match in full.
judged = [digest for name, digest in report["inputs"].items() if os.path.normpath(name) == os.path.normpath(database)]
with open(database, "rb") as handle:
    digest = hashlib.sha256(handle.read()).hexdigest()
if judged != [digest]:
    sys.exit("power summary: %s did not judge %s" % (report_path, database))

def figure(name):
    value = report["figures"].get(name)
    if value is None:
        sys.exit("power summary: no %s in %s" % (name, report_path))
    return value

def item(check, name):
    for entry in report["checks"][check]["items"]:
        if entry["name"] == name:
            return entry["text"]
    sys.exit("power summary: no %s item %s in %s" % (check, name, report_path))

print("Jerez-BIS power and static drop")
print()
print("Database   %s (sha256 %s)" % (database, digest))
print("Sign-off   %s, verdict %s" % (report_path, report["verdict"]))
print()
print("Static drop with ideal supplies at the M9 pins (sign-off check ir)")
print("  rail  drop       share of VDD  limit  left above  worst place")
for rail in ("VDD", "VSS"):
    text = item("ir", "drop/" + rail)
    match = re.match(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)", text)
    if not match:
        sys.exit("power summary: cannot read the %s drop from '%s'" % (rail, text))
    share, limit, millivolts, place, x, y = match.groups()
    print("  %-4s  %5.1f mV   %6.2f %%      %s %%    %5.2f %%     %s (%s, %s) um" % (
        rail, float(millivolts), float(share), limit, float(limit) - float(share), place, x, y))
print()

loads = {}
ratios = {}
for line in open(power_path):
    match = re.match(r"(workload|partial|idle)\s+cells\s+([0-9.]+) mW, macros\s+([0-9.]+) mW, window (\d+) to (\d+) ns", line)
    if match:
        loads[match.group(1)] = match.groups()[1:]
    match = re.match(r"(idle|partial)\s+([0-9.]+)% of full load \(limit ([0-9.]+)%\)", line)
    if match:
        ratios[match.group(1)] = match.groups()[1:]
for name in ("workload", "partial", "idle"):
    if name not in loads:
        sys.exit("power summary: no %s line in %s" % (name, power_path))
for name in ("idle", "partial"):
    if name not in ratios:
        sys.exit("power summary: no %s ratio in %s" % (name, power_path))
print("Power at TT with bench activity (power script, %s)" % power_path)
print("  load      cells        macros (estimate)  bench window")
for name, label in (("workload", "full"), ("partial", "partial"), ("idle", "idle")):
    cells, macros, start, end = loads[name]
    print("  %-8s  %7.3f mW   %7.3f mW         %s to %s ns" % (label, float(cells), float(macros), start, end))
print("  idle is %s %% of full load (limit %s %%), partial %s %% (limit %s %%), cells only" % (
    ratios["idle"][0], ratios["idle"][1], ratios["partial"][0], ratios["partial"][1]))
print()

print("Power at TT by sign-off (check power: %s)" % item("power", "total"))
for name, label in (("power_mw", "total (estimate)"), ("macro_power_mw", "macros (estimate)"),
                    ("clock_power_mw", "clock"), ("sequential_power_mw", "sequential"),
                    ("combinational_power_mw", "combinational"), ("leakage_power_mw", "leakage")):
    print("  %-18s %7.2f mW" % (label, figure(name)))
print()
print("The macros have typical-only Liberty, so every figure that includes them is an estimate.")
endef
export HANDOFF_POWER_SUMMARY
