-include tools/tools.mk
include tools/layout.mk
-include model/model.mk
include doc/integration.mk
include flow/handoff.mk
include tests/mbist_netlist.mk
include tests/bank_stop.mk

SHELL        := /bin/bash
NUM_THREADS  ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD     ?= openroad
KLAYOUT      ?= klayout

export NUM_THREADS PLATFORM_DIR

.PHONY: ci ci-flow synth-hpu_part floorplan-hpu_part pdn-hpu_part place-hpu_part views-hpu_part \
        cts-hpu_part route-hpu_part eco-hpu_part final-hpu_part gds-hpu_part \
        synth-hpu floorplan-hpu pdn-hpu place-hpu cts-hpu test-hpu route-hpu eco-hpu final-hpu gds-hpu \
        check-floorplan-hpu_part check-floorplan-hpu check-spares-bad images FORCE
FORCE:

# CONTENT STAMPS
# A stamp holds the hash of a stage's inputs and is rewritten only when that
# hash changes, so stages rerun on a change of content, never of date alone.
define content_stamp
	@mkdir -p $(dir $(1))
	@cat $(2) | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); fi
endef

FLOW_COMMON = flow/platform.tcl flow/checks.tcl flow/scan.tcl flow/spares.tcl flow/clock_figures.tcl flow/port_buffers.tcl \
              flow/report_place.tcl tools/layout.mk

# PARTITION
PART       = build/hpu_part
PART_STAMP = $(PART)/stamps
PART_SDC   = constraints/hpu_part_func.sdc constraints/hpu_part_ports.sdc
PART_RTL   = designs/hpu_part.json $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/hpu_part.json"))["files"]))' 2>/dev/null)
PART_ENV   = BUILD_DIR=$(PART) NETLIST=$(PART)/synth.v SDC=constraints/hpu_part_func.sdc

$(PART_STAMP)/synth.sha: FORCE
	$(call content_stamp,$@,$(PART_RTL) $(PART_SDC) tools/synth.tcl tools/libraries.tcl)
$(PART)/synth.v: $(PART_STAMP)/synth.sha
	$(call synthesize,hpu_part,constraints/hpu_part_func.sdc)
synth-hpu_part: $(PART)/synth.v

$(PART_STAMP)/floorplan.sha: $(PART)/synth.v FORCE
	$(call content_stamp,$@,$(PART)/synth.v $(PART_SDC) $(FLOW_COMMON) flow/hpu_part/settings.tcl flow/hpu_part/floorplan.tcl flow/hpu_part/pins.tcl)
$(PART)/floorplan/hpu_part.odb: $(PART_STAMP)/floorplan.sha
	@mkdir -p $(@D)
	$(PART_ENV) $(call layout_stage,flow/hpu_part/floorplan.tcl,$(@D)/floorplan.log)
floorplan-hpu_part: $(PART)/floorplan/hpu_part.odb

$(PART_STAMP)/pdn.sha: $(PART)/floorplan/hpu_part.odb FORCE
	$(call content_stamp,$@,$(PART_STAMP)/floorplan.sha flow/hpu_part/settings.tcl flow/hpu_part/pdn.tcl)
$(PART)/pdn/hpu_part.odb: $(PART_STAMP)/pdn.sha
	@mkdir -p $(@D)
	$(PART_ENV) $(call layout_stage,flow/hpu_part/pdn.tcl,$(@D)/pdn.log)
pdn-hpu_part: $(PART)/pdn/hpu_part.odb

$(PART_STAMP)/place.sha: $(PART)/pdn/hpu_part.odb FORCE
	$(call content_stamp,$@,$(PART_STAMP)/pdn.sha $(PART_SDC) flow/hpu_part/place.tcl flow/hpu_part/pins.tcl \
	  tools/hooks/repair.tcl tools/hooks/area_recovery.tcl)
$(PART)/place/hpu_part.odb: $(PART_STAMP)/place.sha
	@mkdir -p $(@D)
	$(PART_ENV) $(call layout_stage,flow/hpu_part/place.tcl,$(@D)/place.log)
place-hpu_part: $(PART)/place/hpu_part.odb

PART_LAYOUT = $(PART_SDC) flow/hpu_part/settings.tcl flow/report_stage.tcl

$(PART_STAMP)/cts.sha: $(PART)/place/hpu_part.odb FORCE
	$(call content_stamp,$@,$(PART_STAMP)/place.sha $(PART_LAYOUT) flow/hpu_part/cts.tcl)
$(PART)/cts/hpu_part.odb: $(PART_STAMP)/cts.sha
	@mkdir -p $(@D)
	$(PART_ENV) $(call layout_stage,flow/hpu_part/cts.tcl,$(@D)/cts.log)
cts-hpu_part: $(PART)/cts/hpu_part.odb

$(PART_STAMP)/route.sha: $(PART)/cts/hpu_part.odb FORCE
	$(call content_stamp,$@,$(PART_STAMP)/cts.sha $(PART_LAYOUT) flow/hpu_part/route.tcl)
$(PART)/route/hpu_part.odb: $(PART_STAMP)/route.sha
	@mkdir -p $(@D)
	$(PART_ENV) $(call layout_stage,flow/hpu_part/route.tcl,$(@D)/route.log)
route-hpu_part: $(PART)/route/hpu_part.odb

$(PART_STAMP)/eco.sha: $(PART)/route/hpu_part.odb FORCE
	$(call content_stamp,$@,$(PART_STAMP)/route.sha $(PART_LAYOUT) flow/hpu_part/eco.tcl)
$(PART)/eco/hpu_part.odb: $(PART_STAMP)/eco.sha
	@mkdir -p $(@D)
	$(PART_ENV) $(call layout_stage,flow/hpu_part/eco.tcl,$(@D)/eco.log)
