source flow/kit.tcl
source flow/settings.tcl
# Extraction of a routed database in a session of its own, for the timing ECO. extract_parasitics re-encodes
# every net's wire in path order, and a database written after it streamed with 13 short end stubs that the
# GDS reader joins, and read back with 80,003 router markers against 920 on the same block before (runs/
# flow_closure.rst, "Extraction re-encodes the wires"). The ECO's own session therefore never extracts before
# it writes its database: it reads the SPEF that this session writes.
set_thread_count 8
read_db $::env(EXTRACT_DB)
source $platform_dir/setRC.tcl
# The technology LEF gives the cuts no resistance, so extraction would leave the vias out. The platform's
# values (setRC.tcl, in kilo-ohms per cut) are set on the cut layers first.
foreach {via kohm} {V1 1.72E-02 V2 1.72E-02 V3 1.72E-02 V4 1.18E-02 V5 1.18E-02 V6 8.20E-03 V7 8.20E-03 V8 6.30E-03} {
  [[ord::get_db_tech] findLayer $via] setResistance [expr {$kohm * 1000.0}]
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
