yosys -import

# the same clock model as the miter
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

set fact [lindex $argv 0]
set columns {pzr_axi_regs.v pzr_memory_test.v pzr_test_channel.v pzr_clock_gate.v pzr_select_join.v pzr_read_join.v
    pzr_test_column.v}
set cells {cells/sg13g2_slgcp_1.v cells/sg13g2_cells.v}

read_slang --allow-use-before-declare --ignore-assertions {*}[lmap file $columns { string cat rtl/ $file }] {*}$cells
read_verilog -defer -formal -sv pzr_column_facts.sv
chparam -set FACT "\"$fact\"" pzr_column_facts
hierarchy -top pzr_column_facts
yosys proc
flatten

# Signals of the column that the facts read. They are tied before any optimization, which would remove the column
# with its outputs unused.
yosys cd pzr_column_facts
foreach {wire net} {
    axi_enable       column.u_axi_gate.enable
    axi_test_enable  column.u_axi_gate.test_enable
    axi_reset        column.u_axi_regs.rst
    start_held       column.u_axi_regs.start_held
    release_start    column.u_axi_regs.release_start
    unit_enable      column.u_memory_test.u_unit_gate.enable
    unit_test_enable column.u_memory_test.u_unit_gate.test_enable
    core_reset       column.u_memory_test.rst
    take             column.u_memory_test.take
    bist_busy        column.u_memory_test.bist_busy
    first_fail       column.u_memory_test.first_fail
    bist_drive       column.u_memory_test.bist_drive
    bist_lag         column.u_memory_test.bist_lag
    bist_position    column.u_memory_test.bist_position
    bist_check       column.u_memory_test.bist_check
    run_end          column.u_memory_test.run_end
    spy_freeze_q     column.u_memory_test.spy_freeze_q
    keep\[0\]          column.u_test_x.bist_keep
    keep\[1\]          column.u_test_y.bist_keep
    read_edge\[0\]     column.u_test_x.bist_read_edge
    read_edge\[1\]     column.u_test_y.bist_read_edge
    compare\[0\]       column.u_test_x.bist_compare
    compare\[1\]       column.u_test_y.bist_compare
} {
    if {[count w:$net] != 1} {
        error "no single net $net"
    }
    connect -nounset -set $wire $net
}
yosys cd ..

prep -top pzr_column_facts
single_clock core_clk

# a wire of the facts left undriven would be a free input and prove nothing
check -assert
log "fact $fact on one column"
