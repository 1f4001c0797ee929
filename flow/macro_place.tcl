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

foreach inst $srams orient $orients gap $gaps {
    set x_dbu [ord::microns_to_dbu $x]
    $inst setOrient $orient
    $inst setLocation $x_dbu [$core yMin]
    $inst setPlacementStatus FIRM
    puts [format "Macro %-40s %-2s at %8.3f %8.3f" [$inst getName] $orient [ord::dbu_to_microns $x_dbu] $core_ly]
    set x [expr {[ord::dbu_to_microns $x_dbu] + $macro_width + $gap * $channel}]
}
