# the late kit update and the ECO that closes each level on it
# Each level's ECO starts from its frozen 6_final.odb and writes build/LEVEL_eco; the top reads
# the slice's ECO views from build/dcn_slice_eco.
# A run repeats exactly only at the same thread count: the slice's recorded ECO runs used 7, the
# top's 12.
ECO_THREADS ?= 7
ECO_TOP_THREADS ?= 12
RUN_ECO_OPENROAD = $(OPENROAD) -no_init -no_splash -exit -threads $(ECO_THREADS)
KIT_PLATFORM = $(FLOW_HOME)/platforms/asap7
KIT_DIR = build/kit_update
KIT_SOURCES = $(KIT_PLATFORM)/setRC.tcl $(KIT_PLATFORM)/rcx_patterns.rules \
  $(sort $(wildcard $(KIT_PLATFORM)/lib/NLDM/asap7sc7p5t_*.lib*)) $(sort $(wildcard $(KIT_PLATFORM)/lef/asap7sc7p5t_*.lef))
KIT_FILES = $(KIT_DIR)/banned.tcl $(KIT_DIR)/banned.tsv $(KIT_DIR)/setRC.tcl $(KIT_DIR)/rcx_patterns.rules
ECO_FILES = eco/eco.tcl eco/replace.tcl eco/state.tcl eco/route.tcl eco/function.tcl
ECO_ROUNDS ?= 4
# one session a round, each with a log of its own beside the stage's
eco_rounds = sh -c 'for round in $$(seq $(ECO_ROUNDS)); do \
  ECO_ROUND=$$round $(OPENROAD) -no_init -no_splash -exit -threads $(1) -log build/$${LEVEL}_eco/eco_round$$round.log \
  eco/eco.tcl || exit 1; done'
ECO_CHANGES_DIR = build/eco

.PHONY: kit-update eco-replace-test eco-slice eco-top signoff-eco-slice signoff-eco-top eco-changes eco-changes-slice eco-changes-top

kit-update:
	$(STAGE) $(KIT_DIR)/summary.txt scripts/kit_update.py $(KIT_SOURCES) -- python3 scripts/kit_update.py --out $(KIT_DIR)

# every banned function replaced in a small netlist and proved equal
eco-replace-test: kit-update
	KIT_DIR=$(KIT_DIR) eco/test/replace_test.sh build/eco/replace_test

# slice: ECO, GDS and the views for the top, one corner a session
eco-slice: kit-update final-slice
	LEVEL=dcn_slice $(STAGE) build/dcn_slice_eco/6_final.odb $(ECO_FILES) $(dcn_slice_FILES) $(dcn_slice_SDC) \
	  $(KIT_FILES) build/dcn_slice/6_final.odb -- $(call eco_rounds,$(ECO_THREADS))
	$(STAGE) build/dcn_slice_eco/6_final.gds eco/gds.sh build/dcn_slice_eco/6_final.def -- eco/gds.sh dcn_slice build/dcn_slice_eco
	for corner in slow typical fast; do \
	  CORNER=$$corner LEVEL=dcn_slice $(STAGE) build/dcn_slice_eco/dcn_slice_$$corner.lib eco/abstract.tcl $(dcn_slice_FILES) \
	    $(dcn_slice_SDC) $(KIT_FILES) build/dcn_slice_eco/6_final.odb build/dcn_slice_eco/6_final.spef \
	    -- $(RUN_ECO_OPENROAD) eco/abstract.tcl || exit 1; \
	done

ECO_SLICE_VIEWS = build/dcn_slice_eco/dcn_slice.lef build/dcn_slice_eco/dcn_slice_slow.lib \
  build/dcn_slice_eco/dcn_slice_typical.lib build/dcn_slice_eco/dcn_slice_fast.lib

# the top's RTL change, as a patch on a copy of rtl/, its synthesis, and the gates that take the
# frozen top's netlist to that synthesis
# The scan outputs are left out of the comparison, since the layout's chains drive them and the
# synthesis ties them low.
FUNCTION_DIR = build/nickeline_dcn_function
FUNCTION_PATCH = eco/command_reset.patch
FUNCTION_RTL = $(patsubst rtl/%,$(FUNCTION_DIR)/rtl/%,$(nickeline_dcn_RTL))
FUNCTION_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_*.lib*

.PHONY: function-rtl function-synth function-patch

function-rtl:
	$(STAGE) $(FUNCTION_DIR)/rtl/nickeline_dcn.sv eco/function_rtl.sh $(FUNCTION_PATCH) $(nickeline_dcn_RTL) \
	  -- eco/function_rtl.sh $(FUNCTION_DIR) $(FUNCTION_PATCH)

