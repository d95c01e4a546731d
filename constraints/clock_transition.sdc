# Clock transition limit of the configurations that a chip takes with release 1.2's abstract: every pin of both
# clock trees, at every corner and in every mode that reads this file after its own constraints (specification,
# section Clock transition limit). Data pins keep the library's limits.
set_max_transition 0.150 -clock_path [get_clocks {core_clk hclk}]
