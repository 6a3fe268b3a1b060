source flow/flat_setup.tcl

# SLACK
# Setup is judged at the slow corner and hold at the fast one
set check [dict get {slow max fast min} $corner]
set kind [dict get {max setup min hold} $check]
set worst [sta::worst_slack_cmd $check]
set total [sta::total_negative_slack_cmd $check]
set failing 0
foreach path [find_timing_paths -path_delay $check -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
  incr failing
}
report_checks -path_delay $check -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 3 > $out/flat_${mode}_${corner}_paths.rpt

set line "flat $mode $corner: $kind WNS [ns $worst] ns, TNS [ns $total] ns, $failing failing endpoints"
puts $line

# A slack as large as a second means that nothing was timed
if {abs($worst) > 1e-6} { error "no $kind path was timed" }
if {$worst < 0.0} { error "negative $kind slack" }

set summary [open $out/flat_${mode}_$corner.txt w]
puts $summary $line
close $summary
