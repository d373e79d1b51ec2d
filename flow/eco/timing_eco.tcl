# Timing ECO on a routed level: the last setup and hold fixes on the routed and filled database
#
# Runs under the stock flow's environment (its 'run' target) in a flow variant of its own, whose results
# folder holds a copy of the routed database (5_route.odb and .sdc). Settings from the environment:
#   TECO_SETUP_MARGIN, TECO_HOLD_MARGIN  slack to reach, in ns
#   TECO_RULES                           the kit's extraction rules
#   TECO_REPORTS                         folder for the reports
# Parasitics are extracted from the routed wires and scaled as sign-off reads its corners (capacitance times
# 1.12 at slow and 0.88 at fast), each corner's read on its own. With no endpoint under the margins the
# database is left as it is and the stage says so; otherwise repair works on the routed database: fillers
# out, incremental global routing, repair, legalization of the new and resized cells alone, the wires of
# every net whose pins changed or moved destroyed, detailed routing, fillers back, and the slack read again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set reports $::env(TECO_REPORTS)
set setup_margin $::env(TECO_SETUP_MARGIN)
set hold_margin $::env(TECO_HOLD_MARGIN)
file mkdir $reports
set summary [open $reports/summary.txt w]
proc say {text} {
    puts "timing ECO: $text"
    puts $::summary $text
    flush $::summary
}

# Extracted parasitics, one SPEF a corner
proc read_corner_parasitics {tag} {
    extract_parasitics -ext_model_file $::env(TECO_RULES)
    set base $::env(TECO_REPORTS)/$tag
    write_spef $base.spef
    set stream [open $base.spef]
    set text [read $stream]
    close $stream
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set scaled $text
        if {![regsub {\*C_UNIT 1 PF} $scaled "*C_UNIT $scale PF" scaled]} {
            error "timing ECO: no capacitance unit of 1 PF in $base.spef"
        }
        set stream [open ${base}_$corner.spef w]
        puts -nonewline $stream $scaled
        close $stream
        read_spef -corner $corner ${base}_$corner.spef
    }
}

# Endpoints under a margin, and the worst slack, for setup (max) or hold (min)
proc under_margin {kind margin} {
    set paths [find_timing_paths -path_delay $kind -slack_max $margin -group_path_count 100000 \
        -endpoint_path_count 1]
    set worst [worst_slack -$kind]
    list [llength $paths] $worst
}

proc measure {tag} {
    read_corner_parasitics $tag
    lassign [under_margin max $::setup_margin] setup_count setup_worst
    lassign [under_margin min $::hold_margin] hold_count hold_worst
    say [format "%s: setup worst %+.3f ns, %d endpoints under %.3f ns; hold worst %+.3f ns, %d endpoints under %.3f ns" \
        $tag $setup_worst $setup_count $::setup_margin $hold_worst $hold_count $::hold_margin]
    report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 3 > $::env(TECO_REPORTS)/${tag}_setup.rpt
    report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 3 > $::env(TECO_REPORTS)/${tag}_hold.rpt
    list $setup_count $hold_count $setup_worst $hold_worst
}

lassign [measure before] setup_count hold_count
if {$setup_count == 0 && $hold_count == 0} {
    say "result: no endpoint under the margins; the routed database is kept"
    close $summary
    exit 0
}

# The database as routed: each instance's master and place, and each net's pins
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [net_pins $net]
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

if {$setup_count} { repair_timing -setup -setup_margin $setup_margin -verbose }
if {$hold_count} { repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose }

# Only new and resized cells move: the others are locked around legalization
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Added, resized and moved cells; nets whose pins changed or whose cells moved lose their wires
set added 0
set resized 0
set fill_masters $::env(FILL_CELLS)
set moved_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] in $fill_masters} continue
    if {![dict exists $before $name]} { incr added; lappend moved_cells $inst; continue }
    lassign [dict get $before $name] master location orient
    if {$master ne [[$inst getMaster] getName]} { incr resized; lappend moved_cells $inst; continue }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        say "moved although locked: $name"
        lappend moved_cells $inst
    }
}
set removed 0
foreach name [dict keys $before] {
    if {[lindex [dict get $before $name] 0] in $::env(FILL_CELLS)} continue
    if {[$block findInst $name] eq "NULL"} { incr removed }
}
set touched [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
foreach inst $moved_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
say "repair: $added cells added, $resized resized, $removed removed; [dict size $touched] nets to route again"

global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/antennas.log
filler_placement $::env(FILL_CELLS)
global_connect

lassign [measure after] setup_after hold_after setup_worst hold_worst
write_db $::env(RESULTS_DIR)/5_route.odb
say "result: repaired and routed again; $setup_after setup and $hold_after hold endpoints left under the margins"
close $summary
if {$setup_after || $hold_after} { exit 1 }
