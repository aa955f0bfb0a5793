# Release 2.0's core one row short, which the release 2.1 floorplan check must reject
set fixed_core_size {2161.44 1534.68}
