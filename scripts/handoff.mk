# hand-off package of a routed level, built from its layout without running a stage;
# make handoff HANDOFF_LEVEL=let_builder_eco1 packages release 1.1
HANDOFF_LEVEL ?= let_builder
ifeq ($(HANDOFF_LEVEL),let_builder)
HANDOFF_DIR := build/handoff
HANDOFF_FLOW := $(FLOW_DIR)
HANDOFF_DB := $(FLOW_DIR)/eco.odb
else ifeq ($(HANDOFF_LEVEL),$(ECO1))
HANDOFF_DIR := build/handoff-eco1
HANDOFF_FLOW := $(ECO1_DIR)
HANDOFF_DB := $(ECO1_DIR)/eco1.odb
else ifeq ($(HANDOFF_LEVEL),$(GHZ))
HANDOFF_DIR := build/handoff-1ghz
HANDOFF_FLOW := $(GHZ_FLOW)
HANDOFF_DB := $(GHZ_FLOW)/eco.odb
# the views and the insertion report read the constraints of the 1 GHz level
FUNC_SDC := $(GHZ_SDC)
else ifeq ($(HANDOFF_LEVEL),$(LP))
HANDOFF_DIR := build/handoff-lp
HANDOFF_FLOW := $(LP_FLOW)
HANDOFF_DB := $(LP_FLOW)/eco.odb
else ifeq ($(HANDOFF_LEVEL),$(COMPACT))
HANDOFF_DIR := build/handoff-compact
HANDOFF_FLOW := $(COMPACT_FLOW)
HANDOFF_DB := $(COMPACT_FLOW)/eco.odb
# the shift view times the registers behind clock gates in OpenSTA too
REPORT_SHIFT_SDC := constraints/shift_gated.sdc
else ifeq ($(HANDOFF_LEVEL),$(ECO2))
HANDOFF_DIR := build/handoff-eco2
HANDOFF_FLOW := $(ECO2_DIR)
HANDOFF_DB := $(ECO2_DIR)/eco2.odb
REPORT_SHIFT_SDC := constraints/shift_gated.sdc
else ifeq ($(HANDOFF_LEVEL),$(DERIVATIVE))
HANDOFF_DIR := build/handoff-2k
HANDOFF_FLOW := $(DERIVATIVE_FLOW)
HANDOFF_DB := $(DERIVATIVE_FLOW)/eco.odb
REPORT_SHIFT_SDC := constraints/shift_gated.sdc
# the level's store macros in the place of the 256x128 ones, for every session of the package
MACRO_LIBS := $(foreach m,$(DERIVATIVE_MACROS),$(LIB_DIR)/$(m).lib)
ADDITIONAL_LEFS := $(DERIVATIVE_LEFS)
else
$(error unknown HANDOFF_LEVEL $(HANDOFF_LEVEL))
endif
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_VIEWS := $(HANDOFF_DIR)/views
HANDOFF_CHECKS := $(HANDOFF_DIR)/checks
HANDOFF_TIME := timeout 1800
HANDOFF_OPENROAD = $(HANDOFF_TIME) openroad -threads 4 -exit -no_init -no_splash
HANDOFF_STA = $(HANDOFF_TIME) sta -threads 4 -no_init -no_splash -exit
export TYPICAL_LIB_FILES := $(call LIBS_AT,TT)

LEF_CHECK = python3 scripts/check_lef.py --tech $(TECH_LEF) --ports doc/interface.rst --edges doc/integration.rst
# An optimistic model arc must stay below the 8 ps hold margin of the clock stage's repair. A pessimistic one may
# reach the delay of one hold buffer at SS (HB1xp67, 26 ps), which is all it can cost the chip.
LIBERTY_OPTIMISM_PS ?= 5.0
LIBERTY_PESSIMISM_PS ?= 25.0

.PHONY: handoff handoff-layout handoff-views handoff-timing handoff-rules handoff-flow handoff-manifest \
        check-lef check-lef-bad check-liberty check-liberty-bad

