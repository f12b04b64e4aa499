# Metal-only ECO: a DEF of the ECO as the flow's database, or as a netlist for the equivalence check

foreach lef $::env(METAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_DEF)
if {[info exists ::env(METAL_DB)]} {
  write_db $::env(METAL_DB)
}

# Filler cells have no devices, so the netlist leaves them out.
if {[info exists ::env(METAL_VERILOG)]} {
  set fillers {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] eq "CORE_SPACER"} {
        lappend fillers [$master getName]
      }
    }
  }
  write_verilog -remove_cells $fillers $::env(METAL_VERILOG)
}
