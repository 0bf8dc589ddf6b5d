[options]
mode prove

[engines]
abc pdr

[script]
read_slang --top dn_header_reset_top tlp_sync.sv tlp_crc32.sv tlp_down_path.sv dn_header_reset.sv
prep -top dn_header_reset_top

[files]
../../rtl/tlp_sync.sv
../../rtl/tlp_crc32.sv
../../rtl/tlp_down_path.sv
dn_header_reset.sv
