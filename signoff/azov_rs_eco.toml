# ECO revision of the top: the frozen routed top with the injection heads' wait counters
include = ["signoff/azov_rs.limits.toml", "signoff/azov_rs.common.toml"]
design = "designs/azov_rs_eco.json"

[files]
synth = "build/eco/azov_rs/synth.v"
def = "build/eco/azov_rs/final.def"
gds = "build/eco/azov_rs/final.gds"

# The routed base is the start. The patch only adds and removes logic cells
# and the wires of the nets they touch. Added logic cells and fill are no
# change to the placement, so the names below are the new clock sinks and the
# cells removed or moved, as the stage counted them. flow/eco/frozen_except.py
# prints this list from build/eco/azov_rs/changed_cells.txt, and `make
# count-eco` fails when it no longer matches the layout.
[frozen]
start = "build/azov_rs/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "functional ECO: the new registers join the fabric clock tree, the patch removes the cells it left driving nothing, and the legalizer moves a few cells aside for new ones"
except = [
    # moved by the legalizer beside a new or wider cell
    "u_data_crossbar._1404_", "u_data_steer._118_", "u_request_queue._0478_",
    # new register, a new sink of the fabric clock tree
    "u_data_steer.latched_dir$_DFFE_PP_", "u_data_steer.latched_lane[0]$_DFF_P_",
    "u_data_steer.latched_lane[1]$_DFF_P_", "u_data_steer.wait_count[0]$_SDFFE_PP0P_",
    "u_data_steer.wait_count[1]$_SDFFE_PP0P_", "u_data_steer.wait_count[2]$_SDFFE_PP0P_",
    "u_data_steer.wait_count[3]$_SDFFE_PP0P_", "u_data_steer.wait_count[4]$_SDFFE_PP0P_",
    "u_request_steer.latched_dir$_DFFE_PP_", "u_request_steer.latched_lane[0]$_DFF_P_",
    "u_request_steer.latched_lane[1]$_DFF_P_", "u_request_steer.wait_count[0]$_SDFFE_PP0P_",
    "u_request_steer.wait_count[1]$_SDFFE_PP0P_", "u_request_steer.wait_count[2]$_SDFFE_PP0P_",
    "u_request_steer.wait_count[3]$_SDFFE_PP0P_", "u_request_steer.wait_count[4]$_SDFFE_PP0P_",
    # removed by the patch, left driving nothing
    "u_data_arbiter._091_", "u_data_arbiter._095_", "u_data_arbiter._099_", "u_data_arbiter._110_",
    "u_data_arbiter._113_", "u_data_arbiter._118_", "u_data_arbiter._124_", "u_data_arbiter._127_",
    "u_data_arbiter._131_", "u_request_arbiter._092_", "u_request_arbiter._094_",
    "u_request_arbiter._101_", "u_request_arbiter._126_", "u_request_arbiter._131_",
    "u_request_arbiter._134_",
]

# At most 200 instances of the level changed. A resized or swapped cell
# counts as a change, since it takes another master in the base layers, and a
# cell both moved and resized falls under two figures, so this sum can only
# read high against the project's count (flow/eco/count.py).
[[goal]]
figure = "eco_instances"
value = "cells_added + cells_removed + cells_moved + cells_resized"
max = 200
