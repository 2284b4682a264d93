lassign $argv list_file lef_file span_file

set failures 0
proc fail {message} {
    global failures
    puts "FAIL pins: $message"
    incr failures
}

proc stop {message} {
    puts "FAIL pins: $message"
    exit 1
}

proc read_text {file_name} {
    if {[catch {open $file_name} channel]} { stop "cannot read $file_name" }
    set text [read $channel]
    close $channel
    return $text
}

# the edges that a pin's shapes touch, none for the supply stripes
proc pin_edges {shapes die} {
    lassign $die width height
    set edges {}
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        if {abs($x0) < 0.0005} { lappend edges west }
        if {abs($x1 - $width) < 0.0005} { lappend edges east }
        if {abs($y0) < 0.0005} { lappend edges south }
        if {abs($y1 - $height) < 0.0005} { lappend edges north }
    }
    return [lsort -unique $edges]
}

proc read_pins {text origin die} {
    set pins {}
    foreach line [split $text \n] {
        if {[string match #* $line] || [string trim $line] eq ""} continue
        set fields [regexp -inline -all {\S+} $line]
        lassign $fields name direction layer
        set corners [lrange $fields 3 end]
        if {[llength $fields] != 7 || [llength [lmap value $corners {expr {[string is double -strict $value] ? 1 : [continue]}}]] != 4} {
            stop "$origin holds a line that cannot be read: $line"
        }
        set shapes [expr {[dict exists $pins $name] ? [dict get $pins $name shapes] : {}}]
        dict set pins $name direction $direction
        dict set pins $name shapes [linsert $shapes end [list $layer {*}$corners]]
    }
    if {![dict size $pins]} { stop "$origin holds no pin" }
    dict for {name pin} $pins {
        dict set pins $name edges [pin_edges [dict get $pin shapes] $die]
    }
    return $pins
}

proc edge_name {edges} {
    expr {[llength $edges] ? "the [join $edges { and }] edge" : "no edge"}
}

proc centre {shape edge} {
    lassign $shape layer x0 y0 x1 y1
    expr {$edge in {west east} ? ($y0 + $y1) / 2.0 : ($x0 + $x1) / 2.0}
}

proc size {shape} {
    lassign $shape layer x0 y0 x1 y1
    format "%.3f x %.3f um" [expr {$x1 - $x0}] [expr {$y1 - $y0}]
}

proc stripes {shapes} {
    lsort -unique [lmap shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        format "%s %.3f um" $layer [expr {min($x1 - $x0, $y1 - $y0)}]
    }]
}

# reference list, with the die of its release in the header
if {[llength $argv] != 3} { stop "usage: check_pins.tcl pin_list abstract_lef span_file" }
set text [read_text $list_file]
if {![regexp -line {^#.*\mdie ([0-9.]+) x ([0-9.]+) um} $text -> width height]} {
    stop "$list_file gives no die size in its header"
}
set expected [read_pins $text $list_file [list $width $height]]

# abstract, with the die from the macro's size
set text [read_text $lef_file]
if {[regexp -all -line {^\s*SIZE\s} $text] != 1 || ![regexp -line {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> width height]} {
    stop "$lef_file gives no single macro SIZE"
}
if {[catch {exec [info nameofexecutable] [file join [file dirname [info script]] pin_list.tcl] $lef_file} text]} {
    stop $text
}
set found [read_pins $text $lef_file [list $width $height]]

# spans: group edge from to patterns
set groups {}
foreach line [split [read_text $span_file] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    if {[catch {llength $line} count] || $count < 5} { stop "$span_file holds a line that cannot be read: $line" }
    lassign $line group edge from to
    if {$edge ni {west east south north} || ![string is double -strict $from] || ![string is double -strict $to]} {
        stop "$span_file holds a line that cannot be read: $line"
    }
    lappend groups $line
}
if {![llength $groups]} { stop "$span_file holds no group" }

# every pin against the list
foreach name [lsort -dictionary [dict keys $expected]] {
    if {![dict exists $found $name]} { fail "$name is missing from the abstract"; continue }
    set before [dict get $expected $name]
    set after [dict get $found $name]
    if {[dict get $before direction] ne [dict get $after direction]} {
        fail "$name is [dict get $after direction], was [dict get $before direction]"
    }
    set edges [dict get $before edges]
    if {[dict get $after edges] ne $edges} {
        fail "$name is on [edge_name [dict get $after edges]], was on [edge_name $edges]"
        continue
    }

    # supply stripes follow the outline, so only their layers and widths are held
    if {![llength $edges]} {
        if {[stripes [dict get $before shapes]] ne [stripes [dict get $after shapes]]} {
            fail "$name has stripes of [join [stripes [dict get $after shapes]] {, }], was [join [stripes [dict get $before shapes]] {, }]"
        }
        continue
    }

    if {[llength $edges] != 1 || [llength [dict get $before shapes]] != 1 || [llength [dict get $after shapes]] != 1} {
        fail "$name has [llength [dict get $after shapes]] shapes on [edge_name $edges], not one shape on one edge"
        continue
    }
    set old [lindex [dict get $before shapes] 0]
    set new [lindex [dict get $after shapes] 0]
    if {[lindex $old 0] ne [lindex $new 0]} {
        fail "$name is on [lindex $new 0], was on [lindex $old 0]"
    }
    if {[size $old] ne [size $new]} {
        fail "$name measures [size $new], was [size $old]"
    }
    lappend order_before($edges) [list $name [centre $old $edges]]
    lappend order_after($edges) [list $name [centre $new $edges]]
}
foreach name [lsort -dictionary [dict keys $found]] {
    if {![dict exists $expected $name]} { fail "$name is not in [file tail $list_file]" }
}

# order along each edge, from its south or west end
foreach edge [lsort [array names order_before]] {
    set before [lmap pair [lsort -real -index 1 $order_before($edge)] {lindex $pair 0}]
    set after [lmap pair [lsort -real -index 1 $order_after($edge)] {lindex $pair 0}]
    set places {}
    set place 0
    foreach old $before new $after {
        incr place
        if {$old ne $new} { lappend places [list $place $old $new] }
    }
    if {[llength $places]} {
        lassign [lindex $places 0] place old new
        fail "order along the $edge edge differs at [llength $places] places, first at place $place: $new where $old was"
    }
}

# each edge pin inside its group's span
set edge_pins 0
foreach name [lsort -dictionary [dict keys $found]] {
    set pin [dict get $found $name]
    if {![llength [dict get $pin edges]]} continue
    incr edge_pins
    set matches {}
    foreach group $groups {
        foreach pattern [lrange $group 4 end] {
            if {[string match $pattern $name]} { lappend matches $group; break }
        }
    }
    if {[llength $matches] != 1} {
        fail "$name belongs to [llength $matches] groups of [file tail $span_file], not one"
        continue
    }
    lassign [lindex $matches 0] group edge from to
    incr members($group)
    if {[dict get $pin edges] ne $edge} {
        fail "$name is on [edge_name [dict get $pin edges]], its group $group on the $edge edge"
        continue
    }
    set centre [centre [lindex [dict get $pin shapes] 0] $edge]
    if {$centre < $from || $centre > $to} {
        fail [format "%s at %.3f um lies outside the span of %s, %.2f to %.2f um" $name $centre $group $from $to]
    }
}
foreach group $groups {
    if {![info exists members([lindex $group 0])]} { fail "group [lindex $group 0] matches no pin" }
}

if {$failures} {
    puts "pin check: $failures faults against the [dict size $expected] pins of $list_file"
    exit 1
}
puts "pin check: all [dict size $expected] pins of $lef_file as in $list_file, the $edge_pins edge pins in order and within the spans of $span_file"