function-synth: function-rtl
	LEVEL=nickeline_dcn BUILD_DIR=$(FUNCTION_DIR) RTL_DIR=$(FUNCTION_DIR)/rtl $(STAGE) $(FUNCTION_DIR)/1_synth.v \
	  flow/synth.tcl flow/platform.tcl flow/nickeline_dcn/setup.tcl $(FUNCTION_RTL) -- $(YOSYS) -c flow/synth.tcl

function-patch: function-synth final-top
	$(STAGE) $(FUNCTION_DIR)/function_patch.tcl eco/function_patch.py build/nickeline_dcn/6_final.v \
	  $(FUNCTION_DIR)/1_synth.v -- python3 eco/function_patch.py --top nickeline_dcn \
	  --layout build/nickeline_dcn/6_final.v --target $(FUNCTION_DIR)/1_synth.v --liberty '$(FUNCTION_LIBERTY)' \
	  --hold scan_en=0 --hold test_mode=0 --ignore-output 'scan_out*' --output $(FUNCTION_DIR)/function_patch.tcl

eco-top: eco-slice final-top function-patch
	LEVEL=nickeline_dcn ECO_FUNCTION_PATCH=$(FUNCTION_DIR)/function_patch.tcl $(STAGE) build/nickeline_dcn_eco/6_final.odb \
	  $(ECO_FILES) $(nickeline_dcn_FILES) $(nickeline_dcn_SDC) $(KIT_FILES) $(ECO_SLICE_VIEWS) \
	  $(FUNCTION_DIR)/function_patch.tcl build/nickeline_dcn/6_final.odb -- $(call eco_rounds,$(ECO_TOP_THREADS))
	$(STAGE) build/nickeline_dcn_eco/6_final.gds eco/gds.sh build/nickeline_dcn_eco/6_final.def \
	  build/dcn_slice_eco/dcn_slice.lef build/dcn_slice_eco/6_final.gds \
	  -- eco/gds.sh nickeline_dcn build/nickeline_dcn_eco build/dcn_slice_eco/dcn_slice.lef build/dcn_slice_eco/6_final.gds
	LEVEL=nickeline_dcn $(STAGE) build/nickeline_dcn_eco/6_final_blocks.odb eco/block_views.tcl $(nickeline_dcn_FILES) \
	  $(ECO_SLICE_VIEWS) build/nickeline_dcn_eco/6_final.def -- $(RUN_ECO_OPENROAD) eco/block_views.tcl

# banned cells left and changed-instance share, from the frozen and the ECO layout
ECO_CHANGES = mkdir -p $(ECO_CHANGES_DIR) && python3 scripts/eco_changes.py --banned $(KIT_DIR)/banned.tsv
ECO_SLICE_LEVEL = --level dcn_slice build/dcn_slice/6_final.def build/dcn_slice_eco/6_final.def
ECO_TOP_LEVEL = --level nickeline_dcn build/nickeline_dcn/6_final.def build/nickeline_dcn_eco/6_final.def

eco-changes-slice: eco-slice
	$(ECO_CHANGES) --output $(ECO_CHANGES_DIR)/eco_changes_slice.txt $(ECO_SLICE_LEVEL)

eco-changes-top: eco-top
	$(ECO_CHANGES) --output $(ECO_CHANGES_DIR)/eco_changes_top.txt $(ECO_TOP_LEVEL)

eco-changes: eco-top
	$(ECO_CHANGES) --output $(ECO_CHANGES_DIR)/eco_changes.txt $(ECO_SLICE_LEVEL) $(ECO_TOP_LEVEL)

# sign-off of each ECO level, then the project's change count, both run whatever the first gave
signoff-eco-slice: eco-slice function-rtl
	@status=0; \
	$(SIGNOFF) run signoff/dcn_slice_eco.toml -j $(SIGNOFF_JOBS) --out build/signoff/dcn_slice_eco || status=1; \
	$(ECO_CHANGES) --output $(ECO_CHANGES_DIR)/eco_changes_slice.txt $(ECO_SLICE_LEVEL) || status=1; \
	exit $$status

signoff-eco-top: eco-top
	@status=0; \
	$(SIGNOFF) run signoff/nickeline_dcn_eco.toml -j $(SIGNOFF_JOBS) --out build/signoff/nickeline_dcn_eco || status=1; \
	$(ECO_CHANGES) --output $(ECO_CHANGES_DIR)/eco_changes_top.txt $(ECO_TOP_LEVEL) || status=1; \
	exit $$status
