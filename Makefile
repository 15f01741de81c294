include tools/tools.mk

export TOP := let_builder
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

FLOW_DIR := build/flow
STAMP_DIR := $(FLOW_DIR)/stamps
REPORT_DIR := $(FLOW_DIR)/reports
export FLOW_DIR REPORT_DIR

# sources from the design's file list
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES

# kit: slow corner, RVT first
VT_TAGS := RVT LVT SLVT
LIBS_AT = $(foreach vt,$(VT_TAGS),$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz,$(LIB_DIR)/asap7sc7p5t_$(group)))
MACROS := fakeram_256x128 fakeram7_64x256 fakeram7_64x28
export SLOW_LIB_FILES := $(call LIBS_AT,SS)
export FAST_LIB_FILES := $(call LIBS_AT,FF)
export MACRO_LIBS := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export ADDITIONAL_LEFS := $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export SYNTH_LIBS := $(SLOW_LIB_FILES)

# the func constraints of the level being built; a speed grade's own file sources constraints/func.sdc
FUNC_SDC ?= constraints/func.sdc
export FUNC_SDC
SHIFT_SDC := constraints/shift.sdc
SDC_FILES := $(sort $(FUNC_SDC) constraints/func.sdc $(SHIFT_SDC) constraints/ports.tcl constraints/environment.sdc constraints/budgets.sdc)
# shift constraints of the timing reports and hand-off views: a level may name
# constraints/shift_gated.sdc, which holds scan_en on the scan flops alone so that OpenSTA passes
# the shift clock through the clock gates. The layout stages read constraints/shift.sdc.
REPORT_SHIFT_SDC ?= constraints/shift.sdc
export REPORT_SHIFT_SDC

.PHONY: all synth floorplan grid place cts route eco gds views signoff signoff-slack routed-picture early equiv check-floorplan check-floorplan-bad picture clean FORCE
all: place

# stamps: a stage reruns when the content of its inputs changes. The new stamp takes a name of
# its own shell, because the streams of make signoff check the shared stages' stamps side by side.
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $(1) | sha256sum | cut -c1-64 > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "stamp: $(notdir $@) changed"; fi
endef

SYNTH_INPUTS := $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk
$(STAMP_DIR)/synth.sha: FORCE
	$(call stamp,$(SYNTH_INPUTS))

FLOOR_INPUTS := $(STAMP_DIR)/synth.sha flow/setup.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/checks.tcl flow/padding.tcl $(FLOORPLAN_PINS) flow/pin_map.tcl $(FLOOR_SETTINGS)
$(STAMP_DIR)/floorplan.sha: FORCE $(STAMP_DIR)/synth.sha
	$(call stamp,$(FLOOR_INPUTS))

GRID_INPUTS := $(STAMP_DIR)/floorplan.sha flow/setup.tcl flow/grid.tcl flow/checks.tcl
$(STAMP_DIR)/grid.sha: FORCE $(STAMP_DIR)/floorplan.sha
	$(call stamp,$(GRID_INPUTS))

PLACE_INPUTS := $(STAMP_DIR)/grid.sha flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl flow/checks.tcl flow/padding.tcl $(SDC_FILES)
$(STAMP_DIR)/place.sha: FORCE $(STAMP_DIR)/grid.sha
	$(call stamp,$(PLACE_INPUTS))

LATE_INPUTS := flow/clock_nets.tcl tools/layout_hooks.tcl flow/corners.tcl flow/checks.tcl flow/timing.tcl flow/padding.tcl $(SDC_FILES) $(LATE_SETTINGS)
CTS_INPUTS := $(STAMP_DIR)/place.sha flow/clock.tcl $(LATE_INPUTS)
$(STAMP_DIR)/cts.sha: FORCE $(STAMP_DIR)/place.sha
	$(call stamp,$(CTS_INPUTS))

ROUTE_INPUTS := $(STAMP_DIR)/cts.sha flow/route.tcl $(LATE_INPUTS)
$(STAMP_DIR)/route.sha: FORCE $(STAMP_DIR)/cts.sha
	$(call stamp,$(ROUTE_INPUTS))

ECO_INPUTS := $(STAMP_DIR)/route.sha flow/eco.tcl $(LATE_INPUTS)
$(STAMP_DIR)/eco.sha: FORCE $(STAMP_DIR)/route.sha
	$(call stamp,$(ECO_INPUTS))

