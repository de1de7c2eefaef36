yosys -import

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set output $::env(CELL_MODELS)
file mkdir [file dirname $output]

# FUNCTIONAL MODELS
# Every flavor is read at the typical corner, since the functions do not change with the corner. The clock
# gates have a state table, which read_liberty cannot turn into logic, so they are skipped here and modelled
# by hand.
foreach tag {LVT SLVT RVT} {
  foreach file [list \
      asap7sc7p5t_AO_${tag}_TT_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${tag}_TT_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${tag}_TT_nldm_211120.lib.gz \
      asap7sc7p5t_SIMPLE_${tag}_TT_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${tag}_TT_nldm_220123.lib] {
    read_liberty -ignore_miss_func $lib_dir/$file
  }
}

# TIE CELLS
# read_liberty leaves the output of a cell whose function is the constant 0 undriven, which Icarus reads as Z.
setundef -undriven -zero TIELO*

write_verilog -noattr $output

# TRACING
# Verilator dumps the ports of each cell but not the wires inside it. A power dump needs the pins, and
# the inner wires nearly double the build time.
set channel [open $output]
set lines [split [read $channel] "\n"]
close $channel
set edited {}
set inside 1
foreach line $lines {
  if {[regexp {^module } $line]} {
    set ports {}
    set inside 0
    lappend edited $line "  /* verilator tracing_on */"
    continue
  }
  if {[regexp {^\s*(input|output|inout)\s+(?:\[[^]]*\]\s*)?(\S+);} $line -> direction name]} {
    lappend ports $name
  } elseif {!$inside && [regexp {^\s*(wire|reg)\s+(?:\[[^]]*\]\s*)?(\S+);} $line -> kind name] && $name ni $ports} {
    lappend edited "  /* verilator tracing_off */"
    set inside 1
  }
  lappend edited $line
}
lappend edited "/* verilator tracing_on */" ""
set channel [open $output w]
puts -nonewline $channel [join $edited "\n"]
close $channel
