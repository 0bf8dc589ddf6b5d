# Clock-domain crossings

# Each crossing is bounded to one clk_core period of data path delay, which keeps
# the worst case of the latency table, and has no hold check, because its two
# ends run on unrelated clocks.

# Gray pointers of both elastic FIFOs into their two-flop synchronizers
set pointer_sync [get_pins {u_up_fifo/u_sync_?ptr/stage1*/D u_dn_fifo/u_sync_rptr/stage1*/D}]
set_max_delay 12.5 -ignore_clock_latency -to $pointer_sync
# Gray pointers: asynchronous ends
set_false_path -hold -to $pointer_sync

# The down FIFO's write pointer is on the latency path, whose table leaves the
# down direction half a core cycle. Its route into the synchronizer is held to
# 5.0 ns of that (the specification, Crossings).
set down_write_sync [get_pins u_dn_fifo/u_sync_wptr/stage1*/D]
set_max_delay 5.0 -ignore_clock_latency -to $down_write_sync
# Down write pointer: asynchronous ends
set_false_path -hold -to $down_write_sync

# FIFO words, from the storage rows into the read register, which loads a row
# only after the synchronized pointer has shown it written. Only data inputs end
# these paths, so the scan paths out of the rows keep their hold checks.
set fifo_rows [get_cells {u_up_fifo/g_row*row_data* u_dn_fifo/g_row*row_data*}]
set fifo_read [get_pins {u_up_fifo/rd_data*/D u_dn_fifo/rd_data*/D}]
set_max_delay 12.5 -ignore_clock_latency -from $fifo_rows -to $fifo_read
# FIFO words: asynchronous ends
set_false_path -hold -from $fifo_rows -to $fifo_read

# Credit grant and closed toggles, the core ready level and the loop drop toggles
# into their two-flop synchronizers
set event_sync [get_pins {u_up_path/u_sync_*/stage1*/D u_dn_path/u_sync_*/stage1*/D}]
set_max_delay 12.5 -ignore_clock_latency -to $event_sync
# Toggles and levels: asynchronous ends
set_false_path -hold -to $event_sync
