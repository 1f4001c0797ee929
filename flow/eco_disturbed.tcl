# ECO: nets whose routed wires the ECO's changed cells disturb
#
# Sourced by flow/eco.tcl only (flow/eco_procs.tcl is an input of the tree stage too).

# Nets whose kept wires a new, resized or moved cell disturbs
# An incremental route keeps every wire that the ECO did not remove, and its first passes rip up only
# the nets that have none. Two kinds of kept wire then stand in the way of a changed cell:
#  - wires of the cells beside it in its row, whose pins it may crowd: the router recomputes their pin
#    access, and an untouched net whose wire ends at an access point that is no longer valid stops it
#    with DRT-1231 (run 18's incremental attempt, u_stream_out.skid_beat[65]/SI);
#  - wires and vias on M1 and M2 (a via by its lower metal) that pass over the place where the changed cell
#    now stands, which was filler or empty before: their spacing to its pins is broken, and the first
#    passes do not rip them up (run 18: 448 M1 and 336 M2 spacing markers left after two passes).
# Returns a dict of net name to net for both kinds, for cells whose bounding box, widened by reach_um
# on each side in x, meets a changed cell's box.
proc eco_disturbed_nets {changed reach_um {layers {M1 M2}}} {
    set block [ord::get_db_block]
    set reach [ord::microns_to_dbu $reach_um]
    set boxes {}
    set rows [dict create]
    foreach inst $changed {
        set box [$inst getBBox]
        set lx [expr {[$box xMin] - $reach}]
        set ux [expr {[$box xMax] + $reach}]
        lappend boxes [list $lx [$box yMin] $ux [$box yMax]]
        dict lappend rows [$box yMin] [list $lx $ux]
    }
    set nets [dict create]
    set neighbours 0
    # Cells beside a changed cell in its row
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {![dict exists $rows [$box yMin]]} continue
        set hit 0
        foreach span [dict get $rows [$box yMin]] {
            if {[$box xMin] < [lindex $span 1] && [lindex $span 0] < [$box xMax]} {
                set hit 1
                break
            }
        }
        if {!$hit} continue
        incr neighbours
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set nets [$net getName] $net
        }
    }
    # Wires on the lower layers over a changed cell
    set over 0
    set slack [ord::microns_to_dbu 5.0]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [dict exists $nets [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        # A net's wire stays near the box of its pins: widen that box by the slack before reading shapes
        set bbox [$net getTermBBox]
        set candidate 0
        foreach b $boxes {
            lassign $b lx ly ux uy
            if {[$bbox xMin] - $slack < $ux && $lx < [$bbox xMax] + $slack
                && [$bbox yMin] - $slack < $uy && $ly < [$bbox yMax] + $slack} {
                set candidate 1
                break
            }
        }
        if {!$candidate} continue
        set itr [odb::new_dbWirePathItr]
        set path [odb::new_dbWirePath]
        set shape [odb::new_dbWirePathShape]
        odb::dbWirePathItr_begin $itr $wire
        set hit 0
        while {!$hit && [odb::dbWirePathItr_getNextPath $itr $path]} {
            while {!$hit && [odb::dbWirePathItr_getNextShape $itr $shape]} {
                set s [odb::dbWirePathShape_shape_get $shape]
                if {[odb::dbShape_isVia $s]} {
                    # A via counts by its lower metal
                    set via [odb::dbShape_getTechVia $s]
                    if {$via eq "NULL"} {
                        set via [odb::dbShape_getVia $s]
                    }
                    set layer [[$via getBottomLayer] getName]
                } else {
                    set layer [[odb::dbShape_getTechLayer $s] getName]
                }
                if {$layer ni $layers} continue
                foreach b $boxes {
                    lassign $b lx ly ux uy
                    if {[odb::dbShape_xMin $s] < $ux && $lx < [odb::dbShape_xMax $s]
                        && [odb::dbShape_yMin $s] < $uy && $ly < [odb::dbShape_yMax $s]} {
                        set hit 1
                        break
                    }
                }
            }
        }
        odb::delete_dbWirePathItr $itr
        odb::delete_dbWirePath $path
        odb::delete_dbWirePathShape $shape
        if {$hit} {
            dict set nets [$net getName] $net
            incr over
        }
    }
    puts "ECO: $neighbours cells beside or at the changed cells, $over more nets with shapes on [join $layers {, }] over them"
    return $nets
}
