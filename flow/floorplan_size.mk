# Floorplan size
#
# Written by flow/floorplan_size.tcl from the synthesized netlist.
# Standard cells: 12417.1 um2, with 13851 flops at their scan twin's area.
# Macros: 10 x 702.24 um2 = 7022.4 um2.
# Core at 53% utilization: (12417.1 + 7022.4) / 0.53 = 36678.2 um2.
# At 2.2:1, rounded up to whole rows (0.270 um) and sites (0.054 um): 283.608 x 129.330 um.
# Macro row: 10 macros of 16.72 um leave 5 pin channels of 23.28 um (at least 14.0).
# The die adds 2.16 um on each side for the pins.
export DIE_AREA = 0 0 287.928 133.650
export CORE_AREA = 2.160 2.160 285.768 131.490
