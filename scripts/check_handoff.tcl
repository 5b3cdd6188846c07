# ============================================================================
# check_handoff.tcl  Abstract and pin file against the final DEF
# ============================================================================
# Usage: tclsh scripts/check_handoff.tcl FINAL.def ABSTRACT.lef PINS.txt

if {[llength $argv] != 3} {
    puts "usage: check_handoff.tcl FINAL.def ABSTRACT.lef PINS.txt"
    exit 2
}
lassign $argv def_file lef_file pin_file
foreach file $argv {
    if {![file exists $file]} {
        puts "check_handoff: $file not found"
        puts "HANDOFF CHECK FAIL"
        exit 1
    }
}

set failures 0

proc check {ok message {names {}}} {
    if {$ok} {
        puts "pass  $message"
        return
    }
    puts "FAIL  $message"
    foreach name [lrange $names 0 9] {
        puts "      $name"
    }
    if {[llength $names] > 10} {
        puts "      and [expr {[llength $names] - 10}] more"
    }
    incr ::failures
}

proc read_text {file} {
    set fp [open $file]
    set text [read $fp]
    close $fp
    return $text
}

# Microns as database units of the DEF, which has 1000 to the micron
proc dbu {value} {
    return [expr {round($value * 1000.0)}]
}

# ============================================================================
# Final DEF
# ============================================================================
# pin(NAME) is {direction use {layer x0 y0 x1 y1} ...} with absolute
# coordinates. Pins are placed unturned (N), as the pin placer leaves them.
set def [read_text $def_file]
if {![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $def -> die_w die_h]} {
    puts "check_handoff: no DIEAREA from the origin in $def_file"
    puts "HANDOFF CHECK FAIL"
    exit 1
}
set start [string first "\nPINS " $def]
set end   [string first "\nEND PINS" $def]
if {$start < 0 || $end < 0} {
    puts "check_handoff: no PINS section in $def_file"
    puts "HANDOFF CHECK FAIL"
    exit 1
}
regexp {^\nPINS (\d+) ;} [string range $def $start end] -> def_count
set unparsed {}
foreach entry [lrange [split [regsub -all {\n\s+- } [string range $def $start $end] "\x01"] "\x01"] 1 end] {
    if {![regexp {^(\S+) \+ NET \S+.*?\+ DIRECTION (\S+).*?\+ USE (\S+)} $entry -> name direction use]
            || ![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;} $entry -> px py orient]
            || $orient ne "N"} {
        lappend unparsed [lindex $entry 0]
        continue
    }
    set shapes {}
    foreach {-> layer x0 y0 x1 y1} [regexp -all -inline {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry] {
        lappend shapes [list $layer [expr {$px + $x0}] [expr {$py + $y0}] [expr {$px + $x1}] [expr {$py + $y1}]]
    }
    if {[info exists pin($name)]} {
        lappend unparsed $name
    }
    set pin($name) [list [string tolower $direction] $use {*}[lsort -unique $shapes]]
}
check [expr {[llength $unparsed] == 0 && [array size pin] == $def_count}] \
    "DEF: $def_count pins read, [array size pin] kept, die [expr {$die_w / 1e3}] x [expr {$die_h / 1e3}] um" $unparsed

set signal_pins {}
set supply_pins {}
foreach name [lsort -dictionary [array names pin]] {
    if {[lindex $pin($name) 1] in {POWER GROUND}} {
        lappend supply_pins $name
    } else {
        lappend signal_pins $name
    }
}

proc edge_of {shape} {
    lassign $shape layer x0 y0 x1 y1
    if {$y0 == 0} { return south }
    if {$y1 == $::die_h} { return north }
    if {$x0 == 0} { return west }
    if {$x1 == $::die_w} { return east }
    return none
}

# ============================================================================
# Abstract
# ============================================================================
set lef [read_text $lef_file]
set size_ok [regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $lef -> lef_w lef_h]
check [expr {$size_ok && [dbu $lef_w] == $die_w && [dbu $lef_h] == $die_h}] "LEF: outline equals the DEF's die"

