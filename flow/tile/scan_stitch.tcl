# FIRST PLACEMENT
# The pins are fixed, so the flow skips this step's own placement. A quick one here gives the flop locations
# that the chains are ordered by; the timing-driven placement that follows starts afresh with the chains in.
global_placement -density $::env(PLACE_DENSITY) -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The slice flops are kept from changes, which also bars new connections: lift that while the chains are made.
set kept [lmap inst [$block getInsts] { if {[$inst isDoNotTouch]} { set inst } else { continue } }]
foreach inst $kept { $inst setDoNotTouch 0 }

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# CHAINS
# Two chains of equal length, chain 0 in the west half and chain 1 in the east half. Each runs through its half in
# vertical strips, down one strip and up the next, starting at the end where its scan_in pin is.
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lappend flops [list {*}[center $inst] $inst]
}
set flops [lsort -integer -index 0 $flops]
set half [expr {[llength $flops] / 2}]
set halves [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]]
set strip [expr {int($::env(SCAN_STRIP_WIDTH) * $dbu)}]

proc connect_port {block port net} {
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    # Drop the tie cell that held the output low in the netlist, once nothing else reads it.
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
        }
        if {[llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }
    }
}

for {set chain 0} {$chain < 2} {incr chain} {
    set members [lindex $halves $chain]
    set west [lindex $members 0 0]
    set east [lindex $members end 0]
    set ordered {}
    foreach flop $members {
        lassign $flop x y inst
        set column [expr {$chain == 0 ? ($x - $west) / $strip : ($east - $x) / $strip}]
        set down [expr {$column % 2 == 0}]
        lappend ordered [list $column [expr {$down ? -$y : $y}] [expr {$chain == 0 ? $x : -$x}] $inst]
    }
    set ordered [lsort -integer -index 2 $ordered]
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set index 0
    foreach entry $ordered {
        set inst [lindex $entry 3]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${chain}_$index"]
            $output connect $previous
        }
        incr index
    }
    connect_port $block "scan_out\[$chain\]" $previous
    puts "Scan chain $chain: $index flops"
}

# SCAN ENABLE TREE
# Sinks are gathered in square bins, one buffer each, and the buffers again in bins three times as wide until the
# port drives a dozen loads or fewer. The buffers are kept from removal, since the placer's buffer sweep would
# take them out again and scan_en is a constant in the functional mode that repair works in.
set root [[$block findBTerm scan_en] getNet]
set bin [expr {int($::env(SCAN_LEAF_BIN) * $dbu)}]
set level 0
set sinks [lmap iterm [$root getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
while {[llength $sinks] > 12} {
    set master [[ord::get_db] findMaster [expr {$level == 0 ? "BUFx4_ASAP7_75t_L" : "BUFx8_ASAP7_75t_L"}]]
    set groups {}
    foreach iterm $sinks {
        lassign [center [$iterm getInst]] x y
        dict lappend groups "[expr {$x / $bin}],[expr {$y / $bin}]" [list $x $y $iterm]
    }
    set next {}
    set index 0
    foreach key [lsort [dict keys $groups]] {
        set members [dict get $groups $key]
        # A net and a cell of one name stop some netlist readers, so the two are named apart.
        set net [odb::dbNet_create $block "scan_en_${level}_$index"]
        set buffer [odb::dbInst_create $block $master "scan_en_buffer_${level}_$index"]
        set sum_x 0
        set sum_y 0
        foreach member $members {
            lassign $member x y iterm
            $iterm disconnect
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $buffer setPlacementStatus PLACED
        lappend kept $buffer
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $root
        lappend next [$buffer findITerm A]
        incr index
    }
    puts "Scan enable tree level $level: $index buffers"
    set sinks $next
    set bin [expr {$bin * 3}]
    incr level
}
foreach inst $kept { $inst setDoNotTouch 1 }
global_connect
