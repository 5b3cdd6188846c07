# ============================================================================
# clock_regions.tcl  Regional clock trees: arrivals and delay buffers
# ============================================================================
# Shared by cts.tcl, which builds and balances the regional trees on
# placement estimates, and route.tcl, which balances them again on global
# routes. Each region's root is the buffer clock_root_REGION, and the delay
# buffers in front of it are clock_delay_REGION_N_buffer, N from 1.

# The clock gate cell, whose registers are not counted in a region's mean
set gate_master sg13g2_slgcp_1

proc um {value} {
    return [expr {$value / 1e3}]
}

proc place_at {inst x y} {
    $inst setLocation [expr {round($x * 1e3)}] [expr {round($y * 1e3)}]
    $inst setPlacementStatus PLACED
}

# New nets never share a name with an instance, since a parasitics file
# would read the net's inner nodes as pins of the instance.
proc clock_net_named {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc pin_location {pin} {
    set box [$pin getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc loads_of {net} {
    set loads {}
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            lappend loads $pin
        }
    }
    return $loads
}

# Clock arrival of a pin at the slow corner, in ns
proc arrival_ns {pin} {
    sta::worst_slack_cmd max
    set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    set vertex [lindex [[get_pins $name] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise 1]
    return [sta::time_sta_ui [dict get $times clk slow]]
}

# Register clock pins below a net, through buffers only. Once the macros
# hang on the tree, registers_only leaves out their clock pins and any
# other load that is not a register.
proc registers_below {net {registers_only 0}} {
    set registers {}
    set queue [list $net]
    for {set head 0} {$head < [llength $queue]} {incr head} {
        foreach pin [loads_of [lindex $queue $head]] {
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                set next [[$inst findITerm X] getNet]
                if {$next ne "NULL"} {
                    lappend queue $next
                }
            } elseif {$master ne $::gate_master} {
                if {$registers_only && (![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock])} {
                    continue
                }
                lappend registers $pin
            }
        }
    }
    return $registers
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [arrival_ns $pin]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Mean register arrival below each region's root
proc region_means {roots {registers_only 0}} {
    set means [dict create]
    dict for {region root} $roots {
        dict set means $region [mean_arrival [registers_below [[$root findITerm X] getNet] $registers_only]]
    }
    return $means
}

# Puts count trunk buffers in front of a region's root, at its input
proc delay_region {region root count} {
    set block [ord::get_db_block]
    set input [$root findITerm A]
    set source [$input getNet]
    $input disconnect
    lassign [pin_location $input] x y
    set number 0
    for {set index 0} {$index < $count} {incr index} {
        while {[$block findInst "clock_delay_${region}_[incr number]_buffer"] ne "NULL"} {}
        set name "clock_delay_${region}_$number"
        set buffer [odb::dbInst_create $block $::trunk_cell ${name}_buffer]
        [$buffer findITerm A] connect $source
        set source [clock_net_named $name]
        [$buffer findITerm X] connect $source
        place_at $buffer $x $y
    }
    $input connect $source
}
