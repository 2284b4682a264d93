# a stitched design with one fault: bank 3 off the track grid, bank 3 on bank 1, or bank 3 and one flop off VDD
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bank [$block findInst u_bank3.u_sram]
set neighbour [$block findInst u_bank1.u_sram]
if {$bank eq "NULL" || $neighbour eq "NULL"} { error "no banks 1 and 3 in $::env(GOOD_DB)" }
lassign [$bank getLocation] x y

proc move {inst x y} {
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

switch $::env(FAULT) {
    off_grid {
        move $bank [expr {$x + $dbu / 10}] $y
    }
    overlap {
        move $bank {*}[$neighbour getLocation]
    }
    open_supply {
        [$bank findITerm VDD!] disconnect
        set flop [lindex [lmap inst [$block getInsts] {expr {[$inst findITerm SCD] ne "NULL" ? $inst : [continue]}}] 0]
        [$flop findITerm VDD] disconnect
        puts "disconnected [$bank getName]/VDD! and [$flop getName]/VDD"
    }
    default {
        error "unknown fault $::env(FAULT)"
    }
}
write_db $::env(BAD_DB)
