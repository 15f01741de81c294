# lane-stage hold checks bound into the design, over every bench run of a design JSON: the release
# 1.3 sources by default, which release 1.4 shares, and release 1.5 with its JSON, rtl and sources
LANE_HOLD_DESIGN ?= lp/design.json
LANE_HOLD_RTL ?= $(LP_RTL_FILES)
LANE_HOLD_SOURCES ?= lp-sources
LANE_HOLD_DIR ?= build/lane-hold
LANE_HOLD_TIME := timeout 600
LANE_HOLD_CHECKS := 24
LANE_HOLD_BAD := tests/cases/lane_square_gate_or_valid3.sed
LANE_HOLD_BAD_RUN := +test=opening
LANE_HOLD_MACRO_MODELS ?= sim/fakeram_256x128.sv sim/fakeram7_64x256.sv sim/fakeram7_64x28.sv

LANE_HOLD_JSON = python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"][sys.argv[2]]))' $(LANE_HOLD_DESIGN)
LANE_HOLD_BENCH = $(patsubst build/lp/%,$(LP_DIR)/%,$(patsubst build/eco2/%,$(ECO2_DIR)/%,$(shell $(LANE_HOLD_JSON) files)))
LANE_HOLD_OTHERS = $(LANE_HOLD_MACRO_MODELS) \
  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  lp/let_lane_hold_checks.sv $(LANE_HOLD_BENCH)
LANE_HOLD_FILES = $(LANE_HOLD_RTL) $(LANE_HOLD_OTHERS)
LANE_HOLD_SPOILED = $(addprefix $(LANE_HOLD_DIR)/spoiled/,$(notdir $(LANE_HOLD_RTL))) $(LANE_HOLD_OTHERS)
LANE_HOLD_LINE := 's/^HOLD \([^ ]*\) \([a-z]*\) [^ ]*: \([0-9]*\) reads checked, \([0-9]*\) failed$$/\1 \2 \3 \4/p'

.PHONY: check-lane-hold check-lane-hold-bad

# A run passes when the bench passes and all 24 checks (four stages of six lanes) report with
# none failed. A check that no run reaches fails.
check-lane-hold: $(LANE_HOLD_SOURCES)
	@mkdir -p $(LANE_HOLD_DIR) && rm -f $(LANE_HOLD_DIR)/test-*.log $(LANE_HOLD_DIR)/*.counts
	@$(LANE_HOLD_JSON) plusargs > $(LANE_HOLD_DIR)/runs.txt && [ -s $(LANE_HOLD_DIR)/runs.txt ] \
	  || { echo "FAIL: no bench runs in $(LANE_HOLD_DESIGN)"; exit 1; }
	@failed=0; runs=0; \
	while read -r plusargs; do \
	  runs=$$((runs + 1)); name=$$(echo $$plusargs | tr -d '+' | tr ' =' '_-'); log=$(LANE_HOLD_DIR)/$$name.log; \
	  start=$$(date +%s%N); \
	  $(LANE_HOLD_TIME) $(SIM_RUN) let_builder_tb $(LANE_HOLD_FILES) $$plusargs < /dev/null > $$log 2>&1; status=$$?; \
	  took=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  sed -n $(LANE_HOLD_LINE) $$log > $(LANE_HOLD_DIR)/$$name.counts; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && [ $$(grep -c '^HOLD ' $$log) -eq $(LANE_HOLD_CHECKS) ] \
	    && [ $$(grep -c . $(LANE_HOLD_DIR)/$$name.counts) -eq $(LANE_HOLD_CHECKS) ] \
	    && awk '$$4 != 0 { bad = 1 } END { exit bad }' $(LANE_HOLD_DIR)/$$name.counts; then \
	    awk -v run="$$plusargs" -v took=$$took '{ reads[$$2] += $$3 } \
	      END { printf "%s: reads of the six lanes, %d distance, %d squares, %d sums, %d open, 0 failed, %.1f s\n", \
	            run, reads["distance"], reads["squares"], reads["sums"], reads["open"], took / 1000 }' $(LANE_HOLD_DIR)/$$name.counts; \
	  else \
	    echo "$$plusargs FAIL: exit $$status, see $$log"; grep -E '^(ERROR|BENCH FAIL)|lane hold check' $$log | head -8; failed=1; \
	  fi; \
	done < $(LANE_HOLD_DIR)/runs.txt; \
	cat $(LANE_HOLD_DIR)/*.counts | awk -v runs=$$runs -v checks=$(LANE_HOLD_CHECKS) ' \
	  { name = $$1 " " $$2; sum[name] += $$3; if (!(name in seen)) { seen[name] = 1; order[++names] = name } } \
	  END { for (i = 1; i <= names; i++) { n = order[i]; printf "%s: %d reads checked in %d runs\n", n, sum[n], runs; \
	          if (sum[n] == 0) { printf "FAIL: %s is reached by no run\n", n; bad = 1 } } \
	        if (names != checks) { printf "FAIL: %d checks reported, not %d\n", names, checks; bad = 1 } exit bad }' || failed=1; \
	[ $$failed -eq 0 ] && echo "check-lane-hold: $$runs runs passed" || { echo "check-lane-hold FAIL"; exit 1; }

# the squares gate of every lane opened on valid[3] as well, on a copy: the squares stage then
# reads the distance while valid[4] is low, which changes no result, so the bench still passes
check-lane-hold-bad: $(LANE_HOLD_SOURCES)
	@rm -rf $(LANE_HOLD_DIR)/spoiled && mkdir -p $(LANE_HOLD_DIR)/spoiled && cp $(LANE_HOLD_RTL) $(LANE_HOLD_DIR)/spoiled/
	@sed -i -f $(LANE_HOLD_BAD) $(LANE_HOLD_DIR)/spoiled/let_lane.sv
	@! cmp -s $(LANE_HOLD_DIR)/spoiled/let_lane.sv $(filter %/let_lane.sv,$(LANE_HOLD_RTL)) || { echo "the spoiling script changed nothing"; exit 1; }
	@if $(LANE_HOLD_TIME) $(SIM_RUN) let_builder_tb $(LANE_HOLD_SPOILED) $(LANE_HOLD_BAD_RUN) < /dev/null > $(LANE_HOLD_DIR)/bad.log 2>&1; then \
	  echo "check-lane-hold passed the squares gate opened on valid[3]"; exit 1; fi
	@grep -q '^BENCH PASS' $(LANE_HOLD_DIR)/bad.log || { echo "the bench failed on the spoiled copy, see $(LANE_HOLD_DIR)/bad.log"; exit 1; }
	@grep -m 1 'lane hold check g_lane\[0\].u_lane distance: read by the squares stage while valid\[4\] is 0' $(LANE_HOLD_DIR)/bad.log \
	  || { echo "the run failed, but not on the distance read, see $(LANE_HOLD_DIR)/bad.log"; exit 1; }
	@sed -n $(LANE_HOLD_LINE) $(LANE_HOLD_DIR)/bad.log | awk -v checks=$(LANE_HOLD_CHECKS) \
	  '($$2 == "distance") != ($$4 != 0) { wrong = 1 } END { exit wrong || NR != checks }' \
	  || { echo "not every distance check failed, another check failed, or not every check reported, see $(LANE_HOLD_DIR)/bad.log"; exit 1; }
	@grep '^HOLD g_lane\[.\].u_lane distance ' $(LANE_HOLD_DIR)/bad.log | sed 's/ [^ ]*: /: /'
	@echo "check-lane-hold failed the distance read of every lane with the squares gate opened on valid[3], as it must, where the bench passes"
