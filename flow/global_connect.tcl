# Supply connections of added cells

# Port and repair buffers come after the power grid, so join them to the
# supply nets before the database is written. The spare cells are dont_touch
# and were connected when they were placed, so the warning for each is muted.
suppress_message ODB 383
global_connect
