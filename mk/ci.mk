SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
CI_OUT := build/signoff
SLICE_GLOBAL ?= build/dcn_slice/5_1_global_place.odb
SLICE_PLACED ?= build/dcn_slice/5_place.odb
TOP_SYNTH ?= build/nickeline_dcn/1_synth.v

CI_STEPS := ci-function-top ci-function-slice ci-coverage-top ci-coverage-slice ci-mutants-top ci-mutants-slice \
	ci-flow ci-early-slice ci-early-top ci-floorplan

.PHONY: ci ci-function-top ci-function-slice ci-mutants-top ci-mutants-slice \
	ci-early-slice ci-early-top ci-floorplan

# stop at the first failing step, and count the steps that ran
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); verdict=passed; \
	  else \
	    failed=$$((failed + 1)); verdict=failed; \
	  fi; \
	  echo "$$step $$verdict in $$(( $$(date +%s) - start )) s"; \
	  [ $$verdict = passed ] || break; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The top is judged by its ECO configuration, whose RTL carries the patch in eco/ and whose
# corners read the updated kit.
ci-function-top: function-rtl kit-update
	$(SIGNOFF) run signoff/nickeline_dcn_eco.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(CI_OUT)/ci_top

# The slice's bench runs inside the top as it stands, with the patch in eco/.
ci-function-slice: function-rtl
	$(SIGNOFF) run signoff/dcn_slice.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(CI_OUT)/ci_slice

ci-mutants-top: function-rtl kit-update
	$(SIGNOFF) run signoff/nickeline_dcn_eco.toml -j $(SIGNOFF_JOBS) --only mutants --out $(CI_OUT)/ci_top_mutants

ci-mutants-slice: function-rtl
	$(SIGNOFF) run signoff/dcn_slice.toml -j $(SIGNOFF_JOBS) --only mutants --out $(CI_OUT)/ci_slice_mutants

ci-early-slice:
	$(SIGNOFF) run signoff/dcn_slice.toml -j $(SIGNOFF_JOBS) --early $(SLICE_GLOBAL) --out $(CI_OUT)/ci_slice_early

# The flow writes the slice's slow view alone, and an early run wants every corner or none, so
# the slice is taken by its RTL ports here and the paths into it wait for the whole run.
ci-early-top:
	$(MAKE) --no-print-directory synth-top
	$(SIGNOFF) run signoff/nickeline_dcn.toml -j $(SIGNOFF_JOBS) -D slice_views=$(CI_OUT)/no_slice_views \
	  --early $(TOP_SYNTH) --out $(CI_OUT)/ci_top_early

# the top's synthesis has placed the slice by now, so the legalized placement is judged
ci-floorplan:
	$(MAKE) --no-print-directory place-slice
	python3 scripts/check_floorplan.py --level dcn_slice --stage placed $(SLICE_PLACED)
