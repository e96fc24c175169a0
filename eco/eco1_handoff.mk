# ECO 1 hand-off: views, their checks and the package of the ECO'd layout (make -f eco/eco1_handoff.mk package)
# Outside the build: at commit afc1008 (release 1.3) the Makefile's handoff target calls it with BUILD set to the
# ECO's folder. The 1.1 GHz part is now laid out from the patched copy and packaged by the Makefile itself.

NUM_THREADS ?= 4
BUILD ?= build/jerez_bis/eco1
FINAL := $(BUILD)/10_final.odb
SETUP := flow/setup.tcl flow/settings.tcl constraints/func.sdc
OPENROAD := openroad -no_init -threads $(NUM_THREADS) -exit
SIGNOFF_REPORT ?= build/signoff/jerez_bis_eco1/report.json
export NUM_THREADS
export BUILD_DIR := $(BUILD)

views: $(BUILD)/views/jerez_bis_SS.lib $(BUILD)/views/jerez_bis_TT.lib $(BUILD)/views/jerez_bis_FF.lib

.PHONY: views

include flow/handoff.mk
