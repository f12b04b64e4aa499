# LEF abstract of the slice for the top

# The top routes no signal over a slice, so every layer in use is blocked over the whole outline. TopMetal1 holds
# only the supply straps, which are pins, so we take its blockage out again: the top's grid drops its vias onto
# those straps, and a blockage over them would stop it.
read_db $::env(SLICE_DB)
write_abstract_lef -bloat_occupied_layers $::env(SLICE_LEF)

set file [open $::env(SLICE_LEF)]
set lines [split [read $file] "\n"]
close $file
set kept {}
set in_blockage 0
set skipping 0
foreach line $lines {
    set words [string trim $line]
    if {$words eq "OBS"} {
        set in_blockage 1
    } elseif {$in_blockage && [string match "END*" $words]} {
        set in_blockage 0
        set skipping 0
    } elseif {$in_blockage && [string match "LAYER *" $words]} {
        set skipping [string match "LAYER TopMetal1 *" $words]
    }
    if {!$skipping} {
        lappend kept $line
    }
}
set file [open $::env(SLICE_LEF) w]
puts -nonewline $file [join $kept "\n"]
close $file
