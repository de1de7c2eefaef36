include = "signoff/tuatara_npe_eco.limits.toml"
# The revision's own design description, written by make eco-synth, lists the patched RTL.
design = "$eco_flow/design.json"
# As for the base: three times every tool's default time on 58,000 cells.
patience = 3

[vars]
base_flow = "build/flow"
eco_flow = "build/eco/flow"
eco_views = "build/eco/views"

[files]
synth = "$eco_flow/1_synth.v"
odb = "$eco_flow/6_final.odb"
gds = "$eco_flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement in the base, and the ECO gives the eleven new flops (four of the reserve, seven of the FIFO entry count) to the eight chains in turn, so the scan inputs and outputs are joined only in the layout"

[[allow]]
what = "constant_output"
names = ["res_desc[12]", "res_desc[13]", "res_desc[14]", "res_desc[15]", "res_desc[16]", "res_desc[17]"]
reason = "push in res_desc[18:12] is 0 or 64 bytes (Tuatara-NPE interface, Results), so its bits 0 to 5 are always zero"

[[allow]]
what = "constant_output"
names = ["res_desc[28]", "res_desc[29]", "res_desc[30]", "res_desc[31]"]
reason = "res_desc[31:28] is zero (Tuatara-NPE interface, Results)"

[[allow]]
what = "constant_output"
names = ["res_fwd[64]", "res_fwd[65]", "res_fwd[66]", "res_fwd[67]", "res_fwd[68]", "res_fwd[69]", "res_fwd[70]", "res_fwd[71]", "res_fwd[72]", "res_fwd[73]", "res_fwd[74]", "res_fwd[75]", "res_fwd[76]", "res_fwd[77]", "res_fwd[78]", "res_fwd[79]", "res_fwd[80]", "res_fwd[81]", "res_fwd[82]", "res_fwd[83]"]
reason = "res_fwd[83:64] is zero (Tuatara-NPE interface, Results)"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "addresses are byte addresses of 32-bit words and bits [1:0] are ignored (Tuatara-NPE interface, AXI4-Lite registers)"

# The seven reserve runs (ECO_BENCH_RUNS in tb/eco_bench.mk), as a second bench of the same top: the design
# description carries the base's twelve runs, the most that a bench may have.
[[extra_bench]]
top = "tuatara_npe_tb"
files = ["tb/npe_model.sv", "tb/tuatara_npe_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=reserve_table +revision=eco", "+test=reserve_sweep +revision=eco", "+test=reserve_recirc +revision=eco",
  "+test=reserve_write +revision=eco", "+test=reserve_over +revision=eco", "+test=reserve_core_reset +revision=eco",
  "+test=reserve_axi_reset +revision=eco"]

[power]
workload = "test=workload,revision=eco"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[frozen]
start = "$base_flow/6_final.odb"
keep = ["clock_tree", "pins", "pin_order", "outline"]
except = ["u_intake.reserve*", "u_fifo.entries_held*"]
reason = "the four reserve flops are new sinks of the ungated clk leaf of the credit count, and the seven flops of the FIFO's entry count of an existing leaf behind the intake's clock gate, where the RTL clocks them (Tuatara-NPE plan, Revision tuatara_npe_eco); the clock tree keeps its cells, places and every other sink"

# Every cell that the base lacks or holds elsewhere, fill aside (plan, Revision tuatara_npe_eco, Cells).
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300

# The revision's hand-off views, committed under views/tuatara_npe_eco and rebuilt by make eco-views
# (eco/eco.mk), which make eco-signoff builds before this run.
[[rebuilt]]
committed = "views/tuatara_npe_eco/*.lef"
built = "$eco_views/*.lef"

[[rebuilt]]
committed = "views/tuatara_npe_eco/*.lib"
built = "$eco_views/*.lib"

[[rebuilt]]
committed = "views/tuatara_npe_eco/*.sdc"
built = "$eco_views/*.sdc"
