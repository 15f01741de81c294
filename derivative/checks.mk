# the gate, counter, gate tree and lane hold checks of release 1.3 on the release 2.0 sources, over
# the level's bench runs, with the store's pairing rules in the gate checker and the level's gate map
DERIVATIVE_MACRO_MODELS := sim/fakeram7_256x256.sv sim/fakeram7_64x256.sv sim/fakeram7_64x28.sv
DERIVATIVE_GATE_CHECKER := $(DERIVATIVE_DIR)/gate-checker/let_gate_checks.sv
DERIVATIVE_GATES_CHECKS := 59
DERIVATIVE_GATE_TREE_DEF ?= $(DERIVATIVE_DIR)/flow/final.def
DERIVATIVE_GATE_TREE_DIR ?= $(DERIVATIVE_DIR)/gate-tree
DERIVATIVE_GATES_ARGS = GATES_DESIGN=derivative/design.json GATES_LEVEL_DIR=$(DERIVATIVE_DIR) GATES_SOURCES=derivative-sources \
  GATES_DIR=$(DERIVATIVE_DIR)/gates GATES_CHECKER=$(DERIVATIVE_GATE_CHECKER) GATES_CHECKS=$(DERIVATIVE_GATES_CHECKS) \
  GATES_MACRO_MODELS="$(DERIVATIVE_MACRO_MODELS)" \
  GATE_TREE_DEF=$(DERIVATIVE_GATE_TREE_DEF) GATE_TREE_MAP=derivative/gate_map.tsv GATE_TREE_DIR=$(DERIVATIVE_GATE_TREE_DIR) \
  MACROS="$(notdir $(basename $(DERIVATIVE_MACRO_MODELS)))" \
  LANE_HOLD_DESIGN=derivative/design.json LANE_HOLD_RTL="$(DERIVATIVE_RTL_FILES)" LANE_HOLD_SOURCES=derivative-sources \
  LANE_HOLD_DIR=$(DERIVATIVE_DIR)/lane-hold LANE_HOLD_MACRO_MODELS="$(DERIVATIVE_MACRO_MODELS)"

# the release 1.3 checker with the store's pairing register and its own rules for the macro gates
$(DERIVATIVE_GATE_CHECKER): lp/let_gate_checks.sv derivative/gate_checks.patch
	@mkdir -p $(@D)
	patch -s -o - --reject-file=- lp/let_gate_checks.sv < derivative/gate_checks.patch > $@.new || { rm -f $@.new; exit 1; }
	mv $@.new $@

.PHONY: derivative-check-gates derivative-check-gates-bad derivative-check-counters derivative-check-counters-bad \
  derivative-check-gate-tree derivative-check-gate-tree-bad derivative-check-lane-hold derivative-check-lane-hold-bad
derivative-check-gates: $(DERIVATIVE_GATE_CHECKER)
	@$(MAKE) --no-print-directory check-gates $(DERIVATIVE_GATES_ARGS)
derivative-check-counters:
	@$(MAKE) --no-print-directory check-counters $(DERIVATIVE_GATES_ARGS)
derivative-check-counters-bad:
	@$(MAKE) --no-print-directory check-counters-bad $(DERIVATIVE_GATES_ARGS)
derivative-check-gate-tree:
	@$(MAKE) --no-print-directory check-gate-tree $(DERIVATIVE_GATES_ARGS)
derivative-check-gate-tree-bad:
	@$(MAKE) --no-print-directory check-gate-tree-bad $(DERIVATIVE_GATES_ARGS)
derivative-check-lane-hold:
	@$(MAKE) --no-print-directory check-lane-hold $(DERIVATIVE_GATES_ARGS)
derivative-check-lane-hold-bad:
	@$(MAKE) --no-print-directory check-lane-hold-bad $(DERIVATIVE_GATES_ARGS)

