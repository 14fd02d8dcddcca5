# Floorplan outline
#
# The outline is frozen at RTL freeze, and the pin order given to the
# neighbouring blocks assumes it. It was sized then from the synthesized area:
# 12,417 um2 of cells (flops at their scan twin's area) and 7,022 um2 of
# macros at 53% utilization and 2.2:1, rounded to rows (0.270 um) and sites
# (0.054 um), with 2.16 um for the pins on each side.
export DIE_AREA = 0 0 287.928 133.650
export CORE_AREA = 2.160 2.160 285.768 131.490
