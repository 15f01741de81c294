include tools/sim.mk

# lane-index checks bound into pack, over every bench run on the rtl
INDEX_DIR ?= build/index
INDEX_TIME := timeout 600
INDEX_READS := 6
INDEX_FILES = $(RTL_FILES) sim/fakeram_256x128.sv sim/fakeram7_64x256.sv sim/fakeram7_64x28.sv \
  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/let_index_checks.sv tb/let_builder_tb.sv
INDEX_RUNS := python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'

.PHONY: check-index check-index-bad

# A run passes with all its checks counted and none failed. A check that no run reaches fails, and
# a check that some runs never reach (the queue write, with ample credit) is counted over all runs.
check-index:
	@mkdir -p $(INDEX_DIR) && rm -f $(INDEX_DIR)/*.log
	@$(INDEX_RUNS) > $(INDEX_DIR)/runs.txt && [ -s $(INDEX_DIR)/runs.txt ] || { echo "FAIL: no bench runs in design.json"; exit 1; }
	@failed=0; runs=0; \
	while read -r plusargs; do \
	  runs=$$((runs + 1)); name=$$(echo $$plusargs | tr -d '+' | tr ' =' '_-'); log=$(INDEX_DIR)/$$name.log; \
	  $(INDEX_TIME) $(SIM_RUN) let_builder_tb $(INDEX_FILES) $$plusargs > $$log 2>&1; status=$$?; \
	  counts=$$(sed -n 's/^INDEX \([^ ]*\) [^ ]*: \([0-9]*\) reads checked, 0 failed$$/\1 \2/p' $$log); \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && [ $$(echo "$$counts" | grep -c .) -eq $(INDEX_READS) ]; then \
	    echo "$$plusargs:" $$(echo "$$counts" | awk '{ print $$2 }') "reads checked"; \
	  else \
	    echo "$$plusargs FAIL: exit $$status, see $$log"; grep -E '^(ERROR|BENCH FAIL|INDEX)' $$log | head -8; failed=1; \
	  fi; \
	done < $(INDEX_DIR)/runs.txt; \
	cat $(INDEX_DIR)/*.log | awk -v runs=$$runs -v reads=$(INDEX_READS) ' \
	  /^INDEX / { name = $$2; sum[name] += $$4; if (!(name in seen)) { seen[name] = 1; order[++names] = name } } \
	  END { for (i = 1; i <= names; i++) { printf "%s: %d reads checked in %d runs\n", order[i], sum[order[i]], runs; if (sum[order[i]] == 0) bad = 1 } \
	        if (names != reads) { printf "FAIL: %d checks reported, not %d\n", names, reads; bad = 1 } exit bad }' || failed=1; \
	[ $$failed -eq 0 ] && echo "check-index: $$runs runs passed" || { echo "check-index FAIL"; exit 1; }

# the sender's lane index forced to 6 for one cycle in a run that passes without it
check-index-bad:
	@mkdir -p $(INDEX_DIR)
	@if $(INDEX_TIME) $(SIM_RUN) let_index_force $(INDEX_FILES) tests/cases/index_force_lane.sv +test=figures > $(INDEX_DIR)/bad.log 2>&1; then \
	  echo "check-index passed a lane index past the last lane"; exit 1; fi
	@grep -m 1 'index check held\[take_lane\]: lane 6' $(INDEX_DIR)/bad.log || { echo "the run failed, but not on the forced index, see $(INDEX_DIR)/bad.log"; exit 1; }
	@grep '^INDEX' $(INDEX_DIR)/bad.log
	@echo "check-index failed the forced lane index, as it must"
