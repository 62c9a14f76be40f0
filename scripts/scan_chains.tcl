# usage: LEVEL=trg_tile ODB=database CHAINS=file openroad -no_init -exit scripts/scan_chains.tcl
set level $::env(LEVEL)
source flow/$level/setup.tcl
set odb $::env(ODB)
set chains_file $::env(CHAINS)
if {![file exists $odb]} {
    error "scan_chains: $odb is missing"
}
read_db $odb
set block [ord::get_db_block]

# The next stage of a chain seen from one net: the SI pin or scan output that
# it reaches through buffers and inverters, and the inversions on the way.
proc next_stage {net} {
    set found {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net parity
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match "$::scan_output\\\[*" [$bterm getName]]} {
                lappend found [list port [$bterm getName] $parity]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst $parity]
            } elseif {[regexp {^(BUF|HB)} $master] || [regexp {^INV} $master]} {
                set invert [regexp {^INV} $master]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] [expr {$parity ^ $invert}]]
                    }
                }
            }
        }
    }
    if {[llength $found] != 1} {
        error "scan_chains: net [$net getName] reaches [llength $found] scan inputs or outputs"
    }
    return [lindex $found 0]
}

# trace each chain from its input port
set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
        incr scan_flops
    }
}
set chains {}
set lengths {}
set placed {}
set inputs {}
foreach bterm [$block getBTerms] {
    if {[string match "$scan_input\\\[*" [$bterm getName]]} {
        lappend inputs [$bterm getName]
    }
}
foreach input [lsort -dictionary $inputs] {
    set net [[$block findBTerm $input] getNet]
    set parity 0
    set cells {}
    while 1 {
        lassign [next_stage $net] kind object inverted
        set parity [expr {$parity ^ $inverted}]
        if {$kind eq "port"} {
            set output $object
            break
        }
        set name [$object getName]
        if {[dict exists $placed $name]} {
            error "scan_chains: $name is on two chains or twice on one"
        }
        dict set placed $name 1
        lappend cells [list $name [[$object getMaster] getName] $parity]
        # SDFH cells have only QN, so every cell inverts once
        set parity [expr {$parity ^ 1}]
        set net [[$object findITerm QN] getNet]
    }
    lappend chains [list $input $output $parity $cells]
    lappend lengths [llength $cells]
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {[dict size $placed] != $scan_flops} {
    error "scan_chains: [expr {$scan_flops - [dict size $placed]}] of $scan_flops scan flip-flops are on no chain"
}
if {$longest > 1.05 * $shortest} {
    error "scan_chains: chain lengths run from $shortest to $longest, over 5% apart"
}

# description
set file [open $chains_file.tmp w]
puts $file "# scan chains of [$block getName], written by scripts/scan_chains.tcl from $odb"
puts $file "# A cell holds its scan_in bit inverted when its last column is 1. scan_out"
puts $file "# gives the last cell's bit inverted once more."
set index 0
foreach chain $chains {
    lassign $chain input output parity cells
    puts $file ""
    puts $file "chain $index input $input output $output length [llength $cells] output_inverted $parity"
    set position 0
    foreach cell $cells {
        puts $file "$position [join $cell { }]"
        incr position
    }
    incr index
}
close $file
file rename -force $chains_file.tmp $chains_file
puts "scan_chains: [llength $chains] chains of $shortest to $longest flip-flops, $scan_flops in all, in $chains_file"
