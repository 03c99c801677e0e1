source $::env(PNR_HOOK_DIR)/power.tcl
