# CLOCK TREE
# The slice is placed with an ideal core_clk. The tree stage will build it from the south pin.