# synthesis
synth: $(FLOW_DIR)/synth.v
$(FLOW_DIR)/synth.v: $(STAMP_DIR)/synth.sha
	@mkdir -p $(REPORT_DIR) $(FLOW_DIR)/stages
	SYNTH_NETLIST=$@ SYNTH_STAGES=$(FLOW_DIR)/stages SYNTH_SDC=$(FUNC_SDC) SYNTH_REPORTS=$(REPORT_DIR) \
	  $(SYNTH_RUN) > $(FLOW_DIR)/synth.log 2>&1 || (tail -30 $(FLOW_DIR)/synth.log; exit 1)
	@grep -E $(SYNTH_LOG_NOTES) $(FLOW_DIR)/synth.log || true

# layout stages, each from the database of the one before
floorplan: $(FLOW_DIR)/floorplan.odb
$(FLOW_DIR)/floorplan.odb: $(STAMP_DIR)/floorplan.sha $(FLOW_DIR)/synth.v
	$(PNR_RUN) -log $(FLOW_DIR)/floorplan.log flow/floorplan.tcl

grid: $(FLOW_DIR)/grid.odb
$(FLOW_DIR)/grid.odb: $(STAMP_DIR)/grid.sha $(FLOW_DIR)/floorplan.odb
	$(PNR_RUN) -log $(FLOW_DIR)/grid.log flow/grid.tcl

place: $(FLOW_DIR)/place.odb
$(FLOW_DIR)/place.odb: $(STAMP_DIR)/place.sha $(FLOW_DIR)/grid.odb
	$(PNR_RUN) -log $(FLOW_DIR)/place.log flow/place.tcl

# clock trees, then timing repair with the tree's port budgets
cts: $(FLOW_DIR)/cts.odb
$(FLOW_DIR)/cts.odb: $(STAMP_DIR)/cts.sha $(FLOW_DIR)/place.odb
	$(PNR_RUN) -log $(FLOW_DIR)/cts.log flow/clock.tcl

# global and detailed route, fill; the routed DEF comes before any extraction
route: $(FLOW_DIR)/route.odb
$(FLOW_DIR)/route.odb: $(STAMP_DIR)/route.sha $(FLOW_DIR)/cts.odb
	$(PNR_RUN) -log $(FLOW_DIR)/route.log flow/route.tcl

# last repairs on the routed design, and the sign-off DEF and netlist
eco: $(FLOW_DIR)/eco.odb
$(FLOW_DIR)/eco.odb: $(STAMP_DIR)/eco.sha $(FLOW_DIR)/route.odb
	ECO_MODE=func $(PNR_RUN) -log $(FLOW_DIR)/eco_func.log flow/eco.tcl
	ECO_MODE=shift $(PNR_RUN) -log $(FLOW_DIR)/eco_shift.log flow/eco.tcl
	ECO_MODE=pins $(PNR_RUN) -log $(FLOW_DIR)/eco.log flow/eco.tcl
$(FLOW_DIR)/final.def: $(FLOW_DIR)/eco.odb

# GDS: the DEF streamed with the kit's cells; the fakeram macros have no layout and stay empty
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
define stream_gds
	@mkdir -p $(1)/gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(1)/gds/asap7.lyt --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --reference-dir $(1)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(1)/final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$(1)/gds/$(TOP).gds -rd tech_file=$(1)/gds/asap7.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(1)/gds.log 2>&1 || (tail -20 $(1)/gds.log; exit 1)
	@if grep -q '^\[ERROR\]' $(1)/gds.log; then grep '^\[ERROR\]' $(1)/gds.log; exit 1; fi
	mv $(1)/gds/$(TOP).gds $(1)/final.gds
endef

gds: $(FLOW_DIR)/final.gds
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def $(FLOW_DIR)/eco.odb
	$(call stream_gds,$(FLOW_DIR))

# hand-off views, one session a corner, the slow one last because it also writes the LEF and netlist
views: $(FLOW_DIR)/views/$(TOP).lef
$(FLOW_DIR)/views/$(TOP).lef: $(FLOW_DIR)/eco.odb flow/views.tcl
	VIEW_CORNER=fast CORNER_LIB_FILES="$(FAST_LIB_FILES)" $(PNR_RUN) -log $(FLOW_DIR)/views_fast.log flow/views.tcl
	VIEW_CORNER=typical CORNER_LIB_FILES="$(call LIBS_AT,TT)" $(PNR_RUN) -log $(FLOW_DIR)/views_typical.log flow/views.tcl
	VIEW_CORNER=slow CORNER_LIB_FILES="$(SLOW_LIB_FILES)" $(PNR_RUN) -log $(FLOW_DIR)/views_slow.log flow/views.tcl