# Two spoiled copies of the store, each in a run where the bench still passes. In the first the
# macro enables and the write take every beat, so each even beat writes its word early with a zero
# odd half, which its odd beat overwrites. In the second the pairing register's gate opens on odd
# beats too, which its load condition ignores. Each must fail on its own gates and on nothing else,
# and the run's full load of 2,048 nodes reaches every bank.
DERIVATIVE_GATES_BAD_RUN := +test=figures
DERIVATIVE_SPOILED_DIR = $(DERIVATIVE_DIR)/gates/spoiled_store
DERIVATIVE_STORE = $(filter %/let_store.sv,$(DERIVATIVE_RTL_FILES))
DERIVATIVE_BENCH = $(patsubst build/derivative/%,$(DERIVATIVE_DIR)/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("derivative/design.json"))["bench"]["files"]))'))
DERIVATIVE_SPOILED_FILES = $(patsubst %/let_store.sv,$(DERIVATIVE_SPOILED_DIR)/let_store.sv,$(DERIVATIVE_RTL_FILES)) \
  $(DERIVATIVE_MACRO_MODELS) $(RTL_CELL_MODELS) $(DERIVATIVE_GATE_CHECKER) $(DERIVATIVE_BENCH)
derivative-check-gates-bad: derivative-sources $(DERIVATIVE_GATE_CHECKER)
	@failed=0; \
	spoil() { \
	  log=$(DERIVATIVE_DIR)/gates/bad_$$1.log; \
	  rm -rf $(DERIVATIVE_SPOILED_DIR) && mkdir -p $(DERIVATIVE_SPOILED_DIR); \
	  sed -f tests/cases/$$1.sed $(DERIVATIVE_STORE) > $(DERIVATIVE_SPOILED_DIR)/let_store.sv; \
	  if cmp -s $(DERIVATIVE_SPOILED_DIR)/let_store.sv $(DERIVATIVE_STORE); then \
	    echo "$$1: the spoiling script changed nothing"; failed=1; return; fi; \
	  if $(GATES_TIME) $(SIM_RUN) let_builder_tb $(DERIVATIVE_SPOILED_FILES) $(DERIVATIVE_GATES_BAD_RUN) < /dev/null > $$log 2>&1; then \
	    echo "$$1: check-gates passed the spoiled store"; failed=1; \
	  elif ! grep -q '^BENCH PASS' $$log; then \
	    echo "$$1: the bench failed on the spoiled store, see $$log"; failed=1; \
	  elif ! grep -q "gate check $$2: pulse where none is due" $$log; then \
	    echo "$$1: the run failed, but not on $$2, see $$log"; failed=1; \
	  elif ! sed -n $(GATES_LINES) $$log | awk -v checks=$(DERIVATIVE_GATES_CHECKS) -v gates="$$3" -v count=$$4 \
	      '$$6 != 0 { if ($$2 ~ gates) spoiled++; else other = 1 } END { exit other || spoiled != count || NR != checks }'; then \
	    echo "$$1: not all $$4 of $$3 failed, another check failed, or not every check reported, see $$log"; failed=1; \
	  else \
	    echo "$$1:"; grep -m 1 "gate check $$2: pulse where none is due" $$log | sed 's/^.*: gate check/  gate check/'; \
	    sed -n $(GATES_LINES) $$log | awk -v gates="$$3" '$$2 ~ gates { printf "  %s: %d pulses, %d held edges, %d failed\n", $$2, $$3, $$4, $$6 }'; \
	  fi; \
	}; \
	spoil store_gate_every_beat 'u_store.g_bank\[0\].u_record.u_gate' '^u_store[.]g_bank[[][0-3][]][.]u_(record|payload)[.]u_gate$$' 8; \
	spoil store_pair_gate_every_beat 'u_store.u_pair_gate' '^u_store[.]u_pair_gate$$' 1; \
	[ $$failed -eq 0 ] && echo "derivative-check-gates-bad: both spoiled stores failed on their own gates, as they must, where the bench passes" \
	  || { echo "derivative-check-gates-bad FAIL"; exit 1; }

