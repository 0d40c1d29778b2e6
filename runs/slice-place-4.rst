slice-place-4: setup margin in the placement repair
===================================================

slice-place-3 met timing with 17 ps to spare on the MAC array, where the late kit update will
take out the adder cells and add wire capacitance. ``repair_timing`` now runs with a setup
margin of 40 ps::

    stage 5_place
    wns_ps 35.8
    tns_ps 0.0
    hold_ps -9.5
    cells 25625
    utilization_pct 52.6

The worst flow path is still the ``scan_en`` chain (+35.8 ps). Register to register, the worst
paths run from ``u_vector_store/vector`` through the partial products and six carry-save levels
into ``u_mac_array/g_channel[*].middle_q`` (stage 15+i, 13 cells): +41.8 ps. Inputs have
+246 ps (``valid_line``), outputs over +340 ps.

================  ==============  ==============
figure            slice-place-3   slice-place-4
================  ==============  ==============
WNS (flow)        +7.0 ps         +35.8 ps
worst reg to reg  +17.4 ps        +41.8 ps
TNS               0               0
SLVT              0.06%           0.4%
cells             25,521          25,625
utilization       52.3%           52.6%
================  ==============  ==============

Hold (-9.5 ps with ideal clocks) is left to the clock tree stage. No global route was run, so
no overflow figure exists yet. The placement took 50 s after 85 s of global placement.
