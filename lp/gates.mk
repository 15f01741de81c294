include tools/sim.mk

# Clock-gate checks bound into the design, over every bench run of a level. The level is release
# 1.3 unless told otherwise: GATES_DESIGN names its design file, GATES_LEVEL_DIR the folder that
# the file's build/<level> paths stand for, and GATES_SOURCES the target that makes its sources.
# A level with other macros or gates names its own models, checker and number of checks.
GATES_DIR ?= build/gates
GATES_DESIGN ?= lp/design.json
GATES_LEVEL_DIR ?= $(LP_DIR)
GATES_SOURCES ?= lp-sources
GATES_TIME := timeout 600
GATES_CHECKS ?= 58
GATES_CHECKER ?= lp/let_gate_checks.sv
GATES_MACRO_MODELS ?= sim/fakeram_256x128.sv sim/fakeram7_64x256.sv sim/fakeram7_64x28.sv
gates_design = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
  files = design["bench"]["files"] if sys.argv[3] == "bench" else design["files"]; \
  print(" ".join(sys.argv[2] + "/" + path.split("/", 2)[2] if path.startswith("build/") else path for path in files))' \
  $(GATES_DESIGN) $(GATES_LEVEL_DIR) $(1))
GATES_RTL = $(call gates_design,rtl)
GATES_RTL_DIR = $(patsubst %/,%,$(dir $(firstword $(GATES_RTL))))
GATES_BENCH = $(call gates_design,bench)
GATES_FILES = $(GATES_RTL) $(GATES_MACRO_MODELS) $(RTL_CELL_MODELS) $(GATES_CHECKER) $(GATES_BENCH)
GATES_RUNS = python3 -c 'import json; print("\n".join(json.load(open("$(GATES_DESIGN)"))["bench"]["plusargs"]))'
GATES_LINES := -e 's/^GATE \([^ ]*\) [^ ]*: \([0-9]*\) pulses, \([0-9]*\) held edges, \([0-9]*\) free edges checked, \([0-9]*\) failed$$/GATE \1 \2 \3 \4 \5/p' \
  -e 's/^READ \([^ ]*\) [^ ]*: \([0-9]*\) reads checked, \([0-9]*\) failed$$/READ \1 \2 0 0 \3/p'

.PHONY: check-gates check-gates-bad

