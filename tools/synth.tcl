# environment from tools/tools.mk and the Makefile
set top      $::env(TOP)
set out      $::env(SYNTH_NETLIST)
set stages   $::env(SYNTH_STAGES)
set sources  $::env(RTL_FILES)
set sdc      $::env(SYNTH_SDC)

# libraries, slow corner, macros last
foreach lib $::env(SYNTH_LIBS) { read_liberty $lib }
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

# the rtl check of sign-off follows registers by name, so none may be merged or dropped
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$sources
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc

synthesize -stages $stages
report_results
report_cell_usage > $::env(SYNTH_REPORTS)/cells.rpt
report_checks -path_count 20 > $::env(SYNTH_REPORTS)/paths.rpt
write_netlist $out
