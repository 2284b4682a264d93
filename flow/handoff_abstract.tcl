source [file dirname [info script]]/setup.tcl

set views $::env(HANDOFF_DIR)

read_libraries
read_db $build/10_final.odb

# abstract
# The writer blocks a layer over the whole die or not at all. TopMetal2 is the top's, so its keep-out blockage is
# taken out of this session before writing, and the keep-out square alone is added back as a TopMetal2 obstruction.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set keepout {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "TopMetal2"} continue
    lappend keepout [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$edge / $dbu} }]
    odb::dbObstruction_destroy $obstruction
}
if {[llength $keepout] != 1} { error "expected one TopMetal2 blockage for the keep-out, found [llength $keepout]" }
write_abstract_lef -bloat_occupied_layers $views/pzr.lef

set channel [open $views/pzr.lef]
set text [read $channel]
close $channel
if {![regsub {  END\nEND pzr} $text "    LAYER TopMetal2 ;\n     RECT  [join [lindex $keepout 0]] ;\n  END\nEND pzr" text]} {
    error "pzr.lef holds no obstruction section to add the keep-out to"
}
set channel [open $views/pzr.lef w]
puts -nonewline $channel $text
close $channel
