# CLOCK TREE
# Each gate moves to the centre of its registers, so that the net behind it,
# which switches with the clock, is short.
set clock_gates_at_sinks 1

# The builder sizes its leaves for a slew of 37.5 ps at the registers, which
# gave about 14 registers a leaf. An aim of 60 ps, far inside the cells'
# limit, lets a leaf drive more of them: in the trial the tree had 2,434
# buffers in place of 2,682, its power fell by 0.44 mW, and its skew stayed
# at 27 ps, inside the 30 ps bound that hold at FF needs.
set clock_max_slew 60
