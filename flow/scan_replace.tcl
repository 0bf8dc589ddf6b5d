# Scan flops in place of the functional flops

# Their scan inputs and enables stay open until the chains and the scan enable
# tree are built after global placement, so that the placer's timing repair never
# meets a scan enable net with ten thousand loads.
scan_replace

# The swap drops exceptions that name flop pins. The down FIFO's write pointer
# bound (constraints/flow.sdc) is set again, so that placement keeps that route
# short.
set_max_delay 5.0 -ignore_clock_latency -to [get_pins u_dn_fifo/u_sync_wptr/stage1*/D]
