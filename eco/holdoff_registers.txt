# Registers whose next state the hold-off patch may change or add
u_apb.holdoff*
u_apb.snap_holdoff*
u_apb.prdata*
u_apb.pslverr*
u_config_sync.cfg_holdoff*
u_advance.holdoff_left*
u_core.held_stage*
u_core.hit_held*
u_bin.slot_valid*
