# Ponderosa-RTB build

TOP := rtb
BASE_BUILD := build/rtb
ECO_BUILD := build/rtb_eco
BUILD ?= $(BASE_BUILD)
THREADS ?= 8
DESIGN ?= design.json
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
SDC_FILE := constraints/rtb_full.sdc
FLOW_COMMON := flow/settings.tcl flow/setup.tcl $(SDC_FILE)

include tools/tools.mk
include tools/sim.mk
include tools/equiv.mk

export TOP THREADS DESIGN PLATFORM_DIR SDC_FILE RTL_FILES
export BUILD_DIR := $(BUILD)
export SYNTH_DIR := $(BUILD)
export NETLIST := $(BUILD)/synth.v

MODE_SDC_FILES := constraints/rtb_full.sdc constraints/rtb_low.sdc constraints/rtb_shift.sdc

.PHONY: synth floorplan place cts route gds picture grid-picture check-floorplan check-utilization check-slvt check-clocks clean-flow FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/placed.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
picture: $(BUILD)/layout.png
grid-picture: $(BUILD)/power_grid.png

# Each stage runs again only when the content of its inputs changes. A stamp holds their
# checksums and the tool versions, and is rewritten only when those differ. Checks that run side
# by side may write a stamp at once, so each writes its own temporary file.
define stamp
	@mkdir -p $(@D) $(BUILD)/logs
	@new=$@.new.$$$$; { sha256sum $(1); echo "$(2)"; } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv -f $$new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

# The stages of the base layout. A build folder of the ECO takes its layout from the ECO stage.
ifneq ($(BUILD),$(ECO_BUILD))
$(BUILD)/synth.inputs: FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl flow/settings.tcl $(SDC_FILE),$(SYNTHESIS_VERSION))

$(BUILD)/synth.v: $(BUILD)/synth.inputs
	$(SYNTHESIZE) > $(BUILD)/logs/synth.log 2>&1 || { tail -20 $(BUILD)/logs/synth.log; exit 1; }
	@grep -h "FLOW-040" $(BUILD)/logs/synth.log || true

$(BUILD)/floorplan.inputs: $(BUILD)/synth.v FORCE
	$(call stamp,$(BUILD)/synth.v $(FLOW_COMMON) flow/floorplan.tcl flow/scan.tcl flow/pins.tcl flow/pins_release_1_1.tcl flow/pdn.tcl,$(ROUTER_VERSION))

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.inputs
	$(ROUTE) flow/floorplan.tcl > $(BUILD)/logs/floorplan.log 2>&1 || { tail -20 $(BUILD)/logs/floorplan.log; exit 1; }
	@grep -h "^floorplan:\|^fence\|^clock mux:\|^scan:" $(BUILD)/logs/floorplan.log || true

$(BUILD)/place.inputs: $(BUILD)/floorplan.odb FORCE
	$(call stamp,$(BUILD)/floorplan.odb $(FLOW_COMMON) flow/place.tcl flow/scan.tcl flow/spares.tcl,$(ROUTER_VERSION))

$(BUILD)/placed.odb: $(BUILD)/place.inputs
	$(ROUTE) flow/place.tcl > $(BUILD)/logs/place.log 2>&1 || { tail -20 $(BUILD)/logs/place.log; exit 1; }
	@cat $(BUILD)/reports/place_wns.txt

$(BUILD)/cts.inputs: $(BUILD)/placed.odb FORCE
	$(call stamp,$(BUILD)/placed.odb $(FLOW_COMMON) $(MODE_SDC_FILES) flow/cts.tcl,$(ROUTER_VERSION))

$(BUILD)/cts.odb: $(BUILD)/cts.inputs
	$(ROUTE) flow/cts.tcl > $(BUILD)/logs/cts.log 2>&1 || { tail -20 $(BUILD)/logs/cts.log; exit 1; }
	@grep -h "^clock tree: .*delayed" $(BUILD)/logs/cts.log || true
	@cat $(BUILD)/reports/cts_wns.txt

