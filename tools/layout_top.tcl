# Options of laypnr's own for the top's layout stages, sourced by flow/top/*.tcl

# Clock tree
# laypnr's tree builder spends skew on setup unless -max_skew bounds it. The
# port budgets count from the mean arrival, and sign-off holds the port
# registers to 30 ps of it, so the tree keeps its whole skew under that.
set tree_options {-max_skew 25}

# Repair
# Unasked, laypnr's repair also buffers against crosstalk: it sharpens the
# edges of nets into the tiles and of wires over them, which no limit of the
# specification or of sign-off asks for. At global route that added about
# 24,900 buffers to the top. Called after read_db; the setting is kept in
# the database.
proc set_repair_options {} {
  set_signoff_parts -noise_cures 0
}
