lassign $argv lef_file out_file note

set channel [open $lef_file]
set lines [split [read $channel] \n]
close $channel

proc unreadable {number line} {
    puts stderr "pin_list: $::lef_file line $number cannot be read: [string trim $line]"
    exit 1
}

# pins of the one macro, a line for each rectangle
set macros {}
set pins {}
set pin ""
set direction ""
set layer ""
set in_port 0
set number 0
foreach line $lines {
    incr number
    set words [string map {";" ""} [lindex [split $line #] 0]]
    if {[catch {llength $words}] || ![llength $words]} continue
    set key [lindex $words 0]
    if {$key eq "MACRO"} {
        lappend macros [lindex $words 1]
    } elseif {$key eq "PIN" && !$in_port} {
        set pin [lindex $words 1]
        set direction ""
    } elseif {$pin eq ""} {
        continue
    } elseif {$key eq "DIRECTION"} {
        set direction [lindex $words 1]
    } elseif {$key eq "PORT"} {
        set in_port 1
        set layer ""
    } elseif {$in_port && $key eq "LAYER"} {
        set layer [lindex $words 1]
    } elseif {$in_port && $key eq "RECT"} {
        set corners [lrange $words 1 end]
        if {[lindex $corners 0] eq "MASK"} { set corners [lrange $corners 2 end] }
        set numbers [lmap value $corners {expr {[string is double -strict $value] ? $value : [continue]}}]
        if {$layer eq "" || $direction eq "" || [llength $corners] != 4 || [llength $numbers] != 4} { unreadable $number $line }
        lappend pins [format "%s %s %s %.3f %.3f %.3f %.3f" $pin $direction $layer {*}$corners]
    } elseif {$in_port && $key eq "END"} {
        set in_port 0
    } elseif {$in_port} {
        unreadable $number $line
    } elseif {$key eq "END" && [lindex $words 1] eq $pin} {
        set pin ""
    }
}
if {[llength $macros] != 1} {
    puts stderr "pin_list: $lef_file holds [llength $macros] macros, not one"
    exit 1
}
if {![llength $pins]} {
    puts stderr "pin_list: $lef_file holds no pin shape"
    exit 1
}

set text "# pin direction layer x0 y0 x1 y1 (um), one line for each shape\n"
if {$note ne ""} { set text "# $note\n$text" }
append text [join [lsort -dictionary $pins] \n]\n
if {$out_file eq ""} {
    puts -nonewline $text
} else {
    set channel [open $out_file w]
    puts -nonewline $channel $text
    close $channel
    puts "[llength $pins] pin shapes of [lindex $macros 0] written to $out_file"
}
