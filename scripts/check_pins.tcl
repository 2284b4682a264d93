lassign $argv list_file lef_file

set failures 0
proc fail {message} {
    global failures
    puts "FAIL pins: $message"
    incr failures
}

proc read_pins {text origin} {
    set pins {}
    foreach line [split $text \n] {
        if {[string match #* $line] || [string trim $line] eq ""} continue
        set fields [regexp -inline -all {\S+} $line]
        lassign $fields name direction layer
        set corners [lrange $fields 3 end]
        if {[llength $fields] != 7 || [llength [lmap value $corners {expr {[string is double -strict $value] ? 1 : [continue]}}]] != 4} {
            puts "FAIL pins: $origin holds a line that cannot be read: $line"
            exit 1
        }
        dict set pins $name direction $direction
        dict set pins $name shapes [concat [expr {[dict exists $pins $name shapes] ? [dict get $pins $name shapes] : {}}] \
            [list [list $layer {*}$corners]]]
    }
    if {![dict size $pins]} {
        puts "FAIL pins: $origin holds no pin"
        exit 1
    }
    return $pins
}

proc corner {shape} { format "(%s %s)" [lindex $shape 1] [lindex $shape 2] }
proc size {shape} {
    lassign $shape layer x0 y0 x1 y1
    format "%.3f x %.3f um" [expr {$x1 - $x0}] [expr {$y1 - $y0}]
}

set channel [open $list_file]
set expected [read_pins [read $channel] $list_file]
close $channel
if {[catch {exec [info nameofexecutable] [file join [file dirname [info script]] pin_list.tcl] $lef_file} text]} {
    puts "FAIL pins: $text"
    exit 1
}
set found [read_pins $text $lef_file]

# every pin against the list
foreach name [lsort -dictionary [dict keys $expected]] {
    if {![dict exists $found $name]} { fail "$name is missing from the abstract"; continue }
    set before [dict get $expected $name]
    set after [dict get $found $name]
    if {[dict get $before direction] ne [dict get $after direction]} {
        fail "$name is [dict get $after direction], was [dict get $before direction]"
    }
    set old [lmap shape [dict get $before shapes] {expr {$shape in [dict get $after shapes] ? [continue] : $shape}}]
    set new [lmap shape [dict get $after shapes] {expr {$shape in [dict get $before shapes] ? [continue] : $shape}}]
    if {![llength $old] && ![llength $new]} continue
    if {[llength $old] != 1 || [llength $new] != 1} {
        fail "$name has [llength $old] shapes of the list missing and [llength $new] new, such as [lindex [concat $old $new] 0]"
        continue
    }
    set old [lindex $old 0]
    set new [lindex $new 0]
    if {[lindex $old 0] ne [lindex $new 0]} {
        fail "$name is on [lindex $new 0], was [lindex $old 0]"
    } elseif {[size $old] ne [size $new]} {
        fail "$name measures [size $new], was [size $old]"
    } else {
        fail "$name moved from [corner $old] to [corner $new]"
    }
}
foreach name [lsort -dictionary [dict keys $found]] {
    if {![dict exists $expected $name]} { fail "$name is not in [file tail $list_file]" }
}

set shapes [llength [concat {*}[lmap {name pin} $expected {dict get $pin shapes}]]]
if {$failures} {
    puts "pin check: $failures faults against the [dict size $expected] pins of $list_file"
    exit 1
}
puts "pin check: all [dict size $expected] pins ($shapes shapes) of $lef_file as in $list_file"
