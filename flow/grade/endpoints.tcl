# Every endpoint's worst path, with its startpoint, for the tables of
# endpoints by class (the plan, section Release 1.3). Sourced into a
# session whose design, constraints and parasitics are loaded; writes one
# line per endpoint and check: check, slack in ps, endpoint, startpoint.
# Setup is listed at the slow corner only; endpoints with more slack than
# ENDPOINT_LIMIT_PS are left out.
proc write_endpoints {file role limit} {
  set delays [expr {$role eq "slow" ? {max min} : {min}}]
  set out [open $file w]
  puts $out "# check slack_ps endpoint startpoint"
  set count 0
  foreach delay $delays {
    set check [dict get {max setup min hold} $delay]
    foreach end [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1 \
      -slack_max $limit] {
      set slack [get_property $end slack]
      if {$slack eq "" || ![string is double $slack]} {
        error "endpoints: a path without a slack"
      }
      puts $out [format "%s\t%.1f\t%s\t%s" $check $slack [get_full_name [get_property $end endpoint]] \
        [get_full_name [get_property $end startpoint]]]
      incr count
    }
  }
  close $out
  if {!$count} {
    error "endpoints: no endpoint within $limit ps"
  }
  return $count
}