# the whole package; the checks run on it, and their verdicts go into the manifest
handoff:
	@start=$$(date +%s); rm -rf $(HANDOFF_DIR); mkdir -p $(HANDOFF_WORK) $(HANDOFF_VIEWS) $(HANDOFF_CHECKS); \
	for step in handoff-layout handoff-views handoff-timing handoff-rules handoff-flow $(if $(filter $(ECO1) $(ECO2),$(HANDOFF_LEVEL)),handoff-changes) \
	    $(if $(filter $(ECO2),$(HANDOFF_LEVEL)),handoff-against-compact); do \
	  $(MAKE) --no-print-directory $$step || { echo "handoff: $$step FAILED"; exit 1; }; \
	done; \
	failed=""; \
	for check in check-lef check-liberty; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory handoff-manifest || exit 1; \
	echo "handoff: $(HANDOFF_DIR) in $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "handoff: failed checks:$$failed"; exit 1; fi

# routed DEF, netlist and GDS as the flow left them, and a database written by OpenROAD from the DEF
define handoff_db_write
read_lef $$::env(TECH_LEF)
foreach lef $$::env(SC_LEF) { read_lef $$lef }
foreach lef $$::env(ADDITIONAL_LEFS) { read_lef $$lef }
read_def $$::env(HANDOFF_DEF)
write_db $$::env(HANDOFF_DB)
endef
define handoff_db_read
read_db $$::env(HANDOFF_DB)
set block [ord::get_db_block]
puts "database: [llength [$$block getInsts]] instances, [llength [$$block getNets]] nets, [llength [$$block getBTerms]] ports"
endef
export handoff_db_write handoff_db_read

handoff-layout:
	@for file in $(HANDOFF_FLOW)/final.def $(HANDOFF_FLOW)/final.v $(HANDOFF_FLOW)/final.gds $(HANDOFF_DB); do \
	  test -r $$file || { echo "FAIL: cannot read $$file"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF_DIR)/layout $(HANDOFF_WORK)
	cp $(HANDOFF_FLOW)/final.def $(HANDOFF_FLOW)/final.gds $(HANDOFF_DIR)/layout/
	@printf '%s\n' "$$handoff_db_write" > $(HANDOFF_WORK)/db_write.tcl
	@printf '%s\n' "$$handoff_db_read" > $(HANDOFF_WORK)/db_read.tcl
	HANDOFF_DEF=$(HANDOFF_DIR)/layout/final.def HANDOFF_DB=$(HANDOFF_DIR)/layout/final.odb \
	  $(HANDOFF_OPENROAD) $(HANDOFF_WORK)/db_write.tcl > $(HANDOFF_WORK)/db_write.log 2>&1 || { tail -20 $(HANDOFF_WORK)/db_write.log; exit 1; }
	@HANDOFF_DB=$(HANDOFF_DIR)/layout/final.odb $(HANDOFF_OPENROAD) $(HANDOFF_WORK)/db_read.tcl > $(HANDOFF_WORK)/db_read.log 2>&1 || { tail -20 $(HANDOFF_WORK)/db_read.log; exit 1; }
	@def=$(HANDOFF_DIR)/layout/final.def; \
	count() { sed -n "s/^$$1 \([0-9]*\) ;/\1/p" $$def; }; \
	expected="database: $$(count COMPONENTS) instances, $$(( $$(count NETS) + $$(count SPECIALNETS) )) nets, $$(count PINS) ports"; \
	grep -qx "$$expected" $(HANDOFF_WORK)/db_read.log || { echo "FAIL: the database read back does not match the DEF ($$expected)"; grep '^database' $(HANDOFF_WORK)/db_read.log; exit 1; }; \
	echo "layout: $$expected, read back from final.odb"

