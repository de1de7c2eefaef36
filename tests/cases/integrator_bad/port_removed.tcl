# The model loses the pin group of res_ready, as if the port had been dropped from the Liberty.
set channel [open $liberty]
set text [read $channel]
close $channel
set start [string first {pin("res_ready") } $text]
set depth 0
for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
  switch -- [string index $text $index] {
    "\{" { incr depth }
    "\}" { if {[incr depth -1] == 0} break }
  }
}
set liberty $work_dir/[file rootname [file tail $liberty]]_without_res_ready.lib
set channel [open $liberty w]
puts -nonewline $channel [string replace $text $start $index]
close $channel
