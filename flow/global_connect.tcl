# Supply connections of added cells

# Port and repair buffers come after the power grid, so join them to the
# supply nets before the database is written.
global_connect
