# ==========================================================================
# synth.tcl
# Yosys synthesis of one level
# ==========================================================================

yosys -import

set level   $::env(LEVEL)
set out     $::env(BUILD_DIR)
source flow/kit.tcl
source flow/$level/settings.tcl

set liberty [cell_liberty slow]

# Kit cells and macros as black boxes
# Macros inside hardened blocks are read too, since the blocks' sources are
# parsed even where they are not elaborated.
read_liberty -lib $liberty
foreach macro [concat $macro_masters $block_macros] {
    read_liberty -lib [macro_view $macro lib slow]
}

# Elaboration
set slang_args [list -D SYNTHESIS --top $top_module --ignore-assertions --no-implicit-memories -j $::env(THREADS)]
foreach module $blackbox_modules {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top_module

# Generic synthesis, flat
synth -top $top_module -flatten -noabc
opt_clean -purge

# Register names
# Each flop is named after the register bit that it drives, so that scan,
# crossings and reports can find it by query.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Flops
set dont_use_args {}
foreach cell [concat $dont_use_cells $delay_cells] {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $liberty {*}$dont_use_args
opt

# Logic
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load $abc_load_ff"
close $file
abc -script flow/abc.script -liberty $liberty -constr $constraints -D $clock_period_ps {*}$dont_use_args

# Block parameters
# Hardened blocks keep their defaults, and the netlist reader of the later
# stages takes no parameters on an instance.
foreach module $blackbox_modules {
    set cells $top_module/t:$module
    set dump [tee -q -s result.string dump $cells]
    foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
        setparam -unset $name $cells
    }
}

# Clean up
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell
check -assert -mapped

# Cell count
# ABC buffers are removed at the floorplan, so the logic is counted without
# them and without the tie cells.
proc count {pattern} {
    return [llength [tee -q -s result.string select -list $::top_module/$pattern]]
}
set standard [count t:sg13g2_*]
set buffers  [count t:sg13g2_buf_*]
set ties     [count t:sg13g2_tie*]
set flops    [count t:sg13g2_*df*]
set gates    [count t:sg13g2_*lgcp*]
set macros   [count t:RM_*]
set blocks   0
foreach module $blackbox_modules {
    incr blocks [count t:$module]
}

set report $out/synth_stat.txt
set file [open $report w]
puts $file "Cell count of $top_module"
puts $file [format "  %-38s %8d" "all cells" [expr {$standard + $macros + $blocks}]]
puts $file [format "  %-38s %8d" "standard cells" $standard]
puts $file [format "  %-38s %8d" "logic cells without buffers and ties" [expr {$standard - $buffers - $ties}]]
puts $file [format "  %-38s %8d" "buffers" $buffers]
puts $file [format "  %-38s %8d" "ties" $ties]
puts $file [format "  %-38s %8d" "flops" $flops]
puts $file [format "  %-38s %8d" "clock gates" $gates]
puts $file [format "  %-38s %8d" "SRAM macros" $macros]
puts $file [format "  %-38s %8d" "hardened blocks" $blocks]
puts $file "\nStandard cells without buffers and ties"
close $file
tee -q -a $report stat -liberty $liberty t:sg13g2_* t:sg13g2_buf_* %d t:sg13g2_tie* %d

set file [open $report a]
puts $file "\nAll cells"
close $file
tee -q -a $report stat -liberty $liberty

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
