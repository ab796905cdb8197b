# ROUTER HOOKS
# Options and checks of the router's own, sourced by the flow scripts through these variables.
CTS_TREE_HOOK ?= tools/hooks/cts_tree.tcl
ROUTE_ARGS_HOOK ?= tools/hooks/route_args.tcl
FINISH_CHECK_HOOK ?= tools/hooks/finish_checks.tcl
HOLD_REPAIR_HOOK ?= tools/hooks/hold_repair.tcl
