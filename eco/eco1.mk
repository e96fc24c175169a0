# ECO 1 of release 1.3, symmetric output saturation
# The released sources stay as they are. eco1-source copies them into $(BUILD)/eco1/src and applies
# eco/eco1.patch there, and it reruns only when a copied file, the patch or this fragment changes.

ECO1 := $(BUILD)/eco1
ECO1_PATCH := eco/eco1.patch
ECO1_FILES := $(sort $(wildcard rtl/*.v rtl/macros/*.v model/*.py tb/*.sv tb/unit/*.sv tests/cases/*.hex signoff/*.toml)) \
	design.json
INPUTS_eco1 = eco/eco1.mk $(ECO1_PATCH) $(ECO1_FILES)

.PHONY: eco1-source

eco1-source: $(ECO1)/src/.applied

# A patch that needs fuzz or leaves a reject fails, and the previous copy is removed with it
$(ECO1)/src/.applied: $(BUILD)/stamps/eco1.sha
	@rm -rf $(ECO1)/src $(ECO1)/src.new
	@mkdir -p $(ECO1)/src.new
	@cp --parents $(ECO1_FILES) $(ECO1)/src.new/
	patch -p1 -F0 -s -N --no-backup-if-mismatch -r - -d $(ECO1)/src.new -i $(abspath $(ECO1_PATCH))
	@mv $(ECO1)/src.new $(ECO1)/src
	@touch $@
