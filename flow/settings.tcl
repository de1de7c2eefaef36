# FLOORPLAN
set core_width 138.78                   ;# um, 2570 sites
set core_height 196.56                  ;# um, 728 rows
set core_margin 1.35                    ;# um between die and core on every side
set macro_halo 2.0                      ;# um
set density_target 0.52                 ;# standard cells over the core less macros and halos

# ROUTING
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# SCAN
set scan_chains 8
