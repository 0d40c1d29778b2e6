top-signoff-3: the top on the clock trunk, its own grid and the new mapping
===========================================================================

``signoff run signoff/nickeline_dcn.toml -j 4 --record`` on the databases of top-route-3, with
the views of slice-route-2, ended in SIGNOFF FAIL after 34 minutes with 23 checks passed::

    SIGNOFF FAIL nickeline_dcn (not signed off): 23 passed; failed: ir, slack, clocks, constrained, levels; open: electrical

The functional mode is closed at every corner: setup +5.1 ps at SS and hold +3.7 ps at FF,
port skew 44.3 ps against 46.9 ps, clock slew 33.0 ps at TT. The static drop is 10.05 mV
(1.44%) against 2.5%. DRC found no marker outside the rules that stock blocks break too
(161,751 stock markers, 0 others), and LVS, equivalence, the bench, every gate-level run,
coverage and mutants (30 of 30, 20 of 20 in control) passed. ``ir`` and ``clocks`` failed only
because their rows in ``signoff/pending`` no longer match a miss. The misses::

    slack setup/shift/SS: -3.5686 ns, core_rst_n to u_ahb_regs.u_core_sync/first_stage[4]; 1 endpoint
    slack hold/shift/SS: -0.055207 ns, core_rst_n to u_core_reset/stage[0]; 1 endpoint
    electrical slew/func/SS: 42 pins over; worst u_core_reset/_7_/A1 0.5695 ns (at most 0.32)
    electrical port_buffers: 9 ports meet logic with no buffer or pad between: hreadyout, scan_out[10] ...
    constrained crossings/shift: core_clk to hclk: no bound on the paths to u_ahb_regs.u_core_sync/first_stage[4]
    levels: the top's own run fails

Causes. In shift mode ``core_rst_n`` was timed with the scan inputs' 4 ns budget, and it also
enters the fabric side's synchronizer, which the crossings bound to 937 ps; its budget is now
the west inputs' 400 ps. A false path tried in its place left the crossing unbounded, which
``constrained`` failed, and was taken out. The reset chain's first stage misses hold in shift
mode only, because the flow repairs hold with the functional constraints, where the reset is
asynchronous. The slew misses are the ``test_mode`` port net, which has a tree but no port
buffer, and BUFx2 drivers of the slice broadcast lanes that the repair after routing, skipped at
the top (top-route-3), would have resized. The output ports have no buffers.

The project's checks on the same outputs:

=========================  ==============================================  ========
check                      figure                                          verdict
=========================  ==============================================  ========
flat timing, func SS       setup +5.1 ps, hold +16.3 ps                    met
flat timing, func FF       setup +194.5 ps, hold +3.6 ps                   met
flat timing, shift SS, FF  hold -56.7 ps and -43.7 ps, the reset chain      missed
hierarchy skew             124.6 ps at SS, 74.7 ps at FF (limit 100)       missed
SLVT share                 slice 0.7%, top 9.0%, design 3.0%               met
partition utilization      slice 53.8% at placement                        met
channel width              9.9 um between each pair of slices              met
=========================  ==============================================  ========

At SS the west port registers are clocked first (374.5 ps) and the partial-sum memories last
(499.1 ps). Power at TT is 425.1 mW, of which 404.8 mW is the slices' and the memories'.
Placed cells are 4 x 28,595 + 44,389 = 158,769, and the routed layout is
``runs/nickeline_dcn_layout.png``.
