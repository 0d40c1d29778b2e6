# clock wires
# Tree wires are estimated on M5, whose resistance is a third of the platform's clock figure.
set_wire_rc -clock -layer M5

# tree cells
set_cts_config -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set_cts_config -sink_clustering_size 20 -sink_clustering_max_diameter 40

# memories on the register tree
# The partial-sum memories join the leaf nets of the east column after the build. The four
# slices stay macro sinks, and their views' clock insertion delay sets where their branches end.
set tree_memory_masters {fakeregfile_128x64}