# timing models at SS, TT and FF, one session a corner, the slow one first for the abstract;
# then the constraints of each mode on the slow corner's parasitics
VIEW_RUN = VIEW_DIR=$(HANDOFF_WORK)/views VIEW_DB=$(HANDOFF_DB) $(HANDOFF_TIME) $(PNR_RUN)
handoff-views:
	@mkdir -p $(HANDOFF_WORK)/views $(HANDOFF_VIEWS)
	@for corner in slow typical fast; do \
	  case $$corner in slow) libs="$(SLOW_LIB_FILES)";; typical) libs="$(TYPICAL_LIB_FILES)";; fast) libs="$(FAST_LIB_FILES)";; esac; \
	  echo "views: $$corner"; \
	  VIEW_CORNER=$$corner CORNER_LIB_FILES="$$libs" $(VIEW_RUN) -log $(HANDOFF_WORK)/views_$$corner.log flow/views.tcl > /dev/null \
	    || { tail -20 $(HANDOFF_WORK)/views_$$corner.log; exit 1; }; \
	done
	@for mode in func shift; do \
	  echo "views: $$mode constraints"; \
	  VIEW_MODE=$$mode VIEW_CORNER=slow CORNER_LIB_FILES="$(SLOW_LIB_FILES)" $(VIEW_RUN) -log $(HANDOFF_WORK)/views_$$mode.log flow/views.tcl > /dev/null \
	    || { tail -20 $(HANDOFF_WORK)/views_$$mode.log; exit 1; }; \
	done
	@for corner in slow typical fast; do \
	  mv $(HANDOFF_WORK)/views/$(TOP)_$$corner.lib $(HANDOFF_WORK)/views/$(TOP)_$$corner.spef $(HANDOFF_VIEWS)/ || exit 1; \
	done
	@mv $(HANDOFF_WORK)/views/$(TOP).v $(HANDOFF_WORK)/views/$(TOP)_func.sdc $(HANDOFF_WORK)/views/$(TOP)_shift.sdc $(HANDOFF_VIEWS)/
	@cmp -s $(HANDOFF_VIEWS)/$(TOP).v $(HANDOFF_FLOW)/final.v || { echo "FAIL: the netlist of $(HANDOFF_DB) differs from final.v, so the database and the DEF are of different layouts"; exit 1; }
	python3 scripts/abstract_lef.py --tech $(TECH_LEF) --def $(HANDOFF_DIR)/layout/final.def \
	  $(HANDOFF_WORK)/views/$(TOP).lef $(HANDOFF_VIEWS)/$(TOP).lef

# core clock insertion at each corner, for the chip's tree to balance against
handoff-timing:
	@for corner in SS TT FF; do \
	  case $$corner in SS) name=slow; libs="$(SLOW_LIB_FILES)";; TT) name=typical; libs="$(TYPICAL_LIB_FILES)";; FF) name=fast; libs="$(FAST_LIB_FILES)";; esac; \
	  INSERTION_CORNER=$$corner CORNER_LIB_FILES="$$libs" NETLIST=$(HANDOFF_VIEWS)/$(TOP).v SPEF=$(HANDOFF_VIEWS)/$(TOP)_$$name.spef \
	    INSERTION_OUT=$(HANDOFF_WORK)/insertion_$$corner.txt $(HANDOFF_STA) scripts/insertion.tcl > $(HANDOFF_WORK)/insertion_$$corner.log 2>&1 \
	    || { tail -5 $(HANDOFF_WORK)/insertion_$$corner.log; exit 1; }; \
	done
	@cat $(HANDOFF_WORK)/insertion_SS.txt > $(HANDOFF_VIEWS)/clock_insertion.txt
	@grep -hv '^#' $(HANDOFF_WORK)/insertion_TT.txt $(HANDOFF_WORK)/insertion_FF.txt >> $(HANDOFF_VIEWS)/clock_insertion.txt
	@cat $(HANDOFF_VIEWS)/clock_insertion.txt

