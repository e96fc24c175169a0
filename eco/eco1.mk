# ECO 1's patched copy of the sources (included by the Makefile)
# The released sources stay as they are. eco1-source copies them into $(BUILD)/eco1/src and applies eco/eco1.patch
# there. The 1.1 GHz part and the 1.25 GHz grade are both built from this copy. Every step reruns only on new content.

ECO1 := $(BUILD)/eco1
ECO1_PATCH := eco/eco1.patch
ECO1_FILES := $(sort $(wildcard rtl/*.v rtl/macros/*.v model/*.py tb/*.sv tb/unit/*.sv tests/cases/*.hex signoff/*.toml)) \
	design.json

INPUTS_eco1 = eco/eco1.mk $(ECO1_PATCH) $(ECO1_FILES)

.PHONY: eco1-source

eco1-source: $(ECO1)/src/.applied $(ECO1)/design.json

# Patched copy
# A patch that needs fuzz or leaves a reject fails, and the previous copy is removed with it.
$(ECO1)/src/.applied: $(BUILD)/stamps/eco1.sha
	@rm -rf $(ECO1)/src $(ECO1)/src.new
	@mkdir -p $(ECO1)/src.new
	@cp --parents $(ECO1_FILES) $(ECO1)/src.new/
	patch -p1 -F0 -s -N --no-backup-if-mismatch -r - -d $(ECO1)/src.new -i $(abspath $(ECO1_PATCH))
	@mv $(ECO1)/src.new $(ECO1)/src
	@touch $@

$(ECO1)/design.json: $(ECO1)/src/.applied eco/eco1_design.py
	python3 eco/eco1_design.py $(ECO1)/src $@
