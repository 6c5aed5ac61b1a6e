THREADS ?= 4

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# synthesis: add -files LIST -out DIR, and -param NAME=VALUE for each top parameter
SYNTH_RUN = gatesyn tools/synth.tcl -threads $(THREADS)

# the line of the synthesis log with cells, registers, area and the clock estimate
SYNTH_SUMMARY = FLOW-040

# clock tree builder's own options: a skew bound (ps, CTS_MAX_SKEW), and no copies of the planned branch buffers
CTS_MAX_SKEW ?= 60
CTS_ARGS = -max_skew $(CTS_MAX_SKEW) -no_gate_clones

# place and route: add the Tcl script
PNR_RUN = laypnr -threads $(THREADS) -no_init -no_splash -exit

# simulation: $(call SIM_RUN,LIST,BENCH TOP,TIMESCALE), then the run's plusargs
SIM_RUN = poppy sim --threads $(THREADS) -f $(1) --top $(2) $(if $(3),--timescale $(3))

# equivalence: add --netlist, --files, --libs, --work and the job's settings
EQUIV_RUN = python3 tools/equiv.py --threads $(THREADS)

# lint: $(call LINT_RUN,TOP,MODELS,LIST), the models being macro and cell models that are not judged
LINT_RUN = gatesyn lint --rules chip --portable --threads $(THREADS) --top $(1) $(addprefix --ours ,$(2)) -f $(3)

TOOL_VERSIONS := $(shell for tool in gatesyn laypnr poppy eqcheck; do $$tool --version 2>/dev/null | head -1; done)
