# Trial, not part of the flow: the router's own check (drt::check_drc) of a routed block read from its DEF, where
# every net is a regular one. On build/eco/flow/6_final.def of run signoff-eco-810010f it read 993 markers over the
# whole block, 88 of them between two nets, in 127 s on 14 threads (runs/flow_closure.rst, "ECO route: more forms").
# Inputs: CHECK_DEF, CHECK_BOX (x1 y1 x2 y2 in database units), CHECK_OUT.
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L SL R} { read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach master {fakeregfile_64x64 fakeram7_2048x39 fakeram_256x64 fakeram7_256x256} { read_lef $lef_dir/$master.lef }
set_thread_count 14
read_def $::env(CHECK_DEF)
drt::check_drc -box $::env(CHECK_BOX) -output_file $::env(CHECK_OUT)
