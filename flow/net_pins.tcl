# pins of every net that is not special, with the cell, place and orientation of each: a net whose entry changes
# between two calls lost or gained a pin or had its cell moved or resized, and is routed again
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            set inst [$iterm getInst]
            list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
        }]]
    }
    return $pins
}
