flow-checks: the flow's own checks on bad inputs
================================================

Each check of the stage scripts was run once on an input made to fail it, on the slice's
global placement (``build/dcn_slice/5_1_global_place.odb``).

A constraint that matches nothing. A copy of ``dcn_slice_func.sdc`` with ``sum_valid`` and a
port ``sum_bogus`` in the output budget::

    [WARNING STA-0366] port 'sum_bogus' not found.
    CHECK FAILED: /tmp/bad1.sdc raised 2 warnings

With a bus pattern (``sum_bogus[*]``) OpenSTA stops the read instead (``Error: bad1.sdc, 46 stoi``),
which fails the stage as well.

An unconstrained endpoint. The same file without the output budget of the slice sums::

    Warning: There are 77 unconstrained endpoints.
      sum_data[0]
    CHECK FAILED: check_setup found unconstrained or unclocked paths

On the top's first netlist the check found two real ones, the reset inputs of both
synchronizers, since ``core_rst_n`` had a ``set_max_delay`` but no input delay to start it::

    Warning: There are 2 unconstrained endpoints.
      u_ahb_regs.u_core_sync/first_stage[4]$_DFF_P_/D
      u_core_reset/stage[0]$_DFF_P_/D

An illegal macro. A window bank moved onto its neighbour and released::

    u_window/g_bank\[0\].g_half\[0\].u_sram/u_macro is not fixed
    u_window/g_bank\[0\].g_half\[1\].u_sram/u_macro overlaps u_window/g_bank\[0\].g_half\[0\].u_sram/u_macro
    MACRO CHECK FAILED: 2 illegal macros

An earlier form of the check also required macros on the row grid and failed all nine, because
``place_macro`` puts them on the M4 pin tracks (0.576 um rather than 0.540 um). That rule was
dropped, since rows are cut around the macros anyway.

An unconnected supply. The first global placement stage ran the supply check before
``global_connect``, and the buffers that timing-driven placement adds had no supply::

    u_mac_array/place1872/VDD is not on a POWER net
    Error: global_place.tcl, 14 2614 supply pins unconnected

``check_power_grid`` then failed on every cell with PSM-0069, because cells are off the rails
until they are legalized. The stage now connects the new cells, and traces only the grid
(``-floorplanning``) before legalization and everything after it.
