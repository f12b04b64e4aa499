# Parasitics and netlist of the routed top from one read of its DEF, for flat timing

if {[info commands set_thread_count] ne ""} {
  set_thread_count 1
}

foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)

# Filler cells have no logic, so the netlist leaves them out.
set fillers {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fillers [$master getName]
    }
  }
}
write_verilog -remove_cells $fillers $::env(EXTRACT_NETLIST)
