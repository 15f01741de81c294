# tool commands and options

SYNTH       := gatesyn
PNR         := laypnr
SIMULATOR   := poppy
EQUIV       := eqcheck

SYNTH_THREADS := 8

SYNTH_RUN = $(SYNTH) --run-record $(FLOW_DIR)/synth.record.json tools/synth.tcl
PNR_RUN   = $(PNR) -exit -no_init
EQUIV_RUN = $(EQUIV) --config

# the synthesis script reads these
export SYNTH_THREADS
export SYNTH_SDC_DIR := /opt/signoff
export SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQNx3* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*

# reference for the equivalence check, scan ports taken off both sides
EQUIV_REF = $(SYNTH) ref --top $(TOP) --remove-port scan_out -o

# equivalence job, run in a real folder with its inputs one folder below
comma := ,
EQUIV_BUDGET_S := 1800
# golden_x dont_care: an X of the RTL, such as a read past the last lane through a three-bit
# lane index, may take any value in the netlist, as in sign-off's own comparison with the RTL.
# With golden_x free, the LANES 6 netlist ended with no answer (INCONCLUSIVE) after 15 minutes.
define equiv_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_LIB_FILES) $(MACRO_LIBS),'$(lib)'))]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['core_clk', 'fabric_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: $(EQUIV_BUDGET_S)
report_json: 'report.json'
log_file: 'eqcheck.log'
endef

# release 1.3 against the 1.1 rtl: a kit clock gate of the netlist may stand for the enable of
# the registers behind it, and registers are free, so that the lane stages, which hold in 1.3
# where they load in 1.1, are judged only by what reaches the ports
define equiv_job_gates
$(equiv_job)
clock_gates: as_enables
endef

# the equivalence tool's verdict line
EQUIV_VERDICT := 'Verdict: '

# lines of the synthesis log worth showing after each run: a relaxed clock and the self-check
SYNTH_LOG_NOTES := 'FLOW-040|PROOF-001'
