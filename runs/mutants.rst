Mutant survivors
================

The testbench judges the window and weight macros of every slice at their pins, beside the
results at the east port. Each macro model records its enabled accesses while the bench has
tracing on, and the bench predicts every access from the beats and descriptors it has seen
accepted:

* the window write of a feature beat accepted at edge n, at edge n + 3, in bank (row mod 2,
  slot mod 2), macro row div 4, at address 64 ((row div 2) mod 2) + slot div 2, with the
  slice's 64-bit lane as data,
* the weight word write with quarter 3 of each word, at edge n + 3, with all four quarters,
* for tap i of a pixel accepted at edge n, the weight read at edge n + 13 + i, at 9p plus a tap
  whose tag is the i-th smallest of the pixel,
* for a tap that misses, one read of every window bank at edge n + 9 + i, at the rows and slots
  of its neighbourhood, and for a tap that hits, no window read at all.

The tap order and the misses come from the bench's model of the tap issue. It sorts the taps
of a pixel by tag, looks up the first tap of each reuse group, takes the oldest valid match,
allocates in FIFO order and clears the cache at pixel 0 of every pass, as the reference model
does. Taps with equal tags may issue in any order, so a weight read may name any tap of its
group that has not issued yet. An access that is missing, extra or different fails the run.
From two edges before a core reset acts until eight edges after its release no access is
judged.

The design itself is not probed. The sign-off's design check counts every place where the
bench reaches inside the design, and its mutants are simulated on a flattened netlist in which
only macro instances keep their names. The tag cache and the tap issue are therefore judged
where their decisions reach the macros. The cache index of a tap shows at no macro and is not
checked. Allocation keeps the valid tags distinct, so a lookup never matches twice and the
first-match select is checked only through the hits it gives.

Figures
-------

The after column comes from

::

   signoff run signoff/nickeline_dcn.toml -j 4 --only bench,mutants --out build/h2/top
   signoff run signoff/dcn_slice.toml -j 4 --only bench,mutants --out build/h2/slice

and the before column from the same commands, with output folders of their own, on the
testbench and macro models of commit ``6d88134``. Both ran on the RTL frozen at ``da233c4``,
and the draw is the same in both.

=======  =======  ================================  ================================
Level    Draw     Before                            After
=======  =======  ================================  ================================
top      all      27 of 30                          30 of 30
top      control  19 of 20, 2 proved equivalent     20 of 20, 2 proved equivalent
slice    all      28 of 30, 2 proved equivalent,    29 of 30, 2 proved equivalent,
                  1 set aside                       1 set aside
slice    control  16 of 20                          20 of 20
=======  =======  ================================  ================================

The bench passed in every run. After the change the top's bench and mutants took 65 s and
321 s, and the slice's 79 s and 111 s.

Former survivors
----------------

Every mutant below is now caught in ``+test=ahb``, the run that the command names for it. The
quoted line is the first mismatch of that run.

=========  ===============================================  ==============================================
Mutant     Change                                           First mismatch
=========  ===============================================  ==============================================
top 4      ``dcn_tag_cache`` entry valid bit 1 stuck at 0   ``unexpected slice 0 window bank 0 macro 0
           after reset or clear                             read at 5``, a tap that hits entry 1 in the
                                                            model reads the window
top 5      ``dcn_tap_issue`` ``tap_hit`` stuck at 0         ``unexpected slice 0 window bank 0 macro 0
                                                            read at 1``, every tap reads the window
top 14     ``dcn_sort9`` order-matrix term stuck at 1 in    ``slice 2 weight read of tap 6 at issue
           the last stage                                   position 3, expected one of taps
                                                            000100000``, a compare-exchange of the last
                                                            stage no longer follows its comparison
top 106    ``dcn_tag_cache`` ``!core_rst_n`` inverted in    ``unexpected slice 0 window bank 0 macro 0
           the valid bits                                   read at 3``, the cache is empty in every
                                                            cycle
slice 1    ``dcn_window`` ``write_row[2]`` stuck at 1 in    ``unexpected slice 0 window bank 0 macro 1
           the write enable of bank 0, upper macro          write of 70de6cf007c02ff8 at 0``
slice 94   The same in bank 1                               ``unexpected slice 0 window bank 1 macro 1
                                                            write of 934318f448e3a602 at 0``
slice 107  ``dcn_window`` bank 3 write select stuck at 1    ``unexpected slice 0 window bank 3 macro 1
                                                            write of ffffffffffffffff at 127``
slice 91   ``dcn_slice`` ``win_valid_q`` stuck at 1         ``unexpected slice 0 window bank 3 macro 1
                                                            write of ffffffffffffffff at 127``
slice 109  ``dcn_slice`` ``wgt_valid_q`` stuck at 1         ``unexpected slice 0 weight write of word
                                                            63``
=========  ===============================================  ==============================================

Slice mutants 91, 107 and 109 fail at the first judged edge. The simulation starts the unreset
broadcast and input registers at arbitrary values, and the stuck valid or select writes them
into a macro before the first beat has arrived. Later in a run the same mutants also write
again in the gaps of a stalled stream.

Remaining survivor
------------------

Slice 15, ``dcn_slice`` ``entry_line[5]`` inverted (bit 1 of the cache index, Yosys's ``$dff``,
pin Q), stays a survivor of the sign-off, which could not decide it within its time limit. It is
equivalent at every port and at every macro pin, and the proof is the project's own:

::

   sby -f tb/formal/vector_store_permutation.sby --prefix build/h2/formal/run

``entry_line[5]`` feeds only ``entry_line[6]``, the entry index of the vector store, so the
mutant addresses the store with bit 1 of the index inverted, for the writes of misses and the
reads of hits alike. The harness holds two vector stores from a start of zeros, one addressed by
the index and one by the index with bit 1 inverted, each behind the last stage of the valid and
entry lines, and asserts that their vectors are equal in every cycle. ABC's PDR proved the
assertion in 51 s (task ``proof``). The task ``fault`` permutes only the reads of the second
store, and the same engine finds the expected counterexample in the fifth frame.

The proof starts from zeros. After a core reset the store holds what the last group left, and
the two stores then agree only because no hit reads an entry that no miss has written since the
reset, which the tag cache ensures by clearing at reset and at every pass start.

Other runs with these macro models
----------------------------------

=========================================================================================  ============================
Command                                                                                    Result
=========================================================================================  ============================
``make ci-function-top ci-function-slice CI_OUT=build/h2/ci SIGNOFF_JOBS=4``               lock, design and bench pass,
                                                                                           bench/inside 0 places
``make ci-coverage-top ci-coverage-slice CI_OUT=build/h2/ci SIGNOFF_JOBS=4``               100% of lines and branches
                                                                                           at both levels
``make ci-mutants-top ci-mutants-slice CI_OUT=build/h2/ci SIGNOFF_JOBS=4``                 the figures above
``signoff run signoff/dcn_slice.toml -j 4 --only gatesim --out build/h2/gatesim_slice``    20 of 20 pass
``signoff run signoff/nickeline_dcn.toml -j 4 --only gatesim --out build/h2/gatesim_top``  20 of 20 pass
``python3 scripts/scan_shift.py --level dcn_slice --netlist build/dcn_slice/6_final.v``    4 chains pass
``python3 scripts/xprop.py --work build/h2/xprop``                                         pass
=========================================================================================  ============================

The scan shift simulation ran with ``--work build/h2/scan_slice``. That of the top was not run.
