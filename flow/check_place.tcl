# Checks after global placement

set block [ord::get_db_block]
set failures {}

# Find unconstrained endpoints
estimate_parasitics -placement
foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    lappend failures "check_setup: [lindex $problem 0] [lrange $problem 1 5]"
}

# Find ports without a delay
# check_setup passes an output that has no output delay, so the written constraints are searched instead.
set written $::env(OBJECTS_DIR)/check_place.sdc
write_sdc -no_timestamp $written
set constrained {}
set sdc_text [open $written]
while {[gets $sdc_text line] >= 0} {
    if {[regexp {^set_(input|output)_delay .*\[get_ports \{([^\}]+)\}\]} $line -> kind ports]
        || [regexp {^set_(input|output)_delay .*\[get_ports ([^\s\{]+)\]$} $line -> kind ports]} {
        foreach port $ports {
            dict set constrained [string map {\\ ""} $port] 1
        }
    }
}
close $sdc_text
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set unconstrained_ports {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name in $clock_ports || [dict exists $constrained $name]} {
        continue
    }
    lappend unconstrained_ports $name
}
if {[llength $unconstrained_ports]} {
    lappend failures "[llength $unconstrained_ports] ports have no delay: [lrange $unconstrained_ports 0 7]"
}

# Find SDC queries that match nothing
# Read the SDC again with its object queries counted, so that a pattern that matches nothing shows.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::checked_$command
    proc ::$command {args} [format {
        set found [::checked_%1$s -quiet {*}$args]
        if {[llength $found] == 0} {
            lappend ::sdc_unmatched "%1$s $args"
        }
        return $found
    } $command]
}
set ::sdc_unmatched {}
set read_error [catch {read_sdc $::env(FLOW_SDC_FILE)} message]
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::checked_$command ::$command
}
if {$read_error} {
    lappend failures "SDC: $message"
}
foreach query $::sdc_unmatched {
    lappend failures "SDC query matches nothing: $query"
}

# Check macros are legal
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax]
            && [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
            lappend failures "macro $name covers row [$row getName]"
            break
        }
    }
}

# Check every supply pin is connected
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    lappend failures "$open_supplies supply pins are unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "check_power_grid $net: $message"
    }
}

# Count the SLVT share
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set slvt_pct [expr {100.0 * $slvt / max(1, $cells)}]
puts [format "Check place: %d cells, %.1f%% SLVT" $cells $slvt_pct]
if {$slvt_pct > $::env(SLVT_MAX_PCT)} {
    lappend failures [format "SLVT share %.1f%% is above %s%%" $slvt_pct $::env(SLVT_MAX_PCT)]
}

foreach failure $failures {
    puts "Check place: $failure"
}
if {[llength $failures]} {
    utl::error FLW 940 "[llength $failures] checks failed after global placement"
}
puts "Check place: SDC, endpoints, macros and supplies are clean"
