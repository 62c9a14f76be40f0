# a repair round on the latest database, moving only new and resized cells
foreach inst [[ord::get_db_block] getInsts] {
    $inst setPlacementStatus LOCKED
}
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
