STA ?= sta
HIERARCHY_DIR := build/hierarchy
HIERARCHY_THREADS ?= 4
HIERARCHY_RUNS ?= build/signoff
HIERARCHY_STAGE ?= 6_final
HIERARCHY_CLOCKS ?= propagated
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF

# the sign-off runs and databases of each level, the ECO's with the updated kit
HIERARCHY_TOP_RUN ?= nickeline_dcn
HIERARCHY_SLICE_RUN ?= dcn_slice
HIERARCHY_KIT ?=

TOP_NETLIST = $(HIERARCHY_RUNS)/$(HIERARCHY_TOP_RUN)/layout/final.v
SLICE_NETLIST = $(HIERARCHY_RUNS)/$(HIERARCHY_SLICE_RUN)/layout/final.v
TOP_DATABASE = build/$(HIERARCHY_TOP_RUN)/$(HIERARCHY_STAGE).odb
SLICE_DATABASE = build/$(HIERARCHY_SLICE_RUN)/$(HIERARCHY_STAGE).odb

HIERARCHY_CHECKS := flat-timing hierarchy-skew slvt-share partition-utilization channel-width

.PHONY: hierarchy-checks hierarchy-checks-eco $(HIERARCHY_CHECKS)

# every check, also after one has failed
hierarchy-checks:
	$(MAKE) --no-print-directory -k $(HIERARCHY_CHECKS)

hierarchy-checks-eco:
	$(MAKE) --no-print-directory -k $(HIERARCHY_CHECKS) HIERARCHY_DIR=build/hierarchy_eco \
	  HIERARCHY_TOP_RUN=nickeline_dcn_eco HIERARCHY_SLICE_RUN=dcn_slice_eco HIERARCHY_KIT=build/kit_update

# one flat session a mode and corner
# A session that fails leaves no figures, which its check then reports.
define flat_session
.PHONY: flat-$(1)-$(2)
flat-$(1)-$(2):
	rm -rf $(HIERARCHY_DIR)/flat/$(1)_$(2)
	mkdir -p $(HIERARCHY_DIR)/flat
	MODE=$(1) CORNER=$(2) CLOCKS=$(HIERARCHY_CLOCKS) KIT_DIR=$(HIERARCHY_KIT) OUT_DIR=$(HIERARCHY_DIR)/flat/$(1)_$(2) \
	  TOP_NETLIST=$(TOP_NETLIST) SLICE_NETLIST=$(SLICE_NETLIST) SDC=constraints/nickeline_dcn_$(1).sdc \
	  TOP_SPEF=$(HIERARCHY_RUNS)/$(HIERARCHY_TOP_RUN)/parasitics/$(2).spef \
	  SLICE_SPEF=$(HIERARCHY_RUNS)/$(HIERARCHY_SLICE_RUN)/parasitics/$(2).spef \
	  $(STA) -no_init -no_splash -threads $(HIERARCHY_THREADS) -exit scripts/flat_timing.tcl \
	  > $(HIERARCHY_DIR)/flat/$(1)_$(2).log 2>&1 || tail -3 $(HIERARCHY_DIR)/flat/$(1)_$(2).log
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

flat-timing: $(foreach mode,$(FLAT_MODES),$(addprefix flat-$(mode)-,$(FLAT_CORNERS)))
	rm -f $(HIERARCHY_DIR)/flat_timing.txt
	python3 scripts/flat_report.py flat_timing $(HIERARCHY_DIR)/flat_timing.txt \
	  $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(HIERARCHY_DIR)/flat/$(mode)_$(corner)/figures.txt))

hierarchy-skew: $(addprefix flat-func-,$(FLAT_CORNERS))
	rm -f $(HIERARCHY_DIR)/hierarchy_skew.txt
	python3 scripts/flat_report.py hierarchy_skew $(HIERARCHY_DIR)/hierarchy_skew.txt \
	  $(foreach corner,$(FLAT_CORNERS),$(HIERARCHY_DIR)/flat/func_$(corner)/figures.txt)

slvt-share:
	mkdir -p $(HIERARCHY_DIR) && rm -f $(HIERARCHY_DIR)/slvt_share.txt
	python3 scripts/slvt_share.py --top $(TOP_NETLIST) --slice $(SLICE_NETLIST) --output $(HIERARCHY_DIR)/slvt_share.txt

partition-utilization:
	mkdir -p $(HIERARCHY_DIR) && rm -f $(HIERARCHY_DIR)/partition_utilization.txt
	python3 scripts/partitions.py partition_utilization --slice-start $(SLICE_PLACED) --slice $(SLICE_DATABASE) \
	  --top $(TOP_DATABASE) --output $(HIERARCHY_DIR)/partition_utilization.txt

channel-width:
	mkdir -p $(HIERARCHY_DIR) && rm -f $(HIERARCHY_DIR)/channel_width.txt
	python3 scripts/partitions.py channel_width --top $(TOP_DATABASE) --output $(HIERARCHY_DIR)/channel_width.txt
