# ENDS
# Every end with the slack of its worst path, in the columns of sign-off's
# timing table (slack in ns), so that both are read by the same scripts.
set ends_file $::env(REPORT_DIR)/${mode}_${corner}_ends.tsv
set stream [open $ends_file w]
foreach side {max min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} continue
    puts $stream [join [list slack $side [$path check_role] [expr {[get_ports -quiet [get_full_name $end]] ne ""}] \
      [format %.6f [expr {$slack / 1000.0}]] [get_full_name $end] [get_full_name [get_property $path startpoint]]] \t]
  }
  puts $stream [join [list worst $side [format %.6f [expr {[sta::worst_slack -$side] / 1000.0}]]] \t]
}
puts $stream end
close $stream