$(BUILD)/route.inputs: $(BUILD)/cts.odb FORCE
	$(call stamp,$(BUILD)/cts.odb $(FLOW_COMMON) $(MODE_SDC_FILES) flow/route.tcl,$(ROUTER_VERSION))

$(BUILD)/final.odb: $(BUILD)/route.inputs
	$(ROUTE) flow/route.tcl > $(BUILD)/logs/route.log 2>&1 || { tail -20 $(BUILD)/logs/route.log; exit 1; }
	@cat $(BUILD)/reports/route_wns.txt

# GDS merged from the routed DEF and the kit's cell layouts
$(BUILD)/final.gds: $(BUILD)/final.odb scripts/merge_gds.py
	python3 scripts/merge_gds.py $(BUILD)/final.def $@

# Pictures of the routed layout. They read the routed DEF as it stands, so that a copied
# layout can be drawn without running its stages again.
$(BUILD)/layout.png: $(BUILD)/final.def scripts/layout_picture.py
	python3 scripts/layout_picture.py $(BUILD)/final.def $@

$(BUILD)/power_grid.png: $(BUILD)/final.def scripts/grid_picture.py scripts/layout_picture.py
	python3 scripts/grid_picture.py $(BUILD)/final.def $@

endif

# Hand-off views of the routed block. The SPEF of each corner and the timing model of each mode
# and corner come from sessions of their own, with only that corner's libraries loaded.
VIEWS := $(BUILD)/views
VIEW_CORNERS := ss ff
VIEW_MODES := full low shift
VIEW_SDC_FILES := $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(TOP)_$(mode).sdc)
VIEW_SPEF_FILES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef)
VIEW_MODEL_FILES := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(mode)_$(corner).lib))
VIEW_FILES := $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEW_SDC_FILES) $(VIEW_SPEF_FILES) $(VIEW_MODEL_FILES)

.PHONY: views
views: $(VIEW_FILES)
	@for file in $(VIEW_FILES); do \
	  if [ -s $$file ]; then echo "views: $$file, $$(wc -c < $$file) bytes"; else echo "views: $$file missing or empty"; exit 1; fi; \
	done

# Read the views back as an integrator would, one corner and mode a session: the routed netlist
# with the SPEF first, then the abstract and the timing model in a wrapper of the block. The six
# corner and mode pairs run VIEW_JOBS at a time, after the views are written VIEW_JOBS at a time.
VIEW_CHECKS := $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(corner)-$(mode)))
VIEW_CHECK_TARGETS := $(addprefix views-check-,$(VIEW_CHECKS))
VIEW_JOBS ?= 3

.PHONY: views-check $(VIEW_CHECK_TARGETS)
views-check:
	@mkdir -p $(BUILD)/logs
	@$(MAKE) --no-print-directory -j $(VIEW_JOBS) views
	@status=0; $(MAKE) --no-print-directory -k -j $(VIEW_JOBS) $(VIEW_CHECK_TARGETS) || status=1; \
	for run in $(VIEW_CHECKS); do \
	  for read in netlist model; do \
	    log=$(BUILD)/logs/views_check_$${read}_$$run.log; \
	    grep -h "^views-check" $$log 2>/dev/null || { echo "views-check: no result, see $$log"; status=1; }; \
	  done; \
	done; \
	if [ $$status -eq 0 ]; then echo "views-check: every view read"; else echo "views-check: FAILED"; fi; exit $$status

# One corner and mode: the netlist read writes the flat reference that the model read compares with.
$(VIEW_CHECK_TARGETS): views-check-%:
	@rm -f $(BUILD)/views_check/flat_$(lastword $(subst -, ,$*))_$(firstword $(subst -, ,$*)).tcl
	@status=0; for read in netlist model; do \
	  log=$(BUILD)/logs/views_check_$${read}_$*.log; \
	  VIEW_READ=$$read VIEW_CORNER=$(firstword $(subst -, ,$*)) VIEW_MODE=$(lastword $(subst -, ,$*)) THREADS=2 \
	    openroad -exit -no_init flow/read_views.tcl > $$log 2>&1 || status=1; \
	  grep -q "^views-check" $$log || status=1; \
	done; exit $$status

