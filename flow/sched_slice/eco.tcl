# CLOSED-LIST SELECT
# The copies of the closed-list select launch the compactor loop into the accumulator buffers,
# whose gated clocks arrived about 100 ps ahead of the free registers at global route (386 ps
# against 289 ps at the slow corner). Their clock pins go up two levels of the register tree.
set clock_early_registers {u_mask_acc/closed_select* 2}
