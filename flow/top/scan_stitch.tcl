# FIRST PLACEMENT
# The pins are fixed, so the flow skips its own placement in this step. A quick one gives the flop
# locations that the chains are ordered by. The timing-driven placement that follows starts afresh.
global_placement -density $::env(PLACE_DENSITY) -skip_io

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Bus wires and their repeaters are dont_touch, which also bars new loads. The flag is lifted for
# each connection and set again.
proc join_net {iterm net} {
    set kept [expr {$net ne "NULL" && [$net isDoNotTouch]}]
    if {$kept} { $net setDoNotTouch 0 }
    $iterm connect $net
    if {$kept} { $net setDoNotTouch 1 }
}

proc output_net {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# The RTL ties each scan_out port low. The port takes the chain's last net, and the tie cell goes once
# nothing else reads it.
proc connect_port {block port net} {
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
        }
        if {[llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }
    }
}

# FLOPS AND TILES
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lappend flops [list {*}[center $inst] $inst]
}
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "obt_tile"} continue
    regexp {\[(\d+)\\?\]} [$inst getName] -> index
    dict set tiles $index $inst
}
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} { incr chain_count }

# TILE CHAINS
# Chain 2k+b takes the SCAN_TILE_FLOPS top flops nearest to tile k's scan_in[b] pin, farthest first, so
# that the chain ends beside the pin.
set free [lsort -integer -index 0 $flops]
set order {}
set share [expr {$::env(SCAN_TILE_FLOPS) eq "share"}]
if {$share && $chain_count != 2 * [dict size $tiles]} {
    error "scan: equal shares need one tile chain a scan chain, not [dict size $tiles] tiles for $chain_count chains"
}
if {!$share} {
    dict for {index tile} [lsort -stride 2 -integer -index 0 $tiles] {
        for {set bit 0} {$bit < 2} {incr bit} {
            set chain [expr {2 * $index + $bit}]
            lassign [[$tile findITerm "scan_in\[$bit\]"] getAvgXY] found pin_x pin_y
            set ranked {}
            foreach flop $free {
                lassign $flop x y
                lappend ranked [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] {*}$flop]
            }
            set ranked [lsort -integer -index 0 $ranked]
            set taken [lrange $ranked 0 [expr {$::env(SCAN_TILE_FLOPS) - 1}]]
            set free [lmap entry [lrange $ranked $::env(SCAN_TILE_FLOPS) end] { lrange $entry 1 end }]
            dict set order $chain flops [lmap entry [lsort -integer -decreasing -index 0 $taken] { lindex $entry 3 }]
            dict set order $chain tile [list $tile $bit]
        }
    }
}

# EQUAL SHARES
# Where every chain passes a tile (SCAN_TILE_FLOPS = share), each chain takes an equal share of all top
# flops. Taken one chain after another, the last tiles' chains got the leftovers, and one chain's last flop
# stood about 400 um from its tile's scan_in pin, which missed by 427 ps in function mode, where the tile's
# view times its scan inputs. So every flop goes to the nearest chain with room, nearest pairs first, and
# each chain is walked back from its pin to the nearest flop not yet taken, so that every hop is short.
if {$share} {
    set pins {}
    set room {}
    set flop_count [llength $flops]
    dict for {index tile} [lsort -stride 2 -integer -index 0 $tiles] {
        for {set bit 0} {$bit < 2} {incr bit} {
            set chain [expr {2 * $index + $bit}]
            lassign [[$tile findITerm "scan_in\[$bit\]"] getAvgXY] found pin_x pin_y
            dict set pins $chain [list $pin_x $pin_y]
            dict set room $chain [expr {($chain + 1) * $flop_count / $chain_count - $chain * $flop_count / $chain_count}]
            dict set order $chain tile [list $tile $bit]
            dict set order $chain flops {}
        }
    }
    # Each chain first takes the flop nearest its pin as its last. The pins of a far row's tile stand about
    # 100 um from the spine, and in the common draw the near row's chains took every flop that close.
    set members {}
    set taken {}
    dict for {chain pin} $pins {
        lassign $pin pin_x pin_y
        set best {}
        set best_distance -1
        foreach flop $flops {
            lassign $flop x y inst
            if {[dict exists $taken $inst]} continue
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $flop
                set best_distance $distance
            }
        }
        dict set taken [lindex $best 2] 1
        dict incr room $chain -1
        dict lappend members $chain $best
    }
    set pairs {}
    foreach flop $flops {
        lassign $flop x y inst
        if {[dict exists $taken $inst]} continue
        dict for {chain pin} $pins {
            lassign $pin pin_x pin_y
            lappend pairs [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $chain $flop]
        }
    }
    foreach pair [lsort -integer -index 0 $pairs] {
        lassign $pair distance chain flop
        set inst [lindex $flop 2]
        if {[dict exists $taken $inst] || [dict get $room $chain] == 0} continue
        dict set taken $inst 1
        dict incr room $chain -1
        dict lappend members $chain $flop
    }
    if {[dict size $taken] != $flop_count} {
        error "scan: [expr {$flop_count - [dict size $taken]}] top flops left without a chain"
    }
    dict for {chain pin} $pins {
        lassign $pin at_x at_y
        set left [dict get $members $chain]
        set walk {}
        while {[llength $left]} {
            set best 0
            set best_distance -1
            set position 0
            foreach flop $left {
                lassign $flop x y
                set distance [expr {abs($x - $at_x) + abs($y - $at_y)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $position
                    set best_distance $distance
                }
                incr position
            }
            set flop [lindex $left $best]
            set left [lreplace $left $best $best]
            lappend walk [lindex $flop 2]
            lassign $flop at_x at_y
        }
        dict set order $chain flops [lreverse $walk]
    }
    set free {}
}

