# usage: LEVEL=trg_top OUT=dir THREADS=n ODB=database CHAINS=file TILE_CHAINS=file
#        openroad -no_init -exit flow/trg_top/scan_chains.tcl
source flow/trg_top/stage.tcl
source flow/lib/pins.tcl
source flow/trg_top/corners.tcl
set odb $::env(ODB)
set chains_file $::env(CHAINS)
set tile_chains_file $::env(TILE_CHAINS)
foreach file [list $odb $tile_chains_file] {
    if {![file exists $file]} {
        error "scan_chains: $file is missing"
    }
}
read_kit
read_db $odb
set block [ord::get_db_block]

# tile chains, from the tile's own description
set tile_chains {}
set tile_cells {}
set handle [open $tile_chains_file]
set number 0
while {[gets $handle line] >= 0} {
    incr number
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[regexp {^chain \d+ input scan_in\[(\d+)\] output scan_out\[(\d+)\] length (\d+) output_inverted ([01])$} \
            $line -> bit output length inverted]} {
        if {$bit != $output} {
            error "scan_chains: $tile_chains_file:$number: chain on scan_in\[$bit\] ends on scan_out\[$output\]"
        }
        dict set tile_chains $bit [list $length $inverted]
        dict set tile_cells $bit {}
    } elseif {[regexp {^(\d+) (\S+) (\S+) ([01])$} $line -> position name master parity] && [info exists bit]} {
        if {$position != [llength [dict get $tile_cells $bit]]} {
            error "scan_chains: $tile_chains_file:$number: cell $position out of order"
        }
        dict lappend tile_cells $bit [list $name $master $parity]
    } else {
        error "scan_chains: $tile_chains_file:$number: unparsed line '$line'"
    }
}
close $handle
if {![dict size $tile_chains]} {
    error "scan_chains: $tile_chains_file describes no chain"
}
dict for {bit chain} $tile_chains {
    set listed [llength [dict get $tile_cells $bit]]
    if {$listed != [lindex $chain 0]} {
        error "scan_chains: $tile_chains_file: chain on scan_in\[$bit\] lists $listed cells for length [lindex $chain 0]"
    }
}

# The next stage of a chain seen from one net: the SI pin, tile scan input or
# scan output that it reaches through buffers and inverters, and the
# inversions on the way.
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
            if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$bterm getName]]} {
                lappend found [list port [$bterm getName] $parity]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend found [list flop $inst $parity]
            } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
                lappend found [list tile [list $inst $bit] $parity]
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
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

set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
        incr scan_flops
    }
}

# Trace every chain from its input port. Tile i's chains run on scan_in[8i+7:8i]
# and their cells are taken from the tile's description, named below the tile.
set chains {}
set lengths {}
set placed {}
foreach input [bus_bits scan_in] {
    regexp {\[(\d+)\]$} $input -> index
    set net [[$block findBTerm $input] getNet]
    if {$net eq "NULL"} {
        error "scan_chains: $input is not connected"
    }
    set parity 0
    set cells {}
    set roots {}
    while 1 {
        lassign [next_stage $net] kind object inverted
        set parity [expr {$parity ^ $inverted}]
        if {$kind eq "port"} {
            set output $object
            break
        }
        if {$kind eq "tile"} {
            lassign $object tile bit
            set expected u_tile[expr {$index / 8}]
            if {[$tile getName] ne $expected || $bit != $index % 8} {
                error "scan_chains: $input reaches [$tile getName] scan_in\[$bit\], not $expected scan_in\[[expr {$index % 8}]\]"
            }
            if {![dict exists $tile_chains $bit]} {
                error "scan_chains: $tile_chains_file has no chain on scan_in\[$bit\]"
            }
            foreach cell [dict get $tile_cells $bit] {
                lassign $cell name master cell_parity
                lappend cells [list $expected/$name $master [expr {$parity ^ $cell_parity}]]
            }
            set parity [expr {$parity ^ [lindex [dict get $tile_chains $bit] 1]}]
            set net [[$tile findITerm "scan_out\[$bit\]"] getNet]
            if {$net eq "NULL"} {
                error "scan_chains: $expected scan_out\[$bit\] is not connected"
            }
            continue
        }
        set name [$object getName]
        if {[dict exists $placed $name]} {
            error "scan_chains: $name is on two chains or twice on one"
        }
        dict set placed $name 1
        dict set roots [clock_root $object] 1
        lappend cells [list $name [[$object getMaster] getName] $parity]
        # SDFH cells have only QN, so every cell inverts once
        set parity [expr {$parity ^ 1}]
        set net [[$object findITerm QN] getNet]
    }
    if {$output ne "scan_out\[$index\]"} {
        error "scan_chains: chain from $input ends on $output"
    }
    if {![llength $cells]} {
        error "scan_chains: chain from $input has no flip-flops"
    }
    if {[dict size $roots] > 1} {
        error "scan_chains: chain from $input has flip-flops on the [join [dict keys $roots] { and }] roots"
    }
    if {[llength $cells] > $scan_chain_limit} {
        error "scan_chains: chain from $input has [llength $cells] flip-flops, over $scan_chain_limit"
    }
    lappend chains [list $index $input $output $parity $cells]
    lappend lengths [llength $cells]
}
if {[dict size $placed] != $scan_flops} {
    error "scan_chains: [expr {$scan_flops - [dict size $placed]}] of $scan_flops scan flip-flops are on no chain"
}

# description, in the tile's format
set file [open $chains_file.tmp w]
puts $file "# scan chains of [$block getName], written by flow/trg_top/scan_chains.tcl from $odb and $tile_chains_file"
puts $file "# A cell holds its scan_in bit inverted when its last column is 1. scan_out"
puts $file "# gives the last cell's bit inverted once more."
foreach chain $chains {
    lassign $chain index input output parity cells
    puts $file ""
    puts $file "chain $index input $input output $output length [llength $cells] output_inverted $parity"
    set position 0
    foreach cell $cells {
        puts $file "$position [join $cell { }]"
        incr position
    }
}
close $file
file rename -force $chains_file.tmp $chains_file
puts "scan_chains: [llength $chains] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flip-flops, $scan_flops in the top and [expr {[tcl::mathop::+ {*}$lengths] - $scan_flops}] in the tiles, in $chains_file"
