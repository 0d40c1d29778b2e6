slice-place-5: a buffer tree for the scan enable
================================================

slice-place-4 met timing, but its ``scan_en`` still ran through 30 repeaters in series
(850 ps), and the slice's Liberty view handed that to the top as a 113 ps arrival limit on the
``scan_en`` pin (top-place-3). ``repair_design`` buffers along the net's Steiner tree, about one
buffer every fifteen loads, whatever the number of loads.

The placement stage now removes the buffers that global placement put on ``scan_en``, then
splits its loads by place into groups of at most 16, each behind a ``BUFx6f``, level by level up
to the port (``build_fanout_tree`` in ``flow/common.tcl``). On the slice::

    scan_en tree: 236 buffers removed, 2 levels built
    5 ... scan_en_tree3161/Y (BUFx6f_ASAP7_75t_R)   280.3
    6 ... scan_en_tree2937/Y (BUFx6f_ASAP7_75t_R)   350.6

================  ==============  ==============
figure            slice-place-4   slice-place-5
================  ==============  ==============
scan_en to SE     850 ps          351 ps
WNS (flow)        +35.8 ps        +41.9 ps
worst path        scan_en         MAC array
TNS               0               0
cells             25,625          25,594
utilization       52.6%           52.1%
================  ==============  ==============

The worst path is now functional: ``u_vector_store/vector[22]`` to
``u_mac_array/g_channel[2].middle_q[48]``, the partial products and six carry-save levels of
cycle 15+i, at +41.9 ps.
