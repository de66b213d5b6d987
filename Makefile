# Ponderosa-RTB build

TOP := rtb
BUILD ?= build/rtb
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILE := constraints/rtb_full.sdc
FLOW_COMMON := flow/settings.tcl flow/setup.tcl $(SDC_FILE)

include tools/tools.mk

export TOP THREADS PLATFORM_DIR SDC_FILE RTL_FILES
export BUILD_DIR := $(BUILD)
export SYNTH_DIR := $(BUILD)
export NETLIST := $(BUILD)/synth.v

.PHONY: synth floorplan place check-floorplan check-slvt clean-flow FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/placed.odb

# Each stage runs again only when the content of its inputs changes. A stamp holds their
# checksums and the tool versions, and is rewritten only when those differ.
define stamp
	@mkdir -p $(@D) $(BUILD)/logs
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

$(BUILD)/synth.inputs: FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl flow/settings.tcl $(SDC_FILE),$(SYNTHESIS_VERSION))

$(BUILD)/synth.v: $(BUILD)/synth.inputs
	$(SYNTHESIZE) > $(BUILD)/logs/synth.log 2>&1 || { tail -20 $(BUILD)/logs/synth.log; exit 1; }
	@grep -h "FLOW-040" $(BUILD)/logs/synth.log || true

$(BUILD)/floorplan.inputs: $(BUILD)/synth.v FORCE
	$(call stamp,$(BUILD)/synth.v $(FLOW_COMMON) flow/floorplan.tcl flow/scan.tcl flow/pins.tcl flow/pdn.tcl,$(ROUTER_VERSION))

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.inputs
	$(ROUTE) flow/floorplan.tcl > $(BUILD)/logs/floorplan.log 2>&1 || { tail -20 $(BUILD)/logs/floorplan.log; exit 1; }
	@grep -h "^floorplan:\|^fence\|^clock mux:\|^scan:" $(BUILD)/logs/floorplan.log || true

$(BUILD)/place.inputs: $(BUILD)/floorplan.odb FORCE
	$(call stamp,$(BUILD)/floorplan.odb $(FLOW_COMMON) flow/place.tcl flow/scan.tcl,$(ROUTER_VERSION))

$(BUILD)/placed.odb: $(BUILD)/place.inputs
	$(ROUTE) flow/place.tcl > $(BUILD)/logs/place.log 2>&1 || { tail -20 $(BUILD)/logs/place.log; exit 1; }
	@cat $(BUILD)/reports/place_wns.txt

# own checks of the placed design
check-floorplan: $(BUILD)/placed.odb
	DEF_FILE=$(BUILD)/floorplan.def openroad -exit -no_init scripts/check_floorplan.tcl
	DEF_FILE=$(BUILD)/placed.def openroad -exit -no_init scripts/check_floorplan.tcl

check-slvt: $(BUILD)/placed.odb
	python3 scripts/slvt_share.py $(BUILD)/placed.def

clean-flow:
	rm -rf $(BUILD)

FORCE:

# project checks, as continuous integration runs them
.PHONY: check
check:
	bash scripts/check_all.sh

# own simulation checks
SIMCHK ?= build/simchk
SIM_SEED ?= 1

.PHONY: xcheck scan-netlist scan-flush
xcheck:
	SIMULATE="$(SIMULATE)" python3 scripts/xcheck.py --out $(SIMCHK)/xcheck --seed $(SIM_SEED)

scan-netlist: $(SIMCHK)/placed.v

$(SIMCHK)/placed.v: $(BUILD)/placed.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	DB_FILE=$(BUILD)/placed.odb NETLIST_FILE=$@.new $(ROUTE) scripts/write_netlist.tcl > $(SIMCHK)/write_netlist.log 2>&1 || { tail -20 $(SIMCHK)/write_netlist.log; exit 1; }
	@mv $@.new $@

scan-flush: $(SIMCHK)/placed.v
	SIMULATE="$(SIMULATE)" python3 scripts/scan_flush.py --netlist $< --out $(SIMCHK)/scan --seed $(SIM_SEED)
