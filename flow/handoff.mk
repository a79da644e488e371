# HAND-OFF
# Views of both levels for chip integration, written from the final databases
# into $(HANDOFF)/LEVEL with a manifest. The targets name no flow file as a
# prerequisite, so they never start a flow stage. The final folders can be
# pointed at copies, so that a layout is handed off after the flow has moved
# on, and the layouts must be named for the manifest. The default goal is
# restored at the end, so that including this file does not change it.
HANDOFF_DEFAULT_GOAL := $(.DEFAULT_GOAL)
HANDOFF            = build/handoff
HANDOFF_PART_FINAL ?= build/hpu_part/final
HANDOFF_TOP_FINAL  ?= build/hpu/final
HANDOFF_PART_RUN   ?=
HANDOFF_TOP_RUN    ?=
HANDOFF_CPUS       ?= 12-13
HANDOFF_THREADS    ?= 2
HANDOFF_STAGE      = $(HANDOFF)/stage
HANDOFF_LOGS       = $(HANDOFF)/logs
HANDOFF_PYTHON     = taskset -c $(HANDOFF_CPUS) python3

.PHONY: handoff handoff-check handoff-check-bad
handoff handoff-check handoff-check-bad: PNR_CPUS = $(HANDOFF_CPUS)
handoff handoff-check handoff-check-bad: NUM_THREADS = $(HANDOFF_THREADS)

# Each session extracts its corner and writes that corner's views. The stage
# folder gives the view scripts the layout of their usual BUILD_DIR: final/
# links to the final database and the corner's parasitics, views/ to the
# level's hand-off folder.
# $(call handoff_level,LEVEL,FINAL FOLDER,MORE ENVIRONMENT)
define handoff_level
	@rm -rf $(HANDOFF)/$(1) $(HANDOFF_STAGE)/$(1)
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF_STAGE)/$(1)/final $(HANDOFF_LOGS)
	@ln -s $(abspath $(2))/$(1).odb $(HANDOFF_STAGE)/$(1)/final/$(1).odb
	@ln -s $(abspath $(HANDOFF))/$(1) $(HANDOFF_STAGE)/$(1)/views
	@for corner in $(VIEW_CORNERS); do \
	  echo "hand-off $(1): parasitics and views at the $$corner corner"; \
	  spef=$(HANDOFF)/$(1)/$(1)_$$corner.spef; \
	  ( DATABASE=$(2)/$(1).odb SPEF=$$spef MODE=extraction CORNER=$$corner $(3) \
	    $(call layout_stage,scripts/level_parasitics.tcl,$(HANDOFF_LOGS)/$(1)_parasitics_$$corner.log) ) \
	    || { echo "FAIL hand-off: no $$corner parasitics of $(1), log $(HANDOFF_LOGS)/$(1)_parasitics_$$corner.log"; exit 1; }; \
	  mv $$spef.faults $(HANDOFF_LOGS)/$(1)_$$corner.faults; \
	  ln -sfn $(abspath $(HANDOFF))/$(1)/$(1)_$$corner.spef $(HANDOFF_STAGE)/$(1)/final/$(1).spef; \
	  ( CORNER=$$corner BUILD_DIR=$(HANDOFF_STAGE)/$(1) $(3) \
	    $(call layout_stage,flow/$(1)/views.tcl,$(HANDOFF_LOGS)/$(1)_views_$$corner.log) ) \
	    || { echo "FAIL hand-off: no $$corner views of $(1), log $(HANDOFF_LOGS)/$(1)_views_$$corner.log"; exit 1; }; \
	done
	@cp $(2)/$(1).gds $(2)/$(1).v $(HANDOFF)/$(1)/
	@$(HANDOFF_PYTHON) scripts/handoff.py sdc --config signoff/$(1).toml --level $(1) --out $(HANDOFF)/$(1)
endef

HANDOFF_CHECK = $(HANDOFF_PYTHON) scripts/check_handoff.py --handoff $(HANDOFF) --def $(HANDOFF_TOP_FINAL)/hpu.def \
  --config signoff/hpu.toml --part-config signoff/hpu_part.toml \
  --driver-liberty slow=$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  --driver-liberty fast=$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz \
  --view-sdc constraints/hpu_view.sdc --func-sdc constraints/hpu_func.sdc --ports-sdc constraints/hpu_ports.sdc

