# usage: DESIGN=database openroad -no_init -exit scripts/checks/slvt_share.tcl
# DESIGN is an .odb, or a .def read on the kit's LEFs. The limit is 32% of the
# placed cells, fill, taps and decaps aside.
set design $::env(DESIGN)
set limit 0.32
if {![file exists $design]} {
    error "slvt_share: $design is missing"
}

if {[file extension $design] eq ".def"} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    read_def $design
} else {
    read_db $design
}
set block [ord::get_db_block]

# count by threshold flavour
set cells 0
set slvt 0
set blocks 0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP}} continue
    if {[$master isBlock]} {
        incr blocks
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
    }
    incr cells
    set name [$master getName]
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    } elseif {![string match *_ASAP7_75t_L $name]} {
        error "slvt_share: $name of [$inst getName] is neither LVT nor SLVT"
    }
}

if {$cells == 0} {
    error "slvt_share: $design holds no standard cells"
}
if {$unplaced} {
    error "slvt_share: $unplaced of $cells cells are not placed"
}
set share [expr {double($slvt) / $cells}]
puts [format "slvt_share: %s %d of %d cells SLVT (%.2f%%), %d hardened blocks left out" \
    [$block getName] $slvt $cells [expr {100 * $share}] $blocks]
if {$share > $limit} {
    puts [format "slvt_share: FAIL, over %.0f%%" [expr {100 * $limit}]]
    exit 1
}
puts "slvt_share: PASS"
