# ----------------------------------------------------------------------------
# rc_compare.tcl  Estimated against routed slack at the worst endpoints
# ----------------------------------------------------------------------------

# tclsh flow/rc_compare.tcl COUNT ROUTED.tsv NAME=ESTIMATE.tsv ...
# Tables come from flow/rc_correlation.tcl. Differences are estimate less
# routed, in ns, over the COUNT endpoints with the least routed slack.

proc read_table {file} {
    set channel [open $file]
    gets $channel header
    if {$header ne [join {endpoint slack arrival required skew capture_latency startpoint} \t]} {
        error "$file is not an endpoint table"
    }
    set rows {}
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != 7} { error "cannot read the line '$line' of $file" }
        dict set rows [lindex $fields 0] [lrange $fields 1 end]
    }
    close $channel
    if {![dict size $rows]} { error "$file holds no endpoint" }
    return $rows
}

proc statistics {values} {
    set count [llength $values]
    set mean [expr {[tcl::mathop::+ 0.0 {*}$values] / $count}]
    set square 0.0
    foreach value $values { set square [expr {$square + ($value - $mean) ** 2}] }
    return [list $mean [expr {sqrt($square / max(1, $count - 1))}]]
}

lassign $argv count routed_file
set routed [read_table $routed_file]
set worst [lrange [lsort -real -index 1 [lmap {endpoint row} $routed {list $endpoint [lindex $row 0]}]] 0 [expr {$count - 1}]]
set routed_wns [lindex $worst 0 1]

puts [format "%-16s %6s %9s %9s %9s %9s %9s %9s %9s %9s" \
    estimate matched mean_diff std_diff est_wns route_wns launch capture data worst_est]
foreach argument [lrange $argv 2 end] {
    lassign [split $argument =] name file
    set estimate [read_table $file]
    set differences {}
    set launch {}
    set capture {}
    set data {}
    set missing 0
    foreach item $worst {
        set endpoint [lindex $item 0]
        if {![dict exists $estimate $endpoint]} { incr missing; continue }
        lassign [dict get $routed $endpoint]   slack arrival required skew capture_latency
        lassign [dict get $estimate $endpoint] e_slack e_arrival e_required e_skew e_capture
        set launch_latency [expr {$capture_latency - $skew}]
        set e_launch [expr {$e_capture - $e_skew}]
        lappend differences [expr {$e_slack - $slack}]
        lappend launch      [expr {$e_launch - $launch_latency}]
        lappend capture     [expr {$e_capture - $capture_latency}]
        lappend data        [expr {($e_arrival - $e_launch) - ($arrival - $launch_latency)}]
    }
    lassign [statistics $differences] mean deviation
    set estimate_wns [tcl::mathfunc::min {*}[lmap {endpoint row} $estimate {lindex $row 0}]]
    set worst_at_estimate [tcl::mathfunc::min {*}[lmap item $worst {
        if {![dict exists $estimate [lindex $item 0]]} continue
        lindex [dict get $estimate [lindex $item 0]] 0
    }]]
    puts [format "%-16s %6d %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" $name [llength $differences] \
        $mean $deviation $estimate_wns $routed_wns [lindex [statistics $launch] 0] [lindex [statistics $capture] 0] \
        [lindex [statistics $data] 0] $worst_at_estimate]
    if {$missing} { puts "  $missing of the routed endpoints are not in $file" }
    dict set estimates $name $estimate
}

# The ten worst routed endpoints with each estimate's slack
puts ""
puts [format "%-52s %8s %s" endpoint routed [join [lmap name [dict keys $estimates] {format %12s $name}]]]
foreach item [lrange $worst 0 9] {
    set endpoint [lindex $item 0]
    set figures [lmap name [dict keys $estimates] {
        set table [dict get $estimates $name]
        format %12s [expr {[dict exists $table $endpoint] ? [lindex [dict get $table $endpoint] 0] : "-"}]
    }]
    puts [format "%-52s %8.3f %s" $endpoint [lindex $item 1] [join $figures]]
}

# The ten worst endpoints of each estimate with their routed slack
foreach name [dict keys $estimates] {
    set table [dict get $estimates $name]
    puts ""
    puts "worst of $name"
    foreach item [lrange [lsort -real -index 1 [lmap {endpoint row} $table {list $endpoint [lindex $row 0]}]] 0 9] {
        set endpoint [lindex $item 0]
        set at_route [expr {[dict exists $routed $endpoint] ? [lindex [dict get $routed $endpoint] 0] : "-"}]
        puts [format "%-52s %8.3f %8s" $endpoint [lindex $item 1] $at_route]
    }
}
