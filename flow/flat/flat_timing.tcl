proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { error "flat timing: $name is not set" }
    return $default
}

proc input_file {path} {
    if {![file isfile $path] || ![file readable $path]} { error "flat timing: missing file $path" }
    return $path
}

proc ns {seconds} { format %.4f [expr {$seconds * 1e9}] }

# SESSION
set mode [setting SIGNOFF_MODE]
set corner [setting FLAT_CORNER]
set wires [setting FLAT_TOP_WIRES extracted]
if {$mode ni {func shift}} { error "flat timing: unknown mode $mode" }
if {$corner ni {SS FF}} { error "flat timing: unknown corner $corner" }
if {$wires ni {extracted estimated}} { error "flat timing: FLAT_TOP_WIRES is $wires" }
puts "FLAT session mode $mode corner $corner wires $wires"

# LIBRARIES
# One corner a session: the SS cells with the SS parasitics, or FF with FF.
set platform [setting PLATFORM_DIR]
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty [input_file $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]]
    }
}

# NETLISTS
set top_netlist [input_file [setting FLAT_TOP_NETLIST]]
set tile_netlist [input_file [setting FLAT_TILE_NETLIST]]
read_verilog $top_netlist
read_verilog $tile_netlist
set design [setting FLAT_DESIGN obt_top]
if {![link_design $design -no_black_boxes]} {
    error "flat timing: $design has unlinked instances (cells in no library or module)"
}

# The tile instances of a wrapped top carry the wrapper's prefix (u_top. in obt_top16).
set tile_prefix [expr {[info exists ::env(FLAT_TILE_PREFIX)] ? $::env(FLAT_TILE_PREFIX) : ""}]
set tile_scope "^([string map {. \\.} $tile_prefix]g_tile\\\[\\d+\\\]\\.u_tile)/"

set tiles [get_cells -quiet -filter "ref_name == obt_tile" *]
set expected [setting FLAT_TILES 12]
if {[llength $tiles] != $expected} {
    error "flat timing: [llength $tiles] instances of obt_tile, expected $expected"
}
puts "FLAT netlist top $top_netlist"
puts "FLAT netlist obt_tile $tile_netlist instances [llength $tiles]"

# PARASITICS
# Every tile copy reads the tile's own SPEF under its instance. A map file ("instance file" lines) can name
# another file for single instances.
set top_spef [input_file [setting FLAT_TOP_SPEF]]
read_spef $top_spef
puts "FLAT spef top $top_spef"

set tile_spefs {}
if {[info exists ::env(FLAT_TILE_SPEF_MAP)] && $::env(FLAT_TILE_SPEF_MAP) ne ""} {
    set map [open [input_file $::env(FLAT_TILE_SPEF_MAP)]]
    foreach line [split [read $map] \n] {
        if {[llength $line] == 0 || [string match #* $line]} continue
        if {[llength $line] != 2} { error "flat timing: map line '$line' is not 'instance file'" }
        dict set tile_spefs {*}$line
    }
    close $map
}
set default_spef [setting FLAT_TILE_SPEF]
foreach tile $tiles {
    set name [get_full_name $tile]
    set spef [expr {[dict exists $tile_spefs $name] ? [dict get $tile_spefs $name] : $default_spef}]
    read_spef -path $name [input_file $spef]
    puts "FLAT spef $name $spef"
}

# Drivers whose net has no load are not counted: these are unconnected outputs (CON, SN) that no SPEF lists.
# A name that cannot be looked up counts against the bound.
set bound [setting FLAT_ANNOTATION_BOUND 10]
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set loaded {}
set dangling 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set driver [get_pins -quiet $name]
    if {$driver eq ""} { set driver [get_ports -quiet $name] }
    if {$driver eq ""} {
        lappend loaded $name
        continue
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr dangling
    } else {
        lappend loaded $name
    }
}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "flat timing: no count of partially annotated drivers"
}
puts "FLAT annotation unannotated [llength $loaded] partial $partial dangling $dangling bound $bound"
if {[llength $loaded] + $partial > $bound} {
    error "flat timing: [llength $loaded] unannotated and $partial partially annotated drivers, more than $bound\
        (first: [lrange $loaded 0 4])"
}

# CONSTRAINTS
# Read as sign-off reads them, behind the clock tree. The port budgets then count from the mean clock arrival,
# which here takes in the registers inside the tiles as well.
set sdc [input_file [setting FLAT_SDC constraints/obt_top.sdc]]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "FLAT sdc $sdc"
puts "FLAT clock arrival [ns [sta::time_ui_sta [mean_clock_arrival clk]]]"

# SUMMARY
foreach {check side} {setup max hold min} {
    puts "FLAT summary $check wns [ns [sta::worst_slack_cmd $side]] tns [ns [sta::total_negative_slack_cmd $side]]\
        failing [sta::endpoint_violation_count $side] endpoints [sta::endpoint_count]"
}

# Endpoints outside the tiles, the ones that the top's own sign-off times against the tile's view.
set top_endpoints [all_outputs]
foreach pin [all_registers -data_pins] {
    if {![string match ${tile_prefix}g_tile* [get_full_name $pin]]} { lappend top_endpoints $pin }
}
foreach {check side} {setup max hold min} {
    set worst [lindex [find_timing_paths -path_delay $side -to $top_endpoints -group_path_count 1 -sort_by_slack] 0]
    if {$worst eq ""} { error "flat timing: no $check path to the top's endpoints" }
    puts "FLAT top_endpoints $check wns [ns [$worst slack]] count [llength $top_endpoints]"
}

# WORST PATHS
# A path crosses a tile boundary when it passes a port of any tile instance.
set count [setting FLAT_PATHS 20]
set report_dir [setting FLAT_REPORT_DIR]
set boundary [get_pins [lmap tile $tiles { string cat [get_full_name $tile] /* }]]

foreach {check side} {setup max hold min} {
    foreach {kind through} [list all {} crossing [list -through $boundary]] {
        # Each path group gives its own worst paths, so they are sorted again across groups.
        set ends [find_timing_paths -path_delay $side {*}$through -group_path_count $count -endpoint_path_count 1]
        set ranked [lsort -real -index 0 [lmap end $ends { list [$end slack] $end }]]
        set ends [lmap pair [lrange $ranked 0 [expr {$count - 1}]] { lindex $pair 1 }]
        puts "FLAT paths $check $kind [llength $ends]"
        foreach end $ends {
            set scopes {}
            foreach point [get_property $end points] {
                set pin [get_full_name [get_property $point pin]]
                dict set scopes [expr {[regexp $tile_scope $pin -> tile] ? $tile : "top"}] 1
            }
            puts "FLAT path $check $kind [ns [$end slack]] [dict size $scopes]\
                [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]"
        }
        report_checks -path_delay $side {*}$through -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
            -format full_clock_expanded -fields {capacitance slew fanout} -digits 4 \
            > [file join $report_dir ${check}_$kind.rpt]
    }
}
puts "FLAT done"
