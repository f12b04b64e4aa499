# DEF and netlist of a stage

read_db $::env(TOP_DB)
if {[info exists ::env(TOP_DEF)]} {
  write_def $::env(TOP_DEF)
}

# Filler cells have no devices, so the netlist leaves them out. Antenna diodes stay, because the GDS has them.
set fillers {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fillers [$master getName]
    }
  }
}
write_verilog -remove_cells $fillers $::env(TOP_VERILOG)
