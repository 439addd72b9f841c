# plaice_ie scan shift mode

# Clocks, both at the shift rate
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]

# Bound the scan enable, as delayed on one clock, by the shift period at the registers and
# gates of the other clock. Each clock's own delay already times these paths at the port
# budget, and the crossing bound of one clk period is shorter than the 2 ns outside the block.
# The bounds come ahead of the shared constraints because sign-off finds no path under them
# when they follow.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks cfg_clk]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks cfg_clk] -through [get_ports scan_en] -to [get_clocks clk]

source [file join [file dirname [info script]] common.sdc]

# Every port at 40% of the 5 ns period
set_port_budget $clk_outside {halo_* home_* force_*} 2000
set_port_budget $clk_outside {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]} 2000
set_port_budget $clk_outside {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]} 2000
set_port_budget $cfg_outside {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] cfg_ack cfg_rdata[*]} 2000
set_port_budget $cfg_outside {scan_in[8] scan_out[8]} 2000

# Scan enable, to the scan flops and clock gates of both clocks
set_port_budget $clk_outside {scan_en} 2000
set_port_budget [concat $cfg_outside -add_delay] {scan_en} 2000
