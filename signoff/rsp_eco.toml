# Hartland-RSP release 1.2 sign-off: COUNTER_CLEAR as an ECO on the release 1.1 layout
# Run it on the ECO's layout and patched design description (make signoff-eco):
#   signoff run signoff/rsp_eco.toml -D variant=counter_clear -D design=build/eco/design.json
# The base configuration gives the limits, modes, macros, crossings and benches.
include = "signoff/rsp.toml"
name = "rsp-$variant"

# The start is the release 1.1 final database.
# placement: no start cell moves or goes, so the base's timing, tree and
# routing hold outside the patch. pins and pin_order: the chip's top and the
# neighbouring blocks keep the pin row that they were given. outline: the
# floorplan of the top is unchanged. clock_tree: the clear adds no flop, so
# the trees, their skew and insertion stay those of release 1.1.
[frozen]
start = "build/flow/results/asap7/rsp/base/6_final.odb"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
reason = "the counter clear is a gate-only ECO on the signed-off release 1.1 layout: start cells stay in place (base timing and routing hold), the pins and their order are the neighbours' and the top's, the outline is the top's floorplan, and no flop is added, so the clock trees stay as built"

# Goals of the ECO's size, from its trial on the rebuilt release 1.1 database
# (runs/release_1_2.rst): 46 cells added (34 for the clear, 12 hold buffers)
# and 194 nets rerouted, with about a quarter more allowed for a rebuild whose
# layout differs slightly
[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "nets_rerouted"
max = 250
