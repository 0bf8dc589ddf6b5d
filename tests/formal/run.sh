#!/bin/sh
# Elastic FIFO pointer proofs at every depth from 8 to 24, the down path's
# header decode after rst_core_n, and its late close from staging
set -e

here=$(cd "$(dirname "$0")" && pwd)
work=${FORMAL_WORK:-$here/../../build/formal}
mkdir -p "$work"

cd "$here"
sby -f -j 4 --prefix "$work/efifo_gray" efifo_gray.sby
sby -f --prefix "$work/dn_header_reset" dn_header_reset.sby
sby -f --prefix "$work/dn_late_close" dn_late_close.sby
