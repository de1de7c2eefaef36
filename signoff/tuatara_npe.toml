include = "signoff/tuatara_npe.limits.toml"
design = "design.json"
# The full block runs its gate-level simulations and layout checks on 50,000 cells: every tool gets three times its default time.
patience = 3

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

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
reason = "scan chains are stitched after placement, so the scan inputs and outputs are joined only in the layout"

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

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# The hand-off views, committed under views/tuatara_npe and rebuilt by make views (flow/handoff.mk), which
# make signoff builds before this run.
[[rebuilt]]
committed = "views/tuatara_npe/*.lef"
built = "build/views/*.lef"

[[rebuilt]]
committed = "views/tuatara_npe/*.lib"
built = "build/views/*.lib"

[[rebuilt]]
committed = "views/tuatara_npe/*.sdc"
built = "build/views/*.sdc"
