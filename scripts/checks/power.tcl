# usage: LEVEL=trg_tile DESIGN=database VCD=file SCOPE=bench/instance [CORNER=TT] [STOPPED=1]
#        KIT_LIB_DIR=build/lib/asap7 openroad -no_init -exit scripts/checks/power.tcl
# Prints the power of the level's own cells from the activity of one window.
# A hardened block's own power is left out, since its view carries none that
# matches the window.
source flow/lib/kit.tcl
source flow/$::env(LEVEL)/setup.tcl
set corner TT
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}
foreach file [list $::env(DESIGN) $::env(VCD) $sdc_func] {
    if {![file exists $file]} {
        error "power: $file is missing"
    }
}

foreach vt {LVT SLVT} {
    foreach lib [kit_libs $vt $corner] {
        read_liberty $lib
    }
}
foreach lib $macro_libs {
    read_liberty [string map [list _SS.lib _${corner}.lib] $lib]
}
read_db $::env(DESIGN)
set ::clock_tree_built 1
read_sdc $sdc_func

# The timer gives a defined clock's network its own toggle rate whatever the
# activity says. A clock that the window shows stopped (STOPPED=1) is given a
# period far beyond the window instead, because removing it crashes the power
# report on these databases.
if {[info exists ::env(STOPPED)] && $::env(STOPPED)} {
    foreach clock [all_clocks] {
        create_clock -name [get_name $clock] -period 1e9 [get_property $clock sources]
    }
    puts "power: clocks stopped in this window"
}

# Before the tree a clock net drives every register unbuffered, and its slew
# would inflate the registers' internal power many times over. Such a
# database keeps ideal clocks with a 20 ps edge and has no clock network.
if {[llength [get_cells -quiet clkbuf_*]]} {
    set_propagated_clock [all_clocks]
} else {
    set_clock_transition 20 [all_clocks]
    puts "power: no clock tree, so ideal clocks with a 20 ps edge and no clock network"
}

source $platform/setRC.tcl
estimate_parasitics -placement
read_vcd -scope $::env(SCOPE) $::env(VCD)

# Most pins must take their activity from the window, or the figure rests on
# the timer's defaults.
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
if {![regexp -line {^vcd\s+(\d+)} $annotation -> annotated] ||
    ![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
    error "power: no annotation count in '$annotation'"
}
puts [format "power: activity on %d of %d pins (%.1f%%)" $annotated [expr {$annotated + $unannotated}] \
    [expr {100.0 * $annotated / ($annotated + $unannotated)}]]

sta::redirect_string_begin
report_power -digits 6
set text [sta::redirect_string_end]
puts $text
set total ""
set macro 0
foreach line [split $text "\n"] {
    if {[regexp {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage total]} {
        continue
    }
    regexp {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> macro
}
if {$total eq ""} {
    error "power: no total in the power report"
}
puts [format "power: %s %s own cells %.6f W (internal %.6f, switching %.6f, leakage %.6f), blocks %.6f W" \
    $::env(LEVEL) $corner [expr {$total - $macro}] $internal $switching $leakage $macro]