# the surviving gate mutants of release 1.3 on the 2.0 sources, each gate forced open in figures,
# must fail on that gate alone with every check reported
.PHONY: derivative-check-gates-survivors
derivative-check-gates-survivors: $(DERIVATIVE_GATE_CHECKER)
	@$(MAKE) --no-print-directory check-gates-survivors $(DERIVATIVE_GATES_ARGS)
	@failed=0; for pair in $(GATES_SURVIVORS); do \
	  gate=$${pair%%:*}; path=$${pair#*:}; log=$(DERIVATIVE_DIR)/gates/survivor_$$gate.log; \
	  sed -n $(GATES_LINES) $$log | awk -v checks=$(DERIVATIVE_GATES_CHECKS) -v gate="$$path" \
	    '$$6 != 0 && $$2 != gate { other = 1 } END { exit other || NR != checks }' \
	    || { echo "$$gate: a check other than $$path failed, or not every check reported, see $$log"; failed=1; }; \
	done; [ $$failed -eq 0 ] && echo "derivative-check-gates-survivors: each forced gate failed alone, all $(DERIVATIVE_GATES_CHECKS) checks reported, where the bench passes" \
	  || { echo "derivative-check-gates-survivors FAIL"; exit 1; }

# store read checks bound into let_store, over the twelve bench runs
STORE_READS_DIR = $(DERIVATIVE_DIR)/store-reads
STORE_READS_FILES = $(DERIVATIVE_RTL_FILES) $(DERIVATIVE_BENCH_MODELS) $(RTL_CELL_MODELS) derivative/let_store_read_checks.sv \
  $(DERIVATIVE_SRC)/tb/let_builder_tb.sv
STORE_READS_LINE := 's/^STORE READS [^ ]*: \([0-9]*\) cycles checked, \([0-9]*\) with a load, \([0-9]*\) record reads, \([0-9]*\) payload reads, \([0-9]*\) failed$$/\1 \2 \3 \4 \5/p'

.PHONY: derivative-check-store-reads derivative-check-store-reads-bad

# A run passes with the bench passed and one checker reported with none failed. Cycles with a load
# and reads of both kinds must be seen over the runs.
derivative-check-store-reads: derivative-sources
	@mkdir -p $(STORE_READS_DIR) && rm -f $(STORE_READS_DIR)/*.log $(STORE_READS_DIR)/*.counts
	@$(DERIVATIVE_BENCH_RUNS) > $(STORE_READS_DIR)/runs.txt && [ $$(grep -c . $(STORE_READS_DIR)/runs.txt) -eq 12 ] \
	  || { echo "FAIL: derivative/design.json does not list twelve bench runs"; exit 1; }
	@failed=0; runs=0; \
	while read -r plusargs; do \
	  runs=$$((runs + 1)); name=$$(echo $$plusargs | tr -d '+' | tr ' =' '_-'); log=$(STORE_READS_DIR)/$$name.log; start=$$(date +%s%N); \
	  $(DERIVATIVE_BENCH_TIME) $(SIM_RUN) let_builder_tb $(STORE_READS_FILES) $$plusargs < /dev/null > $$log 2>&1; status=$$?; \
	  took=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  sed -n $(STORE_READS_LINE) $$log > $(STORE_READS_DIR)/$$name.counts; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -qE '^(ERROR|BENCH FAIL)' $$log \
	    && [ $$(grep -c '^STORE READS' $$log) -eq 1 ] && [ $$(grep -c . $(STORE_READS_DIR)/$$name.counts) -eq 1 ] \
	    && awk '$$5 != 0 { bad = 1 } END { exit bad }' $(STORE_READS_DIR)/$$name.counts; then \
	    awk -v run="$$plusargs" -v took=$$took '{ printf "%s: BENCH PASS, %d cycles checked, %d with a load, %d record reads, %d payload reads, 0 failed, %.1f s\n", \
	      run, $$1, $$2, $$3, $$4, took / 1000 }' $(STORE_READS_DIR)/$$name.counts; \
	  else \
	    echo "$$plusargs FAIL: exit $$status, see $$log"; grep -E '^(ERROR|BENCH FAIL|STORE READS)' $$log | head -6 | sed 's/^/  /'; failed=1; \
	  fi; \
	done < $(STORE_READS_DIR)/runs.txt; \
	cat $(STORE_READS_DIR)/*.counts | awk -v runs=$$runs ' \
	  { cycles += $$1; loads += $$2; records += $$3; payloads += $$4; failed += $$5 } \
	  END { printf "over %d runs: %d cycles checked, %d with a load, %d record reads, %d payload reads, %d failed\n", runs, cycles, loads, records, payloads, failed; \
	        if (loads == 0 || records == 0 || payloads == 0) { print "FAIL: no load, record read or payload read was seen"; exit 1 } }' || failed=1; \
	[ $$failed -eq 0 ] && echo "derivative-check-store-reads: $$runs runs passed, no read met a load" || { echo "derivative-check-store-reads FAIL"; exit 1; }

# A start while loading is high finds tree_loaded low and walks nothing, so a copy of the intake
# without ~loading fails only the bench. The spoiled start drops ~load_accept instead: a pass that
# starts on the first beat of a load walks the old tree while loading is high. Races has a pass
# closing one cycle before that beat.
STORE_READS_BAD := tests/cases/intake_start_on_beat.sed
STORE_READS_BAD_RUN := +test=races
STORE_READS_BAD_DIR = $(STORE_READS_DIR)/bad
derivative-check-store-reads-bad: derivative-sources
	@rm -rf $(STORE_READS_BAD_DIR) && mkdir -p $(STORE_READS_BAD_DIR) && cp -r $(DERIVATIVE_SRC)/rtl $(STORE_READS_BAD_DIR)/
	@sed -i -f $(STORE_READS_BAD) $(STORE_READS_BAD_DIR)/rtl/let_intake.sv
	@! cmp -s $(DERIVATIVE_SRC)/rtl/let_intake.sv $(STORE_READS_BAD_DIR)/rtl/let_intake.sv || { echo "the spoiling script changed nothing"; exit 1; }
	@log=$(STORE_READS_BAD_DIR)/races.log; \
	$(DERIVATIVE_BENCH_TIME) $(SIM_RUN) let_builder_tb $(subst $(DERIVATIVE_SRC)/rtl/,$(STORE_READS_BAD_DIR)/rtl/,$(STORE_READS_FILES)) \
	  $(STORE_READS_BAD_RUN) < /dev/null > $$log 2>&1; status=$$?; \
	if [ $$status -eq 124 ] || ! grep -qE '^(BENCH PASS|BENCH FAIL)' $$log; then \
	  echo "$(STORE_READS_BAD_RUN) reached no verdict on the spoiled start (exit $$status), see $$log"; exit 1; fi; \
	failures=$$(sed -n $(STORE_READS_LINE) $$log | awk '{ failed += $$5 } END { print NR ? failed : 0 }'); \
	if ! grep -qE 'store read check: (record|payload) read during a load' $$log || [ "$$failures" -eq 0 ]; then \
	  echo "derivative-check-store-reads passed a pass start on a load beat, see $$log"; exit 1; fi; \
	grep -m 1 -E 'store read check: (record|payload) read during a load' $$log | sed 's/^ERROR: [^ ]* /  /'; \
	grep '^STORE READS' $$log | sed 's/^/  /'; \
	echo "  bench: $$(grep -m 1 -E '^BENCH (PASS|FAIL)' $$log), first bench error: $$(grep -m 1 '^ERROR [^:]' $$log || echo none)"; \
	echo "derivative-check-store-reads-bad: the checker failed a pass start on a load beat, as it must"
