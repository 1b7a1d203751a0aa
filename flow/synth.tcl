# Synthesis
yosys -import
set level $::env(LEVEL)
source flow/settings/$level/design.tcl
source flow/settings/$level/synth.tcl
set out build/$level
set name [expr {[info exists ::env(SYNTH_NAME)] ? $::env(SYNTH_NAME) : "1_synth"}]
set kit build/kit/lib
set platform $::env(FLOW_HOME)/platforms/asap7

# collect the slow-corner cell libraries
set cell_libs {}
foreach vt $synth_vts {
    foreach group {SEQ AO INVBUF OA SIMPLE} {
        lappend cell_libs [lindex [glob $kit/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib] 0]
    }
}
set primary_vt [lindex $synth_vts 0]
set suffix [dict get {LVT L RVT R SLVT SL} $primary_vt]
set seq_lib [lindex [glob $kit/asap7sc7p5t_SEQ_${primary_vt}_SS_nldm_*.lib] 0]
set macro_libs {}
foreach macro $macros {
    lappend macro_libs $platform/lib/NLDM/$macro.lib
}

# read cells and macros as black boxes
foreach lib [concat $cell_libs $macro_libs] {
    read_liberty -lib -overwrite $lib
}

# The clock gate wrapper instantiates the kit's RVT gate, whatever flavours the logic maps to.
if {"RVT" ni $synth_vts} {
    read_liberty -lib [lindex [glob $kit/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib] 0]
}

# Read the sources that the design description lists. A hardened block is read as a black box from the one source
# that declares its module, wherever that lies, so that its instances carry ports alone.
set sources $::env(SOURCES)
foreach block $blocks {
    set declaring {}
    foreach source $sources {
        set file [open $source]
        set text [read $file]
        close $file
        if {[regexp -line "^\\s*module\\s+$block\\M" $text]} {
            lappend declaring $source
        }
    }
    if {[llength $declaring] != 1} {
        error "module $block is declared in [llength $declaring] of the listed sources, not in one"
    }
    read_verilog -lib [lindex $declaring 0]
    set sources [lsearch -all -inline -not -exact $sources [lindex $declaring 0]]
}
read_slang --top $top --keep-hierarchy {*}$sources
hierarchy -check -top $top

# map generic logic with the hierarchy kept
synth -top $top -noabc -run :check
opt_clean -purge

# Name each flip-flop after the register bit it holds. Function variables alias the registers passed to them,
# so their names are hidden first, and module ports are split so that every bit has a name of its own.
set functions {}
foreach source $sources {
    set file [open $source]
    foreach {match name} [regexp -all -inline {function\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;} [read $file]] {
        lappend functions $name
    }
    close $file
}
foreach name [lsort -unique $functions] {
    yosys rename -hide "w:$name.*"
}
foreach module [split [string trim [tee -q -s result.string select -list-mod *]] "\n"] {
    if {$module ne $top} {
        splitnets -ports =$module
    }
}
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Sort the design's objects by name before each mapping and before the cells are numbered. Their order otherwise
# follows the order in which the passes and ABC's threads made them, and gave another netlist of the same RTL on
# nearly every run.
sort

# map flip-flops and logic
set dont_use_args {}
foreach pattern $synth_dont_use {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero
sort

set constraints $out/$name.abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_$suffix"
puts $file "set_load 3.898"
close $file
set liberty_args {}
foreach lib $cell_libs {
    lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
    -constr $constraints -D $synth_delay_ps
opt_clean -purge
sort

# tie constants and buffer feed-throughs
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$suffix H -locell TIELOx1_ASAP7_75t_$suffix L
insbuf -buf BUFx2_ASAP7_75t_$suffix A Y
sort

# report cells of each unit before flattening
set stat_libs [concat {*}[lmap lib [concat $cell_libs $macro_libs] {list -liberty $lib}]]
tee -q -o $out/$name.units.txt stat -top $top {*}$stat_libs
set file [open $out/$name.units.txt]
set text [read $file]
close $file
# Take the module tree of the design hierarchy section, which ends where its cell list begins.
set hierarchy [string range $text [string first "=== design hierarchy ===" $text] end]
set second [string first "+----------" $hierarchy [expr {[string first "+----------" $hierarchy] + 1}]]
set hierarchy [string range $hierarchy 0 $second]
set units {}
foreach {match count area module} [regexp -all -inline -line {^\s+(\d+)\s+(\d[0-9.E+]*)\s+(\S+)$} $hierarchy] {
    regsub {\$.*} $module {} unit
    if {![info exists instances($unit)]} {
        lappend units $unit
        set instances($unit) 0
        set cells($unit) 0
        set areas($unit) 0.0
    }
    incr instances($unit)
    incr cells($unit) $count
    set areas($unit) [expr {$areas($unit) + $area}]
}
puts ""
puts [format "UNIT %-22s %9s %9s %11s" module instances "cells" "area um2"]
puts "UNIT (cells and area include each instance's submodules; memory macros count as one cell)"
foreach unit $units {
    puts [format "UNIT %-22s %9d %9d %11.1f" $unit $instances($unit) $cells($unit) $areas($unit)]
}

# give internal cells names, so that flattened cells keep their unit as a prefix
yosys rename -enumerate
flatten
opt_clean -purge
check -assert -mapped
tee -q -o $out/$name.stat.txt stat -top $top {*}$stat_libs

# report the threshold-voltage mix
proc count_cells {pattern} {
    regexp {(\d+) objects} [tee -q -s result.string select -count t:$pattern] -> count
    return $count
}
puts ""
set total [count_cells *_ASAP7_75t_*]
foreach vt {L R SL} {
    set count [count_cells *_ASAP7_75t_$vt]
    puts [format "VT %-2s %7d cells %5.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
}

write_verilog -noexpr -noattr -nohex -nodec $out/$name.v