eco-hpu_part: $(PART)/eco/hpu_part.odb

$(PART_STAMP)/final.sha: $(PART)/eco/hpu_part.odb FORCE
	$(call content_stamp,$@,$(PART_STAMP)/eco.sha $(PART_LAYOUT) flow/hpu_part/final.tcl)
$(PART)/final/hpu_part.def: $(PART_STAMP)/final.sha
	@mkdir -p $(@D)
	$(PART_ENV) $(call layout_stage,flow/hpu_part/final.tcl,$(@D)/final.log)
final-hpu_part: $(PART)/final/hpu_part.def

# The cells' layouts are merged into the routed DEF. The bank SRAM has no
# layout in the kit and stays an empty cell, a black box at sign-off.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
PART_GDS_INPUTS = --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
        $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  --cells $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) --allow-empty '^fakeram_'

$(PART_STAMP)/gds.sha: $(PART)/final/hpu_part.def FORCE
	$(call content_stamp,$@,$(PART_STAMP)/final.sha scripts/stream_gds.py)
$(PART)/final/hpu_part.gds: $(PART_STAMP)/gds.sha
	$(KLAYOUT_PYTHON) scripts/stream_gds.py --def $(PART)/final/hpu_part.def $(PART_GDS_INPUTS) --out $@ \
	  > $(PART)/final/gds.log 2>&1 || { tail -n 20 $(PART)/final/gds.log; exit 1; }
gds-hpu_part: $(PART)/final/hpu_part.gds

# Timing views are written one corner a session, because a session with
# several corners gives every view the slow clock-to-output.
VIEW_CORNERS = slow typical fast
PART_VIEWS   = $(PART)/views/hpu_part.lef $(foreach corner,$(VIEW_CORNERS),$(PART)/views/hpu_part_$(corner).lib \
               $(PART)/views/hpu_part_$(corner).clock)

$(PART_STAMP)/views.sha: $(PART)/final/hpu_part.def FORCE
	$(call content_stamp,$@,$(PART_STAMP)/final.sha constraints/hpu_part_view.sdc flow/hpu_part/views.tcl)
$(PART_VIEWS) &: $(PART_STAMP)/views.sha
	@mkdir -p $(PART)/views
	for corner in $(VIEW_CORNERS); do \
	  CORNER=$$corner $(PART_ENV) $(call layout_stage,flow/hpu_part/views.tcl,$(PART)/views/views_$$corner.log); \
	done
views-hpu_part: $(PART_VIEWS)

check-floorplan-hpu_part: $(PART)/place/hpu_part.odb
	LEVEL=hpu_part $(PART_ENV) $(call layout_stage,scripts/check_floorplan.tcl,$(PART)/place/check_floorplan.log)
	@tail -n 20 $(PART)/place/check_floorplan.log

