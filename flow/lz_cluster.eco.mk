# The top's ECO round on its routed database (flow/scripts/eco.tcl), read by the finish stage.
# It overrides `ECO =` of flow/lz_cluster.mk, whose settings count from the floorplan on: the
# round was off while its first runs stopped (RSZ-0074, then a report path), and these settings
# count from the ECO stage only.
ECO = 1
# the H-tree's leaf nets back to the default rule and routed again (24 violations at the north
# partitions' clock pins on 65861ce)
export ECO_PRE_TCL = flow/lz_cluster/eco_pre.tcl
ECO_HOOK_FILES = $(ECO_PRE_TCL)