# TOP CHAINS
# The remaining flops are cut into equal groups from west to east, one for each chain without a tile.
# Each group runs through vertical strips, down one strip and up the next.
set strip [expr {int($::env(SCAN_STRIP_WIDTH) * $dbu)}]
set first_top [expr {2 * [dict size $tiles]}]
set top_chains [expr {$chain_count - $first_top}]
if {$top_chains == 0 && [llength $free] > 0} {
    error "scan: [llength $free] top flops left over with no chain without a tile"
}
set free [lsort -integer -index 0 $free]
set size [expr {$top_chains ? int(ceil([llength $free] / double($top_chains))) : 0}]
for {set chain $first_top} {$chain < $chain_count} {incr chain} {
    set group [lrange $free [expr {($chain - $first_top) * $size}] [expr {($chain - $first_top + 1) * $size - 1}]]
    set west [lindex $group 0 0]
    set ordered {}
    foreach flop $group {
        lassign $flop x y inst
        set column [expr {($x - $west) / $strip}]
        lappend ordered [list $column [expr {$column % 2 == 0 ? -$y : $y}] $x $inst]
    }
    set ordered [lsort -integer -index 2 $ordered]
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]
    dict set order $chain flops [lmap entry $ordered { lindex $entry 3 }]
    dict set order $chain tile {}
}

# STITCH
set table [open $::env(TOP_SCAN_CHAINS) w]
puts $table "chain\tposition\tinstance\tscan_in\tscan_out\tlength"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set position 0
    foreach inst [dict get $order $chain flops] {
        join_net [$inst findITerm SI] $previous
        set previous [output_net $block [$inst findITerm QN] scan_${chain}_$position]
        puts $table "$chain\t$position\t[string map {\\ {}} [$inst getName]]\tSI\tQN\t1"
        incr position
    }
    set length $position
    set tile_pins [dict get $order $chain tile]
    if {[llength $tile_pins]} {
        lassign $tile_pins tile bit
        set scan_in [$tile findITerm "scan_in\[$bit\]"]
        $scan_in disconnect
        join_net $scan_in $previous
        set previous [output_net $block [$tile findITerm "scan_out\[$bit\]"] scan_${chain}_tile]
        puts $table "$chain\t$position\t[string map {\\ {}} [$tile getName]]\tscan_in\[$bit\]\tscan_out\[$bit\]\t[lindex $::env(SCAN_TILE_CHAIN) $bit]"
        incr length [lindex $::env(SCAN_TILE_CHAIN) $bit]
    }
    connect_port $block "scan_out\[$chain\]" $previous
    puts "Scan chain $chain: $position top flops, $length in all"
}
close $table

# The RTL joined every tile's scan_in straight to its port. Those nets now lead to the first flop only.
foreach net [$block getNets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
}

# SCAN ENABLE TREE
# Sinks are gathered in square bins with one buffer each, and the buffers again in bins three times as
# wide, until the port drives a dozen loads or fewer. The buffers are dont_touch because scan_en is a
# constant in the functional mode that repair works in, and repair would remove them.
set root [[$block findBTerm scan_en] getNet]
set bin [expr {int($::env(SCAN_LEAF_BIN) * $dbu)}]
set level 0
set kept {}
set sinks [lmap iterm [$root getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
while {[llength $sinks] > 12} {
    set master [[ord::get_db] findMaster [expr {$level == 0 ? "BUFx4_ASAP7_75t_L" : "BUFx8_ASAP7_75t_L"}]]
    set groups {}
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        dict lappend groups "[expr {$x / $bin}],[expr {$y / $bin}]" [list $x $y $iterm]
    }
    set next {}
    set index 0
    # A buffer and its net may not share a name: a netlist reader then refuses the cell.
    foreach key [lsort [dict keys $groups]] {
        set members [dict get $groups $key]
        set name scan_en_tree_${level}_$index
        set net [odb::dbNet_create $block ${name}_net]
        set buffer [odb::dbInst_create $block $master $name]
        set sum_x 0
        set sum_y 0
        foreach member $members {
            lassign $member x y iterm
            # The tiles' column repeaters for scan_en are dont_touch, which refuses a new input net, so
            # each is let go while it moves onto its bin's buffer.
            set inst [$iterm getInst]
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm disconnect
            $iterm connect $net
            $inst setDoNotTouch $held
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
