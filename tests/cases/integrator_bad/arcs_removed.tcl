# hdr_valid keeps its pin group in the model, but without its setup and hold arcs.
set channel [open $liberty]
set text [read $channel]
close $channel
set start [string first {pin("hdr_valid") } $text]
set depth 0
for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
  switch -- [string index $text $index] {
    "\{" { incr depth }
    "\}" { if {[incr depth -1] == 0} break }
  }
}
set first [string first "timing()" $text $start]
if {$first < 0 || $first > $index} { error "hdr_valid has no arcs in $liberty" }
set liberty $work_dir/[file rootname [file tail $liberty]]_without_hdr_valid_arcs.lib
set channel [open $liberty w]
puts -nonewline $channel [string replace $text $first [expr {$index - 1}] "\n    "]
close $channel
