# REFERENCE AND PROTOCOL MODELS
# The default goal is restored at the end, so that including this file does not change it.
MODEL_DEFAULT_GOAL := $(.DEFAULT_GOAL)
MODEL_DIR := model
MODEL_WORK := build/model
MODEL_RUN := python3 $(MODEL_DIR)/murphi/run_model.py

.PHONY: model model-python model-murphi model-rumur

model: model-python model-murphi

model-python:
	python3 $(MODEL_DIR)/test_model.py
	python3 $(MODEL_DIR)/hpu_model.py
	python3 $(MODEL_DIR)/throughput.py

model-rumur:
	command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)

# Lane-to-bank messages: one entry per lane with three vectors, two entries with two vectors,
# and a two-row overflow area with the chain cut at two buckets. A clear comes only after the
# drain, so no request can meet it here. Without the drain the checker must find an error.
# Bank pipeline: forwarding from the write-back register, then waiting instead.
model-murphi: model-rumur
	$(MODEL_RUN) $(MODEL_DIR)/murphi/lane_bank.m --work $(MODEL_WORK) --name lane_bank_entries1 \
	  --set ENTRIES=1 --set VECTORS=3 \
	  --uncovered "a chain reaches the cut" --uncovered "request retried during a clear"
	$(MODEL_RUN) $(MODEL_DIR)/murphi/lane_bank.m --work $(MODEL_WORK) --name lane_bank_entries2 \
	  --set ENTRIES=2 --set VECTORS=2 \
	  --uncovered "a chain reaches the cut" --uncovered "request retried during a clear"
	$(MODEL_RUN) $(MODEL_DIR)/murphi/lane_bank.m --work $(MODEL_WORK) --name lane_bank_cut \
	  --set ENTRIES=1 --set VECTORS=2 --set OVERFLOW_ROWS=2 --set CHAIN_LIMIT=2 \
	  --uncovered "insert finds the overflow area full" --uncovered "request retried during a clear"
	$(MODEL_RUN) $(MODEL_DIR)/murphi/lane_bank.m --work $(MODEL_WORK) --name lane_bank_no_drain \
	  --set ENTRIES=1 --set VECTORS=3 --set DRAIN_BEFORE_CLEAR=false --expect-error ""
	$(MODEL_RUN) $(MODEL_DIR)/murphi/bank_pipeline.m --work $(MODEL_WORK) --name bank_forward \
	  --set FORWARD=true --set QUEUE_DEPTH=2 \
	  --uncovered "write-back holds the port from a queued request"
	$(MODEL_RUN) $(MODEL_DIR)/murphi/bank_pipeline.m --work $(MODEL_WORK) --name bank_wait \
	  --set FORWARD=false --set QUEUE_DEPTH=2 \
	  --uncovered "compare takes the word being written"

.DEFAULT_GOAL := $(MODEL_DEFAULT_GOAL)
