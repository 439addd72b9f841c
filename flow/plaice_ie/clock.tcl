# plaice_ie clock tree plan

# Clocks with a tree of their own
set clock_ports {clk cfg_clk}

# Tree cells and wires
# Clock nets are estimated with M5 resistance, close to what the tree gets on M4 to M7.
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 40

# Leaves below the clock gates merge in pairs up to 24 registers within the cluster diameter
set clock_leaf_size 24

# Buffers below the clock gates
# Below the gates of clk, a buffer is the smallest tree buffer whose pins stay within
# 30 ps at the slow corner. In a trial on the release 1.1 placement this cut the tree
# stage's power estimate by 0.49 mW and raised the mean register arrival by 3 ps, where
# 22 ps saved 0.29 mW and sizing the leaves alone 0.19 mW. The groups after the 90th
# percentile then keep the largest buffers, since the latest group sets the end of the
# routed ECO's window. The gates of cfg_clk keep the tree builder's buffers, since they
# draw little and its port registers are held to a skew.
set clock_leaf_ports {clk}
set clock_leaf_slew 30.0
set clock_late_percentile 0.9

# Clock gates
# A gate drives at most two levels of buffers, and is sized up while its output slew
# exceeds 25 ps at the slow corner. A delay buffer adds about 25 ps there, so a group is
# delayed until it is within a step of 24 ps of the median of the groups. The routed ECO
# brings the early groups into its window in smaller steps, on extracted parasitics, so
# the tree stage delays only the groups far ahead, which keeps the insertion delay down.
set clock_gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L \
  ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
set clock_gate_depth 2
set clock_gate_slew 25.0
set clock_gate_percentile 0.5
set clock_gate_step 24.0

# Balance of the free-running sinks against the gated registers
# A chain stage that drives only the next stage is a BUFx2, which draws less than a BUFx4.
set clock_balance_buffer BUFx4_ASAP7_75t_L
set clock_chain_buffer BUFx2_ASAP7_75t_L
set clock_balance_step 12.0
set clock_balance_rounds 8

# RAM clocks
# Each RAM hangs on the tree through a driver of its own and is clocked ahead of the mean
# of the registers that launch into it, because its inputs need 50 ps of hold. A delay
# buffer adds about 25 ps at the slow corner, so a RAM is left alone until it is a step of
# 20 ps early, and ends 35 to 10 ps ahead of its launching registers at the slow corner. The first
# net is chosen within 40 um of the RAM's clock pin, taking its driver to add 40 ps.
set clock_ram_buffer BUFx8_ASAP7_75t_L
set clock_ram_lead 15.0
set clock_ram_step 20.0
set clock_ram_stage 40.0
set clock_ram_reach 40.0

# Clock pin slew
# Sign-off holds register clock pins to 60 ps at the typical corner, which the flow does
# not load. Wires are alike at every corner and cells only slow down at the slow one, so a
# pin's slow-corner slew bounds its typical slew. Routing raised the placement estimate by
# up to 9%, so every register and RAM clock pin is held to 54 ps at the slow corner.
set clock_slew_limit 54.0
set clock_slew_rounds 6

# Repair margins
# Hold at the global-route stage must cover what an endpoint loses to extraction: up to
# 5.6 ps between registers and 13.4 ps on scan inputs, but 16.7 ps on the RAM inputs,
# whose write paths from the import unit are long. The 6 ps margin also covers the top
# level, where the block's clock pin sees another driver and another tree. Setup gained
# 16 to 42 ps from global route to extraction, so global route repairs setup to zero.
set setup_margin 10
set grt_setup_margin 0
set hold_margin 6
set ram_hold_margin 25

# Clock pin slew after routing
# On the release 1.0 build a register or RAM clock pin's typical slew was 0.65 to 0.955 of
# its slow-corner slew: near 0.70 behind a BUFx4, but up to 0.955 behind a BUFx12f, whose
# long wires set the edge alike at both corners (62.3 ps slow, 59.5 ps typical at
# u_import.u_home_buffer.g_entry[0].data[25]). The routed ECO therefore holds every such
# pin to 55 ps at the slow corner, at most 52.5 ps typical. On that build routing raised
# the tree stage's estimate of the pins over 45 ps by up to 10.7%, so a tree stage limit
# of 49.5 ps would keep them within the routed bound.
set clock_slew_limit_routed 55.0

# Balance after routing
# The routed ECO moves late free-running leaves down to the latest gated register, and
# early gated groups into a window of 45 ps below the latest register that stays, at the
# slow corner, 5 ps inside the 50 ps skew target, unless the paths that a move slows keep
# less than 25 ps of setup slack there.
set clock_skew_window 45.0
set clock_setup_floor 25.0
