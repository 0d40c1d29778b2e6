slice-signoff-3: the slice signed off
=====================================

``signoff run signoff/dcn_slice.toml -j 3 --record`` on the databases of slice-route-2 ended in
SIGNOFF PASS with 28 checks passed. Frozen, antenna, rebuilt, levels, faults and record do not
apply to this configuration (record wrote ``runs/signoff.csv``). It took 11 minutes, with a
slice ECO and the top's flow running beside it.

::

    SIGNOFF PASS dcn_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=======================  ===========================  ==============
figure                   slice-signoff-2              slice-signoff-3
=======================  ===========================  ==============
setup at SS              -37.6 ps                     +5.5 ps
hold at FF               -5.4 ps                      +5.5 ps
clock skew               not in the run record        46.2 ps
clock slew at TT         101.8 ps                     30.8 ps
port skew                not in the run record        28.2 ps
static drop              1.05%                        0.38% (2.69 mV)
placed cells             28,487                       28,595
cell area                3,818.5 um2                  3,851.1 um2
utilization              66.2%                        66.4%
power at TT              95.9 mW                      96.8 mW
=======================  ===========================  ==============

DRC found no marker outside the rules that stock blocks break too (20,745 stock markers, 0
others), and LVS traced every net. The bench, gate-level simulation of the final netlist,
equivalence, coverage and mutants (29 of 30, 20 of 20 in control) passed. The drop map of VDD
on M1 is ``runs/dcn_slice_ir_VDD.png`` and the routed layout ``runs/dcn_slice_layout.png``.
