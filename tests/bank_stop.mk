# STOPS UNDER ONE-BANK CONTENTION
# Outside CI and the own checks. Each run sends 400 probe vectors of absent
# keys with the given lanes all on one bank, out_ready held at 1, and prints
# the longest gap between results. It fails on a wrong or missing result,
# never on the gap, since the interface bounds no latency under contention.
# The default goal is restored at the end, so that including this file does
# not change it.
STOP_DEFAULT_GOAL := $(.DEFAULT_GOAL)

STOP_DIR   ?= build/bank_stops
STOP_LANES ?= 03 07 0F 1F 3F 7F FF
STOP_BANK  ?= 0

.PHONY: bank-stops
bank-stops:
	@mkdir -p $(STOP_DIR)
	@$(SOURCE_LIST) designs/hpu.json > $(STOP_DIR)/files.f
	@echo "tb/cells/AO22x2_ASAP7_75t_R.v tb/cells/ICGx1_ASAP7_75t_R.v tb/cells/INVx2_ASAP7_75t_R.v" | tr ' ' '\n' >> $(STOP_DIR)/files.f
	@echo "tb/macros/fakeram_256x128.v tb/macros/fakeregfile_64x64.v tests/bank_stop_tb.sv" | tr ' ' '\n' >> $(STOP_DIR)/files.f
	@for lanes in $(STOP_LANES); do \
	  log=$(STOP_DIR)/lanes_$$lanes.log; \
	  $(call simulate,$(STOP_DIR)/files.f,bank_stop_tb,+lanes=$$lanes +bank=$(STOP_BANK),$$log) || true; \
	  grep -q '^RESULT PASS' $$log || { echo "FAIL lanes $$lanes, log $$log"; exit 1; }; \
	  grep -m1 'longest stop' $$log; \
	done

.DEFAULT_GOAL := $(STOP_DEFAULT_GOAL)
