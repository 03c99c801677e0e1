# the builder balances every tree, and with a skew bound of 0 later repairs leave the tree as built
set ::clock_tree_options {-max_skew 0}
