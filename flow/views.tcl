set corner $::env(VIEW_CORNER)
set flow_dir $::env(FLOW_DIR)
set views_dir $::env(VIEWS_DIR)
set parasitics [expr {[info exists ::env(VIEW_PARASITICS)] ? $::env(VIEW_PARASITICS) : "extract"}]
if {$corner ni {slow fast}} { error "VIEW_CORNER must be slow or fast, not '$corner'" }
if {$parasitics ni {extract placement}} { error "VIEW_PARASITICS must be extract or placement, not '$parasitics'" }
file mkdir $views_dir

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
set memory_masters {fakeregfile_64x64 fakeram7_2048x39 fakeram_256x64 fakeram7_256x256}
set design tuatara_npe

set_thread_count 4

# TECHNOLOGY AND CELLS
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $memory_masters {
  read_lef $lef_dir/$master.lef
}

# TIMING VIEW
# Only this corner's libraries are read. With both corners loaded, write_timing_model takes the slow delays
# for the fast model.
suppress_message STA 1212
set tag [dict get {slow SS fast FF} $corner]
define_corners $corner
foreach vt {LVT SLVT} {
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
foreach master $memory_masters {
  read_liberty -corner $corner $lib_dir/$master.lib
}

read_db $flow_dir/6_final.odb

# PARASITICS
# The platform's RCX rules hold one process corner, so the slow and the fast SPEF carry the same RC and differ
# in their cell delays only.
set spef $views_dir/${design}_$corner.spef
if {$parasitics eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  if {[catch {exec grep -c {^\*D_NET} $spef} nets] || $nets == 0} {
    error "extraction wrote no nets to $spef, so the database has no routing"
  }
  puts "views: $nets nets in $spef"
  read_spef -corner $corner $spef
  report_parasitic_annotation
} else {
  # Placement estimates serve a database without routing and write no SPEF.
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  file delete $spef
  puts "views: placement parasitics, no SPEF written"
}

# CONSTRAINTS
# A driving cell on the inputs would be built into every arc of the model and counted again by the parent's own
# driver, so the model is made from a copy of func.sdc without set_driving_cell.
set model_sdc $flow_dir/func_model_$corner.sdc
set source [open constraints/func.sdc]
set target [open $model_sdc w]
set dropped 0
while {[gets $source line] >= 0} {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    if {[string match {*\\} [string trimright $line]]} { error "constraints/func.sdc: set_driving_cell runs over several lines" }
    incr dropped
    continue
  }
  puts $target $line
}
close $source
close $target
puts "views: $dropped set_driving_cell lines dropped into $model_sdc"

# The SDC is read after the parasitics, because at_mean_arrival measures the clock tree as the file is read.
# Every name in it must match something, as in the flow's own read_constraints.
set ::clock_tree_built 1
utl::teeStringBegin
set failed [catch {read_sdc $model_sdc} message]
set log [utl::teeStringEnd]
if {$failed} { error "$model_sdc: $message" }
set missing [regexp -all -inline -line {^\[WARNING STA-\d+\] .* not found\.$} $log]
if {[llength $missing]} { error "$model_sdc: [llength $missing] names match nothing" }
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min

# ABSTRACT AND NETLIST
# Neither depends on the corner, so they are written with the slow view only.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  write_verilog $views_dir/$design.v
}

# TIMING MODEL
# Written last, so that the make target finds a model only after a complete session.
write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