# the rule check on the packaged DEF, with its list of reserved tracks beside the report; misses
# are recorded, and a run without its summary fails
handoff-rules:
	@mkdir -p $(HANDOFF_CHECKS)
	cp scripts/check_rules.tcl scripts/clock_walk.tcl $(HANDOFF_CHECKS)/
	@sed -E 's/^( *- PLACEMENT) \+ SOFT \+ PARTIAL/\1 + PARTIAL/' $(HANDOFF_DIR)/layout/final.def > $(HANDOFF_WORK)/rules_input.def
	@RULES_REPORT=$(HANDOFF_CHECKS)/rules.rpt CHECK_DEF=$(HANDOFF_WORK)/rules_input.def $(HANDOFF_OPENROAD) scripts/check_rules.tcl \
	  > $(HANDOFF_WORK)/rules.log 2>&1; \
	grep -E '^(\(|read|routed|rules)' $(HANDOFF_WORK)/rules.log > $(HANDOFF_CHECKS)/rules_summary.txt; \
	grep -q '^rules failed: [0-9]* of 3' $(HANDOFF_CHECKS)/rules_summary.txt || { echo "FAIL: the rule check ended without its summary"; tail -5 $(HANDOFF_WORK)/rules.log; exit 1; }
	@rm $(HANDOFF_WORK)/rules_input.def
	@test -r $(HANDOFF_CHECKS)/rules_m7_tracks.txt || { echo "FAIL: the rule check wrote no list of reserved tracks"; exit 1; }
	@grep -E '^(\([abc]\) (misses|sides|PASS|FAIL)|rules failed)' $(HANDOFF_CHECKS)/rules_summary.txt