# release 1.1, a metal-only change on the routed 1.0 database
include eco/eco1.mk

# release 1.2, the 1 GHz speed grade, built by the same stages from its own sources
include ghz/ghz.mk
include lp/lp.mk
include lp/gates.mk
include lp/gate_tree.mk
include lp/lane_hold.mk
include lp/equiv_rtl.mk
include lp/equiv_units.mk
include lp/equiv_pack.mk
include compact/compact.mk
include eco/eco2.mk
include eco/eco2_bench.mk
include derivative/derivative.mk
include derivative/checks.mk
include derivative/layout.mk
include derivative/store_proof.mk
include derivative/cases.mk

# sign-off of each level with the own checks on its layout; every step runs, and any failure
# fails the target. make signoff signs off release 1.0 first, since every later level reads its
# routed DEF, and then the other six in two streams side by side, one sign-off each at a time.
# 1.1 comes before 1.3, because the 1.3 idle estimate reads its routed DEF, 1.5 after 1.4,
# whose routed database and hand-off it starts from, the metal-only edit after 1.5, whose routed
# database it copies, and 2.0 after 1.5, whose pins it keeps.
# Three whole sign-offs at once ran the machine's 47 GB out of memory.
SIGNOFF_LEVELS := let_builder let_builder_eco1 let_builder_1ghz let_builder_lp let_builder_compact let_builder_eco2 let_builder_eco2_metal \
  let_builder_2k
SIGNOFF_STREAMS := let_builder_eco1,let_builder_lp,let_builder_1ghz let_builder_compact,let_builder_eco2,let_builder_eco2_metal,let_builder_2k
.PHONY: $(addprefix signoff-,$(SIGNOFF_LEVELS))
signoff-let_builder: $(FLOW_DIR)/final.gds
	@failed=""; \
	signoff run signoff/let_builder.toml --out build/signoff $(SIGNOFF_FLAGS) || failed="$$failed let_builder"; \
	$(MAKE) --no-print-directory -k checks || failed="$$failed checks"; \
	if [ -n "$$failed" ]; then echo "signoff-let_builder: failed:$$failed"; exit 1; fi

signoff-let_builder_eco1: $(ECO1_DIR)/final.gds $(ECO1_DIR)/synth.v
	@failed=""; \
	signoff run signoff/let_builder_eco1.toml --out build/signoff-eco1 $(SIGNOFF_FLAGS) || failed="$$failed let_builder_eco1"; \
	$(MAKE) --no-print-directory -k eco1-checks || failed="$$failed eco1-checks"; \
	if [ -n "$$failed" ]; then echo "signoff-let_builder_eco1: failed:$$failed"; exit 1; fi

signoff-let_builder_1ghz: $(FLOW_DIR)/final.def
	@$(MAKE) --no-print-directory ghz-gds
	@failed=""; \
	signoff run signoff/let_builder_1ghz.toml --out build/signoff-ghz $(SIGNOFF_FLAGS) || failed="$$failed let_builder_1ghz"; \
	$(MAKE) --no-print-directory -k ghz-checks || failed="$$failed ghz-checks"; \
	if [ -n "$$failed" ]; then echo "signoff-let_builder_1ghz: failed:$$failed"; exit 1; fi

signoff-let_builder_lp: $(FLOW_DIR)/final.def
	@$(MAKE) --no-print-directory lp-gds
	@failed=""; \
	signoff run signoff/let_builder_lp.toml --out build/signoff-lp $(SIGNOFF_FLAGS) || failed="$$failed let_builder_lp"; \
	$(MAKE) --no-print-directory -k lp-checks || failed="$$failed lp-checks"; \
	$(MAKE) --no-print-directory lp-idle || failed="$$failed lp-idle"; \
	if [ -n "$$failed" ]; then echo "signoff-let_builder_lp: failed:$$failed"; exit 1; fi

signoff-let_builder_compact: $(FLOW_DIR)/final.def
	@$(MAKE) --no-print-directory compact-gds
	@failed=""; \
	signoff run signoff/let_builder_compact.toml --out build/signoff-compact $(SIGNOFF_FLAGS) || failed="$$failed let_builder_compact"; \
	$(MAKE) --no-print-directory -k compact-checks || failed="$$failed compact-checks"; \
	$(MAKE) --no-print-directory compact-idle || failed="$$failed compact-idle"; \
	$(MAKE) --no-print-directory handoff HANDOFF_LEVEL=let_builder_compact || failed="$$failed handoff"; \
	if [ -n "$$failed" ]; then echo "signoff-let_builder_compact: failed:$$failed"; exit 1; fi

