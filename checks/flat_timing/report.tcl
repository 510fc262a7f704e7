# Slack figures and worst paths of one mode and corner

foreach {side check} {max setup min hold} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set failing [sta::endpoint_violation_count $side]
  puts [format "SLACK %s %s %s %.4f %.4f %d" $mode $corner $check $worst $total $failing]

  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap input_pins} -digits 3 > [file join $out ${check}_paths.txt]
}
