# scan shift and reset simulations
SCAN_SLICE_NETLIST ?= build/dcn_slice/6_final.v
SCAN_TOP_NETLIST ?= build/nickeline_dcn/6_final.v

.PHONY: scan-sim-slice scan-sim-top xprop xprop-eco

scan-sim-slice:
	python3 scripts/scan_shift.py --level dcn_slice --netlist $(SCAN_SLICE_NETLIST)

# the top's netlist holds the slice as an instance of dcn_slice, so both are read
scan-sim-top:
	python3 scripts/scan_shift.py --level nickeline_dcn --netlist $(SCAN_TOP_NETLIST) \
	  --block-netlist $(SCAN_SLICE_NETLIST)

xprop:
	python3 scripts/xprop.py

# the top's RTL with the patch in eco/
xprop-eco: function-rtl
	python3 scripts/xprop.py --source-root $(FUNCTION_DIR) --work build/scansim/xprop_eco
