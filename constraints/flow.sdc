# Implementation flow, both modes in one session

# Scan enable is left free, so the flow repairs the shift paths as well as the
# functional ones. Sign-off times each mode on its own.
source constraints/clocks.sdc

# clk_scan and the functional clocks reach the same flops only through the
# clock muxes, which pass one of them at a time
set_clock_groups -physically_exclusive -group clk_scan -group {clk_core clk_lrx clk_ltx}

source constraints/electrical.sdc
source /opt/signoff/sdc.tcl

set core_port_clock clk_core
set lrx_port_clock clk_lrx
set ltx_port_clock clk_ltx
set scan_port_clock clk_scan
source constraints/crossbar.sdc
source constraints/ahb.sdc
source constraints/loop.sdc
source constraints/scan.sdc
source constraints/resets.sdc

# Functional ports under clk_scan as well, with the budgets that the shift
# mode gives them. Flops of every domain launch to and capture from these
# ports in shift, and without these delays hold repair never sees the paths.
set core_port_clock clk_scan
set lrx_port_clock clk_scan
set ltx_port_clock clk_scan
set port_delay_add -add_delay
source constraints/crossbar.sdc
source constraints/ahb.sdc
source constraints/loop.sdc

# Crossings. Scan replacement makes new flops after the floorplan, which drops
# every exception that names a flop pin, so the flow bounds the crossings by
# clock pair. Every path between these clocks is one of the crossings that
# crossings.sdc names for sign-off.
foreach {from to} {clk_lrx clk_core clk_core clk_lrx clk_ltx clk_core clk_core clk_ltx} {
    set_max_delay 12.5 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# The down FIFO's write pointer into its synchronizer, on the latency path, as in
# crossings.sdc. Scan replacement drops this bound, so flow/scan_replace.tcl sets
# it again on the new flops.
set_max_delay 5.0 -ignore_clock_latency -to [get_pins u_dn_fifo/u_sync_wptr/stage1*/D]

# Scan paths out of lockup latches, bounded as in the functional mode. The
# latches exist once the chains are stitched after global placement. Under
# clk_scan the shift paths keep their hold checks, so the flow repairs them.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches] > 0} {
    set functional_clocks [get_clocks {clk_core clk_lrx clk_ltx}]
    set_max_delay 12.5 -ignore_clock_latency -from $lockup_latches -to $functional_clocks
    set_false_path -hold -from $lockup_latches -to $functional_clocks
}
