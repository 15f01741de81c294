# layout of release 2.0, built by the shared stages from the derivative's sources with the level's
# own settings; the pins come from the routed release 1.5 layout
include derivative/settings.mk
include derivative/late.mk
DERIVATIVE_FLOW := $(DERIVATIVE_DIR)/flow
# The node store takes eight 256x256 macros in the place of the 256x128 ones. The stages read the
# macro views from MACROS, so the level's runs set it on their command line.
DERIVATIVE_MACROS := fakeram7_256x256 fakeram7_64x256 fakeram7_64x28
DERIVATIVE_LEFS := $(foreach m,$(DERIVATIVE_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
DERIVATIVE_PINS_DEF := $(ECO2_DIR)/final.def
DERIVATIVE_ARGS = --no-print-directory FLOW_DIR=$(DERIVATIVE_FLOW) RTL_FILES="$(DERIVATIVE_RTL_FILES)" \
  MACROS="$(DERIVATIVE_MACROS)" FLOORPLAN_PINS=$(DERIVATIVE_PINS_DEF) \
  FLOOR_SETTINGS=derivative/settings.mk LATE_SETTINGS=derivative/late.mk

.PHONY: derivative-synth derivative-floorplan derivative-place derivative-cts derivative-route derivative derivative-gds
derivative-synth: derivative-sources
	$(DERIVATIVE_FLOOR) $(DERIVATIVE_LATE) $(MAKE) $(DERIVATIVE_ARGS) synth
derivative-floorplan: derivative-sources $(DERIVATIVE_PINS_DEF)
	$(DERIVATIVE_FLOOR) $(DERIVATIVE_LATE) $(MAKE) $(DERIVATIVE_ARGS) floorplan
derivative-place: derivative-sources $(DERIVATIVE_PINS_DEF)
	$(DERIVATIVE_FLOOR) $(DERIVATIVE_LATE) $(MAKE) $(DERIVATIVE_ARGS) place
derivative-cts: derivative-sources $(DERIVATIVE_PINS_DEF)
	$(DERIVATIVE_FLOOR) $(DERIVATIVE_LATE) $(MAKE) $(DERIVATIVE_ARGS) cts
derivative-route: derivative-sources $(DERIVATIVE_PINS_DEF)
	$(DERIVATIVE_FLOOR) $(DERIVATIVE_LATE) $(MAKE) $(DERIVATIVE_ARGS) route
derivative: derivative-sources $(DERIVATIVE_PINS_DEF)
	$(DERIVATIVE_FLOOR) $(DERIVATIVE_LATE) $(MAKE) $(DERIVATIVE_ARGS) eco
derivative-gds: derivative-sources $(DERIVATIVE_PINS_DEF)
	$(DERIVATIVE_FLOOR) $(DERIVATIVE_LATE) $(MAKE) $(DERIVATIVE_ARGS) $(DERIVATIVE_FLOW)/final.gds

# the floorplan check held to the level's plan, and once on a spoiled floorplan
DERIVATIVE_CHECK_PLAN := CHECK_STORE_MACRO=fakeram7_256x256 CHECK_CHANNEL="24.5 25.5" CHECK_QUEUE_BAND=14.49 \
  CHECK_DIE_AREA=68000 CHECK_PIN_ORDER=$(DERIVATIVE_PINS_DEF)
.PHONY: derivative-check-floorplan derivative-check-floorplan-bad
derivative-check-floorplan: derivative-sources
	$(DERIVATIVE_CHECK_PLAN) $(DERIVATIVE_FLOOR) $(DERIVATIVE_LATE) $(MAKE) $(DERIVATIVE_ARGS) check-floorplan
derivative-check-floorplan-bad: derivative-sources
	@if CHECK_STAGE=place CHECK_DEF=$(DERIVATIVE_FLOW)/place.def MUTATE=tests/cases/floorplan_queue_in_row.tcl $(DERIVATIVE_CHECK_PLAN) \
	  ADDITIONAL_LEFS="$(DERIVATIVE_LEFS)" $(CHECK_RUN) > $(DERIVATIVE_FLOW)/reports/check_bad.log 2>&1; then \
	  echo "derivative-check-floorplan passed a queue in the payload row and a narrow channel"; exit 1; \
	else grep -E '^FAIL' $(DERIVATIVE_FLOW)/reports/check_bad.log; echo "derivative-check-floorplan failed the spoiled floorplan, as it must"; fi

# placed area by region and unit, and the global router's edges over its reserve
.PHONY: derivative-budget derivative-picture
derivative-budget:
	@for stage in place final; do [ -e $(DERIVATIVE_FLOW)/$$stage.def ] || continue; echo "$$stage:"; \
	  python3 scripts/area_budget.py $(DERIVATIVE_FLOW)/$$stage.def $(SC_LEF) $(DERIVATIVE_LEFS) || exit 1; done

derivative-picture: doc/images/routed_2k.png
doc/images/routed_2k.png: $(DERIVATIVE_FLOW)/final.def flow/routed_picture.tcl
	QT_QPA_PLATFORM=offscreen ADDITIONAL_LEFS="$(DERIVATIVE_LEFS)" PICTURE_DEF=$(DERIVATIVE_FLOW)/final.def PICTURE_PNG=$@ openroad -exit -no_init -no_splash flow/routed_picture.tcl

# the project's own checks on the 2.0 layout: the checks of 1.0, the floorplan check held to the
# level's plan, equivalence of its placed and final netlists with the 2.0 rtl, the clock-gate
# checks of the level and its idle power
DERIVATIVE_MODELS := sim/fakeram7_256x256.sv sim/fakeram7_64x256.sv sim/fakeram7_64x28.sv
DERIVATIVE_CHECKS := $(DERIVATIVE_DIR)/checks
DERIVATIVE_CHECK_ARGS = $(DERIVATIVE_ARGS) CHECK_DEF=$(DERIVATIVE_FLOW)/final.def CHECKS_DIR=$(DERIVATIVE_CHECKS) \
  MACRO_MODELS="$(DERIVATIVE_MODELS)"
DERIVATIVE_GATE_CHECKS := derivative-check-gates derivative-check-gates-bad derivative-check-counters derivative-check-counters-bad \
  derivative-check-gate-tree derivative-check-gate-tree-bad derivative-check-lane-hold derivative-check-lane-hold-bad \
  derivative-check-gates-survivors derivative-check-store-reads derivative-check-store-reads-bad \
  derivative-store-proof derivative-store-proof-bad derivative-cases derivative-cases-bad
.PHONY: derivative-checks derivative-equiv derivative-paths derivative-idle
derivative-checks: derivative-sources
	@failed=""; \
	$(DERIVATIVE_FLOOR) $(DERIVATIVE_LATE) $(MAKE) $(DERIVATIVE_CHECK_ARGS) -k checks || failed="$$failed checks"; \
	$(MAKE) --no-print-directory derivative-check-floorplan || failed="$$failed derivative-check-floorplan"; \
	$(MAKE) --no-print-directory derivative-check-floorplan-bad || failed="$$failed derivative-check-floorplan-bad"; \
	$(MAKE) --no-print-directory derivative-equiv || failed="$$failed derivative-equiv"; \
	for check in $(DERIVATIVE_GATE_CHECKS); do \
	  $(MAKE) --no-print-directory $$check > $(DERIVATIVE_DIR)/$$check.log 2>&1 || failed="$$failed $$check"; \
	  tail -1 $(DERIVATIVE_DIR)/$$check.log; \
	done; \
	$(MAKE) --no-print-directory derivative-idle || failed="$$failed derivative-idle"; \
	if [ -n "$$failed" ]; then echo "derivative-checks: failed:$$failed"; exit 1; fi

derivative-equiv: derivative-sources
	@failed=""; for stage in place final; do \
	  $(DERIVATIVE_FLOOR) $(DERIVATIVE_LATE) $(MAKE) $(DERIVATIVE_ARGS) equiv EQUIV_NETLIST=$(DERIVATIVE_FLOW)/$$stage.v EQUIV_DIR=$(realpath build)/derivative/equiv_$$stage \
	    > $(DERIVATIVE_DIR)/equiv_$$stage.log 2>&1 || failed="$$failed $$stage"; \
	  echo "$$stage netlist: $$(grep -E $(EQUIV_VERDICT) $(DERIVATIVE_DIR)/equiv_$$stage.log || echo "no verdict, see $(DERIVATIVE_DIR)/equiv_$$stage.log")"; \
	done; if [ -n "$$failed" ]; then echo "derivative-equiv: failed:$$failed"; exit 1; fi

derivative-paths: derivative-sources
	$(DERIVATIVE_FLOOR) $(DERIVATIVE_LATE) $(MAKE) $(DERIVATIVE_CHECK_ARGS) REPORT_SHIFT_SDC=constraints/shift_gated.sdc paths

derivative-idle:
	@$(DERIVATIVE_FLOOR) $(DERIVATIVE_LATE) $(MAKE) $(DERIVATIVE_ARGS) idle-power IDLE_NETLIST=$(DERIVATIVE_FLOW)/final.v IDLE_DEF=$(DERIVATIVE_FLOW)/final.def \
	  IDLE_LIMITS=signoff/let_builder_2k.limits.toml IDLE_DIR=build/idle/derivative MACRO_MODELS="$(DERIVATIVE_MODELS)"

# The frozen check reads its start with the level's macro views, which lack the 1.5 store macro,
# so it takes the routed 1.5 layout without its wiring and its eight 256x128 macros.
DERIVATIVE_START := $(DERIVATIVE_DIR)/start_pins.def
$(DERIVATIVE_START): $(DERIVATIVE_PINS_DEF) scripts/pins_def.py
	@mkdir -p $(@D)
	python3 scripts/pins_def.py $< $@ --drop-master fakeram_256x128
