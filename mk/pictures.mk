# pictures for runs/: the routed layout of each level, frozen and ECO, and the static drop of
# each rail from the sign-off's grid analysis
LAYOUT_LAYERS = $(if $(findstring nickeline,$*),M2 M3 M4 M6 M7,M2 M3 M4 M6)
LAYOUT_WIDTH = $(if $(findstring nickeline,$*),1600,500)

.PHONY: pictures
pictures: runs/dcn_slice_ir_VDD.png runs/nickeline_dcn_ir_VDD.png runs/dcn_slice_layout.png runs/nickeline_dcn_layout.png runs/dcn_slice_eco_layout.png \
  runs/nickeline_dcn_eco_layout.png

runs/%_layout.png: build/%/6_final.gds flow/layout_image.py
	$(PYTHON_EXE) flow/layout_image.py $< $@ --width $(LAYOUT_WIDTH) --show $(LAYOUT_LAYERS)

runs/%_ir_VDD.png: build/signoff/%/ir/VDD.voltage.csv scripts/ir_image.py
	python3 scripts/ir_image.py $< $@ --supply 0.7 --width $(if $(findstring nickeline,$*),800,300)

runs/%_ir_VSS.png: build/signoff/%/ir/VSS.voltage.csv scripts/ir_image.py
	python3 scripts/ir_image.py $< $@ --supply 0 --width $(if $(findstring nickeline,$*),800,300)

# worst setup slack at SS by path class, for the run records
.PHONY: path-classes
path-classes:
	LEVEL=dcn_slice $(RUN_OPENROAD) flow/path_classes.tcl | grep -A8 "^setup slack"
	LEVEL=nickeline_dcn $(RUN_OPENROAD) flow/path_classes.tcl | grep -A8 "^setup slack"
	LEVEL=dcn_slice BUILD_DIR=build/dcn_slice_eco KIT_DIR=build/kit_update \
	  $(RUN_OPENROAD) flow/path_classes.tcl | grep -A8 "^setup slack"
	LEVEL=nickeline_dcn BUILD_DIR=build/nickeline_dcn_eco KIT_DIR=build/kit_update BLOCK_DIR=build/dcn_slice_eco \
	  $(RUN_OPENROAD) flow/path_classes.tcl | grep -A8 "^setup slack"
