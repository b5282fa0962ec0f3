# The tree builder spends skew on setup unless it is bounded. 30 ps keeps the registers at the
# ports near the mean arrival that the port budgets count from.
lappend tree_options -max_skew 30
