# release 1.2: the 1 GHz speed grade (level let_builder_1ghz), release 1.1's function closed with
# the core clock at 1,000 ps. Its sources are the 1.0 rtl and bench copied to build/ghz/src, with
# release 1.1's two patches (eco/rtl.patch, eco/tb.patch) and then the series ghz/rtl/*.patch
# applied. rtl/ and eco/ stay as released: eco/eco1.mk applies every eco/*.patch to the 1.1 copy,
# so the 1.2 series lives here. The layout runs the same stages as 1.0, in build/ghz/flow.
GHZ := let_builder_1ghz
GHZ_DIR ?= build/ghz
GHZ_SRC := $(GHZ_DIR)/src
GHZ_FLOW := $(GHZ_DIR)/flow
GHZ_SDC := constraints/func_1ghz.sdc
GHZ_PATCHES := eco/rtl.patch eco/tb.patch $(sort $(wildcard ghz/rtl/*.patch))
GHZ_RTL_FILES = $(patsubst build/ghz/%,$(GHZ_DIR)/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("ghz/design.json"))["files"]))'))

.PHONY: ghz-sources ghz-synth ghz-place ghz-route ghz ghz-gds
ghz-sources: $(GHZ_SRC)/applied

$(GHZ_DIR)/stamps/sources.sha: FORCE
	$(call stamp,$(RTL_FILES) tb/let_builder_tb.sv $(GHZ_PATCHES))

$(GHZ_SRC)/applied: $(GHZ_DIR)/stamps/sources.sha
	rm -rf $(GHZ_SRC) && mkdir -p $(GHZ_SRC)/rtl $(GHZ_SRC)/tb
	cp $(RTL_FILES) $(GHZ_SRC)/rtl/
	cp tb/let_builder_tb.sv $(GHZ_SRC)/tb/
	for patch in $(GHZ_PATCHES); do patch -s -p1 -d $(GHZ_SRC) < $$patch || exit 1; done
	touch $@

# The stages of the Makefile, run on the 1.2 sources and constraints in a folder of their own.
# The chip takes the faster block in the same place, so the floorplan keeps the released die and
# core width, and copies every signal pin from the routed 1.0 layout.
GHZ_PINS_DEF ?= $(FLOW_DIR)/final.def
GHZ_FLOOR := FLOORPLAN_DIE_WIDTH=166.352 FLOORPLAN_CORE_WIDTH=163.836 FLOORPLAN_MAX_UTILIZATION=0.48
# make is named in each recipe itself, so that a dry run (make -n) descends into the stages
GHZ_ARGS = --no-print-directory FLOW_DIR=$(GHZ_FLOW) RTL_FILES="$(GHZ_RTL_FILES)" FUNC_SDC=$(GHZ_SDC) \
  FLOORPLAN_PINS=$(GHZ_PINS_DEF)

.PHONY: ghz-floorplan
ghz-synth: ghz-sources
	$(GHZ_FLOOR) $(MAKE) $(GHZ_ARGS) synth
ghz-floorplan: ghz-sources $(GHZ_PINS_DEF)
	$(GHZ_FLOOR) $(MAKE) $(GHZ_ARGS) floorplan
ghz-place: ghz-sources $(GHZ_PINS_DEF)
	$(GHZ_FLOOR) $(MAKE) $(GHZ_ARGS) place
ghz-route: ghz-sources $(GHZ_PINS_DEF)
	$(GHZ_FLOOR) $(MAKE) $(GHZ_ARGS) route
ghz: ghz-sources $(GHZ_PINS_DEF)
	$(GHZ_FLOOR) $(MAKE) $(GHZ_ARGS) eco
ghz-gds: ghz-sources $(GHZ_PINS_DEF)
	$(GHZ_FLOOR) $(MAKE) $(GHZ_ARGS) $(GHZ_FLOW)/final.gds

# the project's own checks on the 1.2 layout: the checks of 1.0 with the 1.2 sources and
# constraints, the floorplan check on its floorplan and placement, and the equivalence of its
# placed and final netlists with the 1.2 rtl
GHZ_CHECKS := $(GHZ_DIR)/checks
GHZ_CHECK_ARGS = $(GHZ_ARGS) CHECK_DEF=$(GHZ_FLOW)/final.def CHECKS_DIR=$(GHZ_CHECKS)
.PHONY: ghz-checks ghz-equiv ghz-paths
ghz-checks: ghz-sources
	@failed=""; \
	$(GHZ_FLOOR) $(MAKE) $(GHZ_CHECK_ARGS) -k checks || failed="$$failed checks"; \
	$(GHZ_FLOOR) $(MAKE) $(GHZ_ARGS) check-floorplan || failed="$$failed check-floorplan"; \
	$(MAKE) --no-print-directory ghz-equiv || failed="$$failed ghz-equiv"; \
	if [ -n "$$failed" ]; then echo "ghz-checks: failed:$$failed"; exit 1; fi

ghz-equiv: ghz-sources
	@failed=""; for stage in place final; do \
	  $(GHZ_FLOOR) $(MAKE) $(GHZ_ARGS) equiv EQUIV_NETLIST=$(GHZ_FLOW)/$$stage.v EQUIV_DIR=$(realpath build)/ghz/equiv_$$stage \
	    > $(GHZ_DIR)/equiv_$$stage.log 2>&1 || failed="$$failed $$stage"; \
	  echo "$$stage netlist: $$(grep -E $(EQUIV_VERDICT) $(GHZ_DIR)/equiv_$$stage.log || echo "no verdict, see $(GHZ_DIR)/equiv_$$stage.log")"; \
	done; if [ -n "$$failed" ]; then echo "ghz-equiv: failed:$$failed"; exit 1; fi

# the worst paths of each group at 1,000 ps, as for 1.0
ghz-paths: ghz-sources
	$(GHZ_FLOOR) $(MAKE) $(GHZ_CHECK_ARGS) paths

# routed picture of the 1 GHz level, made as the 1.0 one is
.PHONY: ghz-picture
ghz-picture: doc/images/routed_1ghz.png
doc/images/routed_1ghz.png: $(GHZ_FLOW)/final.def flow/routed_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(GHZ_FLOW)/final.def PICTURE_PNG=$@ openroad -exit -no_init -no_splash flow/routed_picture.tcl
