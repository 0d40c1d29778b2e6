.PHONY: ci-coverage-top ci-coverage-slice

ci-coverage-top: function-rtl kit-update
	$(SIGNOFF) run signoff/nickeline_dcn_eco.toml -j $(SIGNOFF_JOBS) --only coverage --out $(CI_OUT)/ci_nickeline_dcn_coverage

ci-coverage-slice: function-rtl
	$(SIGNOFF) run signoff/dcn_slice.toml -j $(SIGNOFF_JOBS) --only coverage --out $(CI_OUT)/ci_dcn_slice_coverage
