# Tool commands of the flow

SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
ROUTER_VERSION := $(shell laypnr -version 2>/dev/null | grep -v generated-by | head -1)

# synthesis: one Tcl script, settings from the environment
SYNTHESIZE = gatesyn tools/synth.tcl

# placement and routing: a flow script, run to its end
ROUTE = laypnr -exit

# every tool the checks call must be installed
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck openroad verilator signoff python3
.PHONY: tools-present
tools-present:
	@for command in $(TOOL_COMMANDS); do command -v $$command > /dev/null || { echo "missing: $$command"; exit 1; }; echo "found: $$command"; done

# simulation through the hook, which takes [--gates] TOP FILE_LIST [+PLUSARG ...]
SIMULATE = bash tools/simulate.sh
