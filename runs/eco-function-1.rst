eco-function-1: the command-path reset faults and the top's RTL change
=====================================================================

Two faults in the top's command path break the rules for a reset of one domain. The testbench
of commit ``142c2e4`` catches both on the frozen RTL, in ``+test=resets`` and ``+test=joint``
(``signoff run signoff/nickeline_dcn.toml --only design,bench``)::

    fail run/test=resets: BENCH FAIL 10 errors in resets/seed 1, first: core cycle 7108: ready high
      with no weight load commanded (feat_ready=1 desc_ready=0), after the CTRL write of 00000003
      cut by hresetn at the end of its wait state
    fail run/test=joint: BENCH FAIL 18 errors in joint/seed 1, first: core cycle 16620: load of
      group 69 (core reset 15 cycles into the load) lost: core_rst_n fell at 15516.486 ns before
      its feat_ready rose (CTRL write at 15515.845 ns)

The earlier bench accepted the second case as a load cut before its ready rose, and cut no
register or CTRL write with ``hresetn`` at the edge where it acts.

Causes
------

``dcn_ahb_regs`` formed its write enables from the data-phase flops alone. Those flops clear at
the edge that samples ``hresetn`` low, which is the same edge at which the enables still flip the
request toggle and load the held and writable sets. So a CTRL write whose wait state ends with
``hresetn`` low issued its command, and a SHAPE, REQUANT or BIAS write cut the same way still
changed its register.

``dcn_config_cdc`` let the core take a command while ``reset_n``, the third stage of the core
reset synchronizer, was still high. In the up to three cycles between the pin's fall and
``reset_n``, ``dcn_feature_in`` could take a LOAD, enter LOAD and be reset to IDLE. The take
toggle and the acknowledge delay line survive a core reset alone, so the acknowledge still
returned, CMD_PENDING cleared and the LOAD was lost. Gating the take with an earlier stage only
narrows that window, since a take decided in the cycle in which the pin falls is still cut.

Change
------

``eco/command_reset.patch`` qualifies the four write enables with ``hresetn``, and makes the core
take nothing while ``early_reset_n`` is asserted and set its take toggle and the three delay
flops back to the acknowledge toggle. A take whose acknowledge has not left is thereby returned
and taken again after the guard. The interface now states the boundary in port terms: a LOAD
whose ``feat_ready`` had not risen when ``core_rst_n`` fell runs after the guard, one cycle
after the rise either outcome may occur, and later the group is abandoned.

On the patched RTL the ECO configuration passes design and bench (14 of 14), coverage (4 of 4)
and mutants (30 of 30, and 20 of 20 in control), and the four-state reset simulation passes
(``make xprop-eco``). With only the ``dcn_ahb_regs`` part of the patch, ``+test=joint`` still
fails; with only the ``dcn_config_cdc`` part, ``+test=resets`` fails.

The frozen RTL stays as it is, so ``make`` rebuilds the frozen databases, and its two failing
bench runs are listed in ``signoff/pending``.

Functional ECO
--------------

The synthesis of the patched RTL has 10 cells more than the frozen one (37,123 against 37,113)
and different names for every gate. ``eco/function_patch.py`` found 546 of 5,088 registers whose
next state differs: the writable and held sets, the request toggle, the applied set, the take
toggle, its delay line and the acknowledge toggle. Traced against the frozen synthesis, the
patch is 27 cells and 36 pin moves, with most buffer trees moved whole at their roots. The
patched netlist agrees with the new synthesis on two fresh sets of 65,536 patterns. With the 12
moves onto the new ``command_write`` left out, the same step reports 360 registers that differ
and fails.

The patch for the layout is computed in the top's ECO stage against the frozen routed netlist
(``make function-patch``), and applied in round 1 ahead of the banned-cell replacements.

A trial on the top's placed database of this session (``5_place.odb``, written out as Verilog)
first stopped on two differences between the netlists' names: the layout separates the levels
of the synchronizer and memory wrappers with ``/`` where the synthesis uses ``.``, and it drives
the scan outputs, which the synthesis ties low. With both handled, the patch was 27 cells and 38
pin moves. ``eco/function.tcl`` applied it to a copy of that database, added the 27 cells, moved
the 38 pins and removed the 10 cells left without loads, and the netlist written after that
agreed with the patched synthesis at every register (a second run of the step found nothing to
change).

On the frozen routed top of this session (top-route-8, which repeats top-route-7 at +5.1 ps
setup and +3.1 ps hold), ``make function-patch`` gave the same 27 cells and 38 pin moves::

    registers 5088, changed 546, outputs changed 0
    whole buffer trees: new cells 27, moved pins 38, differences 0
    patched layout agrees with the target at every register and output

Applied to a copy of that database in OpenROAD, it removed 10 cells left without loads, and the
netlist written afterwards agreed with the patched synthesis at every register.

A trial of the top's ECO round 1 (``eco/eco.tcl`` on 4 threads, into a scratch folder, with the
frozen slice's views in place of the slice's ECO views) applied the patch ahead of the
replacements, replaced the same 6,858 banned instances as eco-top-3 and reached detailed routing
without error, after which it was stopped::

    function patch: 27 cells added, 38 pins moved, 10 cells left without loads removed
    changes after legalized, round 1: replacing 8638 added 104 removed 10 resized 93 moved 0, beyond the replacements 207 (0.43% of 48122)

Not run yet: the top's ECO stage with the change (``make eco-top``), and so its routed database,
sign-off, flat timing, hierarchy checks and hand-off. The equivalence of the patched layout with
the patched synthesis has been checked by simulation only, and the formal proof is left to the
sign-off of that database.

The top's ECO stage with the change was run later as eco-top-4.
