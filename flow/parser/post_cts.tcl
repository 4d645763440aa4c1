# Parser timing repair after the tree

# Hold repair may use the kit's delay cells (HB1xp67 to HB4xp67), which the platform's ban on
# *xp* cells shuts out. One HB4xp67 gives the delay of two or three BUFx2, so the ingress
# paths and the pass-through stages take about 40% fewer hold cells. Global route sets the
# ban again for its own repair.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
source $::env(GTPU_ROOT)/flow/common/post_cts.tcl
