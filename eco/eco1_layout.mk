# ECO 1's layout stages on release 1.2's routed base (release 1.3)
# Not included by the Makefile: the 1.1 GHz part is now laid out from the patched copy, so no metal-only change is
# applied. At commit afc1008 (tag release-1.3) these rules, then in eco/eco1.mk, build and check the ECO'd block.
# They take ECO1, ECO1_PATCH and ECO1_FILES from eco/eco1.mk.

ECO1_CONFIG := signoff/jerez_bis_eco1.toml
ECO1_FINAL := $(ECO1)/10_final.odb
ECO1_THREADS ?= 8
# Metal and via layers M1 to M9 and V1 to V9. M1 changes where new vias land on the spares' pins.
ECO1_LAYERS := 19/0,20/0,21/0,25/0,30/0,35/0,40/0,45/0,50/0,55/0,60/0,65/0,70/0,75/0,80/0,85/0,90/0,95/0

INPUTS_eco1_base = scripts/base_digest.sh scripts/base_digest.tcl scripts/base_compare.sh \
	$(wildcard views/base_layers/*) $(FINAL) $(BUILD)/jerez_bis.gds
INPUTS_eco1_synth = flow/synth.tcl flow/settings.tcl $(sort $(wildcard $(ECO1)/src/rtl/*.v))
INPUTS_eco1_edit = eco/eco1_layout.py eco/eco1_blocked.txt $(ECO1)/base.ok $(FINAL)
INPUTS_eco1_route = eco/eco1_layout.py $(ECO1)/11_edit.odb
INPUTS_eco1_final = eco/eco1_final.tcl $(SETUP) $(ECO1)/12_eco.odb $(BUILD)/10_final.spef
INPUTS_eco1_gds = flow/gds.py $(ECO1)/10_final.def

$(BUILD)/stamps/eco1_base.sha: | $(FINAL) $(BUILD)/jerez_bis.gds
$(BUILD)/stamps/eco1_synth.sha: | $(ECO1)/src/.applied
$(BUILD)/stamps/eco1_edit.sha: | $(ECO1)/base.ok
$(BUILD)/stamps/eco1_route.sha: | $(ECO1)/11_edit.odb
$(BUILD)/stamps/eco1_final.sha: | $(ECO1)/12_eco.odb
$(BUILD)/stamps/eco1_gds.sha: | $(ECO1_FINAL)

.PHONY: eco1 eco1-views eco1-digest eco1-masks

eco1: eco1-source $(ECO1)/1_synth.v $(ECO1)/jerez_bis.gds eco1-views
eco1-views: $(ECO1_FINAL)
	$(MAKE) -f eco/eco1_handoff.mk BUILD=$(ECO1) views

# Base first
# The rebuilt base must reproduce release 1.2's base-layer digest exactly, or the ECO is not applied.
$(ECO1)/base.ok: $(BUILD)/stamps/eco1_base.sha
	@rm -f $@
	@mkdir -p $(ECO1)
	scripts/base_digest.sh $(FINAL) $(BUILD)/jerez_bis.gds $(BUILD)/base_layers
	scripts/base_compare.sh views/base_layers $(BUILD)/base_layers > $(ECO1)/base_compare.txt \
		|| (cat $(ECO1)/base_compare.txt; exit 1)
	cp $(ECO1)/base_compare.txt $@

# Patched netlist, for sign-off's equivalence check
$(ECO1)/1_synth.v: $(BUILD)/stamps/eco1_synth.sha
	@mkdir -p $(ECO1)/logs
	SYNTH_TOP=jerez_bis SYNTH_FILES="$$(ls $(ECO1)/src/rtl/*.v | sort | tr '\n' ' ')" BUILD_DIR=$(ECO1) \
		yosys -q -l $(ECO1)/logs/1_synth.log -c flow/synth.tcl

# Spares rewired on the base's final database, and the ECO's nets routed with every other net held
$(ECO1)/11_edit.odb: $(BUILD)/stamps/eco1_edit.sha
	@mkdir -p $(ECO1)/logs
	ECO_STAGE=edit BUILD_DIR=$(BUILD) openroad -python -no_init -exit eco/eco1_layout.py \
		> $(ECO1)/logs/11_edit.log 2>&1 || (tail -20 $(ECO1)/logs/11_edit.log; exit 1)

# A session that finds an ECO corner too close to a held shape exits with 3, and the next one holds that shape grown.
ECO1_ROUTE_SESSIONS ?= 5
$(ECO1)/12_eco.odb: $(BUILD)/stamps/eco1_route.sha
	@rm -f $@ $(ECO1)/eco1_grown.txt $(ECO1)/logs/12_route.log
	@for session in $$(seq 1 $(ECO1_ROUTE_SESSIONS)); do \
		echo "ECO 1 routing session $$session"; \
		ECO_STAGE=route BUILD_DIR=$(BUILD) NUM_THREADS=$(ECO1_THREADS) openroad -python -no_init -exit \
			eco/eco1_layout.py >> $(ECO1)/logs/12_route.log 2>&1; status=$$?; \
		[ $$status -eq 3 ] || break; \
	done; \
	grep -v 'memory leak' $(ECO1)/logs/12_route.log | grep '^ECO 1' | grep -v 'set_\|global_route\|detailed_route'; \
	[ $$status -eq 0 ] && [ -f $@ ]

# The final DEF's ECO wiring is held against every other net once more for corner spacing.
$(ECO1_FINAL): $(BUILD)/stamps/eco1_final.sha
	BUILD_DIR=$(ECO1) $(OPENROAD) eco/eco1_final.tcl > $(ECO1)/logs/13_final.log 2>&1 \
		|| (rm -f $@; tail -20 $(ECO1)/logs/13_final.log; exit 1)
	ECO_STAGE=check ECO_DEF=$(ECO1)/10_final.def BUILD_DIR=$(BUILD) openroad -python -no_init -exit eco/eco1_layout.py \
		2>&1 | grep 'ECO 1' > $(ECO1)/reports/13_corners.txt; status=$${PIPESTATUS[0]}; cat $(ECO1)/reports/13_corners.txt; \
		[ $$status -eq 0 ] || (rm -f $@; exit 1)

$(ECO1)/jerez_bis.gds: $(BUILD)/stamps/eco1_gds.sha
	klayout -zz -r flow/gds.py -rd def=$(ECO1)/10_final.def -rd gds=$@ -rd top=jerez_bis \
		> $(ECO1)/logs/gds.log 2>&1 || (tail -20 $(ECO1)/logs/gds.log; exit 1)

# Masks
# The ECO'd GDS's base layers against release 1.2's digest, with the metal and via layers allowed to differ, and
# the layers that differ from the base's GDS with the area changed on each.
eco1-digest: $(ECO1_FINAL) $(ECO1)/jerez_bis.gds
	scripts/base_digest.sh $(ECO1_FINAL) $(ECO1)/jerez_bis.gds $(ECO1)/base_layers
	scripts/base_compare.sh views/base_layers $(ECO1)/base_layers --allow-layers $(ECO1_LAYERS)

eco1-masks: $(ECO1)/jerez_bis.gds $(BUILD)/jerez_bis.gds
	klayout -zz -r scripts/mask_list.py -rd base=$(BUILD)/jerez_bis.gds -rd eco=$(ECO1)/jerez_bis.gds \
		-rd top=jerez_bis -rd allow=$(ECO1_LAYERS) -rd report=$(ECO1)/reports/mask_list.txt
