# ============================================================================
# scan_stitch.tcl  Eight scan chains stitched by placement
# ============================================================================

set block [ord::get_db_block]

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2e3}] [expr {([$box yMin] + [$box yMax]) / 2e3}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ============================================================================
# Scan flops by clock port
# ============================================================================
# Follows a clock pin back through clock gates and buffers to its port. An
# inverter on the way would make a falling-edge flop, which no chain takes.
proc clock_port {pin} {
    set net [$pin getNet]
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "clock net [$net getName] has no driver"
        }
        switch -glob [[$driver getMaster] getName] {
            sg13g2_slgcp_*  { set net [[$driver findITerm CLK] getNet] }
            sg13g2_buf_*    { set net [[$driver findITerm A] getNet] }
            default         { error "clock of [[$pin getInst] getName] passes [$driver getName]" }
        }
    }
    return [[lindex [$net getBTerms] 0] getName]
}

set flops [dict create clk {} pclk {}]
set scan_flops 0
set plain_first_stages 0
foreach inst [$block getInsts] {
    if {[string match $spare_pattern [$inst getName]]} continue
    set master [$inst getMaster]
    set first_stage [string match $scan_exclude [$inst getName]]
    if {[$master findMTerm SCD] eq "NULL"} {
        if {$first_stage && [$master findMTerm CLK] ne "NULL"} {
            incr plain_first_stages
        }
        continue
    }
    incr scan_flops

    # The floorplan keeps every first stage plain, so a scan flop here means
    # that the netlist and the exclusion list have drifted apart.
    if {$first_stage} {
        error "synchronizer first stage [$inst getName] is a scan flop"
    }

    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $flops $clock]} {
        error "scan flop [$inst getName] is clocked from port $clock"
    }
    dict lappend flops $clock [list $inst {*}[centre [$inst getBBox]]]
}

# ============================================================================
# Chain order
# ============================================================================
# A chain climbs the west half of its flops in bands and comes down the east
# half, so that both of its ends lie near the scan pins on the south edge.
# Bands of 20 um hold a few flops each across half a stripe.
set band_height 20.0

proc serpentine {flops band_height} {
    set xs [lsort -real [lmap flop $flops {lindex $flop 1}]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set halves [dict create west {} east {}]
    foreach flop $flops {
        set side [expr {[lindex $flop 1] < $middle ? "west" : "east"}]
        dict lappend halves $side $flop
    }

    set order {}
    set eastward 1
    foreach side {west east} {
        set bands [dict create]
        foreach flop [dict get $halves $side] {
            dict lappend bands [expr {int([lindex $flop 2] / $band_height)}] $flop
        }
        set keys [lsort -integer [dict keys $bands]]
        if {$side eq "east"} {
            set keys [lreverse $keys]
        }
        foreach key $keys {
            set run [lsort -real -index 1 [dict get $bands $key]]
            lappend order {*}[expr {$eastward ? $run : [lreverse $run]}]
            set eastward [expr {!$eastward}]
        }
    }
    return [lmap flop $order {lindex $flop 0}]
}

# scan_out follows the last flop in functional mode too, so a chain ends on
# a flop with a reset to keep the port known after reset. The nearest such
# flop is moved to the end.
proc end_on_reset {order} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        set inst [lindex $order $index]
        set tied 0
        foreach iterm [[[$inst findITerm RESET_B] getNet] getITerms] {
            if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tiehi"} {
                set tied 1
            }
        }
        if {!$tied} {
            return [concat [lreplace $order $index $index] [list $inst]]
        }
    }
    error "no flop with a reset among [llength $order]"
}

# The clk flops are cut into upright stripes of equal count, west to east.
set chains {}
set clk_chains 7
set by_x [lsort -real -index 1 [dict get $flops clk]]
set first 0
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set next [expr {($chain + 1) * [llength $by_x] / $clk_chains}]
    set stripe [lrange $by_x $first [expr {$next - 1}]]
    lappend chains [list $chain clk [end_on_reset [serpentine $stripe $band_height]]]
    set first $next
}
lappend chains [list 7 pclk [end_on_reset [serpentine [dict get $flops pclk] $band_height]]]

# ============================================================================
# Stitching
# ============================================================================
set scan_enable [$block findNet $scan_enable_port]
# A port follows its chain through a buffer, and where scan_out_gate is
# set (settings.tcl) through an AND gate with scan_en before the buffer.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set gate_master   [[ord::get_db] findMaster sg13g2_and2_2]
set enables_connected 0
set chain_lengths {}
set rows {}

foreach entry $chains {
    lassign $entry chain clock order
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]

    set previous [$scan_in getNet]
    set point [centre [$scan_in getBBox]]
    set wire 0.0
    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        set enable [$inst findITerm SCE]
        if {[$enable getNet] ne $scan_enable} {
            $enable connect $scan_enable
            incr enables_connected
        }
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $block "[$inst getName]_scan"]
        }
        set previous [$q getNet]
        set here [centre [$inst getBBox]]
        set wire [expr {$wire + [distance $point $here]}]
        set point $here
    }

    # The tie cell that held scan_out low in the RTL is removed, and a
    # buffer beside the last flop drives the port instead, behind the gate
    # where there is one.
    set out_net [$scan_out getNet]
    foreach iterm [$out_net getITerms] {
        set driver [$iterm getInst]
        if {[[$driver getMaster] getName] ne "sg13g2_tielo"} {
            error "scan_out\[$chain\] is driven by [$driver getName], not by a tie cell"
        }
        odb::dbInst_destroy $driver
    }
    set last [lindex $order end]
    if {$scan_out_gate} {
        set gate [odb::dbInst_create $block $gate_master "scan_out${chain}_gate"]
        [$gate findITerm A] connect $previous
        [$gate findITerm B] connect $scan_enable
        set previous [odb::dbNet_create $block "scan_out${chain}_gated"]
        [$gate findITerm X] connect $previous
        $gate setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
        $gate setPlacementStatus PLACED
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out${chain}_buffer"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    $buffer setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
    $buffer setPlacementStatus PLACED
    set wire [expr {$wire + [distance $point [centre [$scan_out getBBox]]]}]

    lappend chain_lengths [llength $order]
    lappend rows [format "%-6d %-6s %7d %10.0f  %s  %s" $chain $clock [llength $order] $wire \
        [[lindex $order 0] getName] [$last getName]]
}

# ============================================================================
# Report
# ============================================================================
set on_chains [tcl::mathop::+ {*}$chain_lengths]
if {$on_chains != $scan_flops} {
    error "$on_chains of $scan_flops scan flops are on a chain"
}

# Wire is the Manhattan length from scan_in through every flop to scan_out.
set text [join [list \
    [format "%-6s %-6s %7s %10s  %s  %s" chain clock length "wire um" "first flop" "last flop"] \
    {*}$rows \
    "" \
    [format "%-26s %7d" "scan flops" $scan_flops] \
    [format "%-26s %7d" "first stages left plain" $plain_first_stages] \
    [format "%-26s %7d" "scan enables reconnected" $enables_connected]] \n]

file mkdir $report_dir
set fp [open $report_dir/scan_chains.txt w]
puts $fp $text
close $fp
puts $text
