# Functional patch of the frame_done ECO

set here [file dirname [file normalize [info script]]]
source $here/procs.tcl
set_thread_count [eco_setting FRAME_DONE_THREADS 3]
set results $::env(RESULTS_DIR)
set reports $::env(FRAME_DONE_REPORTS)
file mkdir $reports
foreach name {FRAME_DONE_START_ODB FRAME_DONE_FROZEN_NETLIST FRAME_DONE_NETLIST FRAME_DONE_REGISTERS} {
    if {![file exists $::env($name)]} {
        error "$name: $::env($name) not found"
    }
}

# Start from a copy of the release's final database
file copy -force $::env(FRAME_DONE_START_ODB) $results/eco_0_start.odb
read_db $results/eco_0_start.odb
set block [ord::get_db_block]
set db [ord::get_db]
eco_progress "start: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

# Write the masters and their pins for the cone script
set table [open $reports/masters.tsv w]
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        puts $table "master\t[$master getName]\t[$master getType]"
        foreach mterm [$master getMTerms] {
            puts $table "pin\t[$master getName]\t[$mterm getName]\t[$mterm getIoType]\t[$mterm getSigType]"
        }
    }
}
close $table

# Find the cones of the new and changed registers in the patched netlist
exec python3 $here/cones.py --masters $reports/masters.tsv --frozen $::env(FRAME_DONE_FROZEN_NETLIST) \
    --patched $::env(FRAME_DONE_NETLIST) --registers $::env(FRAME_DONE_REGISTERS) \
    --patch $reports/patch.tsv --comparison $reports/cone_comparison.tsv >@ stdout 2>@ stderr

set registers {}
set nets [dict create]
set gates {}
set file [open $reports/patch.tsv]
foreach line [split [read $file] \n] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        register { lappend registers [lrange $fields 1 end] }
        net { dict set nets [lindex $fields 1] [lrange $fields 2 end] }
        gate { lappend gates [lrange $fields 1 end] }
    }
}
close $file
if {![llength $registers]} {
    error "the patch names no register"
}

# Create the new registers as scan flops of the same drive and flavour
set added {}
set new_registers {}
set changed_registers {}
foreach register $registers {
    lassign $register kind name cell clock_kind clock_source inversions data_net
    if {$kind eq "changed"} {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
            error "changed register $name is not a scan flop of the database"
        }
        lappend changed_registers $name
        continue
    }
    if {[$block findInst $name] ne "NULL"} {
        error "new register $name is already in the database"
    }
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $cell -> drive flavour]} {
        error "new register $name is a $cell, which has no scan twin in the flow"
    }
    # The flow uses LVT and SLVT only, LVT first
    if {$flavour eq "R"} {
        set flavour L
    }
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    lappend added $name
    lappend new_registers [list $name $clock_kind $clock_source $inversions]
}

# Create the gates under names of their own
set copied {}
set mapping [open $reports/copied_gates.tsv w]
puts $mapping "cell\tmaster\tpatched_netlist_cell"
foreach gate $gates {
    set source [lindex $gate 0]
    set cell [regsub {_ASAP7_75t_R$} [lindex $gate 1] _ASAP7_75t_L]
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
        error "no master $cell for $source"
    }
    set name [eco_free_name $block frame_done_gate inst]
    set inst [odb::dbInst_create $block $master $name]
    lappend added $name
    lappend copied [list $inst [lrange $gate 2 end]]
    puts $mapping "$name\t$cell\t$source"
}
close $mapping

# Take a port's net after its input buffers
proc eco_port_net {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "port $port not found or not connected"
    }
    set net [$bterm getNet]
    while 1 {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1 || [llength [$net getBTerms]] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
        set output [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        if {[llength $output] != 1 || [[lindex $output 0] getNet] eq "NULL"} break
        set net [[lindex $output 0] getNet]
    }
    return $net
}

# Find or create each net of the patch
set db_nets [dict create]
set created 0
dict for {id record} $nets {
    set rest [lassign $record kind]
    switch -- $kind {
        new {
            set net [odb::dbNet_create $block [eco_free_name $block frame_done_net net]]
            incr created
        }
        port {
            set net [eco_port_net $block [lindex $rest 0]]
        }
        register - macro {
            lassign $rest name pin
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
                error "$kind pin $name/$pin not found in the database"
            }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [eco_free_name $block frame_done_net net]]
                $iterm connect $net
                incr created
            }
        }
        default {
            error "net $id has an unknown kind $kind"
        }
    }
    dict set db_nets $id $net
}

# Connect the gates
foreach entry $copied {
    lassign $entry inst pins
    foreach connection $pins {
        if {![regexp {^(.+)=(n[0-9]+)$} $connection -> pin id]} {
            error "bad connection $connection"
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
        }
        $iterm connect [dict get $db_nets $id]
    }
}

# Connect the data inputs of the registers
set touched [lmap net [dict values $db_nets] {$net getName}]
set old_nets {}
foreach register $registers {
    lassign $register kind name cell clock_kind clock_source inversions data_net
    set data [[$block findInst $name] findITerm D]
    set net [dict get $db_nets $data_net]
    set old [$data getNet]
    if {$old ne "NULL"} {
        if {$old eq $net} continue
        $data disconnect
        lappend old_nets [$old getName]
    }
    $data connect $net
}
lappend touched {*}$old_nets

# Remove the gates that drive nothing any more, back to the registers
set removed {}
set work $old_nets
while {[llength $work]} {
    set work [lassign $work name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [eco_load_count $net] > 0} continue
    set driver [eco_output_iterm $net]
    if {$driver eq ""} {
        if {![llength [$net getBTerms]] && ![llength [$net getITerms]]} {
            odb::dbNet_destroy $net
        }
        continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]} continue
    set outputs {}
    set busy 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        lappend outputs [[$iterm getNet] getName]
        if {[eco_load_count [$iterm getNet]] > 0} {
            set busy 1
        }
    }
    if {$busy} continue
    foreach iterm [$inst getITerms] {
        set input [eco_signal_net $iterm]
        if {$input ne "" && [$iterm isInputSignal]} {
            lappend work [$input getName]
            lappend touched [$input getName]
        }
    }
    lappend removed [list [$inst getName] [$master getName]]
    odb::dbInst_destroy $inst
    foreach output $outputs {
        set net [$block findNet $output]
        if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }
}

# Check the new cells' inputs
# Clock, scan enable and scan input of the new registers are connected in later steps.
set open_pins {}
foreach name $added {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] ne "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* [[$inst getMaster] getName]] && $pin in {CLK SE SI}} continue
        lappend open_pins $name/$pin
    }
}
if {[llength $open_pins]} {
    error "new cells with open inputs: [lrange $open_pins 0 9]"
}

# Write the lists for the later steps
eco_write_list $reports/added_cells.txt $added
set file [open $reports/removed_cells.tsv w]
puts $file "cell\tmaster"
foreach cell $removed {
    puts $file [join $cell \t]
}
close $file
set file [open $reports/new_registers.tsv w]
foreach register $new_registers {
    puts $file [join $register \t]
}
close $file
eco_touched patch [lmap name $touched {expr {[$block findNet $name] eq "NULL" ? [continue] : $name}}]

eco_progress "[llength $new_registers] new registers, [llength $changed_registers] changed ([join $changed_registers { }]),\
    [llength $copied] gates copied, $created nets created, [llength $removed] cells removed"
eco_finish_step $block $results/eco_1_patch.odb [list new_registers [llength $new_registers] \
    changed_registers [llength $changed_registers] gates_added [llength $copied] cells_removed [llength $removed] \
    nets_created $created]
