# Die outline from the synthesis area

set block [ord::get_db_block]
set utilization $::env(FLOORPLAN_UTILIZATION)
set site_width 0.054
set row_height 0.27

# Read the synthesised area
# A hierarchical report ends with the top module's total, which the last match takes.
set report_file $::env(REPORTS_DIR)/synth_stat.txt
set report [open $report_file]
set chip_area ""
while {[gets $report line] >= 0} {
    regexp "Chip area for (?:top )?module '.?$::env(DESIGN_NAME)': (\[0-9.eE+-\]+)" $line -> chip_area
}
close $report
if {$chip_area eq ""} {
    utl::error FLW 910 "no chip area for $::env(DESIGN_NAME) in $report_file"
}

# Separate the SRAM area
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_width [ord::dbu_to_microns [$master getWidth]]
        set macro_area [expr {$macro_area + $macro_width * [ord::dbu_to_microns [$master getHeight]]}]
        incr macro_count
    }
}
set cell_area [expr {$chip_area - $macro_area}]

# Add the scan flops' area
# Scan flops replace the plain ones right after the floorplan, so the outline is sized for the scan netlist.
set db [ord::get_db]
set scan_area 0.0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> drive flavour]} {
        continue
    }
    set plain [$inst getMaster]
    set scan [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
    set scan_area [expr {$scan_area + [ord::dbu_to_microns [$scan getWidth]] * [ord::dbu_to_microns [$scan getHeight]]
        - [ord::dbu_to_microns [$plain getWidth]] * [ord::dbu_to_microns [$plain getHeight]]}]
}
set cell_area [expr {$cell_area + $scan_area}]

# Size a 2:1 core on whole rows
# The core keeps the die's aspect ratio when the side margins are twice the top and bottom ones.
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set rows [expr {int(ceil(sqrt($core_area / 2.0) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {2.0 * $core_height}]
set margin_y [expr {4 * $row_height}]
set margin_x [expr {2.0 * $margin_y}]
set die_width [expr {$core_width + 2.0 * $margin_x}]
set die_height [expr {$core_height + 2.0 * $margin_y}]

set computed_die [format "0 0 %.3f %.3f" $die_width $die_height]
set computed_core [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Record the outline
set outline_file $::env(REPORTS_DIR)/floorplan_outline.txt
set outline [open $outline_file w]
puts $outline [format "cell_area_um2 %.1f" $cell_area]
puts $outline [format "scan_area_um2 %.1f" $scan_area]
puts $outline [format "macro_area_um2 %.1f" $macro_area]
puts $outline [format "core_um %.3f x %.3f" $core_width $core_height]
puts $outline [format "utilization %.4f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $outline "COMMITTED_DIE_AREA = $computed_die"
puts $outline "COMMITTED_CORE_AREA = $computed_core"
close $outline

puts [format "Outline: %.1f um2 of cells and %.1f um2 in %d macros need a %.3f x %.3f um core" \
    $cell_area $macro_area $macro_count $core_width $core_height]

# Check the SRAM row fits
# Nine SRAMs, five channels, the east keep-out and two rows of at least 14 um beside them.
set channel $::env(MACRO_CHANNEL_WIDTH)
set halo_x $::env(MACRO_ROWS_HALO_X)
set row_width [expr {$macro_count * $macro_width + 5 * $channel + $halo_x + 2 * 14.0}]
if {$core_width < $row_width} {
    utl::error FLW 911 [format "a %.1f um core is too narrow for the %.1f um SRAM row" $core_width $row_width]
}

if {[env_var_exists_and_non_empty DIE_AREA]} {
    puts "Outline: using the committed die $::env(DIE_AREA), core $::env(CORE_AREA)"
} else {
    set ::env(DIE_AREA) $computed_die
    set ::env(CORE_AREA) $computed_core
    puts "Outline: using die $computed_die, core $computed_core"
}
