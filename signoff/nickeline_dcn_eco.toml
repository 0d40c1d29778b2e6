include = ["signoff/nickeline_dcn.limits.toml", "signoff/nickeline_dcn.coverage.toml"]
design = "designs/nickeline_dcn_eco.json"
patience = 4

[vars]
eco = "build/nickeline_dcn_eco"
kit = "build/kit_update"
frozen = "build/nickeline_dcn"
function = "build/nickeline_dcn_function"
slice_views = "build/dcn_slice_eco"
slice_report = "build/signoff/dcn_slice_eco/report.json"

[files]
synth = "$function/1_synth.v"
odb = "$eco/6_final_blocks.odb"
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
# check eco_changes, which also finds moved macros and slices.
[frozen]
start = "$frozen/6_final.odb"
keep = ["pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/nickeline_dcn_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nickeline_dcn_shift.sdc"]

[[macro]]
name = "dcn_slice"
lef = "$slice_views/dcn_slice.lef"
gds = "$slice_views/6_final.gds"
lib = { slow = "$slice_views/dcn_slice_slow.lib", typical = "$slice_views/dcn_slice_typical.lib", fast = "$slice_views/dcn_slice_fast.lib" }
report = "$slice_report"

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

# the functional budgets hold in shift mode too
[[timing.port]]
name = ["feat_valid", "feat_data*", "desc_valid", "desc_data*"]
modes = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["feat_ready", "desc_ready", "res_valid", "res_data*"]
modes = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hrdata*", "hreadyout", "hresp", "hresetn"]
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# scan ports, chain 19 on hclk
[[timing.port]]
name = ["scan_in[19]"]
modes = ["func"]
input_ns = [0.0, 1.1]

[[timing.port]]
name = ["scan_out[19]"]
modes = ["func"]
output_ns = [0.0, 1.1]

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
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

# In shift mode the reset passes the synchronizers' bypass and the tester drives it in step
# with the shift clock. The fabric side's synchronizer still samples it under the crossings'
# 937 ps bound, so its budget is the west inputs' 400 ps rather than the scan inputs' 4 ns.
[[timing.port]]
name = ["core_rst_n"]
modes = ["shift"]
input_ns = [0.0, 0.4]

# scan flops and chains come in at layout, so functional mode alone is compared
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# core reset
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the raw reset is sampled as data by the core reset chain and by the fabric side's synchronizer for the joint clear"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test_mode selects the raw reset past the chain so that scan controls it"

# fabric to core
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.request_toggle*", "u_ahb_regs.clear_request*"]
reason = "command toggle and joint clear level, each into two flops on core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.held_*"]
reason = "the held set and command bits stay unchanged from the request toggle until its acknowledge returns"

