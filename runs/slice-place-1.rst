slice-place-1: scan enable strung through one chain of repeaters
================================================================

First placement of ``dcn_slice`` (``make place-slice``) at 937 ps, SS 0.63 V 100 C, ideal
clocks, with ``scan_en`` left free and given the 400 ps budget of a west input::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: u_weights/weights[29]$_DFF_P_
         9   15.4   88.4   44.0  444.0 v scan_en (in)
         2    4.5   16.9   35.3  479.3 v wire605/Y (BUFx16f_ASAP7_75t_SL)
         ...
         5    5.8   10.4   18.6  867.4 v load_slew457/Y (BUFx12f_ASAP7_75t_SL)
                                  -8.6   slack (VIOLATED)
    [WARNING RSZ-0062] Unable to repair all setup violations.

Every failing endpoint was a scan enable pin. ``repair_design`` buffers the 2,989 ``SE`` pins
along the net's Steiner tree, which gives a chain of 16 repeaters and 420 ps. Register to
register, the worst path had 76 ps of slack (``u_vector_store/vector`` into the MAC array's
first carry-save levels).

The functional mode holds ``scan_en`` by case analysis and the shift mode runs at 10 ns, so the
400 ps budget only served the flow. The functional SDC now gives ``scan_en`` an input delay of
0 ps, so the flow, which leaves the port free for the scan paths' hold repair, times the chain
against the whole cycle.

=================  ==============  ==============
figure             slice-place-1   slice-place-2
=================  ==============  ==============
WNS (flow)         -8.6 ps         +5.4 ps
TNS                -93.5 ps        0
worst reg to reg   +76.0 ps        +77.4 ps
utilization        52.5%           51.9%
SLVT               n/a             31.2%
=================  ==============  ==============

The chain itself is left as it is: the slice's Liberty view then asks for ``scan_en`` 113 ps
after the clock at the top (see top-place-3). A buffer tree for ``scan_en`` is still to be built.