$(VIEWS)/$(TOP).gds: $(BUILD)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEW_SDC_FILES) &: $(BUILD)/final.odb flow/views.tcl $(MODE_SDC_FILES)
	@mkdir -p $(VIEWS) $(BUILD)/logs
	VIEW_WRITE=netlist $(ROUTE) flow/views.tcl > $(BUILD)/logs/views.log 2>&1 || { tail -20 $(BUILD)/logs/views.log; exit 1; }

$(VIEWS)/$(TOP)_%.spef: $(BUILD)/final.odb flow/views.tcl
	@mkdir -p $(VIEWS) $(BUILD)/logs
	VIEW_WRITE=spef VIEW_CORNER=$* $(ROUTE) flow/views.tcl > $(BUILD)/logs/views_$*.log 2>&1 || { tail -20 $(BUILD)/logs/views_$*.log; exit 1; }

define view_model
$(VIEWS)/$(TOP)_$(1)_$(2).lib: $(BUILD)/final.odb flow/views.tcl $(VIEWS)/$(TOP)_$(1).sdc $(VIEWS)/$(TOP)_$(2).spef
	VIEW_WRITE=model VIEW_MODE=$(1) VIEW_CORNER=$(2) $$(ROUTE) flow/views.tcl > $(BUILD)/logs/views_$(1)_$(2).log 2>&1 || { tail -20 $(BUILD)/logs/views_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model,$(mode),$(corner)))))

# Own checks of the placed design. An ECO places nothing anew, so its routed design is checked.
PLACED_STAGE ?= placed
CHECK_STAGES ?= floorplan $(PLACED_STAGE)
check-floorplan: $(BUILD)/$(PLACED_STAGE).odb
	@for stage in $(CHECK_STAGES); do \
	  DEF_FILE=$(BUILD)/$$stage.def openroad -exit -no_init scripts/check_floorplan.tcl || exit 1; \
	done

# The starting utilization with the spare cells, apart from the other floorplan checks
check-utilization: $(BUILD)/placed.odb
	CHECK_UTILIZATION=1 DEF_FILE=$(BUILD)/placed.def openroad -exit -no_init scripts/check_floorplan.tcl

check-slvt: $(BUILD)/$(PLACED_STAGE).odb
	python3 scripts/slvt_share.py $(BUILD)/$(PLACED_STAGE).def

# skew and insertion delay after the tree, or after routing with STAGE=final, in four runs at once
STAGE ?= cts
CLOCK_RUNS := full-ss full-ff low-ss low-ff
check-clocks: $(BUILD)/$(STAGE).odb
	@for run in $(CLOCK_RUNS); do \
	  DEF_FILE=$(BUILD)/$(STAGE).def MODE=$${run%-*} CORNER=$${run#*-} openroad -exit -no_init scripts/clock_tree.tcl \
	    > $(BUILD)/logs/clocks_$(STAGE)_$$run.log 2>&1 & \
	done; wait
	@failed=0; for run in $(CLOCK_RUNS); do \
	  log=$(BUILD)/logs/clocks_$(STAGE)_$$run.log; \
	  grep -h "^reading\|^parasitics\|^core_clk\|^nfi_clk\|^pclk\|^  \(ok\|FAIL\|note\)\|^clock tree\|rror" $$log; \
	  grep -q "^clock tree: all checks passed" $$log || failed=1; \
	done; exit $$failed

clean-flow:
	rm -rf $(BUILD)

# Functional ECO on a routed database. ECO_BASE names the routed build to change, normally a
# released layout built by its release target below, and ECO_CHANGE the change file that
# flow/eco.tcl sources on a copy of it: the file edits the netlist by name and lists the cells it
# adds and the nets it touches, and the stage routes, repairs, fills and writes the result into
# build/rtb_eco. The RTL of the main line, with the ECO's change made in it, is synthesized as
# the reference of the ECO's proofs and sign-off, and is never placed.
ECO_BASE ?= $(BASE_BUILD)
ECO_CHANGE ?=

.PHONY: eco-synth eco
eco-synth: $(ECO_BUILD)/synth.v

$(ECO_BUILD)/synth.inputs: FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl flow/settings.tcl $(SDC_FILE),$(SYNTHESIS_VERSION))

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.inputs
	@mkdir -p $(ECO_BUILD)/logs
	SYNTH_DIR=$(ECO_BUILD) $(SYNTHESIZE) > $(ECO_BUILD)/logs/synth.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/synth.log; exit 1; }
	@grep -h "FLOW-040" $(ECO_BUILD)/logs/synth.log || true

