# Options of laypnr's own for the top's layout stages, sourced by flow/top/*.tcl

# Clock tree
# laypnr's tree builder spends skew on setup unless -max_skew bounds it. The
# port budgets count from the mean arrival, and sign-off holds the port
# registers to 30 ps of it, so the tree keeps its whole skew under that.
set tree_options {-max_skew 25}
