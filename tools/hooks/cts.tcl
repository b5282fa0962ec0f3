# The tree builder spends skew on setup unless it is bounded. 30 ps keeps the registers at the
# ports near the mean arrival that the port budgets count from. Edges of 40 ps at SS on the
# estimated wires leave the registers' pins under the 60 ps limit at TT once routed.
lappend tree_options -max_skew 30 -max_slew 40
