# SRAM row along the south edge

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set channel $::env(MACRO_CHANNEL_WIDTH)
set halo_x $::env(MACRO_ROWS_HALO_X)

# Find the SRAMs in data-flow order
set order {rb0 rb1 g0 g1 g2 c0 c1 c2 c3}
set srams {}
foreach tag $order {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram_256x128"
            && [regexp "(^|\[./\])u_sram_${tag}\[./\]" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 920 "expected one fakeram_256x128 under u_sram_$tag, found [llength $found]"
    }
    lappend srams [lindex $found 0]
}
set master [[lindex $srams 0] getMaster]
set macro_width [ord::dbu_to_microns [$master getWidth]]

# Centre the row between two logic areas of equal width
# RB0 faces west across its own channel. The others stand back to back in pairs, so that each shared
# channel has pins on both sides.
set row_width [expr {$channel + [llength $srams] * $macro_width + 4 * $channel + $halo_x}]
set side [expr {($core_ux - $core_lx - $row_width) / 2.0}]
if {$side < 14.0} {
    utl::error FLW 921 [format "only %.1f um of rows would be left beside the SRAM row" $side]
}
set x [expr {$core_lx + $side + $channel}]
set gaps {0 1 0 1 0 1 0 1 0}
set orients {R0 MY R0 MY R0 MY R0 MY R0}

# Put the SRAM pins on the routing tracks
# The pins are 24 nm squares on the west or east edge, on M4. The detailed router reaches them only when
# their centres lie on M4 tracks (DRT-0418, then DRT-0255 in maze routing), so each SRAM moves up to the
# next position that puts them there, and right to the next one that puts them under M5 tracks.
set tech [[ord::get_db] getTech]
set m4_y [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set m5_x [[$block findTrackGrid [$tech findLayer M5]] getGridX]
set m4_pitch [expr {[lindex $m4_y 1] - [lindex $m4_y 0]}]
set m5_pitch [expr {[lindex $m5_x 1] - [lindex $m5_x 0]}]
proc next_track {value first pitch} {
    return [expr {$first + int(ceil(double($value - $first) / $pitch)) * $pitch}]
}
set pin_box [[lindex [[$master findMTerm {addr_in[0]}] getMPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set y_dbu [expr {[next_track [expr {[$core yMin] + $pin_y}] [lindex $m4_y 0] $m4_pitch] - $pin_y}]

foreach inst $srams orient $orients gap $gaps {
    set x_dbu [ord::microns_to_dbu $x]
    set pin_offset [expr {$orient eq "MY" ? [$master getWidth] - $pin_x : $pin_x}]
    set x_dbu [expr {[next_track [expr {$x_dbu + $pin_offset}] [lindex $m5_x 0] $m5_pitch] - $pin_offset}]
    $inst setOrient $orient
    $inst setLocation $x_dbu $y_dbu
    $inst setPlacementStatus FIRM
    puts [format "Macro %-40s %-2s at %8.3f %8.3f" [$inst getName] $orient [ord::dbu_to_microns $x_dbu] \
        [ord::dbu_to_microns $y_dbu]]
    set x [expr {[ord::dbu_to_microns $x_dbu] + $macro_width + $gap * $channel}]
}
