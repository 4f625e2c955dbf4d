# ----------------------------------------------------------------------------
# post_detail_place.tcl
# Supply connections of cells added by repair
# ----------------------------------------------------------------------------

# Buffers from repair_design join no supply net until global_connect runs
# again, and the placed database must have every supply pin connected.
global_connect
