# Place and route: the layout scripts run in laypnr, which takes OpenROAD's commands
OPENROAD_EXE := laypnr
PRE_GLOBAL_PLACE_TCL := tools/place_hook.tcl
PRE_REPAIR_TCL := tools/place_hook.tcl
TOP_PRE_REPAIR_TCL := tools/top_repair_hook.tcl
