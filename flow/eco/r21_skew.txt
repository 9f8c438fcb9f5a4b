# Clock skew on run r21: the tree's long-net split moved clkbuf_5_21_0_clk_regs next to
# u_ram/pair_rvalid[3], which that fifth-level net drives directly. The register is clocked at
# 293.1 ps at SS on sign-off's extraction, 14 ps ahead of every other register, and the block's
# skew reads 92.7 ps against 80. On the leaf net of its neighbours in pair 2's channel (nine
# registers at 320 to 336 ps, the nearest 10.3 um away) it stops setting the earliest arrival. Its
# paths have room for the later edge: +69.6 ps of hold at D and +51.4 ps at SI at FF, and +521 ps
# of setup at SS into lane 3's read clock gates.
endpoint u_ram/pair_rvalid[3]$_SDFF_PP0_/D
connect u_ram/pair_rvalid[3]$_SDFF_PP0_/CLK clknet_leaf_430_clk_regs
