include = "signoff/nickeline_dcn.limits.toml"
design = "designs/nickeline_dcn.json"
patience = 4

[vars]
slice_views = "build/dcn_slice"

[files]
synth = "build/nickeline_dcn/1_synth.v"
odb = "build/nickeline_dcn/3_place.odb"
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
[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.acknowledge_toggle*", "u_config_cdc.clear_acknowledge*", "u_config_cdc.status_group_active*", "u_config_cdc.status_load_active*"]
reason = "acknowledge toggle, clear acknowledge and status levels, each into two flops on hclk"

[power]
workload = "test=workload"
