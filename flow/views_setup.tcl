# Final database with the Liberty of one corner. Each view session loads one
# corner only, because with both loaded the fast model takes the slow
# corner's clock-to-output.

set platform $::env(FLOW_HOME)/platforms/asap7
set pnr_dir $::env(PNR_DIR)
set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
file mkdir $view_dir
set_thread_count $::env(PNR_THREADS)

read_db $pnr_dir/6_final.odb

define_corners $corner
source flow/corner_libraries.tcl
read_corner_libraries $corner

set ::clock_tree_built 1
