-include tools/tools.mk
include tools/layout.mk
-include model/model.mk

SHELL        := /bin/bash
NUM_THREADS  ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD     ?= openroad

export NUM_THREADS PLATFORM_DIR

.PHONY: ci ci-flow synth-hpu_part floorplan-hpu_part pdn-hpu_part place-hpu_part views-hpu_part \
        synth-hpu floorplan-hpu pdn-hpu place-hpu check-floorplan-hpu_part check-floorplan-hpu \
        images FORCE
FORCE:

# CONTENT STAMPS
# A stamp holds the hash of a stage's inputs and is rewritten only when that
# hash changes, so stages rerun on a change of content, never of date alone.
define content_stamp
	@mkdir -p $(dir $(1))
	@cat $(2) | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); fi
endef

FLOW_COMMON = flow/platform.tcl flow/checks.tcl flow/scan.tcl flow/report_place.tcl tools/layout.mk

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
	$(call content_stamp,$@,$(PART_STAMP)/pdn.sha $(PART_SDC) flow/hpu_part/place.tcl flow/hpu_part/pins.tcl)
$(PART)/place/hpu_part.odb: $(PART_STAMP)/place.sha
	@mkdir -p $(@D)
	$(PART_ENV) $(call layout_stage,flow/hpu_part/place.tcl,$(@D)/place.log)
place-hpu_part: $(PART)/place/hpu_part.odb

# Timing views are written one corner a session, because a session with
# several corners gives every view the slow clock-to-output.
VIEW_CORNERS = slow typical fast
PART_VIEWS   = $(PART)/views/hpu_part.lef $(foreach corner,$(VIEW_CORNERS),$(PART)/views/hpu_part_$(corner).lib)

$(PART_STAMP)/views.sha: $(PART)/place/hpu_part.odb FORCE
	$(call content_stamp,$@,$(PART_STAMP)/place.sha constraints/hpu_part_view.sdc flow/hpu_part/views.tcl)
$(PART_VIEWS) &: $(PART_STAMP)/views.sha
	@mkdir -p $(PART)/views
	for corner in $(VIEW_CORNERS); do \
	  CORNER=$$corner $(PART_ENV) $(call layout_stage,flow/hpu_part/views.tcl,$(PART)/views/views_$$corner.log); \
	done
views-hpu_part: $(PART_VIEWS)

check-floorplan-hpu_part: $(PART)/place/hpu_part.odb
	LEVEL=hpu_part $(PART_ENV) $(call layout_stage,scripts/check_floorplan.tcl,$(PART)/place/check_floorplan.log)
	@tail -n 20 $(PART)/place/check_floorplan.log

# TOP
TOP       = build/hpu
TOP_STAMP = $(TOP)/stamps
TOP_SDC   = constraints/hpu_func.sdc constraints/hpu_ports.sdc constraints/hpu_crossings.sdc
TOP_RTL   = designs/hpu.json $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/hpu.json"))["files"]))' 2>/dev/null)
TOP_ENV   = BUILD_DIR=$(TOP) NETLIST=$(TOP)/synth.v SDC=constraints/hpu_func.sdc PART_VIEWS=$(PART)/views

$(TOP_STAMP)/synth.sha: $(PART)/views/hpu_part_slow.lib FORCE
	$(call content_stamp,$@,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/libraries.tcl $(PART)/views/hpu_part_slow.lib)
$(TOP)/synth.v: $(TOP_STAMP)/synth.sha
	$(call synthesize,hpu,constraints/hpu_func.sdc)
synth-hpu: $(TOP)/synth.v

$(TOP_STAMP)/floorplan.sha: $(TOP)/synth.v $(PART_VIEWS) FORCE
	$(call content_stamp,$@,$(TOP)/synth.v $(PART_VIEWS) $(TOP_SDC) $(FLOW_COMMON) flow/hpu/settings.tcl flow/hpu/floorplan.tcl)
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
	$(call content_stamp,$@,$(TOP_STAMP)/pdn.sha $(TOP_SDC) flow/hpu/place.tcl)
$(TOP)/place/hpu.odb: $(TOP_STAMP)/place.sha
	@mkdir -p $(@D)
	$(TOP_ENV) $(call layout_stage,flow/hpu/place.tcl,$(@D)/place.log)
place-hpu: $(TOP)/place/hpu.odb

check-floorplan-hpu: $(TOP)/place/hpu.odb
	LEVEL=hpu $(TOP_ENV) $(call layout_stage,scripts/check_floorplan.tcl,$(TOP)/place/check_floorplan.log)
	@tail -n 20 $(TOP)/place/check_floorplan.log

# PICTURES
runs/hpu_part_place.png: $(PART)/place/hpu_part.odb
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(PART)/place/hpu_part.def IMAGE_PNG=$@ \
	  $(OPENROAD) -exit scripts/layout_image.tcl > $(PART)/place/image.log 2>&1
runs/hpu_place.png: $(TOP)/place/hpu.odb
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(TOP)/place/hpu.def IMAGE_PNG=$@ IMAGE_DENSITY=1 IMAGE_LEFS=$(PART)/views/hpu_part.lef \
	  $(OPENROAD) -exit scripts/layout_image.tcl > $(TOP)/place/image.log 2>&1
images: runs/hpu_part_place.png runs/hpu_place.png

# CI
ci-flow: place-hpu_part check-floorplan-hpu_part

CI_STEPS ?= ci-flow
ci:
	scripts/ci.sh $(CI_STEPS)
