run,lanes,stage,cells,cell_area_um2,core_width_um,core_height_um,utilization_pct,wns_ns,tns_ns,hold_ns,overflow,drc,record
trial_lanes1,1,synthesis,20278,377533,2342.88,1557.36,56.0,,,,,,trial_synthesis.rst
trial_lanes2,2,synthesis,27052,459716,2389.44,1587.60,55.9,,,,,,trial_synthesis.rst
trial_lanes3,3,synthesis,34192,544592,2436.48,1617.84,56.0,,,,,,trial_synthesis.rst
place_lanes2_first,2,placement,,,2389.44,1587.60,,-0.290,-0.290,-0.559,,,first_placement.rst
place_lanes2_repair,2,placement,,,2389.44,1587.60,,1.208,0.000,-0.558,,,first_placement.rst
place_lanes2_memory_limit,2,placement,32267,,2389.44,1587.60,58.8,1.347,0.000,-0.556,,,first_placement.rst
place_lanes2_later_rtl,2,placement,31705,,2389.44,1587.60,58.7,1.453,0.000,-0.554,,,first_placement.rst
