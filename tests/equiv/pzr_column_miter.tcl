yosys -import

set columns {pzr_axi_regs.v pzr_memory_test.v pzr_test_channel.v pzr_clock_gate.v pzr_select_join.v pzr_read_join.v
    pzr_test_column.v}
set cells {cells/sg13g2_slgcp_1.v cells/sg13g2_cells.v}
set reference [lmap file $columns { string cat reference/ $file }]
set mutant [lmap file $columns { string cat mutant/ $file }]

# Every gated clock becomes an enable on core_clk, and every register then steps on the global clock, so one step of
# the proof is one core_clk edge. The second pass takes the clock gates of the AXI registers, which are gated from
# axi_clk. core_clk is then tied low, which is its level before each edge, where the gates' latches take their
# enables.
proc single_clock {clock} {
    flatten
    formalff -declockgate
    formalff -declockgate
    set clocks [tee -q -s result.string select -list {t:$dff} {t:$dffe} %u {%x:+[CLK]} {t:$dff} {t:$dffe} %u %d]
    if {[lsearch -all -inline -not -regexp [lmap wire $clocks { file tail $wire }] "^(\\w+\\.)?$clock\$"] ne ""} {
        error "a register is clocked by other than $clock"
    }
    formalff -clk2ff
    connect -set $clock 1'b0
    setattr -unset replaced_by_gclk
    opt -fast
    opt_clean
    if {[count {t:$dlatch}] != 0 || [count {t:$dff} {t:$dffe} %u] != 0} {
        error "a latch or clocked register is left"
    }
}

proc count {args} {
    lindex [tee -q -s result.string select -count {*}$args] 0
}

# registers of one column
read_slang --allow-use-before-declare --ignore-assertions {*}$reference {*}$cells
prep -top pzr_test_column
single_clock core_clk

set registers {}
set bits 0
foreach {match width name} [regexp -all -inline {wire (?:width (\d+) )?\\(\S+)} \
        [tee -q -s result.string dump {t:$ff} {%co:+[Q]} {w:*} %i]] {
    set width [expr {$width eq "" ? 1 : $width}]
    lappend registers $name $bits [expr {$bits + $width - 1}]
    incr bits $width
}
set register_bits 0
foreach {match width} [regexp -all -inline {parameter \\WIDTH (\d+)} [tee -q -s result.string dump {t:$ff}]] {
    incr register_bits $width
}
if {$bits != $register_bits} {
    error "register outputs hold $bits bits, the registers $register_bits"
}
design -reset

# miter of the rtl and the mutant copy
read_slang --allow-use-before-declare --ignore-assertions {*}$reference {*}$mutant {*}$cells
read_verilog -defer -formal -sv pzr_column_miter.sv
chparam -set STATE_BITS $bits pzr_column_miter
if {[lindex $argv 0] eq "reset_state"} {
    chparam -set RESET_STATE 1 pzr_column_miter
}
prep -top pzr_column_miter
single_clock core_clk

yosys cd pzr_column_miter
foreach {name low high} $registers {
    foreach column {reference mutant} {
        connect -set ${column}_state\[$high:$low\] $column.$name
    }
}
yosys cd ..
log "power-up state tied: [expr {[llength $registers] / 3}] registers, $bits bits"
