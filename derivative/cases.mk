# release 2.0: the cases of the 2,048-node store and the runs of its bench on the simulator
DERIVATIVE_CASES := tests/cases_2k
DERIVATIVE_CASES_RUN := python3 model/gen_cases.py --nodes 2048 --out $(DERIVATIVE_CASES)
DERIVATIVE_CASE_NAMES := workload figures backpressure malformed resets races opening large capacity edges bounds

.PHONY: derivative-cases derivative-cases-bad derivative-bench-sim derivative-bench-sim-bad

# the committed cases against the model, file for file
derivative-cases:
	@$(DERIVATIVE_CASES_RUN) --check
	@found=$$(cd $(DERIVATIVE_CASES) && ls *.hex | sed 's/\.hex$$//' | sort | tr '\n' ' '); \
	wanted=$$(echo $(DERIVATIVE_CASE_NAMES) | tr ' ' '\n' | sort | tr '\n' ' '); \
	[ "$$found" = "$$wanted" ] || { echo "FAIL: $(DERIVATIVE_CASES) holds $$found, the generator writes $$wanted"; exit 1; }
	@echo "derivative-cases: $(DERIVATIVE_CASES) is what the model writes at 2,048 nodes"

# A copy of the generator and the cases with one expected flit changed must fail the check. The copy
# keeps the layout of the project, so that the files' first lines stay the same.
DERIVATIVE_CASES_BAD_DIR = $(DERIVATIVE_DIR)/cases-bad
derivative-cases-bad:
	@rm -rf $(DERIVATIVE_CASES_BAD_DIR) && mkdir -p $(DERIVATIVE_CASES_BAD_DIR)/tests
	@cp -r model $(DERIVATIVE_CASES_BAD_DIR)/ && cp -r $(DERIVATIVE_CASES) $(DERIVATIVE_CASES_BAD_DIR)/tests/
	@sed -i '$$s/0$$/x/;$$s/[1-9a-f]$$/0/;$$s/x$$/1/' $(DERIVATIVE_CASES_BAD_DIR)/$(DERIVATIVE_CASES)/edges.hex
	@! cmp -s $(DERIVATIVE_CASES)/edges.hex $(DERIVATIVE_CASES_BAD_DIR)/$(DERIVATIVE_CASES)/edges.hex || { echo "FAIL: the spoiled copy equals the committed file"; exit 1; }
	@if (cd $(DERIVATIVE_CASES_BAD_DIR) && $(DERIVATIVE_CASES_RUN) --check) > $(DERIVATIVE_CASES_BAD_DIR)/check.log 2>&1; then \
	  echo "derivative-cases passed a spoiled edges.hex"; exit 1; fi
	@grep -q '^differ from the generator: edges.hex$$' $(DERIVATIVE_CASES_BAD_DIR)/check.log || \
	  { echo "the check failed, but not on edges.hex alone, see $(DERIVATIVE_CASES_BAD_DIR)/check.log"; exit 1; }
	@echo "derivative-cases failed the spoiled edges.hex, as it must"

# the twelve runs of the derivative bench on the 2.0 rtl and the simulation models of its macros
DERIVATIVE_BENCH_DIR ?= $(DERIVATIVE_DIR)/bench
DERIVATIVE_BENCH_TIME := timeout 900
DERIVATIVE_BENCH_RUNS = python3 -c 'import json; print("\n".join(json.load(open("derivative/design.json"))["bench"]["plusargs"]))'
DERIVATIVE_BENCH_MODELS := sim/fakeram7_256x256.sv sim/fakeram7_64x256.sv sim/fakeram7_64x28.sv
DERIVATIVE_BENCH_FILES = $(DERIVATIVE_RTL_FILES) $(DERIVATIVE_BENCH_MODELS) $(RTL_CELL_MODELS) $(DERIVATIVE_SRC)/tb/let_builder_tb.sv
DERIVATIVE_BENCH_LINES := '^(FIGURE |released |large tree|chains of|full store|bounds|store edges|after a core reset with|held beat)'

