BENCH_BUILD := build/bench
BENCH_TOP := dspc_cluster_tb
BENCH_JSON = python3 -c 'import json, sys; print(json.load(open("design.json"))$(1))'
BENCH_RTL := $(shell $(call BENCH_JSON,["files"]) | tr -d "[]',")
BENCH_FILES := $(BENCH_RTL) $(sort $(wildcard models/*.sv)) $(sort $(wildcard models/cells/*.sv)) $(sort $(wildcard tb/*.sv))
BENCH_PERIOD_NS := $(shell $(call BENCH_JSON,["clocks"][0]["period_ns"]))
BENCH_CASES := $(sort $(wildcard tests/cases/*.hex))

.PHONY: bench cases

$(BENCH_BUILD)/obj/$(BENCH_TOP): $(BENCH_FILES)
	@mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module $(BENCH_TOP) \
		-Mdir $(BENCH_BUILD)/obj -o $(BENCH_TOP) $(BENCH_FILES) > $(BENCH_BUILD)/build.log 2>&1 \
		|| { grep -m 20 '%Error' $(BENCH_BUILD)/build.log; exit 1; }

# every plusargs entry of the bench key is one run; a run passes when its last line is BENCH PASS
bench: $(BENCH_BUILD)/obj/$(BENCH_TOP) $(BENCH_CASES)
	@failed=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_BUILD)/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BUILD)/obj/$(BENCH_TOP) $$plusargs +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  figures=$$(grep '^FIGURE' $$log | cut -d' ' -f2- | tr '\n' ' '); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
	    printf '%-22s pass  %5.1f s  %s\n' "$$name" "$$seconds" "$$figures"; \
	  else \
	    failed=$$((failed + 1)); \
	    printf '%-22s FAIL  %5.1f s  %s\n' "$$name" "$$seconds" "$$(grep -m1 -e '%Error' -e 'BENCH FAIL' $$log | cut -c1-160)"; \
	  fi; \
	done < <($(call BENCH_JSON,["bench"]["plusargs"]) | python3 -c 'import ast, sys; print("\n".join(ast.literal_eval(sys.stdin.read())))'); \
	test $$failed = 0 || { echo "$$failed bench run(s) failed, logs in $(BENCH_BUILD)"; exit 1; }

cases:
	python3 model/gen_cases.py -o tests/cases