$(ECO_BUILD)/eco.inputs: $(ECO_BASE)/final.odb FORCE
	@test -n "$(ECO_CHANGE)" || { echo "eco: name the change file with ECO_CHANGE=FILE"; exit 1; }
	$(call stamp,$(ECO_BASE)/final.odb $(ECO_CHANGE) $(FLOW_COMMON) $(MODE_SDC_FILES) flow/eco.tcl,$(ROUTER_VERSION))

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/eco.inputs
	@mkdir -p $(ECO_BUILD)/logs
	BUILD_DIR=$(ECO_BUILD) BASE_DIR=$(ECO_BASE) ECO_CHANGE=$(ECO_CHANGE) $(ROUTE) flow/eco.tcl > $(ECO_BUILD)/logs/eco.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/eco.log; exit 1; }
	@grep -h "^eco:" $(ECO_BUILD)/logs/eco.log
	@cat $(ECO_BUILD)/reports/eco_wns.txt

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb scripts/merge_gds.py
	python3 scripts/merge_gds.py $(ECO_BUILD)/final.def $@

$(ECO_BUILD)/layout.png: $(ECO_BUILD)/final.odb scripts/layout_picture.py
	python3 scripts/layout_picture.py $(ECO_BUILD)/final.def $@

# Picture of the ECO's cells and rerouted nets, found by comparing the two routed DEFs as they stand
.PHONY: eco-picture
eco-picture: $(ECO_BUILD)/eco_change.png

$(ECO_BUILD)/eco_change.png: $(ECO_BASE)/final.def $(ECO_BUILD)/final.def scripts/eco_picture.py scripts/layout_picture.py
	python3 scripts/eco_picture.py $(ECO_BASE)/final.def $(ECO_BUILD)/final.def $@

eco: eco-synth $(ECO_BUILD)/final.gds

# Released layouts. Each is built from its release commit, taken from the repository into a
# folder of its own under build/, by that commit's own make and at the thread count of its
# release run, and its routed DEFs are compared with the checksums of that run. Release 1.1 is
# the base of 1.0 and ECO 1 (run r17); its ECO layout is the start of the frozen check of 1.2.
RELEASE_1_1_COMMIT := d8311cab88210ad83673a3445a896f0553e25847
RELEASE_1_1 := build/release-1.1
RELEASE_1_1_LAYOUT := $(RELEASE_1_1)/src/build/rtb_eco

.PHONY: release-1.1
release-1.1: $(RELEASE_1_1)/checked

$(RELEASE_1_1)/src/commit:
	rm -rf $(RELEASE_1_1)/src
	mkdir -p $(RELEASE_1_1)/src
	git archive $(RELEASE_1_1_COMMIT) | tar -x -C $(RELEASE_1_1)/src
	echo $(RELEASE_1_1_COMMIT) > $@

$(RELEASE_1_1_LAYOUT)/final.def: $(RELEASE_1_1)/src/commit
	$(MAKE) --no-print-directory -C $(RELEASE_1_1)/src gds eco THREADS=8 > $(RELEASE_1_1)/make.log 2>&1 || { tail -20 $(RELEASE_1_1)/make.log; exit 1; }

