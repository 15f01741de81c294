# release 1.5: a read-only REVISION register at 0x020 (level let_builder_eco2), a functional ECO on
# the routed release 1.4 database. Its sources are release 1.4's (the 1.0 rtl and bench with the
# patches of releases 1.1 and 1.3) with the release 1.5 patches of eco/ applied, in build/eco2/src.
ECO2 := let_builder_eco2
ECO2_DIR ?= build/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := $(LP_PATCHES) $(sort $(wildcard eco/revision_*.patch))
ECO2_RTL_FILES = $(patsubst build/eco2/%,$(ECO2_DIR)/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("eco/eco2_design.json"))["files"]))'))
# the routed release 1.4 database, the start of the change
ECO2_START_DIR := $(COMPACT_FLOW)

.PHONY: eco2-sources
eco2-sources: $(ECO2_SRC)/applied

$(ECO2_DIR)/stamps/sources.sha: FORCE
	$(call stamp,$(RTL_FILES) tb/let_builder_tb.sv $(ECO2_PATCHES))

$(ECO2_SRC)/applied: $(ECO2_DIR)/stamps/sources.sha
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)/rtl $(ECO2_SRC)/tb
	cp $(RTL_FILES) $(ECO2_SRC)/rtl/
	cp tb/let_builder_tb.sv $(ECO2_SRC)/tb/
	for patch in $(ECO2_PATCHES); do patch -s -p1 -d $(ECO2_SRC) < $$patch || exit 1; done
	touch $@

