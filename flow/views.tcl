# one corner a session, as the views of another corner would mix into the timing model
set corner $::env(VIEW_CORNER)
set flow_dir $::env(FLOW_DIR)
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$flow_dir/views"}]
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
file mkdir $view_dir
set_thread_count 4

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) { read_lef $lef }
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
foreach lib [concat $::env(CORNER_LIB_FILES) $::env(MACRO_LIBS)] { read_liberty $lib }
read_db [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "$flow_dir/eco.odb"}]

# constraints of a mode as the chip reads them, with the budgets resolved on the built tree
# and the corner's parasitics, which the session of that corner has written before
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
  read_spef $view_dir/$::env(TOP)_$corner.spef
  set ::clock_tree_built 1
  set shift_sdc [expr {[info exists ::env(REPORT_SHIFT_SDC)] ? $::env(REPORT_SHIFT_SDC) : "constraints/shift.sdc"}]
  read_sdc [expr {$mode eq "func" ? $func_sdc : $shift_sdc}]
  set_propagated_clock [all_clocks]
  write_sdc $view_dir/$::env(TOP)_$mode.sdc
  exit
}

# The models leave out the port driver, because a timing model counts the driving cell of the
# clock port into every arc. The constraints are the func ones with those lines taken out.
proc without_drivers {file} {
  set lines {}
  foreach line [split [read [set channel [open $file]]] \n] {
    if {[regexp {^\s*source\s+(constraints/(environment|func)\.sdc)} $line - included]} {
      lappend lines {*}[without_drivers $included]
    } elseif {![string match set_driving_cell* [string trim $line]]} {
      lappend lines $line
    }
  }
  close $channel
  return $lines
}
set sdc $view_dir/func_${corner}_model.sdc
set channel [open $sdc w]
puts $channel [join [without_drivers $func_sdc] \n]
close $channel

# The timer sees the extraction only once its SPEF is read back, and would time the model
# with no wires otherwise.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $view_dir/$::env(TOP)_$corner.spef
read_spef $view_dir/$::env(TOP)_$corner.spef

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name $::env(TOP)_$corner $view_dir/$::env(TOP)_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$::env(TOP).lef
  write_verilog $view_dir/$::env(TOP).v
  write_sdc $view_dir/$::env(TOP).sdc
}
