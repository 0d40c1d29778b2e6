include = "signoff/dcn_slice.limits.toml"
design = "designs/dcn_slice.json"
patience = 2

[vars]
eco = "build/dcn_slice_eco"
kit = "build/kit_update"
frozen = "build/dcn_slice"

[files]
synth = "$frozen/1_synth.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# the updated kit: banned cells marked dont_use, wire capacitance raised in the extraction rules
[[corner]]
name = "SS"
role = "slow"
rcx = "$kit/rcx_patterns.rules"
lib = ["$kit/lib/asap7sc7p5t_AO_*VT_SS_nldm_211120.lib.gz", "$kit/lib/asap7sc7p5t_INVBUF_*VT_SS_nldm_220122.lib.gz",
       "$kit/lib/asap7sc7p5t_OA_*VT_SS_nldm_211120.lib.gz", "$kit/lib/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib",
       "$kit/lib/asap7sc7p5t_SIMPLE_*VT_SS_nldm_211120.lib.gz"]

[[corner]]
name = "TT"
role = "typical"
rcx = "$kit/rcx_patterns.rules"
lib = ["$kit/lib/asap7sc7p5t_AO_*VT_TT_nldm_211120.lib.gz", "$kit/lib/asap7sc7p5t_INVBUF_*VT_TT_nldm_220122.lib.gz",
       "$kit/lib/asap7sc7p5t_OA_*VT_TT_nldm_211120.lib.gz", "$kit/lib/asap7sc7p5t_SEQ_*VT_TT_nldm_220123.lib",
       "$kit/lib/asap7sc7p5t_SIMPLE_*VT_TT_nldm_211120.lib.gz"]

[[corner]]
name = "FF"
role = "fast"
rcx = "$kit/rcx_patterns.rules"
lib = ["$kit/lib/asap7sc7p5t_AO_*VT_FF_nldm_211120.lib.gz", "$kit/lib/asap7sc7p5t_INVBUF_*VT_FF_nldm_220122.lib.gz",
       "$kit/lib/asap7sc7p5t_OA_*VT_FF_nldm_211120.lib.gz", "$kit/lib/asap7sc7p5t_SEQ_*VT_FF_nldm_220123.lib",
       "$kit/lib/asap7sc7p5t_SIMPLE_*VT_FF_nldm_211120.lib.gz"]

# The ECO replaces every banned cell and repairs timing, so the netlist changes; the outline
# and the pins stay. The banned-cell count and the changed-instance share are the project's
# check eco_changes, which also finds moved macros.
[frozen]
start = "$frozen/6_final.odb"
keep = ["pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/dcn_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcn_slice_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["tb/models/fakeram7_64x256.sv"]

# port drive and load as at the top
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# The top's broadcast registers beside the west column reach the farthest slice pins across
# the spine within 0.56 ns, and the return registers stand in the spine just above each slice.
[[timing.port]]
name = ["core_rst_n", "win_*", "wgt_*", "tap_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.56]

[[timing.port]]
name = ["sum_valid", "sum_data*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.2]

# scan ports, at the shift rate the top's 4 ns less the spine
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 3.5]

# scan flops and chains come in at layout, so functional mode alone is compared
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no reset chain or clock mux for test_mode to select, and keeps the pin so its test bus matches the top's"

[power]
workload = "test=workload"