$(RELEASE_1_1)/checked: $(RELEASE_1_1_LAYOUT)/final.def releases/release-1.1.sha256
	cd $(RELEASE_1_1)/src && sha256sum --check $(CURDIR)/releases/release-1.1.sha256
	@touch $@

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
	SIMULATE="$(SIMULATE)" python3 scripts/xcheck.py --design $(DESIGN) --out $(SIMCHK)/xcheck --seed $(SIM_SEED)

scan-netlist: $(SIMCHK)/placed.v

$(SIMCHK)/placed.v: $(BUILD)/$(PLACED_STAGE).odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	DB_FILE=$(BUILD)/$(PLACED_STAGE).odb NETLIST_FILE=$@.new $(ROUTE) scripts/write_netlist.tcl > $(SIMCHK)/write_netlist.log 2>&1 || { tail -20 $(SIMCHK)/write_netlist.log; exit 1; }
	@mv $@.new $@

# Each reset at its minimum length, from a random and from an unknown start, with an access in
# the first cycle after it, on the RTL or on a netlist (RESET_STARTS=x for the quick netlist runs; a random start takes about 11 minutes a run on a netlist)
RESET_NETLIST ?= $(BUILD)/synth.v
RESET_STARTS ?= random x
.PHONY: reset-check reset-check-netlist reset-directed
reset-check:
	SIMULATE="$(SIMULATE)" python3 scripts/reset_check.py --design $(DESIGN) --out $(SIMCHK)/reset --seed $(SIM_SEED)

# the directed reset benches alone, or those named in DIRECTED
reset-directed:
	SIMULATE="$(SIMULATE)" python3 scripts/reset_check.py --design $(DESIGN) --out $(SIMCHK)/reset_directed --directed $(DIRECTED)

reset-check-netlist: $(RESET_NETLIST)
	SIMULATE="$(SIMULATE)" python3 scripts/reset_check.py --design $(DESIGN) --netlist $(RESET_NETLIST) --out $(SIMCHK)/reset_$(basename $(notdir $(RESET_NETLIST))) --seed $(SIM_SEED) --starts $(RESET_STARTS)

scan-flush: $(SIMCHK)/placed.v
	SIMULATE="$(SIMULATE)" python3 scripts/scan_flush.py --netlist $< --out $(SIMCHK)/scan --seed $(SIM_SEED)

# Power of a sign-off run on the workload, by class, unit and macro, with the activity of every
# register bank and SRAM port on the same run of the bench
POWER_SIGNOFF ?= $(SIGNOFF_OUT)
POWER_DIR ?= build/power
.PHONY: power-activity power-report
power-activity:
	python3 scripts/register_activity.py $(POWER_SIGNOFF) --work $(POWER_DIR) --threads 2 --optimize=-O0 --top 25 --json $(POWER_DIR)/activity.json

power-report:
	python3 scripts/power_report.py $(POWER_SIGNOFF) $(if $(wildcard $(POWER_DIR)/activity.json),--macro-activity $(POWER_DIR)/activity.json)

# Whole sign-off from a clean build: the layout to GDS, the released layout of 1.1 that the
# frozen check compares with, the sign-off run, then the own checks. The run's verdict ends its log.
SIGNOFF_OUT ?= build/signoff/rtb
SIGNOFF_THREADS ?= 10
SIGNOFF_ARGS ?=
.PHONY: signoff
signoff: gds picture release-1.1
	@mkdir -p build/logs
	@echo "signoff: signoff/rtb.toml, $(SIGNOFF_THREADS) threads"
	@status=0; signoff run signoff/rtb.toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) > build/logs/signoff_rtb.log 2>&1 || status=1; \
	  tail -n 40 build/logs/signoff_rtb.log; \
	  CHECK_FUNCTION=lock bash scripts/check_all.sh || status=1; exit $$status
