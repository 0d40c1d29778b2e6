Mutant survivors
================

``signoff run signoff/nickeline_dcn.toml --only mutants`` and the same for ``dcn_slice`` passed
both bars (top 27 of 30 and 19 of 20 in control, slice 28 of 30 and 16 of 20). The survivors
below were read one by one. None of them has a test that kills it yet, and each stays listed
here. For each, the reasoning says why no port shows it under the stream and register rules of
the specification. That reasoning was not proved by a tool, since the equivalence proof of the
sign-off command did not finish on a design of this size.

Top
---

=====================================================  =============================================
mutant                                                 why no test sees it
=====================================================  =============================================
``dcn_tag_cache`` entry valid bit 1 stuck at 0 after   Entry 1 is then never valid, so every lookup
reset or clear                                         that would hit it misses and the slices
                                                       interpolate again from the same window data.
                                                       Results are unchanged; only the hit rate drops.
``dcn_tag_cache`` ``!core_rst_n`` inverted in the      The cache is cleared in every cycle, so every
valid bits                                             tap misses. Same as above.
``dcn_tap_issue`` ``tap_hit`` stuck at 0               Every tap interpolates afresh. A hit only saves
                                                       the window read, so results are unchanged.
``dcn_sort9`` order-matrix term stuck at 1             The taps of a pixel leave in another order. The
                                                       tap sum does not depend on order, and reuse
                                                       groups only change the hit rate.
=====================================================  =============================================

The reuse cache is a power feature: a hit gives the same vector as a fresh interpolation,
because the window slots it was read from cannot change within a pass. Its hit and miss counts
are not visible at any port, so only an assertion inside the design or a power figure could
show these mutants.

Slice
-----

=====================================================  =============================================
mutant                                                 why no test sees it
=====================================================  =============================================
``dcn_window`` ``write_row[2]`` stuck at 1 in the      A write of rows 0 to 3 also lands in the
write enable of bank 0 (and bank 1), upper macro       upper macro of its bank, at the address of
                                                       row 4 or 6 of the same slot. Beats come in
                                                       row order, so rows 4 to 7 of that slot are
                                                       written right after and before any read.
``dcn_window`` bank 3 write select stuck at 1          The same: extra writes that the rest of the
                                                       column overwrites before it is read.
``dcn_slice`` ``entry_line[5]`` inverted               The vector store is written and read through
                                                       the same delayed entry index, so the index is
                                                       permuted consistently.
``dcn_slice`` ``win_valid_q`` stuck at 1               The last window write is repeated with data
                                                       that either equals it or lands in a slot that
                                                       the next pass writes before it reads.
``dcn_slice`` ``wgt_valid_q`` stuck at 1               Outside a load the broadcast quarter is 0
                                                       (the quarter count has wrapped), so only
                                                       quarter 0 is staged again, and the next load
                                                       writes it before its quarter 3. Inside a load
                                                       a repeated quarter 3 writes the same word
                                                       with the same data.
=====================================================  =============================================

One more slice mutant, the test enable of a vector-store clock gate stuck at 0, was set aside by
the command because it shows only when ``scan_en`` rises.
