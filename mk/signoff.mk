# full sign-off of both levels, from the RTL to GDS, then of the ECO on the kit update
# The command's verdict and each project check are printed in turn, and the target fails when
# any of them did, after all have run.
SIGNOFF_STEPS := signoff-slice signoff-top scan-sim-slice scan-sim-top xprop hierarchy-checks \
  eco-replace-test signoff-eco-slice signoff-eco-top hierarchy-checks-eco xprop-eco

.PHONY: signoff signoff-slice signoff-top
signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	echo "failed:$${failed:- none}"; \
	[ -z "$$failed" ]

signoff-slice: gds-slice function-rtl
	$(SIGNOFF) run signoff/dcn_slice.toml -j $(SIGNOFF_JOBS) --out build/signoff/dcn_slice

signoff-top: gds-top
	$(SIGNOFF) run signoff/nickeline_dcn.toml -j $(SIGNOFF_JOBS) --out build/signoff/nickeline_dcn
