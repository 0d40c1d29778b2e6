include = ["signoff/nickeline_dcn.limits.toml", "signoff/nickeline_dcn.coverage.toml"]
design = "designs/nickeline_dcn.json"
patience = 4

[vars]
slice_views = "build/dcn_slice"

[files]
synth = "build/nickeline_dcn/1_synth.v"
odb = "build/nickeline_dcn/6_final.odb"
gds = "build/nickeline_dcn/6_final.gds"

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

# In shift mode the reset passes the synchronizers' bypass and the tester drives it with the
# scan inputs.
[[timing.port]]
name = ["core_rst_n"]
modes = ["shift"]
input_ns = [0.0, 4.0]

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

# bumps of 16 um on a 40 um pitch a rail, three feed points on each M9 strap under a bump,
# written by scripts/bump_sources.py from the top's grid
sources.VDD = [
  ["M9", 14.54, 41.75], ["M9", 14.54, 47.75], ["M9", 14.54, 53.75], ["M9", 14.54, 81.75],
  ["M9", 14.54, 87.75], ["M9", 14.54, 93.75], ["M9", 14.54, 121.75], ["M9", 14.54, 127.75],
  ["M9", 14.54, 133.75], ["M9", 54.54, 41.75], ["M9", 54.54, 47.75], ["M9", 54.54, 53.75],
  ["M9", 54.54, 81.75], ["M9", 54.54, 87.75], ["M9", 54.54, 93.75], ["M9", 54.54, 121.75],
  ["M9", 54.54, 127.75], ["M9", 54.54, 133.75], ["M9", 94.54, 41.75], ["M9", 94.54, 47.75],
  ["M9", 94.54, 53.75], ["M9", 94.54, 81.75], ["M9", 94.54, 87.75], ["M9", 94.54, 93.75],
  ["M9", 94.54, 121.75], ["M9", 94.54, 127.75], ["M9", 94.54, 133.75], ["M9", 134.54, 41.75],
  ["M9", 134.54, 47.75], ["M9", 134.54, 53.75], ["M9", 134.54, 81.75], ["M9", 134.54, 87.75],
  ["M9", 134.54, 93.75], ["M9", 134.54, 121.75], ["M9", 134.54, 127.75], ["M9", 134.54, 133.75],
  ["M9", 174.54, 41.75], ["M9", 174.54, 47.75], ["M9", 174.54, 53.75], ["M9", 174.54, 81.75],
  ["M9", 174.54, 87.75], ["M9", 174.54, 93.75], ["M9", 174.54, 121.75], ["M9", 174.54, 127.75],
  ["M9", 174.54, 133.75], ["M9", 214.54, 41.75], ["M9", 214.54, 47.75], ["M9", 214.54, 53.75],
  ["M9", 214.54, 81.75], ["M9", 214.54, 87.75], ["M9", 214.54, 93.75], ["M9", 214.54, 121.75],
  ["M9", 214.54, 127.75], ["M9", 214.54, 133.75], ["M9", 254.54, 41.75], ["M9", 254.54, 47.75],
  ["M9", 254.54, 53.75], ["M9", 254.54, 81.75], ["M9", 254.54, 87.75], ["M9", 254.54, 93.75],
  ["M9", 254.54, 121.75], ["M9", 254.54, 127.75], ["M9", 254.54, 133.75], ["M9", 294.54, 41.75],
  ["M9", 294.54, 47.75], ["M9", 294.54, 53.75], ["M9", 294.54, 81.75], ["M9", 294.54, 87.75],
  ["M9", 294.54, 93.75], ["M9", 294.54, 121.75], ["M9", 294.54, 127.75], ["M9", 294.54, 133.75],
  ["M9", 334.54, 41.75], ["M9", 334.54, 47.75], ["M9", 334.54, 53.75], ["M9", 334.54, 81.75],
  ["M9", 334.54, 87.75], ["M9", 334.54, 93.75], ["M9", 334.54, 121.75], ["M9", 334.54, 127.75],
  ["M9", 334.54, 133.75], ["M9", 374.54, 41.75], ["M9", 374.54, 47.75], ["M9", 374.54, 53.75],
  ["M9", 374.54, 81.75], ["M9", 374.54, 87.75], ["M9", 374.54, 93.75], ["M9", 374.54, 121.75],
  ["M9", 374.54, 127.75], ["M9", 374.54, 133.75],
]
sources.VSS = [
  ["M9", 24.54, 21.75], ["M9", 24.54, 27.75], ["M9", 24.54, 33.75], ["M9", 24.54, 61.75],
  ["M9", 24.54, 67.75], ["M9", 24.54, 73.75], ["M9", 24.54, 101.75], ["M9", 24.54, 107.75],
  ["M9", 24.54, 113.75], ["M9", 24.54, 141.75], ["M9", 24.54, 147.75], ["M9", 24.54, 153.75],
  ["M9", 64.54, 21.75], ["M9", 64.54, 27.75], ["M9", 64.54, 33.75], ["M9", 64.54, 61.75],
  ["M9", 64.54, 67.75], ["M9", 64.54, 73.75], ["M9", 64.54, 101.75], ["M9", 64.54, 107.75],
  ["M9", 64.54, 113.75], ["M9", 64.54, 141.75], ["M9", 64.54, 147.75], ["M9", 64.54, 153.75],
  ["M9", 104.54, 21.75], ["M9", 104.54, 27.75], ["M9", 104.54, 33.75], ["M9", 104.54, 61.75],
  ["M9", 104.54, 67.75], ["M9", 104.54, 73.75], ["M9", 104.54, 101.75], ["M9", 104.54, 107.75],
  ["M9", 104.54, 113.75], ["M9", 104.54, 141.75], ["M9", 104.54, 147.75], ["M9", 104.54, 153.75],
  ["M9", 144.54, 21.75], ["M9", 144.54, 27.75], ["M9", 144.54, 33.75], ["M9", 144.54, 61.75],
  ["M9", 144.54, 67.75], ["M9", 144.54, 73.75], ["M9", 144.54, 101.75], ["M9", 144.54, 107.75],
  ["M9", 144.54, 113.75], ["M9", 144.54, 141.75], ["M9", 144.54, 147.75], ["M9", 144.54, 153.75],
  ["M9", 184.54, 21.75], ["M9", 184.54, 27.75], ["M9", 184.54, 33.75], ["M9", 184.54, 61.75],
  ["M9", 184.54, 67.75], ["M9", 184.54, 73.75], ["M9", 184.54, 101.75], ["M9", 184.54, 107.75],
  ["M9", 184.54, 113.75], ["M9", 184.54, 141.75], ["M9", 184.54, 147.75], ["M9", 184.54, 153.75],
  ["M9", 224.54, 21.75], ["M9", 224.54, 27.75], ["M9", 224.54, 33.75], ["M9", 224.54, 61.75],
  ["M9", 224.54, 67.75], ["M9", 224.54, 73.75], ["M9", 224.54, 101.75], ["M9", 224.54, 107.75],
  ["M9", 224.54, 113.75], ["M9", 224.54, 141.75], ["M9", 224.54, 147.75], ["M9", 224.54, 153.75],
  ["M9", 264.54, 21.75], ["M9", 264.54, 27.75], ["M9", 264.54, 33.75], ["M9", 264.54, 61.75],
  ["M9", 264.54, 67.75], ["M9", 264.54, 73.75], ["M9", 264.54, 101.75], ["M9", 264.54, 107.75],
  ["M9", 264.54, 113.75], ["M9", 264.54, 141.75], ["M9", 264.54, 147.75], ["M9", 264.54, 153.75],
  ["M9", 304.54, 21.75], ["M9", 304.54, 27.75], ["M9", 304.54, 33.75], ["M9", 304.54, 61.75],
  ["M9", 304.54, 67.75], ["M9", 304.54, 73.75], ["M9", 304.54, 101.75], ["M9", 304.54, 107.75],
  ["M9", 304.54, 113.75], ["M9", 304.54, 141.75], ["M9", 304.54, 147.75], ["M9", 304.54, 153.75],
  ["M9", 344.54, 21.75], ["M9", 344.54, 27.75], ["M9", 344.54, 33.75], ["M9", 344.54, 61.75],
  ["M9", 344.54, 67.75], ["M9", 344.54, 73.75], ["M9", 344.54, 101.75], ["M9", 344.54, 107.75],
  ["M9", 344.54, 113.75], ["M9", 344.54, 141.75], ["M9", 344.54, 147.75], ["M9", 344.54, 153.75],
  ["M9", 384.54, 21.75], ["M9", 384.54, 27.75], ["M9", 384.54, 33.75], ["M9", 384.54, 61.75],
  ["M9", 384.54, 67.75], ["M9", 384.54, 73.75], ["M9", 384.54, 101.75], ["M9", 384.54, 107.75],
  ["M9", 384.54, 113.75], ["M9", 384.54, 141.75], ["M9", 384.54, 147.75], ["M9", 384.54, 153.75],
]
