# TRUNK AND MERGE PATHS
# The worst setup path into each dispatch copy's bit 575 of both node ports and into each copy's clock
# gate enables, from the skid registers, and the result merges' level-3 paths into their level-2 nodes and
# into level 3 itself. One line a path goes to trunk_paths.txt and the full paths to trunk_paths_full.txt.
proc cells_matching {pattern} {
    get_cells -quiet -regexp "(.*\\.)?$pattern"
}

proc trunk_path {summary full label to} {
    if {[llength $to] == 0} {
        puts $summary [format "%-44s no endpoint" $label]
        return
    }
    set path [lindex [find_timing_paths -to $to -path_delay max -group_path_count 1] 0]
    if {$path eq ""} {
        puts $summary [format "%-44s unconstrained" $label]
        return
    }
    set start [get_full_name [$path startpoint]]
    puts $summary [format "%-44s %8.1f ps  from %s" $label [expr {[$path slack] * 1e12}] $start]
    puts $full "== $label"
    puts $full [report_checks -to $to -path_delay max -group_path_count 1 -fields {cap slew} -digits 1]
}

set trunk_dir [expr {[info exists ::env(TRUNK_DIR)] ? $::env(TRUNK_DIR) : "."}]
set summary [open [file join $trunk_dir trunk_paths.txt] w]
set full [open [file join $trunk_dir trunk_paths_full.txt] w]
for {set group 0} {[llength [cells_matching "u_dispatch\\.g_bus\\\[$group\\\]\\..*"]] > 0} {incr group} {
    foreach port {0 1} {
        set cells [cells_matching "u_dispatch\\.g_bus\\\[$group\\\]\\.node${port}_data_q\\\[575\\\].*"]
        trunk_path $summary $full "node$port bit 575 to copy $group" [get_pins -of_objects $cells -filter "direction == input"]
        set gate [cells_matching "u_dispatch\\.g_bus\\\[$group\\\]\\.u_bus${port}_gate\\..*"]
        trunk_path $summary $full "bus$port gate enable of copy $group" [get_pins -of_objects $gate -filter "name == ENA"]
    }
}
foreach merge {u_merge0 u_merge1} {
    for {set node 0} {$node < 2} {incr node} {
        set cells [cells_matching "${merge}\\.g_level2\\\[$node\\\]\\..*"]
        trunk_path $summary $full "$merge level 2 node $node" [get_pins -of_objects $cells -filter "direction == input"]
    }
    set cells [cells_matching "${merge}\\.u_level3\\..*"]
    trunk_path $summary $full "$merge level 3" [get_pins -of_objects $cells -filter "direction == input"]
}
close $summary
close $full
