source flow/setup.tcl
source flow/checks.tcl
read_db $flow_dir/floorplan.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# the kit gives M8 and M9 no resistance, which the grid analysis needs
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, straps and the top mesh, M8 right over the M6 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros: the core M5 straps cross their M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {1.08 1.08 1.08 1.08} -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# M6 to M8: the grid generator joins only crossing straps, so the stacks are added here.
# Each column stands midway between two reserved M7 tracks, which keeps the M7 pads off them.
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set reserved [lsort -integer -unique [lmap obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} continue
  expr {([$box xMin] + [$box xMax]) / 2}
}]]
set slots {}
foreach left [lrange $reserved 0 end-1] right [lrange $reserved 1 end] { lappend slots [expr {($left + $right) / 2}] }
set cut_pitch 80
set cut_half 16
set m6_overhang 27
set m8_overhang 20
set stacks 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set lower {}
  set upper {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      if {[$shape getTechLayer] eq $m6} { lappend lower [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] }
      if {[$shape getTechLayer] eq $m8} { lappend upper [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach top $upper {
    lassign $top ux0 uy0 ux1 uy1
    foreach bottom $lower {
      lassign $bottom lx0 ly0 lx1 ly1
      set y0 [expr {max($uy0, $ly0) + $m8_overhang + $cut_half}]
      set y1 [expr {min($uy1, $ly1) - $m8_overhang - $cut_half}]
      set x0 [expr {max($ux0, $lx0) + $m6_overhang}]
      set x1 [expr {min($ux1, $lx1) - $m6_overhang}]
      if {$y1 < $y0 || $x1 < $x0} continue
      set cuts [expr {($y1 - $y0) / $cut_pitch + 1}]
      set first [expr {($y0 + $y1 - ($cuts - 1) * $cut_pitch) / 2}]
      foreach x $slots {
        if {$x < $x0 || $x > $x1} continue
        for {set cut 0} {$cut < $cuts} {incr cut} {
          set y [expr {$first + $cut * $cut_pitch}]
          odb::dbSBox_create $swire $via67 $x $y STRIPE
          odb::dbSBox_create $swire $via78 $x $y STRIPE
        }
        # one M7 pad over the column meets the minimum area
        odb::dbSBox_create $swire $m7 [expr {$x - 16}] [expr {$first - 27}] [expr {$x + 16}] [expr {$first + ($cuts - 1) * $cut_pitch + 27}] STRIPE
        incr stacks
      }
    }
  }
}
puts "grid: $stacks via columns between M6 and M8"

# every supply shape joined, every supply pin on the grid
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -error_file $report_dir/grid_$net_name.rpt} message]} {
    flow_fail "$net_name grid is not connected: $message"
  }
}
check_supply_pins

write_db $flow_dir/grid.odb
