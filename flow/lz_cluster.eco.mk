# The top's ECO round on its routed database (flow/scripts/eco.tcl), read by the finish stage when
# ECO is set. These settings count from the ECO stage only; flow/lz_cluster.mk counts from the
# floorplan on.
#
# The round ran once in full on the routed top of 65861ce (make LEVEL=lz_cluster eco at 7a1fb47,
# runs/lz_cluster_eco.rst): setup -287.4 ps and hold -44.4 ps extracted before it, -40.2 and
# +11.7 ps after it, but detailed routing of its 916 nets stayed at 2,463 violations from its
# fourth pass on, most of them shorts and end-of-line spacing along a few long two-pin buffer
# nets that setup repair had resized. A layout with open routing violations is no hand-off, so
# the round stays off and the finish stage reads route.odb.
ECO =
# the H-tree's leaf nets back to the default rule and routed again, for a routed database built
# before the tree stage gave them that rule (24 violations at the north partitions' clock pins
# on 65861ce)
export ECO_PRE_TCL = flow/lz_cluster/eco_pre.tcl
ECO_HOOK_FILES = $(ECO_PRE_TCL)
