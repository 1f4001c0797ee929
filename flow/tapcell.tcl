# Rows, end caps and taps, with every row end beside an SRAM fed by an M5 strap pair
#
# The platform's tap step cuts the rows MACRO_ROWS_HALO_X from each SRAM and puts end caps and taps on
# them. A row end that falls just short of an M5 strap pair (flow/pdn.tcl: VSS and VDD 0.12 um wide,
# 0.072 um apart, every 5.4 um, the first centred 0.3 um past the core's west edge) leaves the M1/M2 follow-pin rails
# beyond the last pair fed from one side only, up to 5.2 um long, against 2.7 um at most between two
# pairs. Run 24 read its worst drop (VSS 14.5 mV, 2.07%) on such a stub, the rows that end at 67.014 um
# west of RB0's channel, where the pair at 67.20 um lies 0.19 um past the row ends.
#
# This step cuts the rows as the platform does, then moves each cut end to the nearest position at which
# the row covers a whole strap pair with one site to spare (so that the rail reaches past the pair and
# gets its M2-M5 via stacks), and then places end caps and taps on the rows as they stand.

set tap_master $::env(TAP_CELL_NAME)
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

# Strap pair geometry, as flow/pdn.tcl's M5 stripes: pdngen puts the first strap's centre at the offset
set strap_offset [expr {0.3 - 0.12 / 2.0}]
set strap_pitch 5.4
set strap_pair_width [expr {0.12 + 0.072 + 0.12}]
# The least row keep-out that a moved end may leave to an SRAM
set min_halo_x $::env(MACRO_ROWS_MIN_HALO_X)

cut_rows -endcap_master $tap_master -halo_width_x $halo_x -halo_width_y $halo_y

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ux [$core xMax]
set pitch [ord::microns_to_dbu $strap_pitch]
set offset [ord::microns_to_dbu $strap_offset]
set pair_w [ord::microns_to_dbu $strap_pair_width]
set min_halo [ord::microns_to_dbu $min_halo_x]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
    }
}

# Keep-out from [lx, ux] at row height [ly, uy] to the nearest SRAM on one side
proc macro_gap {macros lx ux ly uy side} {
    set gap ""
    foreach box $macros {
        if {[$box yMax] <= $ly || [$box yMin] >= $uy} {
            continue
        }
        if {$side eq "east" && [$box xMin] >= $ux} {
            set d [expr {[$box xMin] - $ux}]
        } elseif {$side eq "west" && [$box xMax] <= $lx} {
            set d [expr {$lx - [$box xMax]}]
        } else {
            continue
        }
        if {$gap eq "" || $d < $gap} {
            set gap $d
        }
    }
    return $gap
}

set moved 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set lx [$box xMin]
    set ux [$box xMax]
    set ly [$box yMin]
    set uy [$box yMax]
    set site [$row getSite]
    set site_w [$site getWidth]
    set new_lx $lx
    set new_ux $ux
    # East end cut by an SRAM: end one site past the east edge of the nearest strap pair
    if {$ux < $core_ux} {
        set best ""
        foreach k [list [expr {int(floor(double($ux - $core_lx - $offset) / $pitch)) - 1}] \
                       [expr {int(floor(double($ux - $core_lx - $offset) / $pitch))}] \
                       [expr {int(floor(double($ux - $core_lx - $offset) / $pitch)) + 1}]] {
            set edge [expr {$core_lx + $offset + $k * $pitch + $pair_w}]
            set end [expr {$core_lx + int(ceil(double($edge + $site_w - $core_lx) / $site_w)) * $site_w}]
            if {$best eq "" || abs($end - $ux) < abs($best - $ux)} {
                set best $end
            }
        }
        set new_ux $best
    }
    # West end cut by an SRAM: start one site before the west edge of the nearest strap pair
    if {$lx > $core_lx} {
        set best ""
        foreach k [list [expr {int(floor(double($lx - $core_lx - $offset) / $pitch)) - 1}] \
                       [expr {int(floor(double($lx - $core_lx - $offset) / $pitch))}] \
                       [expr {int(floor(double($lx - $core_lx - $offset) / $pitch)) + 1}]] {
            set edge [expr {$core_lx + $offset + $k * $pitch}]
            set start [expr {$core_lx + int(floor(double($edge - $site_w - $core_lx) / $site_w)) * $site_w}]
            if {$best eq "" || abs($start - $lx) < abs($best - $lx)} {
                set best $start
            }
        }
        set new_lx $best
    }
    if {$new_lx == $lx && $new_ux == $ux} {
        continue
    }
    foreach side {east west} edge [list $new_ux $new_lx] {
        set gap [macro_gap $macros $new_lx $new_ux $ly $uy $side]
        if {$gap ne "" && $gap < $min_halo} {
            utl::error FLW 930 [format "row %s would end %.3f um from an SRAM on its %s side (least %.1f um)" \
                [$row getName] [ord::dbu_to_microns $gap] $side $min_halo_x]
        }
    }
    set name [$row getName]
    set orient [$row getOrient]
    set dir [$row getDirection]
    set spacing [$row getSpacing]
    set y [lindex [$row getOrigin] 1]
    set count [expr {($new_ux - $new_lx) / $site_w}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $new_lx $y $orient $dir $count $spacing
    utl::info FLW 931 [format "row %s: %.3f-%.3f um moved to %.3f-%.3f um" $name \
        [ord::dbu_to_microns $lx] [ord::dbu_to_microns $ux] \
        [ord::dbu_to_microns $new_lx] [ord::dbu_to_microns $new_ux]]
    incr moved
}
utl::info FLW 932 "$moved rows moved to strap pairs"

# End caps and taps on the rows as they stand: the rows keep clear of the SRAMs already, so no halo
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x 0 -halo_width_y 0
