# TREE SKEW BOUND
# Without a bound the tree builder spends skew on the data paths, which the skew limits of the
# specification do not allow.
lappend tree_args -max_skew 0.2
