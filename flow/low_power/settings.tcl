# Settings of the level jtp_low_power, release 2.1
# Sourced right after flow/settings.tcl by flow/level_stage.tcl. Release 2.0's settings are read first, and each value
# below replaces one of them for this level alone.

source $flow_dir/compact/settings.tcl

# Floorplan
# Release 2.0's core, so that the die is release 2.0's (0.08, 1.34) to (2181.52, 1559.80) um whatever the level's
# synthesis adds or removes.
set fixed_core_size {2161.44 1538.46}

# Power recovery after the clock tree
# Every path keeps this much setup slack on the placement estimate. The value is derived in the flow guide from the
# level's own extraction.
set recover_power_percent 0
set recover_setup_floor 0.5
