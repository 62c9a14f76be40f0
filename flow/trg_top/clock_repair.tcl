source flow/trg_top/stage.tcl
source flow/trg_top/corners.tcl
open_stage_corners $out/4_1_clock_tree.odb

# port budgets follow the tree
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 20
# the same margin as after placement, for the drift to the routed top
repair_timing -setup -repair_tns 100 -setup_margin 25
# Shift mode clocks the lane select and the status holding register from
# phase 0 alike, and the holding register's clock runs about 100 ps later
# than the sample mean (clock stage), so their hold in shift mode needs the
# select delayed: the routed top of top flow run 7 missed it by 250.5 ps at SS
# and 182.6 ps at FF on 86 endpoints. In func mode the select is static for
# two sample periods before any capture, under a bound of 1,806 ps, so a chain
# of hold buffers after each select register costs nothing there, where
# buffers at the 90 holding register inputs would delay the tiles' status
# paths too.
unset_dont_use [get_lib_cells HB*]
set select_delay HB4xp67_ASAP7_75t_L
set select_cells 5
set block [ord::get_db_block]
set selects 0
foreach inst [$block getInsts] {
    if {![string match {u_status.lane_select*_reg} [$inst getName]]} continue
    set output "NULL"
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output $iterm }
    }
    set net [$output getNet]
    set box [$inst getBBox]
    set units [expr {double([$block getDefUnits])}]
    set location [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}]]
    for {set step 0} {$step < $select_cells} {incr step} {
        insert_buffer -buffer_cell $select_delay -net [get_nets [$net getName]] -location $location \
            -buffer_name select_delay${selects}_$step -net_name select_delay${selects}_${step}_net
    }
    incr selects
}
if {!$selects} {
    error "clock_repair: no lane select register found"
}
puts "clock_repair: $selects lane select registers delayed by $select_cells $select_delay each"
detailed_placement
estimate_parasitics -placement

# Each of the 6,152 lane inputs needs about 60 ps at FF against the tiles' hold
# arcs, across the trunk's derated latency. The kit's hold buffers give that in
# one cell, where the platform's dont-use list bars them (freed above).
repair_timing -hold -hold_margin 10 -max_buffer_percent 100
detailed_placement
check_placement -verbose

global_connect
check_supplies
check_constrained
check_slvt

estimate_parasitics -placement
report_corners 4_cts
report_stage 4_cts
report_latencies 4_cts

# Hold in shift mode is repaired in a session of its own with the shift SDC,
# which writes the stage's database. The func SDC leaves the scan inputs
# without a hold check, since they carry no data there.
write_db $out/4_cts.func.odb
exec openroad -no_init -exit -threads $::env(THREADS) flow/trg_top/shift_hold.tcl >@ stdout 2>@ stderr
