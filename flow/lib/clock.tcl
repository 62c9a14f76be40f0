source flow/lib/stage.tcl
source flow/lib/stitch.tcl
source flow/lib/corners.tcl

# hold is repaired at the fast corner as well, so both are loaded here
open_stage_corners $out/3_4_place_scan.odb 0

source flow/$level/clock.tcl

# port budgets follow the tree
set ::clock_tree_built 1
read_constraints $sdc_func
release_scan_enable
estimate_parasitics -placement

# Placement parasitics read slews up to a quarter lower than the extracted
# routes (long configuration nets into the marker compare) and the mean update
# about 50 ps faster than global routing does, so both are repaired with a
# margin. The hold margin covers hold inside the tile reading 4 to 6 ps worse
# in flat timing of the top than in the tile alone, after routing, which left
# 5.1 ps at FF from a margin of 10 ps (tile flow run 10).
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -repair_tns 100 -setup_margin 30
# The kit's hold buffers (HB*, which the *xp* pattern of dont_use bars) give
# several times a BUFx2's delay for their area. The tile's lane inputs need
# tens of ps at FF each (their hold budget): with BUFx2 alone and 60 ps, hold repair
# inserted 7,939 buffers at the west edge, and global routing overflowed on
# 1,974 edges.
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin 15
set_dont_use [get_lib_cells HB*]
detailed_placement
check_placement -verbose

global_connect
check_supplies
check_constrained
check_slvt

estimate_parasitics -placement
report_corners 4_cts
report_stage 4_cts
report_clock_skew -digits 1 >> $out/reports/4_cts.rpt
save_stage 4_cts
