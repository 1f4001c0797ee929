# Port buffers next to their pins
#
# Global placement puts each port's buffer among the logic that it serves, so the port's own net runs
# the whole way to the pin on the buffer's weak output or input (317 ps of wire on m_axis_tvalid in
# run 04). Moving each buffer onto its pin leaves the long wire inside the block, where repair_design
# sizes and buffers it. Detailed placement legalises the moved buffers.

set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} {
        continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} {
            continue
        }
        set master [$inst getMaster]
        set x [expr {min(max($pin_x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max($pin_y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $inst setLocation $x $y
        incr moved
    }
}
puts "Port buffers: $moved moved onto their pins"
if {$moved == 0} {
    utl::error FLW 950 "no port buffer found to move"
}
