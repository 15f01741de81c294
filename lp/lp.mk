# release 1.3: power recovery by clock gating (level let_builder_lp), release 1.1's function at
# 1,176 ps with the macro and register clocks gated. Its sources are the 1.0 rtl and bench copied
# to build/lp/src, with release 1.1's two patches and then the series lp/rtl/*.patch applied.
# rtl/, eco/ and ghz/ stay as released, so the 1.3 series lives here.
LP := let_builder_lp
LP_DIR ?= build/lp
LP_SRC := $(LP_DIR)/src
LP_FLOW := $(LP_DIR)/flow
LP_PATCHES := eco/rtl.patch eco/tb.patch $(sort $(wildcard lp/rtl/*.patch))
LP_RTL_FILES = $(patsubst build/lp/%,$(LP_DIR)/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("lp/design.json"))["files"]))'))

.PHONY: lp-sources
lp-sources: $(LP_SRC)/applied

$(LP_DIR)/stamps/sources.sha: FORCE
	$(call stamp,$(RTL_FILES) tb/let_builder_tb.sv $(LP_PATCHES))

$(LP_SRC)/applied: $(LP_DIR)/stamps/sources.sha
	rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)/rtl $(LP_SRC)/tb
	cp $(RTL_FILES) $(LP_SRC)/rtl/
	cp tb/let_builder_tb.sv $(LP_SRC)/tb/
	for patch in $(LP_PATCHES); do patch -s -p1 -d $(LP_SRC) < $$patch || exit 1; done
	touch $@

# duty of every macro and register group on the workload, on the 1.1 rtl and on the 1.3 rtl
DUTY_FILES = sim/fakeram_256x128.sv sim/fakeram7_64x256.sv sim/fakeram7_64x28.sv \
  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v lp/let_duty.sv
.PHONY: lp-duty
lp-duty: eco1-sources lp-sources
	@mkdir -p $(LP_DIR)/duty
	@for level in eco lp; do \
	  log=$(LP_DIR)/duty/workload_$$level.log; \
	  files=$$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' $$level/design.json); \
	  $(SIM_RUN) let_builder_tb $$files $(DUTY_FILES) +test=workload > $$log 2>&1 \
	    && grep -q '^BENCH PASS' $$log || { echo "lp-duty: the workload failed at level $$level, see $$log"; exit 1; }; \
	  sed -n 's/^DUTY //p' $$log > $(LP_DIR)/duty/$$level.txt; \
	  echo "$$level: $$(grep -c . $(LP_DIR)/duty/$$level.txt) groups, $$(grep '^FIGURE workload_cycles' $$log)"; \
	done
	@paste $(LP_DIR)/duty/eco.txt $(LP_DIR)/duty/lp.txt \
	  | awk '{ printf "%-22s %8s %8s%s\n", $$1, $$2, $$4, ($$1 == $$3 && $$2 == $$4) ? "" : "  differs" }' > $(LP_DIR)/duty/duty.txt
	@cat $(LP_DIR)/duty/duty.txt
