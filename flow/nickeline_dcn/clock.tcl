# clock wires
# Tree wires are estimated on M5, whose resistance is a third of the platform's clock figure.
set_wire_rc -clock -layer M5

# tree cells
set_cts_config -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# Leaves of at most 12 sinks within 25 um hold the clock slew under the 60 ps allowed at the
# typical corner. Leaves of 20 within 40 um reached 102 ps in the slice.
set_cts_config -sink_clustering_size 12 -sink_clustering_max_diameter 25

# memories on the register tree
# The partial-sum memories join the leaf nets of the east column after the build. The four
# slices stay macro sinks, and their views' clock insertion delay sets where their branches end.
set tree_memory_masters {fakeregfile_128x64}