signoff-let_builder_eco2: $(FLOW_DIR)/final.def
	@$(MAKE) --no-print-directory eco2-gds eco2-synth
	@failed=""; \
	signoff run signoff/let_builder_eco2.toml --out build/signoff-eco2 $(SIGNOFF_FLAGS) || failed="$$failed let_builder_eco2"; \
	$(MAKE) --no-print-directory -k eco2-checks || failed="$$failed eco2-checks"; \
	$(MAKE) --no-print-directory handoff HANDOFF_LEVEL=let_builder_eco2 || failed="$$failed handoff"; \
	if [ -n "$$failed" ]; then echo "signoff-let_builder_eco2: failed:$$failed"; exit 1; fi

# the metal-only edit of the 1.5 REVISION field, on a copy of the routed 1.5 database
signoff-let_builder_eco2_metal: $(FLOW_DIR)/final.def
	@$(MAKE) --no-print-directory eco2-metal
	@failed=""; \
	signoff run signoff/let_builder_eco2_metal.toml --out build/signoff-eco2-metal $(SIGNOFF_FLAGS) || failed="$$failed let_builder_eco2_metal"; \
	$(MAKE) --no-print-directory eco2-metal-layers || failed="$$failed eco2-metal-layers"; \
	$(MAKE) --no-print-directory eco2-metal-equiv > $(METAL_DIR)/equiv.log 2>&1 || failed="$$failed eco2-metal-equiv"; \
	echo "edited netlist: $$(grep -E $(EQUIV_VERDICT) $(METAL_DIR)/equiv.log || echo "no verdict, see $(METAL_DIR)/equiv.log")"; \
	if [ -n "$$failed" ]; then echo "signoff-let_builder_eco2_metal: failed:$$failed"; exit 1; fi

signoff-let_builder_2k: $(FLOW_DIR)/final.def
	@$(MAKE) --no-print-directory derivative-gds $(DERIVATIVE_START)
	@failed=""; \
	signoff run signoff/let_builder_2k.toml --out build/signoff-2k $(SIGNOFF_FLAGS) || failed="$$failed let_builder_2k"; \
	$(MAKE) --no-print-directory -k derivative-checks || failed="$$failed derivative-checks"; \
	$(MAKE) --no-print-directory handoff HANDOFF_LEVEL=let_builder_2k || failed="$$failed handoff"; \
	if [ -n "$$failed" ]; then echo "signoff-let_builder_2k: failed:$$failed"; exit 1; fi

