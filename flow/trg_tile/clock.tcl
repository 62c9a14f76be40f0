# clock wires on M5, whose resistance is a third of the platform's estimate
set_wire_rc -clock -layer M5

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -apply_ndr none

# The tree splits the core by area, so where the T0 and T1 columns pack the
# flip-flops at the west edge its last branch buffers drive up to 26 leaf
# buffers against 8 to 13 elsewhere, and clock the west edge about 10 ps late.
# Each branch buffer over 15 leaf buffers gets a twin on the same input, which
# takes the half of its leaf buffers on one side of their median.
set block [ord::get_db_block]
set branch_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name] || [string match clkbuf_leaf_* $name]} continue
    set output_net [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list $iterm {*}[[$iterm getInst] getLocation]]
        }
    }
    if {[llength $loads] <= 15} continue

    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set moved [lrange $loads [expr {[llength $loads] / 2}] end]

    set twin [odb::dbInst_create $block $branch_master ${name}_twin]
    set twin_net [odb::dbNet_create $block [$output_net getName]_twin]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    foreach load $moved {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $twin_net
    }
    $twin setLocation {*}[$inst getLocation]
    $twin setPlacementStatus PLACED
    puts "clock: $name drove [llength $loads] buffers, [llength $moved] moved to its twin"
}

detailed_placement
