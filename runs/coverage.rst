Coverage
========

Line and branch coverage of the RTL is taken by the sign-off command over every bench run of a
level together, with ``signoff run signoff/<level>.toml --only coverage -j 4``. The bar is 90% of
lines and 90% of branches at each level. The slice configuration counts only the slice's own
RTL, reached through ``dut.u_slice0`` of the top bench. Exclusions are kept in
``signoff/nickeline_dcn.coverage.toml`` and ``signoff/dcn_slice.coverage.toml``, and
``make ci-coverage-top`` and ``make ci-coverage-slice`` run the check.

=================  =============  ===================  ==========  ===============  ================
run                level          bench                exclusions  lines            branches
=================  =============  ===================  ==========  ===============  ================
top-coverage-1     nickeline_dcn  without test mode    0           975 of 975       283 of 286
                                                                   (100%)           (98.95%)
top-coverage-2     nickeline_dcn  with test mode       0           975 of 975       285 of 286
                                                                   (100%)           (99.65%)
top-coverage-3     nickeline_dcn  with test mode       1           971 of 971       284 of 284
                                                                   (100%)           (100%)
slice-coverage-1   dcn_slice      without test mode    0           139 of 139       26 of 26
                                                                   (100%)           (100%)
slice-coverage-2   dcn_slice      with test mode       0           139 of 139       26 of 26
                                                                   (100%)           (100%)
=================  =============  ===================  ==========  ===============  ================

top-coverage-1 missed three branches: the test-mode arm of both outputs of ``dcn_reset_sync``,
and the false arm of the guard ``if (i + 2 < count)`` in the carry-save function of
``dcn_slice_sum``.

The test-mode arms are reached by the last section of ``+test=resets``. It raises
``test_mode`` with ``scan_en`` low and applies two core resets through the raw port. The first
comes during a held weight load, and ``feat_ready`` must be low after the first edge that samples
``core_rst_n`` low, two edges earlier than through the synchronizer. The second comes at full
rate, one edge before a result is due, and that result must not appear. A load commanded during
the first reset and a group after the second must then run normally. The bench takes each change
of the port as the last synchronizer stage while ``test_mode`` is high. A scratch copy of
``dcn_reset_sync`` without the test-mode select fails the section at its first check, and one
with the select removed from ``reset_n`` alone fails on the result that should have been cut.

The guard in ``dcn_slice_sum`` is excluded. With four slices the loop runs only for ``i = 0``,
and ``i + 2`` is below the row count at both levels of the reduction, so the guard depends on
``SLICES`` alone. The exclusion takes out both points of that line, which removes 4 lines and
2 branches from the counts of top-coverage-3. The slice needs no exclusion.

After the change ``--only lock,design,bench`` passes at both levels, and ``--only mutants``
gives the same counts as before: top 27 of 30 and 19 of 20 in control, slice 28 of 30 and
16 of 20.