# The streams build their sources before they part, so that no two streams write
# the same copy. Each stream's log goes to build/signoff-streams.
signoff:
	@failed=""; mkdir -p build/signoff-streams; rm -f build/signoff-streams/*; \
	$(MAKE) --no-print-directory signoff-let_builder || failed="$$failed let_builder"; \
	$(MAKE) --no-print-directory eco1-sources ghz-sources lp-sources eco2-sources derivative-sources || failed="$$failed sources"; \
	for stream in $(SIGNOFF_STREAMS); do \
	  ( for level in $$(echo $$stream | tr , ' '); do \
	      $(MAKE) --no-print-directory signoff-$$level > build/signoff-streams/$$level.log 2>&1 \
	        || echo $$level >> build/signoff-streams/failed; \
	      tail -3 build/signoff-streams/$$level.log; \
	    done ) & \
	done; wait; \
	[ -e build/signoff-streams/failed ] && failed="$$failed $$(cat build/signoff-streams/failed | tr '\n' ' ')"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; echo "signoff: the seven levels, the metal-only edit and their checks passed"

signoff-slack: $(FLOW_DIR)/final.def
	signoff run signoff/let_builder.toml --only slack,electrical --out build/signoff-slack

# routed picture
routed-picture: doc/images/routed.png
doc/images/routed.png: $(FLOW_DIR)/final.def flow/routed_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PNG=$@ openroad -exit -no_init -no_splash flow/routed_picture.tcl

clean:
	rm -rf $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.v $(FLOW_DIR)/*.spef $(FLOW_DIR)/*.gds $(FLOW_DIR)/views $(STAMP_DIR)

# equivalence of the placed netlist (or EQUIV_NETLIST) with the rtl, scan outputs taken off both sides
EQUIV_DIR ?= $(realpath build)/flow/equiv
EQUIV_NETLIST ?= $(FLOW_DIR)/place.v
export equiv_job
equiv: $(FLOW_DIR)/place.odb
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(EQUIV_REF) $(EQUIV_DIR)/in/ref.v $(foreach lib,$(SLOW_LIB_FILES) $(MACRO_LIBS),--lib $(lib)) $(RTL_FILES)
	sed -e 's/^\(\s*\)output \(\[7:0\] \)\?scan_out;/\1wire \2scan_out;/' -e '/^module $(TOP)/,/);/{/^\s*scan_out,\s*$$/d;s/,\s*scan_out\s*);/);/}' \
	  $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/net.v
	cp -r $(FLOW_DIR)/stages $(EQUIV_DIR)/in/stages
	printf '%s\n' "$$equiv_job" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_RUN) job.yaml

# early sign-off of the constraints and taps on the placed design
early: $(FLOW_DIR)/place.odb
	signoff run signoff/let_builder.toml --early $(FLOW_DIR)/place.def --out build/signoff-early

# floorplan and scan targets on the saved designs, and once on a spoiled one
CHECK_RUN = openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
check-floorplan: $(FLOW_DIR)/place.odb
	CHECK_STAGE=floorplan CHECK_DEF=$(FLOW_DIR)/floorplan.def $(CHECK_RUN)
	CHECK_STAGE=place CHECK_DEF=$(FLOW_DIR)/place.def $(CHECK_RUN)

check-floorplan-bad: $(FLOW_DIR)/place.odb
	@if CHECK_STAGE=place CHECK_DEF=$(FLOW_DIR)/place.def MUTATE=tests/cases/floorplan_turned_macro.tcl $(CHECK_RUN) > $(REPORT_DIR)/check_bad.log 2>&1; then \
	  echo "check-floorplan passed a turned macro and a moved pin"; exit 1; \
	else grep -E '^FAIL' $(REPORT_DIR)/check_bad.log; echo "check-floorplan failed the spoiled design, as it must"; fi

# placement picture
picture: $(FLOW_DIR)/placement.png
$(FLOW_DIR)/placement.png: $(FLOW_DIR)/place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/place.def PICTURE_PNG=$@ openroad -exit -no_init -no_splash flow/picture.tcl

# murphi models, outside ci
include formal/models.mk

# the project's own sign-off scripts
include scripts/checks.mk

# lane-index checks over the bench runs
include tb/index.mk
include scripts/handoff.mk

# idle power of a routed level, the project's own estimate
include scripts/idle.mk

# continuous integration: every step runs, and the last line counts them
# The benches of releases 1.3 and 1.4 are left out: both levels run release 1.3's bench on release
# 1.3's sources, which release 1.5's bench runs again with its REVISION sections on the same
# sources with the REVISION patch, so the 2.0 bench takes their place within the 20 minutes.
CI_STEPS := model-test bench-signoff eco1-bench ghz-bench eco2-bench derivative-bench check-gates check-gates-bad place check-floorplan check-floorplan-bad equiv early
.PHONY: ci model-test bench-signoff eco1-bench ghz-bench lp-bench compact-bench eco2-bench derivative-bench $(addprefix ci-,$(CI_STEPS))

model-test:
	python3 model/test_model.py

bench-signoff:
	signoff run signoff/let_builder.toml --only lock,design,bench,coverage,mutants --out build/signoff-bench

# the release 1.1 bench on the patched rtl
eco1-bench: eco1-sources
	signoff run signoff/let_builder_eco1.toml --only lock,design,bench --out build/signoff-eco1-bench

# the release 1.2 bench on the 1.2 rtl
ghz-bench: ghz-sources
	signoff run signoff/let_builder_1ghz.toml --only lock,design,bench --out build/signoff-ghz-bench

# the release 1.3 bench on the gated rtl
lp-bench: lp-sources
	signoff run signoff/let_builder_lp.toml --only lock,design,bench --out build/signoff-lp-bench

# the release 1.4 level's lock, design and bench: release 1.3's sources in the level's configuration
compact-bench: lp-sources
	signoff run signoff/let_builder_compact.toml --only lock,design,bench --out build/signoff-compact-bench

# the release 1.5 level's lock, design and bench, on the 1.5 sources
eco2-bench: eco2-sources
	signoff run signoff/let_builder_eco2.toml --only lock,design,bench --out build/signoff-eco2-bench

# the release 2.0 level's lock, design and bench, on the 2.0 sources
derivative-bench: derivative-sources
	signoff run signoff/let_builder_2k.toml --only lock,design,bench --out build/signoff-2k-bench

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed+1)); result=passed; \
	  else failed=$$((failed+1)); failures="$$failures $$step"; result=FAILED; fi; \
	  echo "ci: $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	[ -z "$$failures" ] || echo "ci: failed steps:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