# the patched rtl synthesized afresh: the sign-off's synthesized netlist and the equivalence
# reference's stages
ECO2_SYNTH_INPUTS = $(ECO2_RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk
$(ECO2_DIR)/stamps/synth.sha: FORCE $(ECO2_SRC)/applied
	$(call stamp,$(ECO2_SYNTH_INPUTS))

.PHONY: eco2-synth
eco2-synth: $(ECO2_DIR)/synth.v
$(ECO2_DIR)/synth.v: FLOW_DIR := $(ECO2_DIR)
$(ECO2_DIR)/synth.v: $(ECO2_DIR)/stamps/synth.sha
	@mkdir -p $(ECO2_DIR)/reports $(ECO2_DIR)/stages
	RTL_FILES="$(ECO2_RTL_FILES)" SYNTH_NETLIST=$@ SYNTH_STAGES=$(ECO2_DIR)/stages SYNTH_SDC=$(FUNC_SDC) \
	  SYNTH_REPORTS=$(ECO2_DIR)/reports $(SYNTH_RUN) > $(ECO2_DIR)/synth.log 2>&1 || (tail -30 $(ECO2_DIR)/synth.log; exit 1)
	@grep -E $(SYNTH_LOG_NOTES) $(ECO2_DIR)/synth.log || true

# the change on the routed 1.4 database, redone when that database or the script changes
ECO2_LAYOUT_INPUTS := $(COMPACT_FLOW)/stamps/eco.sha flow/eco2.tcl flow/clock_nets.tcl tools/layout_hooks.tcl flow/corners.tcl \
  flow/checks.tcl flow/timing.tcl flow/padding.tcl $(SDC_FILES)
$(ECO2_DIR)/stamps/layout.sha: FORCE
	$(call stamp,$(ECO2_LAYOUT_INPUTS))

# the 1.4 layout is built first by its own stages, in their folder
.PHONY: eco2 eco2-gds eco2-start
eco2-start: lp-sources $(LP_PINS_DEF)
	$(COMPACT_FLOOR) $(COMPACT_LATE) $(MAKE) $(COMPACT_ARGS) eco
eco2: eco2-start
	@$(MAKE) --no-print-directory $(ECO2_DIR)/eco2.odb
$(ECO2_DIR)/eco2.odb: $(ECO2_DIR)/stamps/layout.sha $(COMPACT_FLOW)/eco.odb
	@mkdir -p $(ECO2_DIR)/reports
	FLOW_DIR=$(ECO2_DIR) REPORT_DIR=$(ECO2_DIR)/reports ECO2_START=$(COMPACT_FLOW)/eco.odb ECO2_START_SPEF=$(COMPACT_FLOW)/eco.spef \
	  $(PNR_RUN) -log $(ECO2_DIR)/eco2.log flow/eco2.tcl
$(ECO2_DIR)/final.def: $(ECO2_DIR)/eco2.odb

eco2-gds: eco2-start
	@$(MAKE) --no-print-directory $(ECO2_DIR)/final.gds
$(ECO2_DIR)/final.gds: $(ECO2_DIR)/final.def
	$(call stream_gds,$(ECO2_DIR))

# equivalence of the changed layout's netlist with the patched rtl, scan outputs taken off both sides
ECO2_EQUIV_DIR = $(realpath build)/eco2/equiv
ECO2_EQUIV_RTL = $(ECO2_RTL_FILES)
ECO2_EQUIV_NET = $(ECO2_DIR)/final.v
ECO2_EQUIV_STAGES = $(ECO2_DIR)/stages
.PHONY: eco2-equiv eco2-equiv-bad
eco2-equiv: $(ECO2_DIR)/final.def $(ECO2_DIR)/synth.v
	rm -rf $(ECO2_EQUIV_DIR) && mkdir -p $(ECO2_EQUIV_DIR)/in
	$(EQUIV_REF) $(ECO2_EQUIV_DIR)/in/ref.v $(foreach lib,$(SLOW_LIB_FILES) $(MACRO_LIBS),--lib $(lib)) $(ECO2_EQUIV_RTL)
	sed -e 's/^\(\s*\)output \(\[7:0\] \)\?scan_out;/\1wire \2scan_out;/' -e '/^module $(TOP)/,/);/{/^\s*scan_out,\s*$$/d;s/,\s*scan_out\s*);/);/}' \
	  $(ECO2_EQUIV_NET) > $(ECO2_EQUIV_DIR)/in/net.v
	cp -r $(ECO2_EQUIV_STAGES) $(ECO2_EQUIV_DIR)/in/stages
	printf '%s\n' "$$equiv_job" > $(ECO2_EQUIV_DIR)/job.yaml
	cd $(ECO2_EQUIV_DIR) && $(EQUIV_RUN) job.yaml

# the changed netlist against the unpatched 1.4 rtl must fail, on ahb_hrdata
eco2-equiv-bad: $(ECO2_DIR)/final.def $(ECO2_DIR)/synth.v lp-sources
	@if $(MAKE) --no-print-directory eco2-equiv ECO2_EQUIV_RTL="$(LP_RTL_FILES)" ECO2_EQUIV_DIR=$(realpath build)/eco2/equiv_bad > $(ECO2_DIR)/equiv_bad.log 2>&1; then \
	  echo "the changed netlist passed against the 1.4 rtl"; exit 1; fi
	@grep -E $(EQUIV_VERDICT) $(ECO2_DIR)/equiv_bad.log || { echo "no verdict against the 1.4 rtl, see $(ECO2_DIR)/equiv_bad.log"; exit 1; }
	@grep -q 'ahb_hrdata' $(ECO2_DIR)/equiv_bad.log || { echo "the run failed, but not at ahb_hrdata, see $(ECO2_DIR)/equiv_bad.log"; exit 1; }
	@grep -m 8 'ahb_hrdata' $(ECO2_DIR)/equiv_bad.log
	@echo "the changed netlist failed against the 1.4 rtl at ahb_hrdata, as it must"

# The metal-only edit of the field, shown once on a copy of the 1.5 database: REVISION set to
# METAL_VALUE (bit 0 from one to zero, bit 1 from zero to one), with the rtl and the bench of that
# value in the edit's own copy of the 1.5 sources. The value is set here rather than by a patch in
# eco/, whose REVISION patches the 1.5 and 2.0 series pick up by name.
METAL_DIR := build/eco2-metal
METAL_SRC := $(METAL_DIR)/src
METAL_VALUE := 0x0106
METAL_RTL_FILES = $(patsubst build/eco2-metal/%,$(METAL_DIR)/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("eco/eco2_metal_design.json"))["files"]))'))

$(METAL_DIR)/stamps/sources.sha: FORCE $(ECO2_SRC)/applied
	$(call stamp,$(ECO2_RTL_FILES) $(ECO2_SRC)/tb/let_builder_tb.sv)

$(METAL_SRC)/applied: $(METAL_DIR)/stamps/sources.sha
	rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)
	cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(METAL_SRC)/
	sed -i "s/\.VALUE(16'h0105)/.VALUE(16'h$(subst 0x,,$(METAL_VALUE)))/" $(METAL_SRC)/rtl/let_regs.sv
	grep -q "VALUE(16'h$(subst 0x,,$(METAL_VALUE)))" $(METAL_SRC)/rtl/let_regs.sv
	sed -i "s/REVISION_VALUE = 32'h0000_0105;/REVISION_VALUE = 32'h0000_$(subst 0x,,$(METAL_VALUE));/" $(METAL_SRC)/tb/let_builder_tb.sv
	grep -q "REVISION_VALUE = 32'h0000_$(subst 0x,,$(METAL_VALUE));" $(METAL_SRC)/tb/let_builder_tb.sv
	touch $@

