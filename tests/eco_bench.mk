# ECO BENCH AND MODEL
# eco-model runs the model tests and the model of the patched copy, after
# checking that the copy holds the model patch as it is now.
# eco-bench-unpatched runs the patched bench on the unpatched release 1.2
# RTL. Each run must fail on a merged duplicate of an insert whose source
# stored the key, and on nothing else: a run that passes, or fails for
# another reason, fails the target. The default goal is restored at the end,
# so that including this file does not change it.
ECO_DEFAULT_GOAL := $(.DEFAULT_GOAL)

ECO_DIR        = build/hpu_eco
ECO_SRC        = $(ECO_DIR)/src
ECO_MODEL_COPY = $(ECO_DIR)/src_model_only
ECO_BENCH_COPY = $(ECO_DIR)/src_bench_only
ECO_UNPATCHED  = $(ECO_DIR)/bench_unpatched
ECO_RUNS      ?= review functional
ECO_TIMEOUT    = timeout 900

# The release 1.2 answer: hit 0 with the source's row, where 1 is expected.
ECO_MISS = \(merged onto lane [0-7], which stored the key\): hit 0 build row ([0-9a-f]{6}) probe row ([0-9a-f]{8}), expected 1 \1 \2$$

# Bench files and memory models of a copy's design file, one a line.
ECO_BENCH_LIST = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  print("\n".join(d["bench"]["files"] + [m["model"] for m in d["macros"] if m.get("model")]))'
ECO_BENCH_TOP  = python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])'
ECO_PERIOD     = python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])'

.PHONY: eco-model eco-bench-unpatched

eco-model:
	@python3 scripts/eco_sources.py --design designs/hpu.json --out $(ECO_MODEL_COPY) --patch eco/model.patch > /dev/null
	@[ -d $(ECO_SRC)/model ] || { echo "FAIL: no patched copy in $(ECO_SRC)"; exit 1; }
	@diff -r -q -x __pycache__ $(ECO_MODEL_COPY)/model $(ECO_SRC)/model \
	  || { echo "FAIL: the model in $(ECO_SRC) is not eco/model.patch as it is now; make the copy again"; exit 1; }
	$(PINNED) python3 $(ECO_SRC)/model/test_model.py
	$(PINNED) python3 $(ECO_SRC)/model/hpu_model.py
	$(PINNED) python3 $(ECO_SRC)/model/throughput.py

eco-bench-unpatched:
	@python3 scripts/eco_sources.py --design designs/hpu.json --out $(ECO_BENCH_COPY) --patch eco/tb.patch > /dev/null
	@rm -rf $(ECO_UNPATCHED)
	@mkdir -p $(ECO_UNPATCHED)
	@$(SOURCE_LIST) $(ECO_BENCH_COPY)/designs/hpu.json > $(ECO_UNPATCHED)/files.f
	@$(ECO_BENCH_LIST) $(ECO_BENCH_COPY)/designs/hpu.json >> $(ECO_UNPATCHED)/files.f
	@top=$$($(ECO_BENCH_TOP) $(ECO_BENCH_COPY)/designs/hpu.json) && period=$$($(ECO_PERIOD) $(ECO_BENCH_COPY)/designs/hpu.json) \
	  || exit 1; \
	for run in $(ECO_RUNS); do \
	  log=$(ECO_UNPATCHED)/$$run.log; status=0; \
	  $(ECO_TIMEOUT) $(call simulate,$(ECO_UNPATCHED)/files.f,$$top,+test=$$run +period_ns=$$period,$$log) || status=$$?; \
	  lanes=$$(grep -c -E '^  lane [0-7] key' $$log); misses=$$(grep -c -E '$(ECO_MISS)' $$log); \
	  if grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	    echo "FAIL +test=$$run passed on the unpatched RTL, log $$log"; exit 1; \
	  elif grep -q '^ERROR result mismatch' $$log && [ $$misses -gt 0 ] && [ $$misses -eq $$lanes ]; then \
	    echo "seen to fail, +test=$$run: $$(grep -m1 -E '$(ECO_MISS)' $$log | sed 's/^ *//')"; \
	  else \
	    echo "FAIL +test=$$run failed for another reason (exit status $$status), log $$log"; exit 1; \
	  fi; \
	done

.DEFAULT_GOAL := $(ECO_DEFAULT_GOAL)
