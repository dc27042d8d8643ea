# laypnr's tree builder spends skew on setup paths unless a limit bounds it, which would undo the balance of the
# trunk and the leaf trees.
lappend tree_options -max_skew $clock_skew_limit