set lef_names {}
set name ""
foreach line [split $lef \n] {
    if {[regexp {^  PIN (\S+)$} $line -> name]} {
        lappend lef_names $name
        set shapes {}
        set layer ""
        set direction ""
        set use ""
    } elseif {$name eq ""} {
        continue
    } elseif {[regexp {^  END (\S+)$} $line -> ended] && $ended eq $name} {
        set lef_pin($name) [list [string tolower $direction] $use {*}[lsort -unique $shapes]]
        set name ""
    } elseif {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    } elseif {[regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
        lappend shapes [list $layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
    } else {
        regexp {DIRECTION (\S+) ;} $line -> direction
        regexp {USE (\S+) ;} $line -> use
    }
}

set duplicates {}
foreach name [lsort $lef_names] {
    if {[incr seen_lef($name)] == 2} { lappend duplicates $name }
}
set missing {}
set moved {}
foreach name [array names pin] {
    if {![info exists lef_pin($name)]} {
        lappend missing $name
    } elseif {$lef_pin($name) ne $pin($name)} {
        lappend moved "$name: LEF [lrange $lef_pin($name) 0 2] against DEF [lrange $pin($name) 0 2]"
    }
}
set extra {}
foreach name [array names lef_pin] {
    if {![info exists pin($name)]} { lappend extra $name }
}
check [expr {[llength $duplicates] == 0}] "LEF: every pin once ([llength $lef_names] pins)" $duplicates
check [expr {[llength $missing] == 0}] "LEF: every DEF pin present" [lsort -dictionary $missing]
check [expr {[llength $extra] == 0}] "LEF: no pin beyond the DEF's" [lsort -dictionary $extra]
check [expr {[llength $moved] == 0}] "LEF: direction, use, layer, position and size of every pin as in the DEF" \
    [lsort -dictionary $moved]

# Signals run on Metal1 to Metal5 and the grid on TopMetal1, which the
# abstract must block whole. TopVia2 and TopMetal2 belong to the chip.
set off_grid {}
foreach name $supply_pins {
    foreach shape [lrange $pin($name) 2 end] {
        if {[lindex $shape 0] ne "TopMetal1"} { lappend off_grid "$name [lindex $shape 0]" }
    }
}
check [expr {[llength $supply_pins] == 2 && [llength $off_grid] == 0}] \
    "supply pins [join $supply_pins {, }] only on TopMetal1" $off_grid

set obs_layers {}
set obs_ok [regexp {\n  OBS\n(.*?)\n  END\n} $lef -> obs]
if {$obs_ok} {
    set layer ""
    foreach line [split $obs \n] {
        if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} continue
        if {![regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} continue
        if {[dbu $x0] == 0 && [dbu $y0] == 0 && [dbu $x1] == $die_w && [dbu $y1] == $die_h} {
            lappend obs_layers $layer
        }
    }
}
set blocked {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
check [expr {[lsort -unique $obs_layers] eq [lsort $blocked]}] \
    "LEF: whole outline blocked on [join $blocked {, }] and nothing else (found: [join [lsort -unique $obs_layers] {, }])"
check [expr {![regexp {LAYER (TopVia2|TopMetal2) ;} $lef]}] "LEF: TopVia2 and TopMetal2 left free"

# ============================================================================
# Pin file
# ============================================================================
set rows {}
set unparsed {}
foreach line [split [read_text $pin_file] \n] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 13} {
        lappend unparsed $line
        continue
    }
    lappend rows $line
}
check [expr {[llength $unparsed] == 0}] "pin file: [llength $rows] rows read" $unparsed

set duplicates {}
set moved {}
set wrong_bus {}
set bus_rows {}
foreach row $rows {
    lassign $row name bus bits direction edge layer x y dx dy clock max_ns min_ns
    if {[incr seen_file($name)] == 2} { lappend duplicates $name }
    if {![info exists pin($name)]} continue
    if {[dbu $dx] % 2 || [dbu $dy] % 2} {
        lappend moved "$name: odd size $dx x $dy"
        continue
    }
    set shape [list $layer [expr {[dbu $x] - [dbu $dx] / 2}] [expr {[dbu $y] - [dbu $dy] / 2}] \
                           [expr {[dbu $x] + [dbu $dx] / 2}] [expr {[dbu $y] + [dbu $dy] / 2}]]
    set def_shape [lindex $pin($name) 2]
    if {$shape ne $def_shape || $direction ne [lindex $pin($name) 0] || $edge ne [edge_of $def_shape]} {
        lappend moved "$name: file $direction $edge $shape against DEF [lindex $pin($name) 0] [edge_of $def_shape] $def_shape"
    }
    set expected_bus -
    regexp {^(.*)\[[0-9]+\]$} $name -> expected_bus
    if {$bus ne $expected_bus} { lappend wrong_bus "$name: bus $bus" }
    dict lappend bus_rows $bus $bits
}
set missing {}
foreach name $signal_pins {
    if {![info exists seen_file($name)]} { lappend missing $name }
}
set extra {}
foreach name [array names seen_file] {
    if {![info exists pin($name)] || $name in $supply_pins} { lappend extra $name }
}
dict for {bus counts} $bus_rows {
    set expected [expr {$bus eq "-" ? 1 : [llength $counts]}]
    if {[lsort -unique $counts] ne $expected} {
        lappend wrong_bus "$bus: [llength $counts] bits, width given as [lsort -unique $counts]"
    }
}
check [expr {[llength $duplicates] == 0}] "pin file: every pin once" $duplicates
check [expr {[llength $missing] == 0}] "pin file: every DEF signal pin present ([llength $signal_pins])" [lsort -dictionary $missing]
check [expr {[llength $extra] == 0}] "pin file: no pin beyond the DEF's signal pins" [lsort -dictionary $extra]
check [expr {[llength $moved] == 0}] "pin file: direction, edge, layer, position and size of every pin as in the DEF" \
    [lsort -dictionary $moved]
check [expr {[llength $wrong_bus] == 0}] "pin file: bus names and widths" $wrong_bus

# ============================================================================
# Result
# ============================================================================
if {$failures > 0} {
    puts "HANDOFF CHECK FAIL: $failures checks failed"
    exit 1
}
puts "HANDOFF CHECK PASS"