derivative-bench-sim: derivative-sources
	@mkdir -p $(DERIVATIVE_BENCH_DIR)
	@$(DERIVATIVE_BENCH_RUNS) > $(DERIVATIVE_BENCH_DIR)/runs.txt && [ $$(grep -c . $(DERIVATIVE_BENCH_DIR)/runs.txt) -eq 12 ] \
	  || { echo "FAIL: derivative/design.json does not list twelve bench runs"; exit 1; }
	@failed=0; \
	while read -r plusargs; do \
	  name=$$(echo $$plusargs | tr -d '+' | tr ' =' '_-'); log=$(DERIVATIVE_BENCH_DIR)/$$name.log; start=$$(date +%s%N); \
	  $(DERIVATIVE_BENCH_TIME) $(SIM_RUN) let_builder_tb $(DERIVATIVE_BENCH_FILES) $$plusargs < /dev/null > $$log 2>&1; status=$$?; \
	  took=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  cycles=$$(sed -n 's/^[a-z_]*: \([0-9]*\) core cycles$$/\1/p' $$log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -qE '^(ERROR|BENCH FAIL)' $$log; then \
	    echo "$$plusargs: BENCH PASS, $$cycles core cycles, $$((took / 1000)).$$((took % 1000 / 100)) s"; \
	    grep -E $(DERIVATIVE_BENCH_LINES) $$log | sed 's/^/  /'; \
	  else \
	    echo "$$plusargs FAIL: exit $$status, see $$log"; grep -E '^(ERROR|BENCH FAIL)' $$log | head -6 | sed 's/^/  /'; failed=1; \
	  fi; \
	done < $(DERIVATIVE_BENCH_DIR)/runs.txt; \
	[ $$failed -eq 0 ] && echo "derivative-bench-sim: twelve runs passed" || { echo "derivative-bench-sim FAIL"; exit 1; }

# Spoiled copies of the sources, each with the run that must fail on it: a store that drops the
# beat at an even load_last (twice), one that drops it only at addresses of 1,024 or more, one that
# writes by address bits 9:8, a walker that bounds descents on 10 bits of the count, one that checks
# the child range against 11 bits of it, a STATUS count in 26:16, and a bench that keeps bit 124 of
# the released trees.
DERIVATIVE_BENCH_BAD := store_2k_even_last_dropped:rtl/let_store.sv:races store_2k_even_last_dropped:rtl/let_store.sv:clear_errors \
  store_2k_even_last_upper_dropped:rtl/let_store.sv:clear_errors \
  store_2k_write_bank_low:rtl/let_store.sv:figures walker_2k_bound_10_bits:rtl/let_walker.sv:malformed \
  walker_2k_range_11_bits:rtl/let_walker.sv:clear_errors regs_2k_status_11_bits:rtl/let_regs.sv:figures \
  bench_2k_bit_124_kept:tb/let_builder_tb.sv:workload

# The upper even last beat is met only by the store edges' load of 2,047 beats, so the first error
# must come after that section's first pass, in a pass on that load (steps 5 and 6 of the edges
# suite) at node 2,046.
DERIVATIVE_BENCH_UPPER_LOG = $(DERIVATIVE_BENCH_DIR)/bad/store_2k_even_last_upper_dropped-clear_errors/clear_errors.log
DERIVATIVE_BENCH_UPPER_FIRST := 'step [56], flit [0-9]*: .* address 2046'

derivative-bench-sim-bad: derivative-sources
	@failed=0; for spoiled in $(DERIVATIVE_BENCH_BAD); do \
	  name=$${spoiled%%:*}; rest=$${spoiled#*:}; file=$${rest%%:*}; run=$${rest#*:}; copy=$(DERIVATIVE_BENCH_DIR)/bad/$$name-$$run; \
	  rm -rf $$copy && mkdir -p $$copy && cp -r $(DERIVATIVE_SRC)/rtl $(DERIVATIVE_SRC)/tb $$copy/; \
	  sed -f tests/cases/$$name.sed $(DERIVATIVE_SRC)/$$file > $$copy/$$file; \
	  if cmp -s $(DERIVATIVE_SRC)/$$file $$copy/$$file; then echo "$$name: the spoiled copy of $$file is unchanged"; failed=1; continue; fi; \
	  files=$$(echo "$(DERIVATIVE_BENCH_FILES)" | sed "s|$(DERIVATIVE_SRC)/|$$copy/|g"); \
	  $(DERIVATIVE_BENCH_TIME) $(SIM_RUN) let_builder_tb $$files +test=$$run < /dev/null > $$copy/$$run.log 2>&1; status=$$?; \
	  if grep -q '^BENCH PASS' $$copy/$$run.log; then echo "$$name: +test=$$run passed the spoiled $$file"; failed=1; \
	  elif [ $$status -eq 124 ] || ! grep -q '^BENCH FAIL' $$copy/$$run.log; then \
	    echo "$$name: +test=$$run reached no verdict (exit $$status), see $$copy/$$run.log"; failed=1; \
	  else echo "$$name: +test=$$run failed, as it must"; grep -m 2 '^ERROR' $$copy/$$run.log | sed 's/^/  /'; fi; \
	done; \
	first=$$(grep -m 1 '^ERROR' $(DERIVATIVE_BENCH_UPPER_LOG)); \
	if awk '/^store edges: / { edges = 1 } /^ERROR/ { exit !edges }' $(DERIVATIVE_BENCH_UPPER_LOG) \
	  && echo "$$first" | grep -q $(DERIVATIVE_BENCH_UPPER_FIRST); then \
	  echo "store_2k_even_last_upper_dropped: the first error is in the store edges, on the load of 2,047 beats"; \
	else echo "store_2k_even_last_upper_dropped: the first error is not in a pass on the load of 2,047 beats: $${first:-none}"; failed=1; fi; \
	[ $$failed -eq 0 ] && echo "derivative-bench-sim-bad: every spoiled copy failed its run" || { echo "derivative-bench-sim-bad FAIL"; exit 1; }
