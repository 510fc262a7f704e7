# Every instance of a level's database with its master, class and area, and the loads of buffer-like cells

if {[catch {
  read_db $database
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set table [open $out w]
  puts $table "DESIGN [$block getName]"

  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set master_name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    puts $table [format "INST %s %s %s %.4f" $name $master_name [$master getType] $area]

    # Loads are listed only where a hold cell can stand, to find the chains that end on an SRAM input
    if {![string match sg13g2_dlygate* $master_name] && ![string match sg13g2_buf_* $master_name]
        && ![regexp {(^|/)hold\d+$} $name]} continue
    set loads {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load getIoType] eq "INPUT"} {
          lappend loads [[$load getInst] getName]
        }
      }
    }
    puts $table "LOADS $name [join $loads " "]"
  }
  close $table
} message]} {
  puts "SESSION ERROR: $message"
  exit 1
}
puts "SESSION DONE"
