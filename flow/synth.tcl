# ============================================================================
# synth.tcl  Flat Yosys synthesis at the slow corner
# ============================================================================

yosys -import
source [file join [file dirname [info script]] settings.tcl]

set netlist  [lindex $argv 0]
set rtl      [lrange $argv 1 end]
file mkdir $report_dir

# ============================================================================
# Read
# ============================================================================
read_liberty -lib $cell_lib(slow)
foreach lib [sram_libs slow] {
    read_liberty -lib $lib
}

# The kit cells and macros come from Liberty, so any model of them that a
# file in the list carries is ignored.
set blackboxes {}
foreach cell [concat $sram_masters sg13g2_slgcp_1] {
    lappend blackboxes --blackboxed-module $cell
}
read_slang --threads $threads --top $design --keep-hierarchy \
    --ignore-assertions {*}$blackboxes {*}$rtl
setattr -unset init
hierarchy -check -top $design

# ============================================================================
# Per-unit statistics
# ============================================================================
# A generic count before flattening, so that every unit can be followed from
# one run to the next. The mapped figures below are for the flat netlist.
tee -q -o $report_dir/synth_units_generic.txt stat -top $design

# ============================================================================
# Generic synthesis
# ============================================================================
synth -top $design -flatten -run :fine
opt_clean -purge
synth -top $design -run fine:check -noabc
chformal -remove
delete t:\$print
renames -wire
opt -purge

# ============================================================================
# Mapping
# ============================================================================
set dont_use {}
foreach cell $dont_use_cells {
    lappend dont_use -dont_use $cell
}

dfflibmap -liberty $cell_lib(slow) {*}$dont_use
opt
setundef -zero

# Delay-driven mapping with buffering and sizing. The SOP-balancing script
# that ABC runs for speed gave slower logic in this kit.
set constraints $build_dir/abc.constr
set fp [open $constraints w]
puts $fp "set_driving_cell $abc_driver"
puts $fp "set_load $abc_load_pf"
close $fp
set script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"
abc -script $script -D $abc_delay_ps -constr $constraints \
    -liberty $cell_lib(slow) {*}$dont_use -showtmp

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

# ============================================================================
# Check and write
# ============================================================================
tee -q -o $report_dir/synth_check.txt check -mapped
tee -q -o $report_dir/synth_stat.txt stat -liberty $cell_lib(slow) \
    {*}[concat {*}[lmap lib [sram_libs slow] {list -liberty $lib}]]
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $netlist
