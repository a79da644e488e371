# NETLIST SIMULATION WITH DELAYS
# $(call simulate_sdf,FILE_LIST,TOP,SCOPE,SDF,min|max,PLUSARGS,LOG,CHECK_REPORT) runs a netlist with the
# delays of one SDF file annotated at SCOPE, the memory models timed at their pins. Timing checks
# are written to CHECK_REPORT and leave the flops alone (no -tchk_xgen), because a synchronizer's
# first stage may see a violation that the silicon resolves; SDF_RUN_CHECK judges the report.
define simulate_sdf
	$(PINNED) $(POPPY) sim $(addprefix -v ,$(CELL_MODELS)) -f $(1) --top $(2) --threads $(TOOL_THREADS) -sdf $(5):$(3)=$(4) -tchk_report $(8) $(6) > $(7) 2>&1
endef

# SDF_RUN_CHECK --log LOG --report CHECK_REPORT --from-ns T --exempt REGEX fails unless every cell,
# path and check of the SDF was annotated and no timing check failed after T outside the exempt
# instances.
SDF_RUN_CHECK = python3 tools/sdf_run_check.py
