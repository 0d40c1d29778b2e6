# views and layout of both levels for the chip, from each level's ECO database as it stands
# make handoff runs no ECO stage itself. HANDOFF_KIT is set empty for a database built on the
# installed kit, such as a frozen one.
HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_SOURCE_dcn_slice ?= build/dcn_slice_eco
HANDOFF_SOURCE_nickeline_dcn ?= build/nickeline_dcn_eco
HANDOFF_KIT ?= build/kit_update
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
HANDOFF_LEVELS = dcn_slice nickeline_dcn
RUN_HANDOFF_OPENROAD = $(OPENROAD) -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_RC = $(if $(HANDOFF_KIT),$(HANDOFF_KIT),$(FLOW_HOME)/platforms/asap7)
HANDOFF_RC_FILES = $(HANDOFF_RC)/rcx_patterns.rules $(HANDOFF_RC)/setRC.tcl
HANDOFF_LIB_FILES = $(if $(HANDOFF_KIT),$(sort $(wildcard $(HANDOFF_KIT)/lib/*.lib*)))
HANDOFF_VIEWS = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(level)/$(level),.gds .lef .v _rc_nominal.spef \
  $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_MODES:%=_%.sdc)))

.PHONY: handoff handoff-slice handoff-top

# one level: LEF and SPEF, then Liberty one corner a session, and the copies
# The session's settings go after the stage's "--", so that the digest covers them.
define handoff_level
$(1)_HANDOFF = $(HANDOFF_DIR)/$(1)
$(1)_HANDOFF_SOURCE = $$(HANDOFF_SOURCE_$(1))
$(1)_HANDOFF_FILES = flow/handoff.tcl $(FLOW_COMMON) flow/$(1)/setup.tcl $$($(1)_HANDOFF_SOURCE)/6_final.odb
$(1)_HANDOFF_RUN = LEVEL=$(1) SOURCE_DIR=$$($(1)_HANDOFF_SOURCE) HANDOFF_DIR=$$($(1)_HANDOFF) KIT_DIR=$(HANDOFF_KIT) \
  BLOCK_DIR=$(HANDOFF_DIR)/dcn_slice $(RUN_HANDOFF_OPENROAD) flow/handoff.tcl

handoff-$(2): $(3)
	$(STAGE) $$($(1)_HANDOFF)/$(1)_rc_nominal.spef $$($(1)_HANDOFF_FILES) $$(HANDOFF_RC_FILES) \
	  -- env VIEW=spef $$($(1)_HANDOFF_RUN)
	for corner in $(HANDOFF_CORNERS); do \
	  $(STAGE) $$($(1)_HANDOFF)/$(1)_$$$$corner.lib $$($(1)_HANDOFF_FILES) $$(HANDOFF_RC_FILES) $$(HANDOFF_LIB_FILES) \
	    constraints/$(1)_func.sdc $$($(1)_HANDOFF)/$(1)_rc_nominal.spef $(if $(3),$(HANDOFF_DIR)/dcn_slice/dcn_slice_$$$$corner.lib) \
	    -- env VIEW=liberty CORNER=$$$$corner $$($(1)_HANDOFF_RUN) || exit 1; \
	done
	$(STAGE) $$($(1)_HANDOFF)/$(1).gds $$($(1)_HANDOFF_SOURCE)/6_final.gds \
	  -- cp $$($(1)_HANDOFF_SOURCE)/6_final.gds $$($(1)_HANDOFF)/$(1).gds
	$(STAGE) $$($(1)_HANDOFF)/$(1).v $$($(1)_HANDOFF_SOURCE)/6_final.v \
	  -- cp $$($(1)_HANDOFF_SOURCE)/6_final.v $$($(1)_HANDOFF)/$(1).v
	for mode in $(HANDOFF_MODES); do \
	  $(STAGE) $$($(1)_HANDOFF)/$(1)_$$$$mode.sdc constraints/$(1)_$$$$mode.sdc \
	    -- cp constraints/$(1)_$$$$mode.sdc $$($(1)_HANDOFF)/$(1)_$$$$mode.sdc || exit 1; \
	done
endef

$(eval $(call handoff_level,dcn_slice,slice,))
$(eval $(call handoff_level,nickeline_dcn,top,handoff-slice))

# index of the handoff, with a checksum of each view
handoff: handoff-slice handoff-top
	{ echo "Nickeline-DCN views, written by make handoff (mk/handoff.mk)."; \
	  echo "dcn_slice from $(HANDOFF_SOURCE_dcn_slice), nickeline_dcn from $(HANDOFF_SOURCE_nickeline_dcn)."; \
	  echo "Liberty cells and extraction rules from $(HANDOFF_RC)."; \
	  echo "The kit has one RC corner, so each level has one SPEF, LEVEL_rc_nominal.spef, with which"; \
	  echo "its Liberty views at SS, TT and FF were written. The .sha256 and .log files are stage records."; \
	  echo; cd $(HANDOFF_DIR) && stat -c '%12s  %n' $(HANDOFF_VIEWS); } > $(HANDOFF_DIR)/README.txt
	cd $(HANDOFF_DIR) && sha256sum $(HANDOFF_VIEWS) > SHA256SUMS
	cat $(HANDOFF_DIR)/README.txt
