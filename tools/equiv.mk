# Equivalence of the routed netlist with the RTL

EQUIV_DIR ?= build/equiv
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 1800
EQUIV_NETLIST ?= $(EQUIV_DIR)/final.v
EQUIV_STAGES ?= $(BUILD)/stages

# slow-corner cells and the SRAM views, as synthesis reads them
EQUIV_LIBS = $(shell echo 'source flow/settings.tcl; puts [concat [dict get $$corner_libs ss] $$macro_libs]' | PLATFORM_DIR=$(PLATFORM_DIR) tclsh)
EQUIV_MACROS = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
EQUIV_CLOCKS = $(shell python3 -c 'import json; print(", ".join(clock["port"] for clock in json.load(open("design.json"))["clocks"]))')
EQUIV_RESETS = $(shell python3 -c 'import json; design = json.load(open("design.json")); print(", ".join(reset["port"] + ": " + ("0" if reset["active"] == "low" else "1") for reset in [design["reset"]] + design.get("more_resets", [])))')

empty :=
space := $(empty) $(empty)
comma := ,

.PHONY: equiv

$(EQUIV_DIR)/final.v: $(BUILD)/final.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	DB_FILE=$(BUILD)/final.odb NETLIST_FILE=$@.new $(ROUTE) scripts/write_netlist.tcl > $(EQUIV_DIR)/write_netlist.log 2>&1 || { tail -20 $(EQUIV_DIR)/write_netlist.log; exit 1; }
	@mv $@.new $@

# The checker refuses a path through a link and inputs in its own folder, so it runs in the
# resolved folder with every input copied one level below.
equiv: $(EQUIV_NETLIST)
	@test -f $(EQUIV_STAGES)/hints.lec || { echo "equiv: no synthesis stages in $(EQUIV_STAGES)"; exit 1; }
	@rm -rf $(EQUIV_DIR)/in $(EQUIV_DIR)/report.json
	@mkdir -p $(EQUIV_DIR)/in
	@echo "equiv: reference from $(words $(RTL_FILES)) RTL files"
	@gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(EQUIV_MACROS)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/in/ref.findings --threads $(EQUIV_THREADS) \
	  -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }

	@# take scan_out off the netlist as well, leaving its drivers as a plain wire
	@echo "equiv: netlist $(EQUIV_NETLIST) without scan_out"
	@sed -e '/^    scan_out,$$/d' -e 's/^ output \(\[[0-9]*:[0-9]*\] \)\{0,1\}scan_out;$$/ wire \1scan_out;/' \
	  $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/final.v
	@grep -q '^ wire .*scan_out;$$' $(EQUIV_DIR)/in/final.v || { echo "equiv: scan_out not found as an output of $(EQUIV_NETLIST)"; exit 1; }

	@echo "equiv: job with clocks $(EQUIV_CLOCKS)"
	@sed -e 's|@TOP@|$(TOP)|' -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))|' \
	  -e 's|@CLOCKS@|$(EQUIV_CLOCKS)|' -e 's|@RESETS@|$(EQUIV_RESETS)|' -e 's|@HINTS@|$(realpath $(EQUIV_STAGES))|' \
	  -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' tools/equiv.yaml > $(EQUIV_DIR)/job.yaml

	@# only exit 0 is a proof, and 2 (no answer) fails as well
	@echo "equiv: proof, at most $(EQUIV_BUDGET_S) s on $(EQUIV_THREADS) threads"
	@cd $$(readlink -f $(EQUIV_DIR)) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h "Verdict\|diagnosis" run.log | sed 's/^.*\[eqcheck\] //' | cut -c1-240; \
	  echo "equiv: exit $$status"; exit $$status
