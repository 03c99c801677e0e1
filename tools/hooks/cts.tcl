# the builder balances every tree, and with a skew bound of 0 later repairs leave the tree as built
set ::clock_tree_options {-max_skew 0}

# hold repair pads only the ends under the margin; by default it also pads ends that meet it narrowly
set ::hold_repair_options {-hold_missed_only}

source $::env(PNR_HOOK_DIR)/power.tcl
