# MBIST THROUGH THE TAP ON THE FINAL NETLISTS
# Outside CI and the own checks. The top's netlist runs with four copies of
# the partition's netlist and the memory models, driven at the top's ports
# only: once without delays and once with the delays of each corner. The
# default goal is restored at the end, so that including this file does not
# change it.
MBIST_DEFAULT_GOAL := $(.DEFAULT_GOAL)
-include tools/sdf_simulation.mk

MBIST_DIR          ?= build/mbist_netlist
MBIST_TOP_NETLIST  ?= build/hpu/final/hpu.v
MBIST_PART_NETLIST ?= build/hpu_part/final/hpu_part.v
MBIST_TOP_SPEF     ?= build/signoff/hpu/parasitics/SS.spef
MBIST_PART_SPEF    ?= build/hpu_part/final/hpu_part.spef
MBIST_DESIGN       ?= designs/hpu.json
MBIST_FAULTS       ?= none bank queue
MBIST_DELAYS       ?= none slow fast
MBIST_PLUSARGS     ?=
MBIST_SIM          ?= $(MBIST_DIR)/sim
MBIST_RUN_DIR      ?= $(MBIST_DIR)/runs
MBIST_SDF_slow     ?= $(MBIST_SIM)/slow.sdf
MBIST_SDF_fast     ?= $(MBIST_SIM)/fast.sdf
MBIST_TIMEOUT       = timeout 3600
MBIST_CPUS         ?= 14

mbist-%: TOOL_CPUS = $(MBIST_CPUS)
mbist-%: PNR_CPUS = $(MBIST_CPUS)
mbist-%: TOOL_THREADS = 1

# The slow corner is run with the late delays and the fast one with the early ones.
MBIST_SDF_SIDE_slow = max
MBIST_SDF_SIDE_fast = min

# Violations at the first flop of a synchronizer are crossings, not paths.
MBIST_EXEMPT = _sync\.(meta|stage\[0\])

.PHONY: mbist-netlist mbist-inputs mbist-rtl mbist-netlist-bad

# INPUTS
# $(call mbist_rvt_copy,SOURCE,TARGET,MODELS) writes the simulator's copy of
# a netlist again only when the source's content has changed.
define mbist_rvt_copy
	@sum=$$(sha256sum < $(1)) || exit 1; \
	if [ ! -f $(2) ] || [ "$$(cat $(2).source 2>/dev/null)" != "$$sum" ]; then \
	  echo "simulator copy of $(1)"; \
	  $(PINNED) python3 scripts/netlist.py rvt $(1) $(2) $(CELL_MODELS) $(3) || exit 1; \
	  echo "$$sum" > $(2).source; \
	fi
endef

# The router's SDF writer escapes the divider between a partition instance
# and its cells (u_part0\/_20326_). No netlist name holds a slash, so every
# escaped slash is turned back into a divider. Cell types take the RVT names
# of the simulator's copy, whose pins and arcs are those of every flavour.
mbist-sdf-%:
	@mkdir -p $(MBIST_SIM)
	@( CORNER=$* NUM_THREADS=$(TOOL_THREADS) TOP_NETLIST=$(MBIST_TOP_NETLIST) PART_NETLIST=$(MBIST_PART_NETLIST) \
	  TOP_SPEF=$(MBIST_TOP_SPEF) PART_SPEF=$(MBIST_PART_SPEF) SDF=$(MBIST_SIM)/$*.raw.sdf \
	  $(call layout_stage,scripts/netlist_sdf.tcl,$(MBIST_SIM)/sdf_$*.log) ) \
	|| { echo "FAIL: no $* SDF, log $(MBIST_SIM)/sdf_$*.log"; exit 1; }
	$(PINNED) sed -E -e 's/\\\//\//g' -e 's/(CELLTYPE "[A-Za-z0-9_]+_ASAP7_75t_)S?L"/\1R"/' \
	  $(MBIST_SIM)/$*.raw.sdf > $(MBIST_SDF_$*)
	@rm -f $(MBIST_SIM)/$*.raw.sdf
	@grep -h "worst slack\|SDF written" $(MBIST_SIM)/sdf_$*.log

