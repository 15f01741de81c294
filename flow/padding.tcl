# one site beside every flop and every cell with four or more inputs. The placers keep
# padding outside the database, so every session that places cells sets it again.
set padded {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ne "CORE"} continue
    set inputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr inputs }
    }
    set cell [get_lib_cells -quiet */[$master getName]]
    if {$inputs >= 4 || ([llength $cell] && [get_property [lindex $cell 0] is_sequential])} { lappend padded [$master getName] }
  }
}
set_placement_padding -masters $padded -left 1 -right 1
puts "padding: one site on [llength $padded] masters"
