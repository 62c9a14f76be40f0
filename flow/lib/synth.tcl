yosys -import

set level $::env(LEVEL)
set out $::env(OUT)
source flow/$level/setup.tcl
source flow/lib/kit.tcl
set libs [kit_libs LVT SS]
set seq_lib [lindex [glob $kit_lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib] 0]

set lib_args {}
foreach lib $libs {
    lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}

# read
foreach lib $libs {
    read_liberty -lib -overwrite $lib
}
set blackbox_args {}
foreach module [concat $blackboxes $wrapped_modules] {
    lappend blackbox_args --blackboxed-module $module
}
read_slang -D SYNTHESIS -I $rtl_include --top $design {*}$blackbox_args {*}$rtl_files
foreach file $cell_wrappers {
    read_verilog -overwrite $file
}
hierarchy -check -top $design
yosys proc

# duplicated registers, which opt_merge would fold into one
foreach pattern $kept_registers {
    setattr -set keep 1 w:$pattern %ci1:+\$dff,\$sdff,\$sdffe,\$dffe,\$sdffce\[Q\]
}

# generic gates
synth -top $design -booth -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# register names follow the RTL
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# gates
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -D $abc_period {*}$lib_args {*}$dont_use_args
splitnets
opt_clean -purge
foreach module $blackboxes {
    foreach parameter [dict get $blackbox_parameters $module] {
        setparam -unset $parameter t:$module
    }
}
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
if {[llength $kept_registers]} {
    select -assert-count $kept_register_bits t:DFF* a:keep %i
}

flatten
opt_clean -purge
check -assert -mapped
tee -o $out/reports/synth_stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v.tmp
