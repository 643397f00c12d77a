# 1 GHz speed grade: the base hook, then the grade's own settings
source tools/place_hook.tcl
