# INTEGRATION PIN MAP
# The default goal is restored at the end, so that including this file does not change it.
INTEGRATION_DEFAULT_GOAL := $(.DEFAULT_GOAL)

# The pins are fixed at placement, so the placed DEF stands in until a final one exists.
PIN_DEF    ?= $(firstword $(wildcard build/hpu/final/hpu.def) build/hpu/place/hpu.def)
PIN_LAYOUT ?=

.PHONY: integration-pins
integration-pins:
	python3 scripts/pin_map.py --def $(PIN_DEF) $(if $(PIN_LAYOUT),--layout $(PIN_LAYOUT)) --out doc/integration_pins.rst

.DEFAULT_GOAL := $(INTEGRATION_DEFAULT_GOAL)
