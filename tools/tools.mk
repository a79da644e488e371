GATESYN ?= gatesyn
LAYPNR  ?= laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck

TOOL_THREADS ?= 4
TOOL_CPUS    ?= 0-3
PINNED       ?= taskset -c $(TOOL_CPUS)

# SOURCES
# A level's RTL file list, one word a line, from its designs/LEVEL.json.
SOURCE_LIST = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(["+incdir+" + i for i in d["inc"] or []] + d["files"]))'

# SYNTHESIS
# $(call synthesize,LEVEL,SDC) writes build/LEVEL/synth.v, and its reports, stages and hints under build/LEVEL/synth/.
define synthesize
	mkdir -p build/$(1)/synth
	$(SOURCE_LIST) designs/$(1).json > build/$(1)/synth/sources.f
	TOOL_THREADS=$(TOOL_THREADS) $(PINNED) $(GATESYN) tools/synth.tcl $(1) build/$(1)/synth/sources.f $(2) build/$(1)/synth > build/$(1)/synth/synth.log 2>&1
endef

# SIMULATION
# $(call simulate,FILE_LIST,TOP,PLUSARGS,LOG) runs a testbench in four states.
define simulate
	$(PINNED) $(POPPY) sim -f $(1) --top $(2) --threads $(TOOL_THREADS) $(3) > $(4) 2>&1
endef

# Cell models for netlist simulations, which run without timing.
CELL_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)

# $(call simulate_netlist,FILE_LIST,TOP,PLUSARGS,LOG): the file list names the netlist, the macro models and the testbench.
define simulate_netlist
	$(PINNED) $(POPPY) sim -nospecify $(addprefix -v ,$(CELL_MODELS)) -f $(1) --top $(2) --threads $(TOOL_THREADS) $(3) > $(4) 2>&1
endef

# EQUIVALENCE
# $(call equivalence,LEVEL,NETLIST) proves the netlist against the RTL of build/LEVEL/synth/sources.f with
# scan_en held at 0 and the scan outputs removed; it exits 0 only on a proof.
define equivalence
	TOOL_THREADS=$(TOOL_THREADS) $(PINNED) tclsh tools/equiv.tcl $(1) $(2) build/$(1)/synth/sources.f build/$(1)/equiv > build/$(1)/equiv.log 2>&1
endef

# $(call synthesize_design,DESIGN_FILE,LEVEL,SDC,OUTDIR) synthesizes the sources of a design file into
# OUTDIR/../synth.v, with its reports, stages and hints under OUTDIR.
define synthesize_design
	mkdir -p $(4)
	$(SOURCE_LIST) $(1) > $(4)/sources.f
	TOOL_THREADS=$(TOOL_THREADS) $(PINNED) $(GATESYN) tools/synth.tcl $(2) $(4)/sources.f $(3) $(4) > $(4)/synth.log 2>&1
endef

# $(call equivalence_in,LEVEL,NETLIST,SOURCES,WORKDIR) is the equivalence check against other sources, with
# its log beside WORKDIR.
define equivalence_in
	TOOL_THREADS=$(TOOL_THREADS) $(PINNED) tclsh tools/equiv.tcl $(1) $(2) $(3) $(4) > $(4).log 2>&1
endef
