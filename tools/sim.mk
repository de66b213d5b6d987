# Testbench runs in the four-state simulator

SIMULATE ?= bash tools/simulate.sh
BENCH_DIR ?= build/bench
BENCH_SEED ?= 1

# BENCH_START=random starts every flop of the design from a random value
BENCH_START ?=
BENCH_START_OPTIONS := $(if $(filter random,$(BENCH_START)),--two-state=random:$(BENCH_SEED) --two-state-module rtb)
BENCH_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["clocks"][0]["period_ns"])')

# One word per run, as design.json lists them, with a tilde for each space. A
# comma cannot stand for a space, because +test takes a comma-separated list.
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(entry.replace(" ", "~") for entry in json.load(open("$(DESIGN)"))["bench"]["plusargs"]))')


.PHONY: bench-4state $(BENCH_DIR)/bench.f

# the design, the macro and cell models, then the bench
$(BENCH_DIR)/bench.f:
	@mkdir -p $(BENCH_DIR)
	@python3 -c 'import json; design = json.load(open("$(DESIGN)")); print("\n".join(design["files"]))' > $@
	@ls macros/*.sv >> $@
	@python3 -c 'import json; bench = json.load(open("$(DESIGN)"))["bench"]; print("\n".join(["+incdir+" + path for path in bench["inc"]] + bench["files"]))' >> $@

# every run, each ending in BENCH PASS; the failed ones are listed at the end
bench-4state: $(BENCH_DIR)/bench.f
	@failed=""; \
	for run in $(BENCH_RUNS); do \
	  plusargs=$$(echo $$run | tr '~' ' '); \
	  name=$$(echo $$run | tr -d '+' | tr '=,~' '___'); \
	  $(SIMULATE) rtb_tb $< --seed $(BENCH_SEED) $(BENCH_START_OPTIONS) \
	    $$plusargs +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$name.log 2>&1; \
	  if [ "$$(tail -1 $(BENCH_DIR)/$$name.log)" = "BENCH PASS" ]; then \
	    echo "pass $$plusargs, seed $(BENCH_SEED) $(BENCH_START)"; \
	  else \
	    echo "FAIL $$plusargs, seed $(BENCH_SEED) $(BENCH_START), see $(BENCH_DIR)/$$name.log"; \
	    grep -m 3 "ERROR" $(BENCH_DIR)/$$name.log; \
	    failed="$$failed $$name"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-4state: failed:$$failed"; exit 1; fi; \
	echo "bench-4state: all runs pass"
