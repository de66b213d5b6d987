# Equivalence of the routed netlist with the RTL

EQUIV_DIR ?= build/equiv
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 600
EQUIV_LAYOUT_BUDGET_S ?= 120
EQUIV_NETLIST ?= $(EQUIV_DIR)/final.v
EQUIV_SYNTH_NETLIST ?= $(BUILD)/synth.v
EQUIV_STAGES ?= $(BUILD)/stages

# slow-corner cells and the SRAM views, as synthesis reads them
EQUIV_LIBS = $(shell echo 'source flow/settings.tcl; puts [concat [dict get $$corner_libs ss] $$macro_libs]' | PLATFORM_DIR=$(PLATFORM_DIR) tclsh)
EQUIV_MACROS = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["macros"]))')
EQUIV_CLOCKS = $(shell python3 -c 'import json; print(", ".join(clock["port"] for clock in json.load(open("$(DESIGN)"))["clocks"]))')
EQUIV_RESETS = $(shell python3 -c 'import json; design = json.load(open("$(DESIGN)")); print(", ".join(reset["port"] + ": " + ("0" if reset["active"] == "low" else "1") for reset in [design["reset"]] + design.get("more_resets", [])))')

empty :=
space := $(empty) $(empty)
comma := ,

# Take scan_out off a netlist and leave its drivers on a plain wire. The port list is
# written on one line by synthesis and one port a line by the router.
define cut_scan_out
	@sed -e '1,/;/ s/\([ (]\)scan_out,[ ]*/\1/' \
	  -e 's/^ *output \(\[[0-9]*:[0-9]*\] \)\{0,1\}scan_out;$$/ wire \1scan_out;/' $(1) > $(2)
	@grep -q '^ wire .*scan_out;$$' $(2) || { echo "equiv: scan_out not found as an output of $(1)"; exit 1; }
endef

# fill a job template
define write_job
	@sed -e 's|@TOP@|$(TOP)|' -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))|' \
	  -e 's|@CLOCKS@|$(EQUIV_CLOCKS)|' -e 's|@RESETS@|$(EQUIV_RESETS)|' -e 's|@HINTS@|$(realpath $(EQUIV_STAGES))|' \
	  -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@BUDGET@|$(2)|' tools/equiv_$(1).yaml > $(EQUIV_DIR)/$(1).yaml
endef

# Run one proof in the resolved folder. Only exit 0 is a proof, and 2 (no answer) fails as well.
define prove
	@cd $$(readlink -f $(EQUIV_DIR)) || exit 1; start=$$(date +%s); \
	  eqcheck --config $(1).yaml > $(1).log 2>&1; status=$$?; \
	  grep -h "Verdict\|diagnosis" $(1).log | sed 's/^.*\[eqcheck\] //' | cut -c1-240; \
	  echo "equiv: $(1) proof exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status
endef

.PHONY: equiv

$(EQUIV_DIR)/final.v: $(BUILD)/final.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	DB_FILE=$(BUILD)/final.odb NETLIST_FILE=$@.new $(ROUTE) scripts/write_netlist.tcl > $(EQUIV_DIR)/write_netlist.log 2>&1 || { tail -20 $(EQUIV_DIR)/write_netlist.log; exit 1; }
	@mv $@.new $@

# The routed netlist is proved against the synthesized one, register by register, and that
# against the RTL with the synthesis stages as hints. Both netlists and the stages have to come
# from the run that the layout was built from.
# The checker refuses a path through a link and inputs in its own folder, so it runs in the
# resolved folder with every input copied one level below.
equiv: $(EQUIV_NETLIST)
	@test -f $(EQUIV_SYNTH_NETLIST) || { echo "equiv: no synthesized netlist $(EQUIV_SYNTH_NETLIST)"; exit 1; }
	@test -f $(EQUIV_STAGES)/hints.lec || { echo "equiv: no synthesis stages in $(EQUIV_STAGES)"; exit 1; }
	@rm -rf $(EQUIV_DIR)/in $(EQUIV_DIR)/*_report.json
	@mkdir -p $(EQUIV_DIR)/in

	@# scan_out off both netlists for the layout proof
	@echo "equiv: netlists $(EQUIV_SYNTH_NETLIST) and $(EQUIV_NETLIST) without scan_out"
	$(call cut_scan_out,$(EQUIV_SYNTH_NETLIST),$(EQUIV_DIR)/in/synth_cut.v)
	$(call cut_scan_out,$(EQUIV_NETLIST),$(EQUIV_DIR)/in/final_cut.v)
	@cp $(EQUIV_SYNTH_NETLIST) $(EQUIV_DIR)/in/synth.v

	@# the RTL ties scan_out low, which the synthesized netlist keeps
	@echo "equiv: reference from $(words $(RTL_FILES)) RTL files"
	@gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(EQUIV_MACROS)) \
	  --findings $(EQUIV_DIR)/in/ref.findings --threads $(EQUIV_THREADS) \
	  -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	@grep "^x " $(EQUIV_DIR)/in/ref.findings | sed 's/^/equiv: reference finding /' || true

	@echo "equiv: jobs with clocks $(EQUIV_CLOCKS)"
	$(call write_job,layout,$(EQUIV_LAYOUT_BUDGET_S))
	$(call write_job,rtl,$(EQUIV_BUDGET_S))

	@# the layout proof takes seconds, so it runs first
	@echo "equiv: routed against synthesized netlist, at most $(EQUIV_LAYOUT_BUDGET_S) s on $(EQUIV_THREADS) threads"
	$(call prove,layout)
	@echo "equiv: synthesized netlist against the RTL, at most $(EQUIV_BUDGET_S) s on $(EQUIV_THREADS) threads"
	$(call prove,rtl)