# The spare check once on each fault planted in a copy of the partition's
# clock tree database; each must stop the check with its own message.
SPARE_FAULTS = output:drives.a.load input:is.not.tied placement:is.not.placed
check-spares-bad: $(PART)/cts/hpu_part.odb
	@for case in $(SPARE_FAULTS); do \
	  fault=$${case%%:*}; expected=$${case#*:}; log=$(PART)/cts/spare_fault_$$fault.log; \
	  if ( FAULT=$$fault DATABASE=$< $(PART_ENV) $(call layout_stage,tests/cases/spare_fault.tcl,$$log) ) > /dev/null; then \
	    echo "FAIL spare check passed with fault $$fault, log $$log"; exit 1; \
	  elif grep -q "FLOW CHECK FAILED: .*$$expected" $$log; then \
	    echo "seen to fail, $$fault: $$(grep -m1 -o 'FLOW CHECK FAILED: .*' $$log | cut -c1-160)"; \
	  else \
	    echo "FAIL spare check failed for another reason with fault $$fault, log $$log"; exit 1; \
	  fi; \
	done

# TOP
TOP       = build/hpu
TOP_STAMP = $(TOP)/stamps
TOP_SDC   = constraints/hpu_func.sdc constraints/hpu_ports.sdc constraints/hpu_crossings.sdc
TOP_RTL   = designs/hpu.json $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/hpu.json"))["files"]))' 2>/dev/null)
TOP_ENV   = BUILD_DIR=$(TOP) NETLIST=$(TOP)/synth.v SDC=constraints/hpu_func.sdc PART_VIEWS=$(PART)/views \
            FLOW_SDC=constraints/hpu_flow.sdc TEST_SDC=constraints/hpu_capture.sdc

# The top is synthesized against the partition's slow view when one exists.
# CI empties TOP_SYNTH_VIEWS, so the top is synthesized with the partition as a
# black box and without routing the partition first.
TOP_SYNTH_VIEWS ?= $(PART)/views/hpu_part_slow.lib
$(TOP_STAMP)/synth.sha: $(TOP_SYNTH_VIEWS) FORCE
	$(call content_stamp,$@,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/libraries.tcl $(wildcard $(PART)/views/hpu_part_slow.lib))
$(TOP)/synth.v: $(TOP_STAMP)/synth.sha
	$(call synthesize,hpu,constraints/hpu_func.sdc)
synth-hpu: $(TOP)/synth.v

$(TOP_STAMP)/floorplan.sha: $(TOP)/synth.v $(PART_VIEWS) FORCE
	$(call content_stamp,$@,$(TOP)/synth.v $(PART_VIEWS) $(TOP_SDC) $(FLOW_COMMON) flow/hpu/settings.tcl flow/hpu/floorplan.tcl flow/hpu/pins.tcl)
$(TOP)/floorplan/hpu.odb: $(TOP_STAMP)/floorplan.sha
	@mkdir -p $(@D)
	$(TOP_ENV) $(call layout_stage,flow/hpu/floorplan.tcl,$(@D)/floorplan.log)
floorplan-hpu: $(TOP)/floorplan/hpu.odb

$(TOP_STAMP)/pdn.sha: $(TOP)/floorplan/hpu.odb FORCE
	$(call content_stamp,$@,$(TOP_STAMP)/floorplan.sha flow/hpu/settings.tcl flow/hpu/pdn.tcl)
$(TOP)/pdn/hpu.odb: $(TOP_STAMP)/pdn.sha
	@mkdir -p $(@D)
	$(TOP_ENV) $(call layout_stage,flow/hpu/pdn.tcl,$(@D)/pdn.log)
pdn-hpu: $(TOP)/pdn/hpu.odb

$(TOP_STAMP)/place.sha: $(TOP)/pdn/hpu.odb FORCE
	$(call content_stamp,$@,$(TOP_STAMP)/pdn.sha $(TOP_SDC) flow/hpu/place.tcl flow/hpu/pins.tcl tools/hooks/repair.tcl)
$(TOP)/place/hpu.odb: $(TOP_STAMP)/place.sha
	@mkdir -p $(@D)
	$(TOP_ENV) $(call layout_stage,flow/hpu/place.tcl,$(@D)/place.log)
place-hpu: $(TOP)/place/hpu.odb

TOP_LAYOUT = $(PART_VIEWS) $(TOP_SDC) constraints/hpu_flow.sdc flow/clock_figures.tcl flow/hpu/settings.tcl tools/hooks/clock_trunk.tcl

$(TOP_STAMP)/cts.sha: $(TOP)/place/hpu.odb FORCE
	$(call content_stamp,$@,$(TOP_STAMP)/place.sha $(TOP_LAYOUT) flow/hpu/cts.tcl)
$(TOP)/cts/hpu.odb: $(TOP_STAMP)/cts.sha
	@mkdir -p $(@D)
	$(TOP_ENV) $(call layout_stage,flow/hpu/cts.tcl,$(@D)/cts.log)
cts-hpu: $(TOP)/cts/hpu.odb

$(TOP_STAMP)/test.sha: $(TOP)/cts/hpu.odb FORCE
	$(call content_stamp,$@,$(TOP_STAMP)/cts.sha $(TOP_LAYOUT) constraints/hpu_capture.sdc flow/hpu/test_hold.tcl)
$(TOP)/test/hpu.odb: $(TOP_STAMP)/test.sha
	@mkdir -p $(@D)
	$(TOP_ENV) $(call layout_stage,flow/hpu/test_hold.tcl,$(@D)/test_hold.log)
test-hpu: $(TOP)/test/hpu.odb

$(TOP_STAMP)/route.sha: $(TOP)/test/hpu.odb FORCE
	$(call content_stamp,$@,$(TOP_STAMP)/test.sha $(TOP_LAYOUT) tools/hooks/repair.tcl flow/hpu/route.tcl)
$(TOP)/route/hpu.odb: $(TOP_STAMP)/route.sha
	@mkdir -p $(@D)
	$(TOP_ENV) $(call layout_stage,flow/hpu/route.tcl,$(@D)/route.log)
route-hpu: $(TOP)/route/hpu.odb

$(TOP_STAMP)/eco.sha: $(TOP)/route/hpu.odb FORCE
	$(call content_stamp,$@,$(TOP_STAMP)/route.sha $(TOP_LAYOUT) tools/hooks/repair.tcl flow/hpu/eco.tcl flow/hpu/eco_test.tcl)
$(TOP)/eco/hpu.odb: $(TOP_STAMP)/eco.sha
	@mkdir -p $(@D)
	$(TOP_ENV) $(call layout_stage,flow/hpu/eco.tcl,$(@D)/eco.log)
	$(TOP_ENV) $(call layout_stage,flow/hpu/eco_test.tcl,$(@D)/eco_test.log)
eco-hpu: $(TOP)/eco/hpu.odb

$(TOP_STAMP)/final.sha: $(TOP)/eco/hpu.odb FORCE
	$(call content_stamp,$@,$(TOP_STAMP)/eco.sha $(TOP_LAYOUT) flow/hpu/final.tcl)
$(TOP)/final/hpu.def: $(TOP_STAMP)/final.sha
	@mkdir -p $(@D)
	$(TOP_ENV) $(call layout_stage,flow/hpu/final.tcl,$(@D)/final.log)
final-hpu: $(TOP)/final/hpu.def

# The partition's GDS is placed four times under the top; the register
# files and banks have no layout in the kit and stay as their abstracts.
PART_GDS = $(PART)/final/hpu_part.gds
$(TOP)/final/hpu.gds: $(TOP)/final/hpu.def $(PART_GDS) scripts/merge_gds.py
	MERGE_DEF=$< MERGE_GDS=$@ MERGE_LEFS="$(PART)/views/hpu_part.lef" MERGE_CELLS="$(PART_GDS)" \
	  $(KLAYOUT) -zz -r scripts/merge_gds.py > $(TOP)/final/gds.log 2>&1 || { tail -n 20 $(TOP)/final/gds.log; exit 1; }
gds-hpu: $(TOP)/final/hpu.gds

check-floorplan-hpu: $(TOP)/place/hpu.odb
	LEVEL=hpu $(TOP_ENV) $(call layout_stage,scripts/check_floorplan.tcl,$(TOP)/place/check_floorplan.log)
	@tail -n 20 $(TOP)/place/check_floorplan.log

# PICTURES
runs/hpu_part_place.png: $(PART)/place/hpu_part.odb
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(PART)/place/hpu_part.def IMAGE_PNG=$@ \
	  $(OPENROAD) -exit scripts/layout_image.tcl > $(PART)/place/image.log 2>&1
runs/hpu_part_route.png: $(PART)/final/hpu_part.def
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_ROUTES=1 \
	  $(OPENROAD) -exit scripts/layout_image.tcl > $(PART)/final/image.log 2>&1
runs/hpu_place.png: $(TOP)/place/hpu.odb
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(TOP)/place/hpu.def IMAGE_PNG=$@ IMAGE_DENSITY=1 IMAGE_LEFS=$(PART)/views/hpu_part.lef \
	  $(OPENROAD) -exit scripts/layout_image.tcl > $(TOP)/place/image.log 2>&1
runs/hpu_route.png: $(TOP)/final/hpu.def
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_ROUTES=1 IMAGE_LEFS=$(PART)/views/hpu_part.lef \
	  $(OPENROAD) -exit scripts/layout_image.tcl > $(TOP)/final/image.log 2>&1
images: runs/hpu_part_place.png runs/hpu_part_route.png runs/hpu_place.png runs/hpu_route.png

# IR maps at 1.25 times the power virus, from the latest whole sign-off run of
# each level; static drop is linear in the power. The colour scale of each
# level ends at its share of the limit at that power, 2.5% for the top and
# 0.5% for the partition.
IR_MAP = python3 scripts/ir_map.py --supply 0.7 --scale 1.25
.PHONY: ir-maps
ir-maps:
	$(IR_MAP) --csv build/signoff/hpu/ir/VDD.voltage.csv --net VDD --full-scale 2.5 --def $(TOP)/final/hpu.def --out runs/hpu_ir_vdd.png
	$(IR_MAP) --csv build/signoff/hpu/ir/VSS.voltage.csv --net VSS --full-scale 2.5 --def $(TOP)/final/hpu.def --out runs/hpu_ir_vss.png
	$(IR_MAP) --csv build/signoff/hpu_part/ir/VDD.voltage.csv --net VDD --full-scale 0.5 --def $(PART)/final/hpu_part.def --out runs/hpu_part_ir_vdd.png
	$(IR_MAP) --csv build/signoff/hpu_part/ir/VSS.voltage.csv --net VSS --full-scale 0.5 --def $(PART)/final/hpu_part.def --out runs/hpu_part_ir_vss.png

# Power at the power virus by cause, from the latest whole sign-off run of each
# level: the run's own inputs give a second power analysis with the flops' data
# pins held still, which leaves their clock pins' share.
POWER_SPLIT = build/power_split
.PHONY: power-breakdown
power-breakdown:
	@for level in hpu_part hpu; do \
	  mkdir -p $(POWER_SPLIT)/$$level; \
	  SIGNOFF_RUN=build/signoff/$$level OUT_DIR=$(POWER_SPLIT)/$$level taskset -c $(PNR_CPUS) \
	    $(OPENROAD) -exit -threads $(NUM_THREADS) scripts/power_split.tcl > $(POWER_SPLIT)/$$level/split.log 2>&1 \
	    || { tail -n 20 $(POWER_SPLIT)/$$level/split.log; exit 1; }; \
	  grep -q "POWER SPLIT DONE" $(POWER_SPLIT)/$$level/split.log || { echo "power split of $$level did not finish"; exit 1; }; \
	  python3 scripts/power_breakdown.py $$level $(POWER_SPLIT)/$$level --csv $(POWER_SPLIT)/$$level/breakdown.csv; \
	done

# Cell growth by cause on the current layouts of both levels, stage by stage
# from the floorplan (which holds the synthesized cells) to the final layout.
GROWTH = build/growth
GROWTH_STAGES_hpu_part = floorplan place cts route eco final
GROWTH_STAGES_hpu      = floorplan place cts test route eco final
.PHONY: cell-growth
cell-growth:
	@$(foreach level,hpu_part hpu,mkdir -p $(GROWTH)/$(level); previous=; for stage in $(GROWTH_STAGES_$(level)); do \
	  GROWTH_DB=build/$(level)/$$stage/$(level).odb GROWTH_STAGE=$$stage GROWTH_OUT=$(GROWTH)/$(level) GROWTH_PREVIOUS=$$previous \
	  $(call layout_stage,scripts/cell_growth.tcl,$(GROWTH)/$(level)/$$stage.log); \
	  previous=$(GROWTH)/$(level)/$$stage.cells; \
	done;)

# MEMORY VIEWS FOR SIGN-OFF
# The kit's memory views without their internal power, so that sign-off
# counts each memory with the specification's macro power alone.
MACRO_VIEWS = build/macros/fakeram_256x128.lib build/macros/fakeregfile_64x64.lib
build/macros/%.lib: scripts/macro_power_view.py
	@mkdir -p $(@D)
	python3 scripts/macro_power_view.py --lib $(PLATFORM_DIR)/lib/NLDM/$*.lib --out $@
macro-views: $(MACRO_VIEWS)

# SIGN-OFF
# Rebuilds both levels to GDS, ECO stages included, runs the sign-off command
# on each and then the project's own checks. Every part runs even when an
# earlier one fails, and the target fails if any of them did.
.PHONY: signoff signoff-hpu_part signoff-hpu macro-views
# The partition's sign-off run goes alongside the top's layout flow, and the
# top's run starts only after it, since it counts each partition with the
# power of the partition's own run. SIGNOFF_FLAGS passes --release or
# --record to both runs.
SIGNOFF_FLAGS ?=
signoff:
	@status=0; \
	$(MAKE) --no-print-directory -j 2 -k signoff-hpu_part gds-hpu || status=1; \
	$(MAKE) --no-print-directory signoff-hpu || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

signoff-hpu_part: gds-hpu_part views-hpu_part $(MACRO_VIEWS)
	$(SIGNOFF) run signoff/hpu_part.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-hpu: gds-hpu $(MACRO_VIEWS)
	$(SIGNOFF) run signoff/hpu.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# CI
# Each step is a target of its own, so scripts/ci.sh can run the rest after
# a failure and count them. Sign-off runs get their own output folders.
SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 8
CI_ONLY      ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-flow ci-model ci-function-hpu_part ci-function-hpu ci-equiv-hpu_part ci-early-hpu_part ci-early-hpu

ci-flow: place-hpu_part check-floorplan-hpu_part

ci-model:
	python3 model/test_model.py

ci-function-hpu_part: $(MACRO_VIEWS)
	$(SIGNOFF) run signoff/hpu_part.toml -j $(SIGNOFF_JOBS) --only $(CI_ONLY) --out build/signoff/ci_hpu_part

ci-function-hpu: $(MACRO_VIEWS)
	$(SIGNOFF) run signoff/hpu.toml -j $(SIGNOFF_JOBS) --only $(CI_ONLY) --out build/signoff/ci_hpu

ci-equiv-hpu_part: place-hpu_part
	$(call equivalence,hpu_part,$(PART)/place/hpu_part.v)
	@tail -n 5 $(PART)/equiv.log

ci-early-hpu_part: place-hpu_part $(MACRO_VIEWS)
	$(SIGNOFF) run signoff/hpu_part.toml -j $(SIGNOFF_JOBS) --early $(PART)/place/placed.def --out build/signoff/ci_hpu_part.early

ci-early-hpu: $(MACRO_VIEWS)
	$(MAKE) --no-print-directory synth-hpu TOP_SYNTH_VIEWS=
	$(SIGNOFF) run signoff/hpu.toml -j $(SIGNOFF_JOBS) --early $(TOP)/synth.v --out build/signoff/ci_hpu.early

CI_STEPS ?= ci-model ci-function-hpu_part ci-function-hpu ci-flow ci-equiv-hpu_part ci-early-hpu_part ci-early-hpu
ci:
	scripts/ci.sh $(CI_STEPS)

# OWN CHECKS
# What sign-off does not measure, on the latest stage that each level has.
# They run on two pinned cores, apart from the flow's.
OWN_DIR     = build/checks
OWN_THREADS = 2
OWN_CPUS   ?= 12-13
OWN_STAGES  = place cts route eco final
OWN_TIMEOUT = timeout 1800
OWN_CHECKS  = own-scan-hpu_part own-scan-hpu own-reset-x-rtl own-reset-x-netlist own-flat-timing \
              own-clock-tree own-layout-figures own-exceptions own-port-drivers

# A level's stage is the last one in flow order whose layout is no older
# than the one before it, so that a stage left over from an earlier run is
# not checked. Where a stage wrote no netlist, one is written from its
# database.
own_stage = $(shell previous=; for stage in $(OWN_STAGES); do layout=build/$(1)/$$stage/$(1).def; \
  [ -f $$layout ] || break; [ -z "$$previous" ] || [ ! $$layout -ot $$previous ] || break; \
  previous=$$layout; echo $$stage; done | tail -n 1)
own_netlist = $(or $(wildcard build/$(1)/$(2)/$(1).v),$(OWN_DIR)/netlists/$(1)_$(2).v)
PART_CHECK_STAGE  := $(call own_stage,hpu_part)
TOP_CHECK_STAGE   := $(call own_stage,hpu)
PART_CHECK_NETLIST = $(call own_netlist,hpu_part,$(PART_CHECK_STAGE))
TOP_CHECK_NETLIST  = $(call own_netlist,hpu,$(TOP_CHECK_STAGE))
PART_CHECK_DEF     = build/hpu_part/$(PART_CHECK_STAGE)/hpu_part.def
TOP_CHECK_DEF      = build/hpu/$(TOP_CHECK_STAGE)/hpu.def
CHECK_STAGES       = hpu_part $(or $(PART_CHECK_STAGE),none), hpu $(or $(TOP_CHECK_STAGE),none)

.PHONY: own-checks own-checks-bad own-scan own-reset-x own-flat-sessions $(OWN_CHECKS)
$(OWN_CHECKS) own-flat-sessions: TOOL_THREADS = $(OWN_THREADS)
$(OWN_CHECKS) own-flat-sessions: TOOL_CPUS = $(OWN_CPUS)
$(OWN_CHECKS) own-flat-sessions: PNR_CPUS = $(OWN_CPUS)
$(OWN_CHECKS) own-flat-sessions: NUM_THREADS = $(OWN_THREADS)

# $(call own_netlists) writes the netlists that the stages lack from their
# databases. It names no flow file as a prerequisite, so that a check never
# starts a flow stage.
define own_netlist_from_database
	@if [ "$(3)" = "$(OWN_DIR)/netlists/$(1)_$(2).v" ]; then \
	  [ -f build/$(1)/$(2)/$(1).odb ] || { echo "FAIL: $(1) has no database at stage '$(2)'"; exit 1; }; \
	  if [ ! -f $(3) ] || [ build/$(1)/$(2)/$(1).odb -nt $(3) ]; then \
	    mkdir -p $(dir $(3)); \
	    ( DATABASE=build/$(1)/$(2)/$(1).odb NETLIST=$(3) \
	      $(call layout_stage,scripts/write_netlist.tcl,$(basename $(3)).log) ) \
	    || { echo "FAIL: no netlist of $(1) at stage $(2)"; exit 1; }; \
	  fi; \
	fi
endef
define own_netlists
	$(call own_netlist_from_database,hpu_part,$(PART_CHECK_STAGE),$(PART_CHECK_NETLIST))
	$(call own_netlist_from_database,hpu,$(TOP_CHECK_STAGE),$(TOP_CHECK_NETLIST))
endef

# Every check runs, also after a failure, and the last line counts them. The
# stages are fixed once, so that a flow run alongside cannot change them
# between two checks.
OWN_PINNED_STAGES = PART_CHECK_STAGE=$(PART_CHECK_STAGE) TOP_CHECK_STAGE=$(TOP_CHECK_STAGE)

own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check $(OWN_PINNED_STAGES); then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# SCAN SHIFT
# The chain table is traced from the netlist. The copy for simulation takes
# RVT cells only, because the kit models no other flavour.
SCAN_PART = $(OWN_DIR)/scan_hpu_part
SCAN_TOP  = $(OWN_DIR)/scan_hpu

own-scan: own-scan-hpu_part own-scan-hpu

own-scan-hpu_part:
	$(own_netlists)
	@mkdir -p $(SCAN_PART)
	@echo "scan shift of hpu_part on the $(PART_CHECK_STAGE) netlist"
	@python3 scripts/scan_chains.py --top hpu_part --netlist $(PART_CHECK_NETLIST) \
	  --include $(SCAN_PART)/scan_chains.svh --report $(SCAN_PART)/chains.txt
	@python3 scripts/netlist.py rvt $(PART_CHECK_NETLIST) $(SCAN_PART)/hpu_part.v $(CELL_MODELS) tb/macros/fakeram_256x128.v
	@printf '%s\n' +incdir+$(SCAN_PART) $(SCAN_PART)/hpu_part.v tb/macros/fakeram_256x128.v tests/scan_shift_tb.sv \
	  > $(SCAN_PART)/files.f
	@status=0; $(OWN_TIMEOUT) $(call simulate_netlist,$(SCAN_PART)/files.f,scan_shift_tb,,$(SCAN_PART)/shift.log) \
	  || status=$$?; \
	python3 scripts/sim_verdict.py --check "scan shift hpu_part, $(PART_CHECK_STAGE) netlist" \
	  --log $(SCAN_PART)/shift.log --status $$status --verdict "SCAN SHIFT"

own-scan-hpu:
	$(own_netlists)
	@mkdir -p $(SCAN_TOP)
	@echo "scan shift of hpu on the $(TOP_CHECK_STAGE) netlist with the $(PART_CHECK_STAGE) partition netlist"
	@python3 scripts/scan_chains.py --top hpu --netlist $(TOP_CHECK_NETLIST) --block hpu_part=$(PART_CHECK_NETLIST) \
	  --include $(SCAN_TOP)/scan_chains.svh --report $(SCAN_TOP)/chains.txt
	@python3 scripts/netlist.py rvt $(PART_CHECK_NETLIST) $(SCAN_TOP)/hpu_part.v $(CELL_MODELS) tb/macros/fakeram_256x128.v
	@python3 scripts/netlist.py rvt $(TOP_CHECK_NETLIST) $(SCAN_TOP)/hpu.v $(CELL_MODELS) tb/macros/*.v $(SCAN_TOP)/hpu_part.v
	@printf '%s\n' +define+HPU_TOP +incdir+$(SCAN_TOP) $(SCAN_TOP)/hpu.v $(SCAN_TOP)/hpu_part.v tb/macros/*.v \
	  tests/scan_shift_tb.sv > $(SCAN_TOP)/files.f
	@status=0; $(OWN_TIMEOUT) $(call simulate_netlist,$(SCAN_TOP)/files.f,scan_shift_tb,,$(SCAN_TOP)/shift.log) \
	  || status=$$?; \
	python3 scripts/sim_verdict.py --check "scan shift hpu, $(CHECK_STAGES) netlists" \
	  --log $(SCAN_TOP)/shift.log --status $$status --verdict "SCAN SHIFT"

# CONTROL OUTPUTS AFTER RESET
RESET_X        = $(OWN_DIR)/reset_x
RESET_X_DESIGN = designs/hpu.json

own-reset-x: own-reset-x-rtl own-reset-x-netlist

own-reset-x-rtl:
	@mkdir -p $(RESET_X)
	@$(SOURCE_LIST) $(RESET_X_DESIGN) > $(RESET_X)/rtl.f
	@printf '%s\n' tb/cells/*.v tb/macros/*.v tests/reset_x_tb.sv >> $(RESET_X)/rtl.f
	@status=0; $(OWN_TIMEOUT) $(call simulate,$(RESET_X)/rtl.f,reset_x_tb,,$(RESET_X)/rtl.log) || status=$$?; \
	python3 scripts/sim_verdict.py --check "reset X, RTL" --log $(RESET_X)/rtl.log --status $$status --verdict "RESET X"

own-reset-x-netlist:
	$(own_netlists)
	@mkdir -p $(RESET_X)
	@python3 scripts/netlist.py rvt $(PART_CHECK_NETLIST) $(RESET_X)/hpu_part.v $(CELL_MODELS) tb/macros/fakeram_256x128.v
	@python3 scripts/netlist.py rvt $(TOP_CHECK_NETLIST) $(RESET_X)/hpu.v $(CELL_MODELS) tb/macros/*.v $(RESET_X)/hpu_part.v
	@printf '%s\n' $(RESET_X)/hpu.v $(RESET_X)/hpu_part.v tb/macros/*.v tests/reset_x_tb.sv > $(RESET_X)/netlist.f
	@status=0; $(OWN_TIMEOUT) $(call simulate_netlist,$(RESET_X)/netlist.f,reset_x_tb,,$(RESET_X)/netlist.log) \
	  || status=$$?; \
	python3 scripts/sim_verdict.py --check "reset X, $(CHECK_STAGES) netlists" --log $(RESET_X)/netlist.log \
	  --status $$status --verdict "RESET X"

# FLAT TIMING
# Each level's netlist and parasitics, the top linked with its four
# partitions, one corner a session. Parasitics come from the stage's own
# LEVEL_CORNER.spef or LEVEL.spef, else from sign-off's extraction for the final stage,
# else from the router (a placement estimate before routing, an extraction
# after it).
FLAT        = $(OWN_DIR)/flat
CLOCK_TREES = $(if $(filter-out cts route eco final,$(PART_CHECK_STAGE) $(TOP_CHECK_STAGE)),0,1)
own_spef    = $(or $(CHECK_SPEF_$(1)),$(wildcard build/$(1)/$(2)/$(1)_$(3).spef build/$(1)/$(2)/$(1).spef), \
                $(if $(filter final,$(2)),build/signoff/$(1)/parasitics/$(call signoff_corner,$(3)).spef),$(FLAT)/$(1)_$(2).spef)
signoff_corner = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
own_parasitics_mode = $(if $(filter place cts,$(1)),placement,extraction)

# $(call own_parasitics,LEVEL,STAGE,MORE_ENVIRONMENT) writes the parasitics that the stage lacks.
own_parasitics = $(if $(filter $(FLAT)/%,$(call own_spef,$(1),$(2),slow)), \
	DATABASE=build/$(1)/$(2)/$(1).odb SPEF=$(FLAT)/$(1)_$(2).spef MODE=$(call own_parasitics_mode,$(2)) $(3) \
	$(call layout_stage,scripts/level_parasitics.tcl,$(FLAT)/$(1)_parasitics.log),true)

# $(call flat_session,CORNER) writes $(FLAT)/CORNER.figures.
define flat_session
	( CORNER=$(1) OUT_DIR=$(FLAT) CLOCK_TREES=$(CLOCK_TREES) \
	  TOP_NETLIST=$(TOP_CHECK_NETLIST) PART_NETLIST=$(PART_CHECK_NETLIST) \
	  TOP_SPEF=$(call own_spef,hpu,$(TOP_CHECK_STAGE),$(1)) PART_SPEF=$(call own_spef,hpu_part,$(PART_CHECK_STAGE),$(1)) \
	  $(call layout_stage,scripts/flat_timing.tcl,$(FLAT)/$(1).log) ) \
	|| { echo "FAIL flat timing: the $(1) session did not finish, log $(FLAT)/$(1).log"; exit 1; }
endef

own-flat-sessions:
	$(own_netlists)
	@mkdir -p $(FLAT)
	@rm -f $(FLAT)/*.figures $(FLAT)/*.faults
	@echo "flat timing on the netlists of $(CHECK_STAGES), clock trees $(CLOCK_TREES)"
	@( $(call own_parasitics,hpu_part,$(PART_CHECK_STAGE)) ) || { echo "FAIL flat timing: no partition parasitics"; exit 1; }
	@( $(call own_parasitics,hpu,$(TOP_CHECK_STAGE),PART_VIEWS=build/hpu_part/views) ) \
	  || { echo "FAIL flat timing: no top parasitics"; exit 1; }
	@$(call flat_session,slow)
	@$(call flat_session,fast)

own-flat-timing: own-flat-sessions
	@python3 scripts/judge_figures.py timing --stage "$(CHECK_STAGES)" --slow $(FLAT)/slow.figures --fast $(FLAT)/fast.figures

# Skew and insertion of core_clk over every flop of the die, from the same sessions.
own-clock-tree: own-flat-sessions
	@python3 scripts/judge_figures.py clock --stage "$(CHECK_STAGES)" --slow $(FLAT)/slow.figures --fast $(FLAT)/fast.figures

# PORT DRIVERS
# Every output bit of the top leaves a flop through buffers and inverters
# only, traced into the partitions' netlists.
PORT_LIBERTY = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SS_*.lib*) \
               $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

own-port-drivers:
	$(own_netlists)
	@mkdir -p $(OWN_DIR)
	@$(PINNED) python3 scripts/port_drivers.py --top hpu --netlist $(TOP_CHECK_NETLIST) --block $(PART_CHECK_NETLIST) \
	  --liberty $(PORT_LIBERTY) --report $(OWN_DIR)/port_drivers.txt

# LAYOUT FIGURES
FIGURES = $(OWN_DIR)/figures

own-layout-figures:
	@mkdir -p $(FIGURES)
	@rm -f $(FIGURES)/*.figures
	@( LEVEL=hpu_part DEF=$(PART_CHECK_DEF) FIGURES=$(FIGURES)/hpu_part.figures \
	  $(call layout_stage,scripts/layout_figures.tcl,$(FIGURES)/hpu_part.log) ) || true
	@( LEVEL=hpu DEF=$(TOP_CHECK_DEF) PART_LEF=build/hpu_part/views/hpu_part.lef \
	  FIGURES=$(FIGURES)/hpu.figures $(call layout_stage,scripts/layout_figures.tcl,$(FIGURES)/hpu.log) ) || true
	@python3 scripts/judge_figures.py layout --stage "$(CHECK_STAGES)" --partition $(FIGURES)/hpu_part.figures \
	  --top $(FIGURES)/hpu.figures

# TIMING EXCEPTIONS
# Each mode's exceptions with the endpoints that they remove, one session a
# mode on the top's netlist with the partition's timing views. A session that
# does not finish leaves no endpoint file, which fails the check.
EXCEPTIONS        = $(OWN_DIR)/exceptions
EXCEPTION_SDC_DIR = constraints
EXCEPTION_MODES   = func shift capture mbist flow
EXCEPTION_VIEWS   = build/hpu_part/views

own-exceptions:
	$(call own_netlist_from_database,hpu,$(TOP_CHECK_STAGE),$(TOP_CHECK_NETLIST))
	@mkdir -p $(EXCEPTIONS)
	@rm -f $(EXCEPTIONS)/*.endpoints
	@echo "timing exceptions of hpu on the $(TOP_CHECK_STAGE) netlist"
	@for mode in $(EXCEPTION_MODES); do \
	  ( MODE=$$mode SDC=$(EXCEPTION_SDC_DIR)/hpu_$$mode.sdc TOP_NETLIST=$(TOP_CHECK_NETLIST) PART_VIEWS=$(EXCEPTION_VIEWS) \
	    OUT_DIR=$(EXCEPTIONS) $(call layout_stage,scripts/check_exceptions.tcl,$(EXCEPTIONS)/$$mode.log) ) || true; \
	done
	@python3 scripts/check_exceptions.py --stage "hpu $(TOP_CHECK_STAGE)" --out $(EXCEPTIONS) \
	  $(foreach mode,$(EXCEPTION_MODES),--mode $(mode)=$(EXCEPTIONS)/$(mode).endpoints)

# BAD INPUTS
# Each check once on an input made to fail it, in folders of their own. A
# check that passes there, or fails for another reason, fails this target.
BAD_INPUTS = $(OWN_DIR)/bad_inputs
BAD_RUNS   = $(OWN_DIR)/bad_runs

# $(call expect_failure,TARGET,OVERRIDES,NAME,PATTERN OF THE EXPECTED MISS)
define expect_failure
	@if $(MAKE) --no-print-directory $(1) OWN_DIR=$(BAD_RUNS)/$(3) $(OWN_PINNED_STAGES) $(2) > $(BAD_RUNS)/$(3).log 2>&1; then \
	  echo "FAIL bad input $(3): $(1) passed, log $(BAD_RUNS)/$(3).log"; exit 1; \
	elif grep -q -E '$(4)' $(BAD_RUNS)/$(3).log; then \
	  echo "seen to fail, $(3): $$(grep -m1 -E '$(4)' $(BAD_RUNS)/$(3).log | sed 's/^ *//')"; \
	else \
	  echo "FAIL bad input $(3): $(1) failed for another reason, log $(BAD_RUNS)/$(3).log"; exit 1; \
	fi
endef

own-checks-bad: own-flat-sessions
	@mkdir -p $(BAD_INPUTS) $(BAD_RUNS)
	@python3 tests/cases/bad_inputs.py --out $(BAD_INPUTS) --part-netlist $(PART_CHECK_NETLIST) \
	  --part-spef $(call own_spef,hpu_part,$(PART_CHECK_STAGE),slow) --top-def $(TOP_CHECK_DEF) \
	  --top-netlist $(TOP_CHECK_NETLIST)
	$(call expect_failure,own-scan-hpu_part,PART_CHECK_NETLIST=$(BAD_INPUTS)/hpu_part_scan_enable_low.v,scan_enable_low,chains corrupt the pattern)
	$(call expect_failure,own-scan-hpu_part,PART_CHECK_NETLIST=$(BAD_INPUTS)/hpu_part_scan_input_cut.v,scan_input_cut,reaches 0 scan targets)
	$(call expect_failure,own-reset-x-rtl,RESET_X_DESIGN=$(BAD_INPUTS)/hpu.json,reset_x_rtl,control outputs unknown after reset)
	$(call expect_failure,own-reset-x-netlist,PART_CHECK_NETLIST=$(BAD_INPUTS)/hpu_part_no_reset.v,reset_x_netlist,control outputs unknown after reset)
	$(call expect_failure,own-flat-timing,CHECK_SPEF_hpu_part=$(BAD_INPUTS)/hpu_part_half.spef,flat_parasitics,MISS: [1-9][0-9]* loaded drivers without parasitics)
	$(call expect_failure,own-clock-tree,PART_CHECK_STAGE=place TOP_CHECK_STAGE=place CLOCK_TREES=1,clock_untreed,MISS: skew)
	$(call expect_failure,own-layout-figures,TOP_CHECK_DEF=$(BAD_INPUTS)/hpu_wide_channel.def,wide_channel,MISS: plain channel u_part0 - u_part1)
	$(call expect_failure,own-port-drivers,TOP_CHECK_NETLIST=$(BAD_INPUTS)/hpu_port_logic.v,port_logic,out_valid.*logic)
	@python3 tests/cases/bad_exceptions.py --constraints constraints --out $(BAD_INPUTS)/exceptions_sdc
	$(call expect_failure,own-exceptions,EXCEPTION_SDC_DIR=$(BAD_INPUTS)/exceptions_sdc,exception_reason,MISS: .*hpu_crossings.sdc:8 has no written reason)
	$(call expect_failure,own-exceptions,EXCEPTION_SDC_DIR=$(BAD_INPUTS)/exceptions_sdc,exception_chain,MISS: .*hpu_shift.sdc:[0-9]+ \(shift\) removes hold at [0-9]+ SI pins? of (a )?scan cells?)
	$(call expect_failure,own-exceptions,EXCEPTION_SDC_DIR=$(BAD_INPUTS)/exceptions_sdc,exception_capture_chain,MISS: .*hpu_capture.sdc:[0-9]+ \(capture\) removes hold at [0-9]+ SI pins? of (a )?scan cells?)
	$(call expect_failure,own-exceptions,EXCEPTION_SDC_DIR=$(BAD_INPUTS)/exceptions_sdc,exception_unmatched,MISS: .*hpu_crossings.sdc:[0-9]+ \(func\) matches no endpoint)
	@echo "PASS bad inputs: every own check failed on its bad input"
