[options]
mode prove
depth 2

[engines]
smtbmc z3

[script]
read_slang --top dn_late_close_top tlp_sync.sv tlp_crc32.sv tlp_stage_buf.sv tlp_down_path.sv dn_late_close.sv
prep -top dn_late_close_top

[files]
../../rtl/tlp_sync.sv
../../rtl/tlp_crc32.sv
../../rtl/tlp_stage_buf.sv
../../rtl/tlp_down_path.sv
dn_late_close.sv
