# Procedures of the frame_done ECO

proc eco_progress {message} {
    puts "frame_done: $message"
    flush stdout
}

proc eco_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Lists kept between the steps, one name a line
proc eco_read_list {path} {
    set names {}
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {$line ne ""} {
            lappend names $line
        }
    }
    close $file
    return $names
}

proc eco_write_list {path names} {
    set file [open $path w]
    foreach name $names {
        puts $file $name
    }
    close $file
}

proc eco_new_cells {block} {
    set cells {}
    foreach name [eco_read_list $::env(FRAME_DONE_REPORTS)/added_cells.txt] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "new cell $name is missing from the database"
        }
        lappend cells $inst
    }
    return $cells
}

proc eco_signal_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        return ""
    }
    return $net
}

proc eco_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc eco_um {dbu} {
    return [format %.2f [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
}

proc eco_output_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc eco_load_count {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

proc eco_is_repeater {master} {
    return [regexp {^(BUF|HB|INV|CKINV)} $master]
}

proc eco_is_inverter {master} {
    return [regexp {^(INV|CKINV)} $master]
}

# Follow a clock pin back to its port or clock gate, through buffers and inverters
proc eco_clock_source {iterm} {
    set net [$iterm getNet]
    set inversions 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [list port [$bterm getName] $inversions]
        }
        set driver [eco_output_iterm $net]
        if {$driver eq ""} {
            return [list none "" $inversions]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [list gate [$inst getName] $inversions]
        }
        if {![eco_is_repeater $master]} {
            return [list none "" $inversions]
        }
        if {[eco_is_inverter $master]} {
            incr inversions
        }
        set net ""
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                set net [$input getNet]
            }
        }
    }
    return [list none "" $inversions]
}

# Leaf nets below a clock source: nets that drive register clock pins with the wanted inversions
# Clock gates are not passed, so a port's leaves are the ungated ones.
proc eco_clock_leaves {net inversions} {
    set leaves [dict create]
    set frontier [list [list $net 0]]
    while {[llength $frontier]} {
        set frontier [lassign $frontier item]
        lassign $item net parity
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                if {$parity % 2 == $inversions % 2} {
                    dict lappend leaves [$net getName] $inst
                }
            } elseif {[eco_is_repeater $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend frontier [list [$output getNet] [expr {$parity + [eco_is_inverter $master]}]]
                    }
                }
            }
        }
    }
    return $leaves
}

# The net at a new register's clock source: the clock port, or the output of the clock gate
proc eco_clock_root {block kind source} {
    if {$kind eq "port"} {
        set bterm [$block findBTerm $source]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "clock port $source not found"
        }
        return [$bterm getNet]
    }
    if {$kind eq "gate"} {
        set gate [$block findInst $source]
        if {$gate eq "NULL" || [$gate findITerm GCLK] eq "NULL" || [[$gate findITerm GCLK] getNet] eq "NULL"} {
            error "clock gate $source not found"
        }
        return [[$gate findITerm GCLK] getNet]
    }
    error "no clock source of kind $kind"
}

# Place new cells at their targets ({inst {x y} ...}) and legalise them with every other cell locked,
# then check that no other cell moved; returns the number of cells checked
proc eco_legalise {block targets} {
    set is_new [dict create]
    foreach {inst point} $targets {
        dict set is_new [$inst getName] 1
    }
    set before [dict create]
    set statuses [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $is_new [$inst getName]]} continue
        dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
        set status [$inst getPlacementStatus]
        dict set statuses [$inst getName] $status
        if {$status ni {LOCKED FIRM COVER}} {
            $inst setPlacementStatus LOCKED
        }
    }
    foreach {inst point} $targets {
        lassign $point x y
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }
    detailed_placement
    dict for {name status} $statuses {
        [$block findInst $name] setPlacementStatus $status
    }
    check_placement -verbose

    set moved {}
    dict for {name place} $before {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
            lappend moved $name
        }
    }
    if {[llength $moved]} {
        error "[llength $moved] cells moved or were lost in legalisation: [lrange $moved 0 9]"
    }
    eco_progress "no other cell moved ([dict size $before] checked)"
    return [dict size $before]
}

# A name of the ECO that the database does not hold yet
proc eco_free_name {block prefix kind} {
    global eco_name_index
    while 1 {
        set name ${prefix}_[incr eco_name_index($prefix)]
        if {($kind eq "inst" && [$block findInst $name] eq "NULL") || ($kind eq "net" && [$block findNet $name] eq "NULL")} {
            return $name
        }
    }
}

# Make a net again under its own name, which drops its wire and guides
# The incremental global route takes up only nets created or changed in its own session, and a pin
# connected again did not mark a net.
proc eco_recreate_net {block net} {
    set name [$net getName]
    set iterms [$net getITerms]
    set bterms [$net getBTerms]
    set type [$net getSigType]
    set rule [$net getNonDefaultRule]
    set keep [$net isDoNotTouch]
    $net rename ${name}_frame_done_old
    set fresh [odb::dbNet_create $block $name]
    $fresh setSigType $type
    if {$rule ne "NULL"} {
        $fresh setNonDefaultRule $rule
    }
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $fresh
    }
    foreach bterm $bterms {
        $bterm disconnect
        $bterm connect $fresh
    }
    odb::dbNet_destroy $net
    $fresh setDoNotTouch $keep
}

# Record the nets whose pins a step changed, for the wire removal before routing
proc eco_touched {step names} {
    eco_write_list $::env(FRAME_DONE_REPORTS)/touched_$step.txt [lsort -unique $names]
}

# Write the database and a table of the step's figures
proc eco_finish_step {block odb figures} {
    write_db $odb
    set file [open $::env(FRAME_DONE_REPORTS)/[file rootname [file tail $odb]].tsv w]
    foreach {name value} $figures {
        puts $file "$name\t$value"
    }
    close $file
    eco_progress "[file tail $odb] written"
}
