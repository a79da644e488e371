# PLACE AND ROUTE
# Flow stages are plain OpenROAD Tcl; this is the only place that names the
# program that runs them.
PNR      ?= laypnr
PNR_CPUS ?= 4-11

# Stage scripts source the router's own commands from these hooks.
PNR_HOOKS ?= tools/hooks

# $(call layout_stage,SCRIPT,LOG) runs one stage script in batch mode on the pinned cores.
define layout_stage
	LAYOUT_HOOKS=$(PNR_HOOKS) taskset -c $(PNR_CPUS) $(PNR) -exit $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
endef
