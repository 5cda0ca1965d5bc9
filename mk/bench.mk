# Top-level testbench on the RTL

BUILD_DIR ?= build
PYTHON ?= python3
BENCH_DIR := $(BUILD_DIR)/bench
BENCH_JOBS ?= 2
BENCH_PERIOD_NS := 1.1765
BENCH_BIN := $(BENCH_DIR)/obj/Vdfa_engine_tb

# A second build at MISS_DEPTH 24, from a copy of the top with that default. Sign-off builds
# the bench once at the design's own parameters, so these runs stay out of design.json.
BENCH_DEEP := 24
BENCH_DEEP_DIR := $(BENCH_DIR)/depth$(BENCH_DEEP)
BENCH_DEEP_BIN := $(BENCH_DEEP_DIR)/obj/Vdfa_engine_tb
BENCH_DEEP_RUNS := '+depth=24 +test=miss' '+depth=24 +test=leaf_miss'

# Sources come from design.json, or from rtl/ while that file is missing
BENCH_RTL := $(shell if [ -f design.json ]; then $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; else ls rtl/*.v rtl/*.sv 2>/dev/null; fi)
BENCH_TB := $(shell if [ -f design.json ]; then $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))'; else echo tb/dfa_engine_tb.sv; fi)
BENCH_MODELS := $(wildcard tb/macros/*.v)

# Runs, one a line, from design.json or from this list while that file is missing
BENCH_RUNS := '+test=workload' '+test=random_bank,contexts_10,contexts_16,contexts_64' '+test=miss' \
  '+test=table_full' '+test=wide_nodes' '+test=backpressure' '+test=reset_core,staged_reset' '+test=reset_mem_cfg' \
  '+test=collisions,crowded_set,crowded_set_wide,guarded_bank1,guarded_bank0,dual_miss,spill_guard' \
  '+test=axil_reset_write,axil_reset_read,axil_reset_boundary,axil_reset_queued,axil' '+test=partial' '+test=model_traces'

.PHONY: bench

# $(1) object folder, $(2) build log, $(3) RTL files
define bench_verilate
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --assert -j $(BENCH_JOBS) --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style --top-module dfa_engine_tb \
	  --Mdir $(1) -o Vdfa_engine_tb -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  $(BENCH_TB) $(3) $(BENCH_MODELS) > $(2) 2>&1 \
	  || { grep -m 5 '%Error' $(2); exit 1; }
endef

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_TB) $(BENCH_MODELS)
	$(call bench_verilate,$(BENCH_DIR)/obj,$(BENCH_DIR)/build.log,$(BENCH_RTL))

$(BENCH_DEEP_DIR)/dfa_engine.v: rtl/dfa_engine.v
	mkdir -p $(BENCH_DEEP_DIR)
	sed 's/parameter MISS_DEPTH = [0-9]*/parameter MISS_DEPTH = $(BENCH_DEEP)/' $< > $@
	grep -q 'parameter MISS_DEPTH = $(BENCH_DEEP)$$' $@ || { echo "no MISS_DEPTH default in $<"; rm -f $@; exit 1; }

$(BENCH_DEEP_BIN): $(BENCH_DEEP_DIR)/dfa_engine.v $(BENCH_RTL) $(BENCH_TB) $(BENCH_MODELS)
	$(call bench_verilate,$(BENCH_DEEP_DIR)/obj,$(BENCH_DEEP_DIR)/build.log,$(filter-out rtl/dfa_engine.v,$(BENCH_RTL)) $<)

# A run passes when it exits 0, prints no BENCH FAIL or Verilator error, and its last
# line ahead of the Verilator report is BENCH PASS. A run that starts with +depth=N takes
# the build of that depth, and fails when there is none.
bench: $(BENCH_BIN) $(BENCH_DEEP_BIN)
	@if [ -f design.json ]; then \
	  $(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'; \
	else \
	  printf '%s\n' $(BENCH_RUNS); \
	fi > $(BENCH_DIR)/plusargs.txt
	@printf '%s\n' $(BENCH_DEEP_RUNS) >> $(BENCH_DIR)/plusargs.txt
	@passed=0; failed=0; \
	while IFS= read -r arguments; do \
	  name=$$(echo "$$arguments" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_DIR)/run.$$name.log; \
	  depth=$$(echo "$$arguments" | sed -n 's/^+depth=\([0-9]*\).*/\1/p'); \
	  binary=$(BENCH_BIN); \
	  if [ -n "$$depth" ]; then binary=$(BENCH_DIR)/depth$$depth/obj/Vdfa_engine_tb; fi; \
	  start=$$(date +%s%N); \
	  timeout 300 $$binary $$arguments +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; code=$$?; \
	  tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	  last=$$(grep -v -E '^(- |FIGURE |SIGNOFF )|^[[:space:]]*$$' $$log | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' $$log; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	  fi; \
	  echo "$$name: $${last:-no output} ($$((tenths / 10)).$$((tenths % 10)) s)"; \
	done < $(BENCH_DIR)/plusargs.txt; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The runs of design.json and of the list above must be the same
.PHONY: check-bench-runs
check-bench-runs:
	@diff <($(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))') \
	  <(printf '%s\n' $(BENCH_RUNS)) || { echo "check-bench-runs: design.json and mk/bench.mk list other runs"; exit 1; }
	@echo "check-bench-runs: $$(printf '%s\n' $(BENCH_RUNS) | wc -l) runs, the same in design.json and mk/bench.mk"

# The miss run's own checks must fail on a case that asks for a line twice.
.PHONY: check-bench-cases
check-bench-cases: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)
	@if timeout 300 $(BENCH_BIN) +test=miss +case=bad_miss +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/run.bad_miss.log 2>&1 \
	    && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/run.bad_miss.log; then \
	  tail -n 5 $(BENCH_DIR)/run.bad_miss.log; echo "check-bench-cases: the bad_miss case passed"; exit 1; fi
	@grep -E 'BENCH FAIL: [0-9]+ requests for line' $(BENCH_DIR)/run.bad_miss.log \
	  || { tail -n 5 $(BENCH_DIR)/run.bad_miss.log; echo "check-bench-cases: the bad_miss case failed for another reason"; exit 1; }
