# CONTROL's sync enable is left out of the core reset
/sync_enable <= 1'b1;/d
