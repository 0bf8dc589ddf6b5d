# Erlangen-TLP sign-off: the flat block as the flow builds it
include = ["signoff/tlp.limits.toml", "signoff/tlp.sources.toml"]
design = "design.json"

# A flat block of 65,000 cells and eight SRAMs: every tool gets three times
# its usual time
patience = 3

# The stage whose database the layout checks read: the final one, or the placed
# one (-D stage=3_place) for the checks that need no routing
[vars]
stage = "6_final"

[files]
synth = "build/orfs/results/sky130hd/tlp/base/1_2_yosys.v"
odb = "build/orfs/results/sky130hd/tlp/base/$stage.odb"
gds = "build/orfs/results/sky130hd/tlp/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAMs. The layout is made with run-time copies of the kit's LEFs that give each
# input pin an antenna gate area, which the kit's LEFs leave out.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["*/u_macro/addr0*", "*/u_macro/addr1*", "*/u_macro/wmask0*"]
reason = "The SRAM Liberty limits slew to 40 ps on these pins, its largest characterised input slew, which no standard cell drives at the slow corner. They are held to the SDC's limit, and the flow holds them to 0.5 ns, the SRAM library's default."

# Neighbours at the block edge
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# In the shift mode the functional ports are quiet and keep their functional
# budgets, against clk_scan, the only clock that reaches a register there
[[timing.port]]
name = ["xbi_*", "xbo_*", "lrx_*", "ltx_*", "ahb_*"]
modes = ["shift"]
input_ns = [0.4, 5.0]
output_ns = [-0.4, 5.0]

# In the functional mode the scan ports are timed against clk_core, which clocks
# the first and last flop of every chain there, with their shift budgets
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.4, 0.4]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.4, 0.0]

# Scan is inserted after the floorplan, on ports that the RTL already has
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops replace the functional flops after the floorplan and are stitched into eight chains after global placement. In the RTL scan_in is unread and scan_out is tied low."

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches between the clock domains of a scan chain, where the three trees reach clk_scan up to about 2 ns apart."

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "A transfer starts on ahb_htrans[1] alone (the interface specification, AHB-Lite slave), so NONSEQ and SEQ are served alike and bit 0 is not needed."

# Clock-domain crossings, as the specification lists them
[[crossing]]
scheme = "synchroniser"
from = ["u_up_fifo.wr_gray", "u_up_fifo.wr_count[3]", "u_up_fifo.rd_gray", "u_up_fifo.rd_count[3]",
        "u_dn_fifo.wr_gray", "u_dn_fifo.wr_count[3]", "u_dn_fifo.rd_gray", "u_dn_fifo.rd_count[3]"]
reason = "Gray pointers of the elastic FIFOs, one bit changing per step. Synthesis shares the top Gray bit with the top bit of the count, which is the same register."

[[crossing]]
scheme = "synchroniser"
from = ["u_up_path.grant_toggle", "u_up_path.drop_toggle_q", "u_up_path.no_credit_toggle_q", "u_dn_path.close_toggle_q"]
reason = "Toggles of the credit grant and the closed event from the core, and of the drop and no-credit events from the loop receive side."

[[crossing]]
scheme = "synchroniser"
from = ["u_up_path.core_up_q"]
reason = "Core ready level into the loop receive side. It changes only at a reset, a table clear or a change of ENABLE."

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_lrx_n", "rst_ltx_n"]
to = ["u_core_self_sync.stage1", "u_lrx_self_sync.stage1", "u_ltx_self_sync.stage1",
      "u_core_lrx_sync.stage1", "u_core_ltx_sync.stage1", "u_lrx_core_sync.stage1", "u_ltx_core_sync.stage1"]
reason = "Copies of each raw reset, as a level through a two-flop synchronizer, in its own domain and in every domain that shares a FIFO with it."

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_lrx_n", "rst_ltx_n"]
to = ["u_core_rst_sync.stage1", "u_core_rst_sync.stage2", "u_lrx_rst_sync.stage1", "u_lrx_rst_sync.stage2",
      "u_ltx_rst_sync.stage1", "u_ltx_rst_sync.stage2"]
reason = "Reset synchronizers, which assert asynchronously and release after two edges of their own clock."

[[crossing]]
scheme = "qualified"
from = ["u_up_fifo.g_row[*].row_data", "u_dn_fifo.g_row[*].row_data"]
reason = "FIFO words. The read register loads a row only once the synchronized write pointer shows it written."