# the flow library, run from a copy with the build folder elsewhere: a dry run to placement, then
# synthesis and floorplan, which must give the outline of the routed DEF. The copy runs on 4
# threads, as every session of the package.
# The makefiles are those that make has read, so an include added later comes along.
FLOW_LIBRARY = $(sort $(MAKEFILE_LIST) design.json README.rst $(wildcard flow/*.tcl) $(wildcard constraints/*) \
  $(wildcard tools/*) $(wildcard rtl/*) $(wildcard sim/*) $(wildcard eco/*) scripts/eco_layers.py \
  $(wildcard ghz/*.json) $(wildcard ghz/rtl/*) $(wildcard lp/*.json) $(wildcard lp/*.sv) $(wildcard lp/rtl/*) \
  $(wildcard compact/*) tb/let_builder_tb.sv $(if $(filter $(DERIVATIVE),$(HANDOFF_LEVEL)),$(wildcard derivative/*.*) $(wildcard derivative/rtl/*)))
FLOW_TEST = $(HANDOFF_WORK)/flow_test
# The 1 GHz level's floorplan copies its pins from a routed DEF: in the copy, the package's own.
ifeq ($(HANDOFF_LEVEL),$(GHZ))
FLOW_TEST_PLACE := ghz-place
FLOW_TEST_FLOORPLAN := ghz-floorplan
FLOW_TEST_VARS = GHZ_DIR=$(abspath $(FLOW_TEST))/run GHZ_PINS_DEF=$(abspath $(HANDOFF_DIR))/layout/final.def
else ifeq ($(HANDOFF_LEVEL),$(LP))
FLOW_TEST_PLACE := lp-place
FLOW_TEST_FLOORPLAN := lp-floorplan
FLOW_TEST_VARS = LP_DIR=$(abspath $(FLOW_TEST))/run LP_PINS_DEF=$(abspath $(HANDOFF_DIR))/layout/final.def
else ifeq ($(HANDOFF_LEVEL),$(ECO2))
# release 1.5 is an ECO on the 1.4 layout: its copy of the flow must give the 1.4 floorplan
FLOW_TEST_PLACE := compact-place
FLOW_TEST_FLOORPLAN := compact-floorplan
FLOW_TEST_VARS = LP_DIR=$(abspath $(FLOW_TEST))/lp COMPACT_DIR=$(abspath $(FLOW_TEST))/run LP_PINS_DEF=$(abspath $(HANDOFF_DIR))/layout/final.def
else ifeq ($(HANDOFF_LEVEL),$(COMPACT))
# the package's own DEF in the place of release 1.0's: its pins map onto the same die unmoved
FLOW_TEST_PLACE := compact-place
FLOW_TEST_FLOORPLAN := compact-floorplan
FLOW_TEST_VARS = LP_DIR=$(abspath $(FLOW_TEST))/lp COMPACT_DIR=$(abspath $(FLOW_TEST))/run LP_PINS_DEF=$(abspath $(HANDOFF_DIR))/layout/final.def
else ifeq ($(HANDOFF_LEVEL),$(DERIVATIVE))
# the package's own DEF in the place of release 1.5's: its pins map onto the same die unmoved
FLOW_TEST_PLACE := derivative-place
FLOW_TEST_FLOORPLAN := derivative-floorplan
FLOW_TEST_VARS = DERIVATIVE_DIR=$(abspath $(FLOW_TEST))/run DERIVATIVE_PINS_DEF=$(abspath $(HANDOFF_DIR))/layout/final.def
else
FLOW_TEST_PLACE := place
FLOW_TEST_FLOORPLAN := synth floorplan
FLOW_TEST_VARS = FLOW_DIR=$(abspath $(FLOW_TEST))/run
endif
handoff-flow:
	@mkdir -p $(HANDOFF_DIR)/flow $(HANDOFF_DIR)/doc
	@cp --parents $(FLOW_LIBRARY) $(HANDOFF_DIR)/flow/
	cp doc/integration.rst doc/interface.rst $(HANDOFF_DIR)/doc/
	@rm -rf $(FLOW_TEST) && mkdir -p $(FLOW_TEST) && cp -r $(HANDOFF_DIR)/flow $(FLOW_TEST)/library
	@sed -i 's/^set_thread_count [0-9]*/set_thread_count 4/' $(FLOW_TEST)/library/flow/setup.tcl
	@cd $(FLOW_TEST)/library && $(MAKE) --no-print-directory -n $(FLOW_TEST_PLACE) $(FLOW_TEST_VARS) \
	  > ../dry_run.log 2>&1 || { tail -20 ../dry_run.log; exit 1; }
	@for script in tools/synth.tcl flow/floorplan.tcl flow/grid.tcl flow/place.tcl; do \
	  grep -q "$$script" $(FLOW_TEST)/dry_run.log || { echo "FAIL: the dry run of the copied flow does not reach $$script"; exit 1; }; \
	done
	@cd $(FLOW_TEST)/library && $(HANDOFF_TIME) $(MAKE) --no-print-directory $(FLOW_TEST_FLOORPLAN) $(FLOW_TEST_VARS) SYNTH_THREADS=4 \
	  > ../synth_floorplan.log 2>&1 || { tail -20 ../synth_floorplan.log; exit 1; }
	@die=$$(sed -n 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) \([0-9]*\) ) ;/\1 \2/p' $(HANDOFF_DIR)/layout/final.def | awk '{ printf "%.3f x %.3f", $$1 / 1000, $$2 / 1000 }'); \
	grep -q "^floorplan: die um *$$die$$" $(FLOW_TEST)/synth_floorplan.log || { echo "FAIL: the copied flow's floorplan is not the die of the routed DEF ($$die um)"; exit 1; }; \
	echo "flow: $(words $(FLOW_LIBRARY)) files; from a copy, the dry run of make place reaches placement, and synthesis and floorplan give the die of $$die um"
	@rm -rf $(FLOW_TEST)/library $(FLOW_TEST)/run

# what the change touched against the layout it started from: nets, layers and so masks
HANDOFF_START_DEF = $(if $(filter $(ECO2),$(HANDOFF_LEVEL)),$(COMPACT_FLOW)/final.def,$(FLOW_DIR)/final.def)
.PHONY: handoff-changes handoff-against-compact
handoff-changes:
	@mkdir -p $(HANDOFF_DIR)/changes
	python3 scripts/eco_layers.py $(TECH_LEF) $(HANDOFF_START_DEF) $(HANDOFF_DIR)/layout/final.def > $(HANDOFF_DIR)/changes/layers.txt
	@grep -E '^(nets|layers)' $(HANDOFF_DIR)/changes/layers.txt

# each view of the package against release 1.4's package, which make signoff builds first; the
# abstract's first line names the package's own folders, so a LEF that differs only there is equal
COMPACT_VIEWS := build/handoff-compact/views
handoff-against-compact:
	@mkdir -p $(HANDOFF_DIR)/changes
	@test -d $(COMPACT_VIEWS) || { echo "FAIL: no release 1.4 package in $(COMPACT_VIEWS); make handoff HANDOFF_LEVEL=$(COMPACT) first"; exit 1; }
	@out=$(HANDOFF_DIR)/changes/views_against_1.4.txt; : > $$out; \
	for file in $$(cd $(HANDOFF_VIEWS) && ls); do \
	  if [ ! -e $(COMPACT_VIEWS)/$$file ]; then echo "$$file: new, not in the release 1.4 package" >> $$out; \
	  elif cmp -s $(HANDOFF_VIEWS)/$$file $(COMPACT_VIEWS)/$$file; then echo "$$file: equal to release 1.4's" >> $$out; \
	  elif diff -q -I '^# generated-by:' $(COMPACT_VIEWS)/$$file $(HANDOFF_VIEWS)/$$file > /dev/null; then \
	    echo "$$file: equal to release 1.4's but for the line that names the files it was made from" >> $$out; \
	  else echo "$$file: differs from release 1.4's, $$(diff $(COMPACT_VIEWS)/$$file $(HANDOFF_VIEWS)/$$file | grep -c '^[<>]') lines" >> $$out; fi; \
	done; \
	for file in $$(cd $(COMPACT_VIEWS) && ls); do \
	  [ -e $(HANDOFF_VIEWS)/$$file ] || echo "$$file: in the release 1.4 package only" >> $$out; \
	done; \
	cat $$out

# abstract: pins, supply straps and reserved tracks against the manuals and the rule check
check-lef:
	@mkdir -p $(HANDOFF_CHECKS)
	@$(LEF_CHECK) --tracks $(HANDOFF_CHECKS)/rules_m7_tracks.txt $(HANDOFF_VIEWS)/$(TOP).lef > $(HANDOFF_CHECKS)/lef_check.txt 2>&1; status=$$?; \
	cat $(HANDOFF_CHECKS)/lef_check.txt; exit $$status

# one reserved track covered and one pin moved to the wrong edge must fail
check-lef-bad:
	@mkdir -p $(HANDOFF_WORK)
	@sed -f tests/cases/lef_spoiled.sed $(HANDOFF_VIEWS)/$(TOP).lef > $(HANDOFF_WORK)/spoiled.lef
	@if $(LEF_CHECK) --tracks $(HANDOFF_CHECKS)/rules_m7_tracks.txt $(HANDOFF_WORK)/spoiled.lef > $(HANDOFF_WORK)/lef_check_bad.txt 2>&1; then \
	  cat $(HANDOFF_WORK)/lef_check_bad.txt; echo "check-lef passed a covered track and a moved pin"; exit 1; fi
	@grep -E '^(FAIL|lef)' $(HANDOFF_WORK)/lef_check_bad.txt
	@grep -q '^FAIL: reserved track .* covered' $(HANDOFF_WORK)/lef_check_bad.txt || { echo "the covered track was not found"; exit 1; }
	@grep -q '^FAIL: pin stream_valid ' $(HANDOFF_WORK)/lef_check_bad.txt || { echo "the moved pin was not found"; exit 1; }
	@echo "check-lef failed the covered track and the moved pin, as it must"

# port timing of the models against flat timing of the netlist and SPEF, at SS and FF
LIBERTY_RUN = OPTIMISM_PS=$(LIBERTY_OPTIMISM_PS) PESSIMISM_PS=$(LIBERTY_PESSIMISM_PS) WORK_DIR=$(HANDOFF_WORK) NETLIST=$(HANDOFF_VIEWS)/$(TOP).v $(HANDOFF_STA) scripts/compare_liberty.tcl
check-liberty:
	@mkdir -p $(HANDOFF_CHECKS)
	@failed=0; for corner in slow fast; do \
	  case $$corner in slow) libs="$(SLOW_LIB_FILES)";; fast) libs="$(FAST_LIB_FILES)";; esac; \
	  VIEW_CORNER=$$corner CORNER_LIB_FILES="$$libs" SPEF=$(HANDOFF_VIEWS)/$(TOP)_$$corner.spef MODEL=$(HANDOFF_VIEWS)/$(TOP)_$$corner.lib \
	    MODEL_SDC=$(HANDOFF_WORK)/views/func_$${corner}_model.sdc $(LIBERTY_RUN) > $(HANDOFF_WORK)/liberty_$$corner.log 2>&1 || failed=1; \
	  grep -E '^(liberty|  |FAIL|PASS)' $(HANDOFF_WORK)/liberty_$$corner.log > $(HANDOFF_CHECKS)/liberty_check_$$corner.txt; \
	  cat $(HANDOFF_CHECKS)/liberty_check_$$corner.txt; \
	  grep -q '^liberty .*, PASS$$' $(HANDOFF_CHECKS)/liberty_check_$$corner.txt || failed=1; \
	done; exit $$failed

