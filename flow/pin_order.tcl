# Pin order
# Follows the port table of the interface specification.

set block [ord::get_db_block]
set die [$block getDieArea]
set die_lx [ord::dbu_to_microns [$die xMin]]
set die_ly [ord::dbu_to_microns [$die yMin]]
set die_ux [ord::dbu_to_microns [$die xMax]]
set die_uy [ord::dbu_to_microns [$die yMax]]
set corner_gap 5.0

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "${name}\[$i\]"
    }
    return $bits
}

# Name a one-bit bus as the netlist has it
proc single_bit {name} {
    if {[[ord::get_db_block] findBTerm "${name}\[0\]"] ne "NULL"} {
        return "${name}\[0\]"
    }
    return $name
}

proc track_near {layer coordinate} {
    set tech_layer [[[ord::get_db] getTech] findLayer $layer]
    set grid [[ord::get_db_block] findTrackGrid $tech_layer]
    if {[$tech_layer getDirection] eq "HORIZONTAL"} {
        set tracks [$grid getGridY]
    } else {
        set tracks [$grid getGridX]
    }
    set dbu [ord::microns_to_dbu $coordinate]
    set best [lindex $tracks 0]
    foreach track $tracks {
        if {abs($track - $dbu) < abs($best - $dbu)} {
            set best $track
        }
    }
    return [ord::dbu_to_microns $best]
}

# Spread pins evenly along one stretch of an edge
proc spread {pins edge layer from to} {
    set die [[ord::get_db_block] getDieArea]
    set pitch [expr {($to - $from) / [llength $pins]}]
    set position [expr {$from + $pitch / 2.0}]
    foreach pin $pins {
        set along [track_near $layer $position]
        if {$edge eq "north"} {
            place_pin -pin_name $pin -layer $layer -location [list $along [ord::dbu_to_microns [$die yMax]]] \
                -force_to_die_boundary
        } else {
            place_pin -pin_name $pin -layer $layer -location [list [ord::dbu_to_microns [$die xMin]] $along] \
                -force_to_die_boundary
        }
        set position [expr {$position + $pitch}]
    }
}

# North edge, pixel streams
set stream_in [concat [bus s_axis_tdata 24] [bus s_axis_tuser 2] s_axis_tlast s_axis_tvalid s_axis_tready]
set stream_out [concat [bus m_axis_tdata 96] [single_bit m_axis_tuser] m_axis_tlast m_axis_tvalid m_axis_tready]
# The input group stands over the west quarter of the edge, above the row buffer, and the output group
# starts at the middle: the input in the west half and the output in the east half. Both are packed.
# Spread over their halves (run 04), m_axis_tready stood in the far north-east corner and its path to the
# advance registers missed 1 ns by 360 ps; with the input group at the middle (run 05), the stream
# input's logic stayed over the row buffer, 100 um west of its pins, and s_axis_tuser missed by 170 ps.
# m_axis_tready is the last of 100 output pins, so the output pins are packed closer.
set stream_in_pitch 0.96
set stream_out_pitch 0.48
set middle_x [expr {($die_lx + $die_ux) / 2.0}]
set quarter_x [expr {($die_lx + $middle_x) / 2.0}]
set stream_in_span [expr {$stream_in_pitch * [llength $stream_in]}]
spread $stream_in north M5 [expr {$quarter_x - $stream_in_span / 2.0}] [expr {$quarter_x + $stream_in_span / 2.0}]
spread $stream_out north M5 $middle_x [expr {$middle_x + $stream_out_pitch * [llength $stream_out]}]

# West edge, register slave south of the clocks
set lite [concat \
    [bus s_axil_awaddr 8] s_axil_awvalid s_axil_awready \
    [bus s_axil_wdata 32] [bus s_axil_wstrb 4] s_axil_wvalid s_axil_wready \
    [bus s_axil_bresp 2] s_axil_bvalid s_axil_bready \
    [bus s_axil_araddr 8] s_axil_arvalid s_axil_arready \
    [bus s_axil_rdata 32] [bus s_axil_rresp 2] s_axil_rvalid s_axil_rready]
set middle_y [expr {($die_ly + $die_uy) / 2.0}]
spread $lite west M4 [expr {$die_ly + $corner_gap}] [expr {$middle_y - 2.0}]

# West edge, clocks at the middle
spread {clk lite_clk} west M4 [expr {$middle_y - 2.0}] [expr {$middle_y + 2.0}]

# West edge, resets and scan north of the clocks
set test [concat rst_n lite_rst_n scan_en [bus scan_in 16] [bus scan_out 16]]
spread $test west M4 [expr {$middle_y + 2.0}] [expr {$die_uy - $corner_gap}]