# A run passes when the bench passes and every check reports with none failed. A check that no run
# reaches fails: a gate must be seen to pulse where one is due in some run, a read check to see a read.
check-gates: $(GATES_SOURCES)
	@mkdir -p $(GATES_DIR) && rm -f $(GATES_DIR)/*.log $(GATES_DIR)/*.counts
	@$(GATES_RUNS) > $(GATES_DIR)/runs.txt && [ -s $(GATES_DIR)/runs.txt ] || { echo "FAIL: no bench runs in $(GATES_DESIGN)"; exit 1; }
	@failed=0; runs=0; \
	while read -r plusargs; do \
	  runs=$$((runs + 1)); name=$$(echo $$plusargs | tr -d '+' | tr ' =' '_-'); log=$(GATES_DIR)/$$name.log; \
	  start=$$(date +%s%N); \
	  $(GATES_TIME) $(SIM_RUN) let_builder_tb $(GATES_FILES) $$plusargs < /dev/null > $$log 2>&1; status=$$?; \
	  took=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  sed -n $(GATES_LINES) $$log > $(GATES_DIR)/$$name.counts; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && [ $$(grep -c . $(GATES_DIR)/$$name.counts) -eq $(GATES_CHECKS) ] \
	    && [ $$(grep -cE '^(GATE|READ) ' $$log) -eq $(GATES_CHECKS) ] && awk '$$6 != 0 { bad = 1 } END { exit bad }' $(GATES_DIR)/$$name.counts; then \
	    awk -v run="$$plusargs" -v took=$$took ' \
	      $$1 == "GATE" { pulses += $$3; held += $$4; free += $$5 } $$1 == "READ" { reads += $$3 } \
	      END { printf "%s: %d pulses, %d held edges, %d free edges, %d reads checked, 0 failed, %.1f s\n", run, pulses, held, free, reads, took / 1000 }' $(GATES_DIR)/$$name.counts; \
	  else \
	    echo "$$plusargs FAIL: exit $$status, see $$log"; grep -E '^(ERROR|BENCH FAIL)|(gate|read) check' $$log | head -8; failed=1; \
	  fi; \
	done < $(GATES_DIR)/runs.txt; \
	cat $(GATES_DIR)/*.counts | awk -v runs=$$runs -v checks=$(GATES_CHECKS) ' \
	  { name = $$2; sum[name] += $$3; if (!(name in seen)) { seen[name] = 1; order[++names] = name; kind[name] = $$1 } } \
	  END { for (i = 1; i <= names; i++) { n = order[i]; printf "%s: %d %s checked in %d runs\n", n, sum[n], kind[n] == "GATE" ? "pulses" : "reads", runs; \
	          if (sum[n] == 0) { printf "FAIL: %s is reached by no run\n", n; bad = 1 } } \
	        if (names != checks) { printf "FAIL: %d checks reported, not %d\n", names, checks; bad = 1 } exit bad }' || failed=1; \
	[ $$failed -eq 0 ] && echo "check-gates: $$runs runs passed" || { echo "check-gates FAIL"; exit 1; }

# the enable of record bank 1's gate forced on in a run that passes without it
check-gates-bad: $(GATES_SOURCES)
	@mkdir -p $(GATES_DIR)
	@if $(GATES_TIME) $(SIM_RUN) let_gate_force $(GATES_FILES) tests/cases/gate_force_on.sv +test=figures > $(GATES_DIR)/bad.log 2>&1; then \
	  echo "check-gates passed a record gate forced open"; exit 1; fi
	@grep -q '^BENCH PASS' $(GATES_DIR)/bad.log || { echo "the bench failed with the gate forced open, see $(GATES_DIR)/bad.log"; exit 1; }
	@grep -m 1 'gate check u_store.g_bank\[1\].u_record.u_gate: pulse where none is due' $(GATES_DIR)/bad.log \
	  || { echo "the run failed, but not on the forced gate, see $(GATES_DIR)/bad.log"; exit 1; }
	@sed -n $(GATES_LINES) $(GATES_DIR)/bad.log | awk -v checks=$(GATES_CHECKS) '$$6 != 0 && $$2 != "u_store.g_bank[1].u_record.u_gate" { other = 1 } END { exit other || NR != checks }' \
	  || { echo "checks other than the forced gate failed, or not every check reported, see $(GATES_DIR)/bad.log"; exit 1; }
	@grep '^GATE u_store.g_bank\[1\].u_record.u_gate ' $(GATES_DIR)/bad.log
	@echo "check-gates failed the forced record gate, as it must"

# each surviving mutant of the sign-off's mutant check that sticks a gate enable open, which no
# port shows since the load conditions stay in the registers' next state, must fail check-gates
GATES_SURVIVORS := flits:u_status.u_flits_gate copy:u_regs.u_copy_gate stack:u_walker.u_stack_control.u_gate
.PHONY: check-gates-survivors
check-gates-survivors: $(GATES_SOURCES)
	@mkdir -p $(GATES_DIR)
	@failed=0; for pair in $(GATES_SURVIVORS); do \
	  gate=$${pair%%:*}; path=$${pair#*:}; log=$(GATES_DIR)/survivor_$$gate.log; \
	  if $(GATES_TIME) $(SIM_RUN) let_gate_survivor $(GATES_FILES) tests/cases/gate_survivors.sv +test=figures +gate=$$gate > $$log 2>&1; then \
	    echo "$$gate: check-gates passed the gate forced open"; failed=1; \
	  elif ! grep -q '^BENCH PASS' $$log; then \
	    echo "$$gate: the bench failed with the gate forced open, see $$log"; failed=1; \
	  elif grep -q "gate check $$path: pulse where none is due" $$log; then \
	    echo "$$gate: $$(grep -m 1 "^GATE $$path " $$log | sed 's/ [^ ]*: /: /')"; \
	  else \
	    echo "$$gate: the run failed, but not on the forced gate, see $$log"; failed=1; \
	  fi; \
	done; [ $$failed -eq 0 ] && echo "check-gates-survivors: every forced gate failed, as it must" || { echo "check-gates-survivors FAIL"; exit 1; }

# the status counters against their own events over every bench run, bound into the status unit
COUNTERS_FILES = $(GATES_RTL) $(GATES_MACRO_MODELS) $(RTL_CELL_MODELS) lp/let_counter_checks.sv $(GATES_BENCH)
.PHONY: check-counters check-counters-bad
check-counters: $(GATES_SOURCES)
	@mkdir -p $(GATES_DIR)
	@$(GATES_RUNS) > $(GATES_DIR)/counter_runs.txt && [ -s $(GATES_DIR)/counter_runs.txt ] || { echo "FAIL: no bench runs in $(GATES_DESIGN)"; exit 1; }
	@failed=0; while read -r plusargs; do \
	  name=$$(echo $$plusargs | tr -d '+' | tr ' =' '_-'); log=$(GATES_DIR)/counters_$$name.log; \
	  $(GATES_TIME) $(SIM_RUN) let_builder_tb $(COUNTERS_FILES) $$plusargs < /dev/null > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && [ $$(grep -c '^COUNTER .* 0 failed$$' $$log) -eq 4 ]; then \
	    echo "$$plusargs: $$(grep '^COUNTER NODES_TESTED' $$log | sed 's/^COUNTER //')"; \
	  else echo "$$plusargs FAIL: exit $$status, see $$log"; grep -E '^(ERROR|BENCH FAIL|COUNTER)' $$log | head -6; failed=1; fi; \
	done < $(GATES_DIR)/counter_runs.txt; \
	[ $$failed -eq 0 ] && echo "check-counters: every run passed" || { echo "check-counters FAIL"; exit 1; }

# surviving mutant 92 of the sign-off's mutant check, NODES_TESTED bit 12 stuck at 0, on a copy
check-counters-bad: $(GATES_SOURCES)
	@rm -rf $(GATES_DIR)/spoiled && mkdir -p $(GATES_DIR)/spoiled && cp $(GATES_RTL) $(GATES_DIR)/spoiled/
	@sed -i -f tests/cases/counter_bit_stuck.sed $(GATES_DIR)/spoiled/let_status.sv
	@! cmp -s $(GATES_DIR)/spoiled/let_status.sv $(GATES_RTL_DIR)/let_status.sv || { echo "the spoiling script changed nothing"; exit 1; }
	@if $(GATES_TIME) $(SIM_RUN) let_builder_tb $(patsubst $(GATES_RTL_DIR)/%,$(GATES_DIR)/spoiled/%,$(COUNTERS_FILES)) +test=opening \
	    > $(GATES_DIR)/counters_bad.log 2>&1; then echo "check-counters passed NODES_TESTED with bit 12 stuck at 0"; exit 1; fi
	@grep -q '^BENCH PASS' $(GATES_DIR)/counters_bad.log || { echo "the bench failed on the spoiled copy, see $(GATES_DIR)/counters_bad.log"; exit 1; }
	@grep -m 1 'counter check NODES_TESTED' $(GATES_DIR)/counters_bad.log || { echo "the run failed, but not on NODES_TESTED"; exit 1; }
	@echo "check-counters failed NODES_TESTED with bit 12 stuck at 0, as it must, where the bench passes"