# the slow model with one table changed must fail
check-liberty-bad:
	@mkdir -p $(HANDOFF_WORK)
	@sed -f tests/cases/liberty_spoiled.sed $(HANDOFF_VIEWS)/$(TOP)_slow.lib > $(HANDOFF_WORK)/spoiled.lib
	@if VIEW_CORNER=slow CORNER_LIB_FILES="$(SLOW_LIB_FILES)" SPEF=$(HANDOFF_VIEWS)/$(TOP)_slow.spef MODEL=$(HANDOFF_WORK)/spoiled.lib \
	    MODEL_SDC=$(HANDOFF_WORK)/views/func_slow_model.sdc $(LIBERTY_RUN) > $(HANDOFF_WORK)/liberty_bad.log 2>&1; then \
	  grep -E '^(liberty|  )' $(HANDOFF_WORK)/liberty_bad.log; echo "check-liberty passed a changed table"; exit 1; fi
	@grep -E '^(liberty|FAIL)' $(HANDOFF_WORK)/liberty_bad.log
	@grep -q '^FAIL: .*result_in_data\[5\]' $(HANDOFF_WORK)/liberty_bad.log || { echo "the changed table was not found"; exit 1; }
	@echo "check-liberty failed the changed table, as it must"

# sha256, commit, tool versions, and which tool wrote and reads each file
handoff-manifest:
	python3 scripts/manifest.py $(HANDOFF_DIR) --level $(HANDOFF_LEVEL) \
	  --tool "layout=$$($(PNR) --version 2>&1 | head -1)" \
	  --tool "synthesis=$$($(SYNTH) --version 2>&1 | head -1)" \
	  --tool "simulator=$$($(SIMULATOR) --version 2>&1 | head -1)" \
	  --tool "equivalence=$$($(EQUIV) --version 2>&1 | head -1)" \
	  --tool "openroad=openroad $$(openroad -version 2>&1 | head -1)" \
	  --tool "sta=sta $$(sta -version 2>&1 | head -1)" \
	  --tool "klayout=$$(klayout -v 2>&1 | head -1)" \
	  --tool "python=$$(python3 --version 2>&1)" \
	  --tool "signoff=$$(signoff --version 2>&1 | head -1)"
