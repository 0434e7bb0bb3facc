# CLOCK TREE
# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
set clock_tree_options {-max_skew 30}