mbist-inputs: $(addprefix mbist-sdf-,$(filter slow fast,$(MBIST_DELAYS)))
	@mkdir -p $(MBIST_SIM)
	@echo "netlists: $(MBIST_TOP_NETLIST) and $(MBIST_PART_NETLIST)"
	$(call mbist_rvt_copy,$(MBIST_PART_NETLIST),$(MBIST_SIM)/hpu_part.v,tb/macros/fakeram_256x128.v)
	$(call mbist_rvt_copy,$(MBIST_TOP_NETLIST),$(MBIST_SIM)/hpu.v,tb/macros/*.v $(MBIST_SIM)/hpu_part.v)
	@printf '%s\n' +define+NETLIST $(MBIST_SIM)/hpu.v $(MBIST_SIM)/hpu_part.v tb/macros/*.v tests/mbist_tap_tb.sv \
	  > $(MBIST_SIM)/netlist.f

# RUNS
# mbist-run-DELAYS-FAULT is one simulation, DELAYS none, slow or fast and
# FAULT none, bank or queue. A run with delays passes only if the delays were
# annotated in full and no timing check failed after the resets.
mbist_delays     = $(firstword $(subst -, ,$*))
mbist_fault      = $(lastword $(subst -, ,$*))
mbist_log        = $(MBIST_RUN_DIR)/$*.log
mbist_violations = $(MBIST_RUN_DIR)/$*.violations
mbist_plusargs   = +fault=$(mbist_fault) $(MBIST_PLUSARGS)
mbist_name       = $(mbist_fault) run, $(if $(filter none,$(mbist_delays)),no delays,$(mbist_delays) SDF)
mbist_released   = $$(sed -n 's/^resets released at \([0-9.]*\) ns$$/\1/p' $(mbist_log))

mbist_plain_run = $(call simulate_netlist,$(MBIST_SIM)/netlist.f,mbist_tap_tb,$(mbist_plusargs),$(mbist_log))
mbist_timed_run = $(call simulate_sdf,$(MBIST_SIM)/netlist.f,mbist_tap_tb,mbist_tap_tb.dut,$(MBIST_SDF_$(mbist_delays)),$(MBIST_SDF_SIDE_$(mbist_delays)),$(mbist_plusargs),$(mbist_log),$(mbist_violations))
mbist_timing    = $(SDF_RUN_CHECK) --name "timing of the $(mbist_name)" --log $(mbist_log) --report $(mbist_violations) --exempt '$(MBIST_EXEMPT)' --from-ns "$(mbist_released)"

mbist-run-%:
	@mkdir -p $(MBIST_RUN_DIR)
	@status=0; verdict=0; \
	$(MBIST_TIMEOUT) $(if $(filter none,$(mbist_delays)),$(mbist_plain_run),$(mbist_timed_run)) || status=$$?; \
	python3 scripts/sim_verdict.py --check "MBIST through the TAP, $(mbist_name)" --log $(mbist_log) \
	  --status $$status --verdict "MBIST TAP" || verdict=1; \
	$(if $(filter none,$(mbist_delays)),,$(mbist_timing) || verdict=1;) \
	exit $$verdict

# Every run goes ahead after a failure, and the last line counts them.
MBIST_RUNS = $(foreach delays,$(MBIST_DELAYS),$(foreach fault,$(MBIST_FAULTS),mbist-run-$(delays)-$(fault)))

mbist-netlist: mbist-inputs
	@passed=0; failed=0; start=$$(date +%s); \
	for run in $(MBIST_RUNS); do \
	  if $(MAKE) --no-print-directory $$run; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "mbist netlist: $$passed passed, $$failed failed, $$(( $$(date +%s) - start )) s"; \
	[ $$failed -eq 0 ]

# RTL
# The same testbench on the RTL, to tell a testbench fault from a netlist fault.
mbist-rtl:
	@mkdir -p $(MBIST_DIR)/rtl
	@$(SOURCE_LIST) $(MBIST_DESIGN) > $(MBIST_DIR)/rtl/rtl.f
	@printf '%s\n' tb/cells/*.v tb/macros/*.v tests/mbist_tap_tb.sv >> $(MBIST_DIR)/rtl/rtl.f
	@passed=0; failed=0; \
	for fault in $(MBIST_FAULTS); do \
	  status=0; $(MBIST_TIMEOUT) $(call simulate,$(MBIST_DIR)/rtl/rtl.f,mbist_tap_tb,+fault=$$fault $(MBIST_PLUSARGS), \
	    $(MBIST_DIR)/rtl/$$fault.log) || status=$$?; \
	  if python3 scripts/sim_verdict.py --check "MBIST through the TAP, $$fault run, RTL" \
	    --log $(MBIST_DIR)/rtl/$$fault.log --status $$status --verdict "MBIST TAP"; \
	  then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "mbist rtl: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# BAD INPUTS
# Each run is made to fail once, in a folder of its own: every bank faulty
# through the model's own plusarg while the testbench expects a clean map, a
# core_clk of 700 ps on the slow delays, and the slow SDF with the escaped
# dividers left in. A run that passes there, or fails for another reason,
# fails this target.
MBIST_BAD = $(MBIST_DIR)/bad

# $(call mbist_expect_failure,TARGET AND OVERRIDES,NAME,PATTERN OF THE EXPECTED MISS)
define mbist_expect_failure
	@if $(MAKE) --no-print-directory $(1) > $(MBIST_BAD)/$(2).log 2>&1; then \
	  echo "FAIL bad input $(2): the run passed, log $(MBIST_BAD)/$(2).log"; exit 1; \
	elif grep -q -r -E '$(3)' $(MBIST_BAD)/$(2).log $(MBIST_BAD)/$(2); then \
	  echo "seen to fail, $(2): $$(grep -r -h -E '$(3)' $(MBIST_BAD)/$(2).log $(MBIST_BAD)/$(2) | head -n 1 | sed 's/^ *//')"; \
	else \
	  echo "FAIL bad input $(2): the run failed for another reason, log $(MBIST_BAD)/$(2).log"; exit 1; \
	fi
endef

mbist-netlist-bad: mbist-inputs
	@mkdir -p $(MBIST_BAD)
	$(PINNED) sed -E 's/(u_part[0-3])\//\1\\\//g' $(MBIST_SDF_slow) > $(MBIST_BAD)/escaped_slow.sdf
	$(call mbist_expect_failure,mbist-rtl MBIST_FAULTS=none MBIST_PLUSARGS=+fault_ram=200:77 MBIST_DIR=$(MBIST_BAD)/every_bank,every_bank,fail map 0000ffff. expected 00000000)
	$(call mbist_expect_failure,mbist-run-slow-none MBIST_PLUSARGS=+core_period_ps=700 MBIST_RUN_DIR=$(MBIST_BAD)/overclocked,overclocked,timing-check violations after)
	$(call mbist_expect_failure,mbist-run-slow-none MBIST_SDF_slow=$(MBIST_BAD)/escaped_slow.sdf MBIST_RUN_DIR=$(MBIST_BAD)/escaped_sdf,escaped_sdf,[0-9]+ of [0-9]+ cells matched)
	@echo "PASS bad inputs: every MBIST run failed on its bad input"

.DEFAULT_GOAL := $(MBIST_DEFAULT_GOAL)
