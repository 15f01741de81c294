# release 1.3 units against release 1.1 units, the sram wrappers as boxes

ifndef EQUIV_RTL_WRAPPERS
include tools/equiv_rtl.mk
endif

EQUIV_UNITS_BUDGET_S := 600
EQUIV_UNITS_LIBS = $(SLOW_LIB_FILES) $(MACRO_LIBS)

# $(1) top, $(2) parameters, $(3) boxes, $(4) reference, then the sources follow
equiv_units_ref = $(SYNTH) ref --top $(1) --boxes-by-parameters $(addprefix -G ,$(2)) $(addprefix --blackbox ,$(3)) \
  $(foreach lib,$(EQUIV_UNITS_LIBS),--lib $(lib)) -o $(4)

# candidate synthesis: the flow's register rules, boxes and parameters from the environment.
# Boxes are named by their parameters, since the top's units take LANES.
define equiv_units_synth
foreach lib {$(EQUIV_UNITS_LIBS)} { read_liberty $$lib }
set_dont_use {$(SYNTH_DONT_USE)}
set_thread_count $(EQUIV_RTL_THREADS)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set options {}
foreach parameter $$::env(EQUIV_UNIT_PARAMETERS) { lappend options -parameter $$parameter }
foreach box $$::env(EQUIV_UNIT_BOXES) { lappend options -blackbox $$box }
read_rtl -top $$::env(EQUIV_UNIT_TOP) -boxes_by_parameters {*}$$options {*}$$::env(EQUIV_UNIT_SOURCES)
synthesize -stages $$::env(EQUIV_UNIT_STAGES)
write_netlist $$::env(EQUIV_UNIT_NETLIST)
endef
export equiv_units_synth
EQUIV_UNITS_SYNTH = $(SYNTH)

# job lines for printf, $(1) top, $(2) clocks. The boxes file of the golden serves both sides,
# and scan_en, an unread input of the golden, is held at 0 on both.
equiv_units_job = \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/net.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: '$(1)'" \
  "verilog_design2_top: '$(1)'" \
  "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_UNITS_LIBS),'$(lib)'))]" \
  "mode: replace" \
  "golden_x: dont_care" \
  "coarse_cells: true" \
  "clock: [$(subst $(eval) ,$(comma) ,$(foreach clock,$(2),'$(clock)'))]" \
  $(if $(word 2,$(2)),"control_rule: off") \
  "constants: {scan_en: 0}" \
  "clock_gates: as_enables" \
  "hints: ['in/stages']" \
  "threads: $(EQUIV_RTL_THREADS)" \
  "budget_wall_s: $(EQUIV_UNITS_BUDGET_S)" \
  "report_json: 'report.json'" \
  "log_file: 'eqcheck.log'"

# verdict words of the equivalence tool, by its exit code
EQUIV_UNITS_VERDICTS := EQUIVALENT NOT-EQUIVALENT INCONCLUSIVE REFUSED REFUSED FAILED
equiv_units_verdict = $$(echo $(EQUIV_UNITS_VERDICTS) FAILED | cut -d ' ' -f $$(( $(1) < 6 ? $(1) + 1 : 7 )))
