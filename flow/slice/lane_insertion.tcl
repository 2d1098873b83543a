# The lane's clock insertion delay: its timing view's latest clock tree
# path at the smallest input edge

proc lane_insertion {liberty} {
  set channel [open $liberty]
  set text [read $channel]
  close $channel
  set start [string first "max_clock_tree_path" $text]
  if {$start < 0 || ![regexp {values\("([0-9.eE+-]+)} [string range $text $start end] -> value]} {
    error "no max_clock_tree_path in $liberty"
  }
  return $value
}