$(METAL_DIR)/stamps/synth.sha: FORCE $(METAL_SRC)/applied
	$(call stamp,$(METAL_RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk)

$(METAL_DIR)/synth.v: FLOW_DIR := $(METAL_DIR)
$(METAL_DIR)/synth.v: $(METAL_DIR)/stamps/synth.sha
	@mkdir -p $(METAL_DIR)/reports $(METAL_DIR)/stages
	RTL_FILES="$(METAL_RTL_FILES)" SYNTH_NETLIST=$@ SYNTH_STAGES=$(METAL_DIR)/stages SYNTH_SDC=$(FUNC_SDC) \
	  SYNTH_REPORTS=$(METAL_DIR)/reports $(SYNTH_RUN) > $(METAL_DIR)/synth.log 2>&1 || (tail -30 $(METAL_DIR)/synth.log; exit 1)

$(METAL_DIR)/stamps/layout.sha: FORCE
	$(call stamp,$(ECO2_DIR)/eco2.odb flow/eco2_metal.tcl flow/clock_nets.tcl tools/layout_hooks.tcl flow/corners.tcl flow/checks.tcl flow/timing.tcl $(SDC_FILES))

$(METAL_DIR)/metal.odb: $(METAL_DIR)/stamps/layout.sha
	@mkdir -p $(METAL_DIR)/reports
	FLOW_DIR=$(METAL_DIR) REPORT_DIR=$(METAL_DIR)/reports METAL_START=$(ECO2_DIR)/eco2.odb METAL_VALUE=$(METAL_VALUE) \
	  $(PNR_RUN) -log $(METAL_DIR)/metal.log flow/eco2_metal.tcl
$(METAL_DIR)/final.def: $(METAL_DIR)/metal.odb
$(METAL_DIR)/final.gds: $(METAL_DIR)/final.def
	$(call stream_gds,$(METAL_DIR))

.PHONY: eco2-metal eco2-metal-layers eco2-metal-equiv eco2-metal-signoff
eco2-metal: eco2
	@$(MAKE) --no-print-directory $(METAL_DIR)/final.gds $(METAL_DIR)/synth.v

# nets and layers that the edit touched, against the 1.5 layout
eco2-metal-layers: $(METAL_DIR)/final.def
	python3 scripts/eco_layers.py $(TECH_LEF) $(ECO2_DIR)/final.def $(METAL_DIR)/final.def > $(METAL_DIR)/layers.txt
	sed -n '/^nets: /p;/^nets with/p;/^layers/,$$p' $(METAL_DIR)/layers.txt

eco2-metal-equiv: $(METAL_DIR)/final.def $(METAL_DIR)/synth.v
	$(MAKE) --no-print-directory eco2-equiv ECO2_EQUIV_RTL="$(METAL_RTL_FILES)" ECO2_EQUIV_NET=$(METAL_DIR)/final.v \
	  ECO2_EQUIV_STAGES=$(METAL_DIR)/stages ECO2_EQUIV_DIR=$(realpath build)/eco2-metal/equiv

# the whole sign-off of the edit, with the bench expecting its value
eco2-metal-signoff: eco2-metal
	signoff run signoff/let_builder_eco2_metal.toml --out build/signoff-eco2-metal $(SIGNOFF_FLAGS)

# the own checks of release 1.4 on the changed layout: skew and insertion, Vt share, the clock
# wiring rules, scan shift, the four-state run on the 1.5 rtl, the floorplan check held to the 1.4
# plan, equivalence with the 1.5 rtl and its failure against the 1.4 rtl, the gate, counter, gate
# tree and lane hold checks over the 1.5 bench, and the idle power estimate
ECO2_CHECKS := $(ECO2_DIR)/checks
ECO2_GATES_ARGS = GATES_DESIGN=eco/eco2_design.json GATES_LEVEL_DIR=$(ECO2_DIR) GATES_SOURCES=eco2-sources GATES_DIR=$(ECO2_DIR)/gates \
  GATE_TREE_DEF=$(ECO2_DIR)/final.def GATE_TREE_DIR=$(ECO2_DIR)/gate-tree \
  LANE_HOLD_DESIGN=eco/eco2_design.json LANE_HOLD_RTL="$(ECO2_RTL_FILES)" LANE_HOLD_SOURCES=eco2-sources LANE_HOLD_DIR=$(ECO2_DIR)/lane-hold
.PHONY: eco2-checks eco2-check-floorplan eco2-check-floorplan-bad eco2-idle eco2-budget eco2-picture
eco2-checks: eco2-sources
	@failed=""; \
	$(MAKE) --no-print-directory -k checks CHECK_DEF=$(ECO2_DIR)/final.def CHECKS_DIR=$(ECO2_CHECKS) \
	  RTL_FILES="$(ECO2_RTL_FILES)" || failed="$$failed checks"; \
	$(MAKE) --no-print-directory eco2-check-floorplan || failed="$$failed eco2-check-floorplan"; \
	$(MAKE) --no-print-directory eco2-check-floorplan-bad || failed="$$failed eco2-check-floorplan-bad"; \
	$(MAKE) --no-print-directory eco2-equiv > $(ECO2_DIR)/equiv.log 2>&1 || failed="$$failed eco2-equiv"; \
	echo "final netlist: $$(grep -E $(EQUIV_VERDICT) $(ECO2_DIR)/equiv.log || echo "no verdict, see $(ECO2_DIR)/equiv.log")"; \
	$(MAKE) --no-print-directory eco2-equiv-bad || failed="$$failed eco2-equiv-bad"; \
	for check in check-gates check-gates-bad check-gates-survivors check-counters check-counters-bad check-gate-tree check-gate-tree-bad \
	    lp-equiv-wrapper lp-equiv-wrapper-bad check-lane-hold check-lane-hold-bad eco2-revision-runs eco2-revision-runs-bad; do \
	  $(MAKE) --no-print-directory $$check $(ECO2_GATES_ARGS) > $(ECO2_DIR)/$$check.log 2>&1 || failed="$$failed $$check"; \
	  tail -1 $(ECO2_DIR)/$$check.log; \
	done; \
	$(MAKE) --no-print-directory eco2-idle || failed="$$failed eco2-idle"; \
	if [ -n "$$failed" ]; then echo "eco2-checks: failed:$$failed"; exit 1; fi

# the floorplan check reads a copy of the routed DEF with the partial density of each blockage alone
$(ECO2_CHECKS)/floorplan.def: $(ECO2_DIR)/final.def
	@mkdir -p $(@D)
	sed -E 's/^( *- PLACEMENT) \+ SOFT \+ PARTIAL/\1 + PARTIAL/' $< > $@
eco2-check-floorplan: $(ECO2_CHECKS)/floorplan.def
	CHECK_STAGE=place CHECK_DEF=$(ECO2_CHECKS)/floorplan.def $(COMPACT_CHECK_PLAN) $(CHECK_RUN)
eco2-check-floorplan-bad: $(ECO2_CHECKS)/floorplan.def
	@if CHECK_STAGE=place CHECK_DEF=$(ECO2_CHECKS)/floorplan.def MUTATE=tests/cases/floorplan_swapped_pins.tcl $(COMPACT_CHECK_PLAN) \
	  $(CHECK_RUN) > $(ECO2_CHECKS)/floorplan_bad.log 2>&1; then \
	  echo "eco2-check-floorplan passed two swapped bus pins and a centred queue"; exit 1; \
	else grep -E '^FAIL' $(ECO2_CHECKS)/floorplan_bad.log; echo "eco2-check-floorplan failed the spoiled layout, as it must"; fi

eco2-idle:
	@$(MAKE) --no-print-directory idle-power IDLE_NETLIST=$(ECO2_DIR)/final.v IDLE_DEF=$(ECO2_DIR)/final.def \
	  IDLE_LIMITS=signoff/let_builder_eco2.limits.toml IDLE_DIR=build/idle/eco2

# area by region after the change, against the 1.4 routed figures
eco2-budget:
	@python3 scripts/area_budget.py $(ECO2_DIR)/final.def $(CELL_LEFS)

eco2-picture: doc/images/routed_eco2.png
doc/images/routed_eco2.png: $(ECO2_DIR)/final.def flow/routed_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO2_DIR)/final.def PICTURE_PNG=$@ openroad -exit -no_init -no_splash flow/routed_picture.tcl