# core to fabric
# Synthesis merges the load status register with u_feature_in.beat_weight, which holds the same
# level, so that register launches the load status.
[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.acknowledge_toggle*", "u_config_cdc.clear_acknowledge*", "u_config_cdc.status_group_active*", "u_feature_in.beat_weight*"]
reason = "acknowledge toggle, clear acknowledge and status levels, each into two flops on hclk"

[[allow]]
what = "unread_input"
names = ["desc_data[252]", "desc_data[253]", "desc_data[254]", "desc_data[255]"]
reason = "the top four bits of a descriptor beat carry no field"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY, and the slave treats SEQ as NONSEQ"

[power]
workload = "test=workload"

# generated by scripts/bump_sources.py from the grid of 4_pdn.odb: 16 um bumps,
# VSS and VDD alternating every 20 um in columns over the slice centre lines, halfway
# between them and at the east edge, feed points on each M9 strap under a bump
sources.VDD = [
  ["M9", 8.451, 22], ["M9", 8.451, 28], ["M9", 8.451, 34], ["M9", 14.139, 22],
  ["M9", 14.139, 28], ["M9", 14.139, 34], ["M9", 19.89, 22], ["M9", 19.89, 28],
  ["M9", 19.89, 34], ["M9", 8.451, 62], ["M9", 8.451, 68], ["M9", 8.451, 74],
  ["M9", 14.139, 62], ["M9", 14.139, 68], ["M9", 14.139, 74], ["M9", 19.89, 62],
  ["M9", 19.89, 68], ["M9", 19.89, 74], ["M9", 8.451, 102], ["M9", 8.451, 108],
  ["M9", 8.451, 114], ["M9", 14.139, 102], ["M9", 14.139, 108], ["M9", 14.139, 114],
  ["M9", 19.89, 102], ["M9", 19.89, 108], ["M9", 19.89, 114], ["M9", 8.451, 142],
  ["M9", 8.451, 148], ["M9", 8.451, 154], ["M9", 14.139, 142], ["M9", 14.139, 148],
  ["M9", 14.139, 154], ["M9", 19.89, 142], ["M9", 19.89, 148], ["M9", 19.89, 154],
  ["M9", 54.459, 22], ["M9", 54.459, 28], ["M9", 54.459, 34], ["M9", 60.147, 22],
  ["M9", 60.147, 28], ["M9", 60.147, 34], ["M9", 65.898, 22], ["M9", 65.898, 28],
  ["M9", 65.898, 34], ["M9", 54.459, 62], ["M9", 54.459, 68], ["M9", 54.459, 74],
  ["M9", 60.147, 62], ["M9", 60.147, 68], ["M9", 60.147, 74], ["M9", 65.898, 62],
  ["M9", 65.898, 68], ["M9", 65.898, 74], ["M9", 54.459, 102], ["M9", 54.459, 108],
  ["M9", 54.459, 114], ["M9", 60.147, 102], ["M9", 60.147, 108], ["M9", 60.147, 114],
  ["M9", 65.898, 102], ["M9", 65.898, 108], ["M9", 65.898, 114], ["M9", 54.459, 142],
  ["M9", 54.459, 148], ["M9", 54.459, 154], ["M9", 60.147, 142], ["M9", 60.147, 148],
  ["M9", 60.147, 154], ["M9", 65.898, 142], ["M9", 65.898, 148], ["M9", 65.898, 154],
  ["M9", 100.466, 22], ["M9", 100.466, 28], ["M9", 100.466, 34], ["M9", 106.155, 22],
  ["M9", 106.155, 28], ["M9", 106.155, 34], ["M9", 111.906, 22], ["M9", 111.906, 28],
  ["M9", 111.906, 34], ["M9", 100.466, 62], ["M9", 100.466, 68], ["M9", 100.466, 74],
  ["M9", 106.155, 62], ["M9", 106.155, 68], ["M9", 106.155, 74], ["M9", 111.906, 62],
  ["M9", 111.906, 68], ["M9", 111.906, 74], ["M9", 100.466, 102], ["M9", 100.466, 108],
  ["M9", 100.466, 114], ["M9", 106.155, 102], ["M9", 106.155, 108], ["M9", 106.155, 114],
  ["M9", 111.906, 102], ["M9", 111.906, 108], ["M9", 111.906, 114], ["M9", 100.466, 142],
  ["M9", 100.466, 148], ["M9", 100.466, 154], ["M9", 106.155, 142], ["M9", 106.155, 148],
  ["M9", 106.155, 154], ["M9", 111.906, 142], ["M9", 111.906, 148], ["M9", 111.906, 154],
  ["M9", 146.475, 22], ["M9", 146.475, 28], ["M9", 146.475, 34], ["M9", 152.163, 22],
  ["M9", 152.163, 28], ["M9", 152.163, 34], ["M9", 157.914, 22], ["M9", 157.914, 28],
  ["M9", 157.914, 34], ["M9", 146.475, 62], ["M9", 146.475, 68], ["M9", 146.475, 74],
  ["M9", 152.163, 62], ["M9", 152.163, 68], ["M9", 152.163, 74], ["M9", 157.914, 62],
  ["M9", 157.914, 68], ["M9", 157.914, 74], ["M9", 146.475, 102], ["M9", 146.475, 108],
  ["M9", 146.475, 114], ["M9", 152.163, 102], ["M9", 152.163, 108], ["M9", 152.163, 114],
  ["M9", 157.914, 102], ["M9", 157.914, 108], ["M9", 157.914, 114], ["M9", 146.475, 142],
  ["M9", 146.475, 148], ["M9", 146.475, 154], ["M9", 152.163, 142], ["M9", 152.163, 148],
  ["M9", 152.163, 154], ["M9", 157.914, 142], ["M9", 157.914, 148], ["M9", 157.914, 154],
  ["M9", 192.483, 22], ["M9", 192.483, 28], ["M9", 192.483, 34], ["M9", 198.171, 22],
  ["M9", 198.171, 28], ["M9", 198.171, 34], ["M9", 203.922, 22], ["M9", 203.922, 28],
  ["M9", 203.922, 34], ["M9", 192.483, 62], ["M9", 192.483, 68], ["M9", 192.483, 74],
  ["M9", 198.171, 62], ["M9", 198.171, 68], ["M9", 198.171, 74], ["M9", 203.922, 62],
  ["M9", 203.922, 68], ["M9", 203.922, 74], ["M9", 192.483, 102], ["M9", 192.483, 108],
  ["M9", 192.483, 114], ["M9", 198.171, 102], ["M9", 198.171, 108], ["M9", 198.171, 114],
  ["M9", 203.922, 102], ["M9", 203.922, 108], ["M9", 203.922, 114], ["M9", 192.483, 142],
  ["M9", 192.483, 148], ["M9", 192.483, 154], ["M9", 198.171, 142], ["M9", 198.171, 148],
  ["M9", 198.171, 154], ["M9", 203.922, 142], ["M9", 203.922, 148], ["M9", 203.922, 154],
  ["M9", 238.49, 22], ["M9", 238.49, 28], ["M9", 238.49, 34], ["M9", 244.179, 22],
  ["M9", 244.179, 28], ["M9", 244.179, 34], ["M9", 249.93, 22], ["M9", 249.93, 28],
  ["M9", 249.93, 34], ["M9", 238.49, 62], ["M9", 238.49, 68], ["M9", 238.49, 74],
  ["M9", 244.179, 62], ["M9", 244.179, 68], ["M9", 244.179, 74], ["M9", 249.93, 62],
  ["M9", 249.93, 68], ["M9", 249.93, 74], ["M9", 238.49, 102], ["M9", 238.49, 108],
  ["M9", 238.49, 114], ["M9", 244.179, 102], ["M9", 244.179, 108], ["M9", 244.179, 114],
  ["M9", 249.93, 102], ["M9", 249.93, 108], ["M9", 249.93, 114], ["M9", 238.49, 142],
  ["M9", 238.49, 148], ["M9", 238.49, 154], ["M9", 244.179, 142], ["M9", 244.179, 148],
  ["M9", 244.179, 154], ["M9", 249.93, 142], ["M9", 249.93, 148], ["M9", 249.93, 154],
  ["M9", 284.499, 22], ["M9", 284.499, 28], ["M9", 284.499, 34], ["M9", 290.187, 22],
  ["M9", 290.187, 28], ["M9", 290.187, 34], ["M9", 295.938, 22], ["M9", 295.938, 28],
  ["M9", 295.938, 34], ["M9", 284.499, 62], ["M9", 284.499, 68], ["M9", 284.499, 74],
  ["M9", 290.187, 62], ["M9", 290.187, 68], ["M9", 290.187, 74], ["M9", 295.938, 62],
  ["M9", 295.938, 68], ["M9", 295.938, 74], ["M9", 284.499, 102], ["M9", 284.499, 108],
  ["M9", 284.499, 114], ["M9", 290.187, 102], ["M9", 290.187, 108], ["M9", 290.187, 114],
  ["M9", 295.938, 102], ["M9", 295.938, 108], ["M9", 295.938, 114], ["M9", 284.499, 142],
  ["M9", 284.499, 148], ["M9", 284.499, 154], ["M9", 290.187, 142], ["M9", 290.187, 148],
  ["M9", 290.187, 154], ["M9", 295.938, 142], ["M9", 295.938, 148], ["M9", 295.938, 154],
  ["M9", 330.506, 22], ["M9", 330.506, 28], ["M9", 330.506, 34], ["M9", 336.195, 22],
  ["M9", 336.195, 28], ["M9", 336.195, 34], ["M9", 341.946, 22], ["M9", 341.946, 28],
  ["M9", 341.946, 34], ["M9", 330.506, 62], ["M9", 330.506, 68], ["M9", 330.506, 74],
  ["M9", 336.195, 62], ["M9", 336.195, 68], ["M9", 336.195, 74], ["M9", 341.946, 62],
  ["M9", 341.946, 68], ["M9", 341.946, 74], ["M9", 330.506, 102], ["M9", 330.506, 108],
  ["M9", 330.506, 114], ["M9", 336.195, 102], ["M9", 336.195, 108], ["M9", 336.195, 114],
  ["M9", 341.946, 102], ["M9", 341.946, 108], ["M9", 341.946, 114], ["M9", 330.506, 142],
  ["M9", 330.506, 148], ["M9", 330.506, 154], ["M9", 336.195, 142], ["M9", 336.195, 148],
  ["M9", 336.195, 154], ["M9", 341.946, 142], ["M9", 341.946, 148], ["M9", 341.946, 154],
  ["M9", 393.705, 22], ["M9", 393.705, 28], ["M9", 393.705, 34], ["M9", 399.456, 22],
  ["M9", 399.456, 28], ["M9", 399.456, 34], ["M9", 405.207, 22], ["M9", 405.207, 28],
  ["M9", 405.207, 34], ["M9", 393.705, 62], ["M9", 393.705, 68], ["M9", 393.705, 74],
  ["M9", 399.456, 62], ["M9", 399.456, 68], ["M9", 399.456, 74], ["M9", 405.207, 62],
  ["M9", 405.207, 68], ["M9", 405.207, 74], ["M9", 393.705, 102], ["M9", 393.705, 108],
  ["M9", 393.705, 114], ["M9", 399.456, 102], ["M9", 399.456, 108], ["M9", 399.456, 114],
  ["M9", 405.207, 102], ["M9", 405.207, 108], ["M9", 405.207, 114], ["M9", 393.705, 142],
  ["M9", 393.705, 148], ["M9", 393.705, 154], ["M9", 399.456, 142], ["M9", 399.456, 148],
  ["M9", 399.456, 154], ["M9", 405.207, 142], ["M9", 405.207, 148], ["M9", 405.207, 154],
]
sources.VSS = [
  ["M9", 11.262, 2.265], ["M9", 11.262, 8.265], ["M9", 11.262, 14.265], ["M9", 17.013, 2.265],
  ["M9", 17.013, 8.265], ["M9", 17.013, 14.265], ["M9", 22.702, 2.265], ["M9", 22.702, 8.265],
  ["M9", 22.702, 14.265], ["M9", 11.262, 42], ["M9", 11.262, 48], ["M9", 11.262, 54],
  ["M9", 17.013, 42], ["M9", 17.013, 48], ["M9", 17.013, 54], ["M9", 22.702, 42],
  ["M9", 22.702, 48], ["M9", 22.702, 54], ["M9", 11.262, 82], ["M9", 11.262, 88],
  ["M9", 11.262, 94], ["M9", 17.013, 82], ["M9", 17.013, 88], ["M9", 17.013, 94],
  ["M9", 22.702, 82], ["M9", 22.702, 88], ["M9", 22.702, 94], ["M9", 11.262, 122],
  ["M9", 11.262, 128], ["M9", 11.262, 134], ["M9", 17.013, 122], ["M9", 17.013, 128],
  ["M9", 17.013, 134], ["M9", 22.702, 122], ["M9", 22.702, 128], ["M9", 22.702, 134],
  ["M9", 57.27, 2.265], ["M9", 57.27, 8.265], ["M9", 57.27, 14.265], ["M9", 63.021, 2.265],
  ["M9", 63.021, 8.265], ["M9", 63.021, 14.265], ["M9", 68.709, 2.265], ["M9", 68.709, 8.265],
  ["M9", 68.709, 14.265], ["M9", 57.27, 42], ["M9", 57.27, 48], ["M9", 57.27, 54],
  ["M9", 63.021, 42], ["M9", 63.021, 48], ["M9", 63.021, 54], ["M9", 68.709, 42],
  ["M9", 68.709, 48], ["M9", 68.709, 54], ["M9", 57.27, 82], ["M9", 57.27, 88],
  ["M9", 57.27, 94], ["M9", 63.021, 82], ["M9", 63.021, 88], ["M9", 63.021, 94],
  ["M9", 68.709, 82], ["M9", 68.709, 88], ["M9", 68.709, 94], ["M9", 57.27, 122],
  ["M9", 57.27, 128], ["M9", 57.27, 134], ["M9", 63.021, 122], ["M9", 63.021, 128],
  ["M9", 63.021, 134], ["M9", 68.709, 122], ["M9", 68.709, 128], ["M9", 68.709, 134],
  ["M9", 103.278, 2.265], ["M9", 103.278, 8.265], ["M9", 103.278, 14.265], ["M9", 109.029, 2.265],
  ["M9", 109.029, 8.265], ["M9", 109.029, 14.265], ["M9", 114.718, 2.265], ["M9", 114.718, 8.265],
  ["M9", 114.718, 14.265], ["M9", 103.278, 42], ["M9", 103.278, 48], ["M9", 103.278, 54],
  ["M9", 109.029, 42], ["M9", 109.029, 48], ["M9", 109.029, 54], ["M9", 114.718, 42],
  ["M9", 114.718, 48], ["M9", 114.718, 54], ["M9", 103.278, 82], ["M9", 103.278, 88],
  ["M9", 103.278, 94], ["M9", 109.029, 82], ["M9", 109.029, 88], ["M9", 109.029, 94],
  ["M9", 114.718, 82], ["M9", 114.718, 88], ["M9", 114.718, 94], ["M9", 103.278, 122],
  ["M9", 103.278, 128], ["M9", 103.278, 134], ["M9", 109.029, 122], ["M9", 109.029, 128],
  ["M9", 109.029, 134], ["M9", 114.718, 122], ["M9", 114.718, 128], ["M9", 114.718, 134],
  ["M9", 149.286, 2.265], ["M9", 149.286, 8.265], ["M9", 149.286, 14.265], ["M9", 155.037, 2.265],
  ["M9", 155.037, 8.265], ["M9", 155.037, 14.265], ["M9", 160.726, 2.265], ["M9", 160.726, 8.265],
  ["M9", 160.726, 14.265], ["M9", 149.286, 42], ["M9", 149.286, 48], ["M9", 149.286, 54],
  ["M9", 155.037, 42], ["M9", 155.037, 48], ["M9", 155.037, 54], ["M9", 160.726, 42],
  ["M9", 160.726, 48], ["M9", 160.726, 54], ["M9", 149.286, 82], ["M9", 149.286, 88],
  ["M9", 149.286, 94], ["M9", 155.037, 82], ["M9", 155.037, 88], ["M9", 155.037, 94],
  ["M9", 160.726, 82], ["M9", 160.726, 88], ["M9", 160.726, 94], ["M9", 149.286, 122],
  ["M9", 149.286, 128], ["M9", 149.286, 134], ["M9", 155.037, 122], ["M9", 155.037, 128],
  ["M9", 155.037, 134], ["M9", 160.726, 122], ["M9", 160.726, 128], ["M9", 160.726, 134],
  ["M9", 195.294, 2.265], ["M9", 195.294, 8.265], ["M9", 195.294, 14.265], ["M9", 201.045, 2.265],
  ["M9", 201.045, 8.265], ["M9", 201.045, 14.265], ["M9", 206.733, 2.265], ["M9", 206.733, 8.265],
  ["M9", 206.733, 14.265], ["M9", 195.294, 42], ["M9", 195.294, 48], ["M9", 195.294, 54],
  ["M9", 201.045, 42], ["M9", 201.045, 48], ["M9", 201.045, 54], ["M9", 206.733, 42],
  ["M9", 206.733, 48], ["M9", 206.733, 54], ["M9", 195.294, 82], ["M9", 195.294, 88],
  ["M9", 195.294, 94], ["M9", 201.045, 82], ["M9", 201.045, 88], ["M9", 201.045, 94],
  ["M9", 206.733, 82], ["M9", 206.733, 88], ["M9", 206.733, 94], ["M9", 195.294, 122],
  ["M9", 195.294, 128], ["M9", 195.294, 134], ["M9", 201.045, 122], ["M9", 201.045, 128],
  ["M9", 201.045, 134], ["M9", 206.733, 122], ["M9", 206.733, 128], ["M9", 206.733, 134],
  ["M9", 241.302, 2.265], ["M9", 241.302, 8.265], ["M9", 241.302, 14.265], ["M9", 247.053, 2.265],
  ["M9", 247.053, 8.265], ["M9", 247.053, 14.265], ["M9", 252.741, 2.265], ["M9", 252.741, 8.265],
  ["M9", 252.741, 14.265], ["M9", 241.302, 42], ["M9", 241.302, 48], ["M9", 241.302, 54],
  ["M9", 247.053, 42], ["M9", 247.053, 48], ["M9", 247.053, 54], ["M9", 252.741, 42],
  ["M9", 252.741, 48], ["M9", 252.741, 54], ["M9", 241.302, 82], ["M9", 241.302, 88],
  ["M9", 241.302, 94], ["M9", 247.053, 82], ["M9", 247.053, 88], ["M9", 247.053, 94],
  ["M9", 252.741, 82], ["M9", 252.741, 88], ["M9", 252.741, 94], ["M9", 241.302, 122],
  ["M9", 241.302, 128], ["M9", 241.302, 134], ["M9", 247.053, 122], ["M9", 247.053, 128],
  ["M9", 247.053, 134], ["M9", 252.741, 122], ["M9", 252.741, 128], ["M9", 252.741, 134],
  ["M9", 287.31, 2.265], ["M9", 287.31, 8.265], ["M9", 287.31, 14.265], ["M9", 293.061, 2.265],
  ["M9", 293.061, 8.265], ["M9", 293.061, 14.265], ["M9", 298.75, 2.265], ["M9", 298.75, 8.265],
  ["M9", 298.75, 14.265], ["M9", 287.31, 42], ["M9", 287.31, 48], ["M9", 287.31, 54],
  ["M9", 293.061, 42], ["M9", 293.061, 48], ["M9", 293.061, 54], ["M9", 298.75, 42],
  ["M9", 298.75, 48], ["M9", 298.75, 54], ["M9", 287.31, 82], ["M9", 287.31, 88],
  ["M9", 287.31, 94], ["M9", 293.061, 82], ["M9", 293.061, 88], ["M9", 293.061, 94],
  ["M9", 298.75, 82], ["M9", 298.75, 88], ["M9", 298.75, 94], ["M9", 287.31, 122],
  ["M9", 287.31, 128], ["M9", 287.31, 134], ["M9", 293.061, 122], ["M9", 293.061, 128],
  ["M9", 293.061, 134], ["M9", 298.75, 122], ["M9", 298.75, 128], ["M9", 298.75, 134],
  ["M9", 333.318, 2.265], ["M9", 333.318, 8.265], ["M9", 333.318, 14.265], ["M9", 339.069, 2.265],
  ["M9", 339.069, 8.265], ["M9", 339.069, 14.265], ["M9", 344.757, 2.265], ["M9", 344.757, 8.265],
  ["M9", 344.757, 14.265], ["M9", 333.318, 42], ["M9", 333.318, 48], ["M9", 333.318, 54],
  ["M9", 339.069, 42], ["M9", 339.069, 48], ["M9", 339.069, 54], ["M9", 344.757, 42],
  ["M9", 344.757, 48], ["M9", 344.757, 54], ["M9", 333.318, 82], ["M9", 333.318, 88],
  ["M9", 333.318, 94], ["M9", 339.069, 82], ["M9", 339.069, 88], ["M9", 339.069, 94],
  ["M9", 344.757, 82], ["M9", 344.757, 88], ["M9", 344.757, 94], ["M9", 333.318, 122],
  ["M9", 333.318, 128], ["M9", 333.318, 134], ["M9", 339.069, 122], ["M9", 339.069, 128],
  ["M9", 339.069, 134], ["M9", 344.757, 122], ["M9", 344.757, 128], ["M9", 344.757, 134],
  ["M9", 391.49, 2.265], ["M9", 391.49, 8.265], ["M9", 391.49, 14.265], ["M9", 396.579, 2.265],
  ["M9", 396.579, 8.265], ["M9", 396.579, 14.265], ["M9", 402.33, 2.265], ["M9", 402.33, 8.265],
  ["M9", 402.33, 14.265], ["M9", 391.49, 42], ["M9", 391.49, 48], ["M9", 391.49, 54],
  ["M9", 396.579, 42], ["M9", 396.579, 48], ["M9", 396.579, 54], ["M9", 402.33, 42],
  ["M9", 402.33, 48], ["M9", 402.33, 54], ["M9", 391.49, 82], ["M9", 391.49, 88],
  ["M9", 391.49, 94], ["M9", 396.579, 82], ["M9", 396.579, 88], ["M9", 396.579, 94],
  ["M9", 402.33, 82], ["M9", 402.33, 88], ["M9", 402.33, 94], ["M9", 391.49, 122],
  ["M9", 391.49, 128], ["M9", 391.49, 134], ["M9", 396.579, 122], ["M9", 396.579, 128],
  ["M9", 396.579, 134], ["M9", 402.33, 122], ["M9", 402.33, 128], ["M9", 402.33, 134],
]
