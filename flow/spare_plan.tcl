# Spare-cell plan

# Gates of every cluster
# The library has no multiplexer cell, so AO22 with a spare inverter on its
# select serves as one.
set spare_logic_mix {
  NAND2x1_ASAP7_75t_R 3
  NOR2x1_ASAP7_75t_R 2
  INVx1_ASAP7_75t_R 3
  AOI21x1_ASAP7_75t_R 2
  OAI21x1_ASAP7_75t_R 2
  AO21x1_ASAP7_75t_R 1
  AND2x2_ASAP7_75t_R 1
  OR2x2_ASAP7_75t_R 1
  XNOR2x2_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 1
  BUFx2_ASAP7_75t_L 3
}

# Added gates of the register block's and the counters' clusters
# The counter clear moved counter reset pins on nets of 28 to 75 loads to seven
# new tree buffers (five BUFx5, a BUFx6f and a BUFx2), and decoded its address
# with AND4, AND5, NOR3 and OR5 gates.
set spare_register_mix {
  BUFx5_ASAP7_75t_L 3
  AND4x1_ASAP7_75t_R 1
  AND5x1_ASAP7_75t_R 1
  NOR3x1_ASAP7_75t_R 1
  OR5x1_ASAP7_75t_R 1
}

# Flops and ties
# A cluster gets a scan flop of each domain that has at least
# spare_flop_neighbours flops on its root net within spare_flop_radius um of
# its site, one tree leaf's worth, and no other, so that no spare flop
# stretches its clock tree.
set spare_flop_master SDFHx1_ASAP7_75t_L
set spare_flop_radius 15.0
set spare_flop_neighbours 20
set spare_tie_master TIELOx1_ASAP7_75t_R
set spare_ties 3
set spare_tie_loads 30

# Clock domains: the registers whose clock net is the domain's root net
set spare_domains {
  core u_regs/state*
  pkt u_pkt_counters/rx_packets*
}

# Clusters from the data flow: name, kind, the registers that place it, count
# The sites are the centres of the registers' groups (k-means on their places).
# The register block's clusters follow its control and counters, not its
# setting arrays.
set spare_anchors {
  regs register {u_regs/state* u_regs/register_number* u_regs/access_* u_regs/reg_* u_regs/core_counter*
    u_regs/counter_* u_regs/operation_* u_regs/u_acknowledge_sync/*} 4
  counters register u_pkt_counters/* 2
  decode logic u_rx_decode/* 1
  align logic u_rx_align/* 1
  context logic u_ctx_pipe/* 2
  atomic logic u_ctx_pipe/u_atomic/* 1
  dispatch logic u_egress/u_dispatch/* 1
  engines logic u_egress/g_engine* 1
  ack logic u_egress/u_ack_gen/* 1
  arbiter logic u_egress/u_tx_arb/* 1
  builder logic u_egress/u_tx_build/* 2
}

# Clusters that fill the bands
# Each goes to the point of a grid farthest from every cluster so far, among
# the points with at least spare_fill_cells cells within spare_fill_radius um.
set spare_fill_count 15
set spare_fill_pitch {28.0 19.0}
set spare_fill_radius 16.0
set spare_fill_cells 100
set spare_cluster_spacing 12.0
set spare_reach 40.0

# Areas kept free by every cluster's cells, in um
# The channels under the north pin row carry the north pins' wires, the macros'
# pins need room beside them, the south rows hold the port buffers under the
# pin row, and the descriptor FIFO's region holds its gated words. A channel
# that the north pins do not cross takes a cluster where it holds logic.
set spare_south_clearance 8.0
set spare_edge_clearance 4.0
set spare_macro_clearance 5.0
set spare_fifo_region {148.0 56.0 212.0 88.0}

# Expected result, checked by the stage and by scripts/check_spares.tcl
# The anchors' and the fill's clusters are fixed in number. A channel outside
# the north pins adds one where the placement leaves logic in it, so the two
# such channels give at most two more.
set spare_cluster_count 32
set spare_channel_clusters_max 2
set spare_cluster_size {16.0 8.0}