handoff:
	@[ -n "$(HANDOFF_PART_RUN)" ] && [ -n "$(HANDOFF_TOP_RUN)" ] \
	  || { echo "FAIL hand-off: name the layouts, for example HANDOFF_PART_RUN=part-9 HANDOFF_TOP_RUN=top-18"; exit 1; }
	@for file in $(addprefix $(HANDOFF_PART_FINAL)/hpu_part.,odb gds v) $(addprefix $(HANDOFF_TOP_FINAL)/hpu.,odb def gds v); do \
	  [ -s $$file ] || { echo "FAIL hand-off: $$file is missing, so that level has no final layout to hand off"; exit 1; }; \
	done
	@rm -f $(HANDOFF)/MANIFEST.txt
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory handoff-views && \
	echo "hand-off views took $$(( ($$(date +%s) - start) / 60 )) min $$(( ($$(date +%s) - start) % 60 )) s"
	@$(HANDOFF_PYTHON) scripts/handoff.py manifest --dir $(HANDOFF) \
	  --level hpu_part=$(HANDOFF_PART_RUN):$(HANDOFF_PART_FINAL) --level hpu=$(HANDOFF_TOP_RUN):$(HANDOFF_TOP_FINAL)
	@$(HANDOFF_CHECK)

# The partition's views come first, because the top reads them.
.PHONY: handoff-views
handoff-views: PNR_CPUS = $(HANDOFF_CPUS)
handoff-views: NUM_THREADS = $(HANDOFF_THREADS)
handoff-views:
	$(call handoff_level,hpu_part,$(HANDOFF_PART_FINAL),SDC=constraints/hpu_part_func.sdc)
	$(call handoff_level,hpu,$(HANDOFF_TOP_FINAL),SDC=constraints/hpu_func.sdc PART_VIEWS=$(HANDOFF)/hpu_part)
	@rm -rf $(HANDOFF_STAGE)

handoff-check:
	@$(HANDOFF_CHECK)

# BAD INPUTS
# The check once on each broken copy. It must fail, and for the reason that
# the copy was made for.
HANDOFF_BAD = $(HANDOFF)/bad_inputs

# $(call expect_handoff_miss,CHECK OPTIONS,NAME,PATTERN OF THE EXPECTED MISS)
define expect_handoff_miss
	@if $(HANDOFF_CHECK) $(1) > $(HANDOFF_BAD)/$(2).log 2>&1; then \
	  echo "FAIL bad input $(2): the hand-off check passed, log $(HANDOFF_BAD)/$(2).log"; exit 1; \
	elif grep -q -E '$(3)' $(HANDOFF_BAD)/$(2).log; then \
	  echo "seen to fail, $(2): $$(grep -m1 -E '$(3)' $(HANDOFF_BAD)/$(2).log)"; \
	else \
	  echo "FAIL bad input $(2): the hand-off check failed for another reason, log $(HANDOFF_BAD)/$(2).log"; exit 1; \
	fi
endef

handoff-check-bad:
	@[ -s $(HANDOFF)/MANIFEST.txt ] || { echo "FAIL hand-off: no hand-off to break, run make handoff first"; exit 1; }
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	@$(HANDOFF_PYTHON) tests/cases/handoff_bad_inputs.py --lef $(HANDOFF)/hpu/hpu.lef \
	  --liberty $(HANDOFF)/hpu/hpu_slow.lib --manifest $(HANDOFF)/MANIFEST.txt --out $(HANDOFF_BAD)
	$(call expect_handoff_miss,--lef $(HANDOFF_BAD)/hpu_pin_moved.lef,pin_moved,^MISS pin out_valid: LEF shapes differ)
	$(call expect_handoff_miss,--liberty slow=$(HANDOFF_BAD)/hpu_slow_late.lib,arc_late,^MISS budget output setup of out_valid)
	$(call expect_handoff_miss,--manifest $(HANDOFF_BAD)/MANIFEST.txt,manifest_checksum,^MISS manifest: hpu/hpu.lef checksum differs)
	@echo "PASS hand-off bad inputs: the check failed on each broken copy"

.DEFAULT_GOAL := $(HANDOFF_DEFAULT_GOAL)
