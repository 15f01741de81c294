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
DERIVATIVE_MAKE = $(DERIVATIVE_FLOOR) $(DERIVATIVE_LATE) $(MAKE) $(DERIVATIVE_ARGS)

.PHONY: derivative-synth derivative-floorplan derivative-place derivative-cts derivative-route derivative derivative-gds
derivative-synth: derivative-sources
	$(DERIVATIVE_MAKE) synth
derivative-floorplan: derivative-sources $(DERIVATIVE_PINS_DEF)
	$(DERIVATIVE_MAKE) floorplan
derivative-place: derivative-sources $(DERIVATIVE_PINS_DEF)
	$(DERIVATIVE_MAKE) place
derivative-cts: derivative-sources $(DERIVATIVE_PINS_DEF)
	$(DERIVATIVE_MAKE) cts
derivative-route: derivative-sources $(DERIVATIVE_PINS_DEF)
	$(DERIVATIVE_MAKE) route
derivative: derivative-sources $(DERIVATIVE_PINS_DEF)
	$(DERIVATIVE_MAKE) eco
derivative-gds: derivative-sources $(DERIVATIVE_PINS_DEF)
	$(DERIVATIVE_MAKE) $(DERIVATIVE_FLOW)/final.gds

# the floorplan check held to the level's plan, and once on a spoiled floorplan
DERIVATIVE_CHECK_PLAN := CHECK_STORE_MACRO=fakeram7_256x256 CHECK_CHANNEL="24.5 25.5" CHECK_QUEUE_BAND=14.49 \
  CHECK_DIE_AREA=68000 CHECK_PIN_ORDER=$(DERIVATIVE_PINS_DEF)
.PHONY: derivative-check-floorplan derivative-check-floorplan-bad
derivative-check-floorplan: derivative-sources
	$(DERIVATIVE_CHECK_PLAN) $(DERIVATIVE_MAKE) check-floorplan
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
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(DERIVATIVE_FLOW)/final.def PICTURE_PNG=$@ openroad -exit -no_init -no_splash flow/routed_picture.tcl
