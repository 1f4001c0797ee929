# Pin order report

set odb $::env(ODB)
set out $::env(OUT)
file mkdir $out
set csv_path $out/whitchurch_hdr_pin_order.csv

# Load the block
puts "Pin order: reading $odb"
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Collect every pin shape
# Supply pins are straps across the block, so they are ordered across their own direction rather
# than along a die edge.
set rows {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set direction [string tolower [$bterm getIoType]]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    set shapes 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            incr shapes
            set layer [$box getTechLayer]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]

            # Name the edge the shape touches
            if {$supply} {
                set edge area
                set group "area [$layer getName]"
                set along [expr {[$layer getDirection] eq "VERTICAL" ? $x : $y}]
            } else {
                set gaps [list \
                    [list north [expr {[$die yMax] - [$box yMax]}] $x] \
                    [list south [expr {[$box yMin] - [$die yMin]}] $x] \
                    [list west [expr {[$box xMin] - [$die xMin]}] $y] \
                    [list east [expr {[$die xMax] - [$box xMax]}] $y]]
                lassign [lindex [lsort -integer -index 1 $gaps] 0] edge gap along
                if {$gap > 0} {
                    set edge inside
                }
                set group $edge
            }
            lappend rows [list $name $direction $edge [$layer getName] $x $y $group $along]
        }
    }
    if {$shapes == 0} {
        error "Pin order: $name has no pin shape"
    }
}

# Number the shapes along each edge
# The name sort first makes ties on position come out the same in every run.
set rows [lsort -real -index 7 [lsort -dictionary -index 0 $rows]]
set numbered {}
foreach row $rows {
    set group [lindex $row 6]
    dict incr count $group
    lappend numbered [concat $row [dict get $count $group]]
}

# Sort by edge, then by order
set rank {north 0 west 1 south 2 east 3 inside 4 area 5}
set keyed {}
foreach row $numbered {
    lappend keyed [list [dict get $rank [lindex $row 2]] [lindex $row 6] [lindex $row 8] $row]
}
set keyed [lsort -integer -index 2 $keyed]
set keyed [lsort -dictionary -index 1 $keyed]
set keyed [lsort -integer -index 0 $keyed]

# Write the file
set file [open $csv_path w]
puts $file [format "# block %s die_um %.4f %.4f %.4f %.4f" [$block getName] \
    [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
puts $file "name,direction,edge,layer,x_um,y_um,order"
foreach entry $keyed {
    lassign [lindex $entry 3] name direction edge layer x y group along order
    puts $file [format "%s,%s,%s,%s,%.4f,%.4f,%d" $name $direction $edge $layer $x $y $order]
}
close $file

# Report the counts
foreach group [lsort -dictionary [dict keys $count]] {
    puts [format "Pin order: %-9s %4d shapes" $group [dict get $count $group]]
}
puts "Pin order: [llength [$block getBTerms]] pins, [llength $numbered] shapes written to $csv_path"
