yosys -import
package require json

set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
file mkdir $flow_dir/lib $flow_dir/reports

# LIBRARIES
# Mapping sees the slow LVT view only. SLVT comes in later through timing repair, where a path needs it.
set liberty_files {}
foreach group {AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120} {
  set unpacked $flow_dir/lib/asap7sc7p5t_$group.lib
  exec gzip -dc $platform_dir/lib/NLDM/asap7sc7p5t_$group.lib.gz > $unpacked
  lappend liberty_files $unpacked
}
set flop_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set memory_masters {fakeregfile_64x64 fakeram7_2048x39 fakeram_256x64 fakeram7_256x256}

foreach file [concat $liberty_files [list $flop_liberty]] {
  read_liberty -lib -overwrite $file
}
foreach master $memory_masters {
  read_liberty -lib $platform_dir/lib/NLDM/$master.lib
}

# RTL
if {[file exists design.json]} {
  set design [json::json2dict [exec cat design.json]]
  set top [dict get $design top]
  set rtl_files [dict get $design files]
} else {
  set top tuatara_npe
  set rtl_files [lsort [glob rtl/*.sv]]
}
set slang_args [list --top $top --threads 8 --ignore-assertions -D SYNTHESIS]
# LOCATORS sizes the block. The RTL default is what sign-off reads, so it is overridden only for a sizing run.
if {[info exists ::env(LOCATORS)] && $::env(LOCATORS) ne ""} {
  lappend slang_args -G LOCATORS=$::env(LOCATORS)
}
foreach master $memory_masters {
  lappend slang_args --blackboxed-module $master
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $top

# COARSE
synth -top $top -flatten -run :fine
opt -fast -full
memory_map
opt -full
techmap
opt -fast

# CLOCK GATES
# Every enable group of four flops or more gets a gate. SE is tied here and joined to scan_en below.
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# TEST ENABLES
# The gates that clockgate made have SE on a constant. Shift mode opens them through scan_en, like the RTL's own gates.
yosys cd $top
set gates [tee -q -s result.string select -list t:ICG*]
foreach gate [split [string trim $gates] "\n"] {
  connect -port [lindex [split $gate /] end] SE scan_en
}
yosys cd

# FLOPS
# Flops take the names of the registers they drive, which the equivalence checks match on.
splitnets
yosys rename -wire t:*DFF*
opt_clean
set flop_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* SDF* ICG* DHLx* DLLx*}
set dont_use_args {}
foreach cell $flop_dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $flop_liberty {*}$dont_use_args
opt

# LOGIC
set abc_args {}
foreach file $liberty_files {
  lappend abc_args -liberty $file
}
foreach cell {*x1p*_ASAP7* *xp*_ASAP7*} {
  lappend abc_args -dont_use $cell
}
abc -D 1111 {*}$abc_args
setundef -zero
splitnets
opt_clean -purge
# A tie cell for each constant pin, so the write masks of the FIFO banks are tied at their own pins.
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# CHECKS AND REPORTS
check -assert -mapped
tee -o $flow_dir/reports/synth_stat.txt stat -liberty $flop_liberty {*}[concat {*}[lmap file $liberty_files {list -liberty $file}]]
write_verilog -noattr -noexpr -nohex -nodec $flow_dir/1_synth.v

# SUMMARY
set stat [read [set channel [open $flow_dir/reports/synth_stat.txt]]]
close $channel
set totals {cells 0 flops 0 gates 0 memories 0}
foreach {line count type} [regexp -all -inline -line {^\s+(\d+)\s+\S+\s+(\S+_ASAP7_75t_\S+|fake\S+)\s*$} $stat] {
  dict incr totals cells $count
  if {[string match DFF* $type]} { dict incr totals flops $count }
  if {[string match ICG* $type]} { dict incr totals gates $count }
  if {[string match fake* $type]} { dict incr totals memories $count }
}
regexp {Chip area for module '\\[^']+': ([\d.]+)} $stat -> area
puts [format "synth: %d cells, %d flops, %d clock gates, %d memories, %.0f um2 of standard cells" \
  [dict get $totals cells] [dict get $totals flops] [dict get $totals gates] [dict get $totals memories] $area]
