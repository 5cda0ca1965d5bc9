# Top-level testbench on the RTL

BUILD_DIR ?= build
PYTHON ?= python3
BENCH_DIR := $(BUILD_DIR)/bench
BENCH_JOBS ?= 2
BENCH_PERIOD_NS := 1.1765
BENCH_BIN := $(BENCH_DIR)/obj/Vdfa_engine_tb

# Sources come from design.json, or from rtl/ while that file is missing
BENCH_RTL := $(shell if [ -f design.json ]; then $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; else ls rtl/*.v rtl/*.sv 2>/dev/null; fi)
BENCH_TB := $(shell if [ -f design.json ]; then $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))'; else echo tb/dfa_engine_tb.sv; fi)
BENCH_MODELS := $(wildcard tb/macros/*.v)

.PHONY: bench

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_TB) $(BENCH_MODELS)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --assert -j $(BENCH_JOBS) --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style --top-module dfa_engine_tb \
	  --Mdir $(BENCH_DIR)/obj -o Vdfa_engine_tb -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  $(BENCH_TB) $(BENCH_RTL) $(BENCH_MODELS) > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(BENCH_DIR)/build.log; exit 1; }

# A run passes when it exits 0, prints no BENCH FAIL or Verilator error, and its last
# line ahead of the Verilator report is BENCH PASS.
bench: $(BENCH_BIN)
	@if [ -f design.json ]; then \
	  $(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'; \
	else \
	  printf '+test=%s\n' workload random_bank,contexts_10,contexts_16,contexts_64 miss table_full wide_nodes backpressure \
	    reset_core,staged_reset reset_mem_cfg collisions,crowded_set,crowded_set_wide,guarded_bank1,guarded_bank0,dual_miss,spill_guard axil_reset_write,axil_reset_read,axil_reset_boundary,axil_reset_queued,axil \
	    partial model_traces; \
	fi > $(BENCH_DIR)/plusargs.txt
	@passed=0; failed=0; \
	while IFS= read -r arguments; do \
	  name=$$(echo "$$arguments" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_DIR)/run.$$name.log; \
	  timeout 300 $(BENCH_BIN) $$arguments +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; code=$$?; \
	  last=$$(grep -v -E '^(- |FIGURE |SIGNOFF )|^[[:space:]]*$$' $$log | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' $$log; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	  fi; \
	  echo "$$name: $$last"; \
	done < $(BENCH_DIR)/plusargs.txt; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The miss run's own checks must fail on a case that asks for a line twice.
.PHONY: check-bench-cases
check-bench-cases: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)
	@if timeout 300 $(BENCH_BIN) +test=miss +case=bad_miss +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/run.bad_miss.log 2>&1 \
	    && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/run.bad_miss.log; then \
	  tail -n 5 $(BENCH_DIR)/run.bad_miss.log; echo "check-bench-cases: the bad_miss case passed"; exit 1; fi
	@grep -E 'BENCH FAIL: [0-9]+ requests for line' $(BENCH_DIR)/run.bad_miss.log \
	  || { tail -n 5 $(BENCH_DIR)/run.bad_miss.log; echo "check-bench-cases: the bad_miss case failed for another reason"; exit 1; }
