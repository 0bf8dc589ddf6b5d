r14: full pass to SIGNOFF PASS
==============================

Run r14 rebuilt the block from an empty build folder on a clean clone of
main, with the two fixes that the trials on r13's layout had decided (run
record "r13e: ECO repair and clock estimate on r13's layout"): the clock
wire estimate fitted on r13's spine nets, and the ECO stage's repair on
extracted parasitics switched on again. The RTL, floorplan and constraints
are r13's.

How it ran
----------

``make signoff NUM_CORES=10`` started on a clean clone of ``fe77750``. The
stages from synthesis to detailed routing ran there. The ECO stage then
stopped::

    [ERROR DRT-1231] Pin u_proxy_mgr/decided_recent_q\[64\]$_DFF_PN0_/RESET_B does not have access point
    [ERROR DRT-1231] Pin u_xchg_trk/up_queue_q\[120\]$_DFFE_PN0P_/RESET_B does not have access point
    eco: round 1, u_proxy_mgr/decided_recent_q\[64\]$_DFF_PN0_/RESET_B has no access point, its net u_proxy_mgr/net17199 is routed again
    [ERROR DRT-1231] Pin u_xchg_trk/up_queue_q\[120\]$_DFFE_PN0P_/RESET_B does not have access point
    Error: eco.tcl, 182 eco: no routed net at u_proxy_mgr/decided_recent_q\[64\]$_DFF_PN0_/RESET_B after DRT-1231

The router named two pins at once, and the retry took the first pin in the
log each round, so it cleared the same net twice. The fix (``2f1ae71``)
clears the nets of every pin named so far. The clone was brought to
``2f1ae71``, whose changes from ``fe77750`` are that fix, documents and the
pending list, and ``make signoff`` ran again in it. Synthesis to detailed
routing reported their inputs unchanged and were kept, and the ECO stage
and everything after it ran. In the ECO's route the same two pins stopped
the router, both nets were cleared in one round, and the route ended with
0 violations and 0 antenna nets.

Run r15 repeats the whole of ``make signoff`` from an empty build folder
on a clean clone of ``2f1ae71`` at the same thread count. Its clock tree
and global routing stages printed the same figures as r14's.

.. list-table::
   :header-rows: 1

   * - stage
     - time (10 threads)
   * - synthesis and floorplan
     - 2 min
   * - placement
     - 7 min
   * - clock trees and their repair
     - 3 min
   * - global routing, repair and antennas
     - 11 min
   * - detailed routing
     - 61 min
   * - ECO (two extractions, repair, route)
     - 27 min
   * - fill, report, GDS
     - 3 min
   * - sign-off
     - 32 min
   * - the project's own checks
     - 9 min

Results
-------

``make signoff`` ended with ``signoff: 7 passed, 0 failed``. Sign-off
ended SIGNOFF PASS at ``tlp``, 28 checks passed, with lock, frozen,
rebuilt, levels, faults and record not applicable. Lock compares our copies
of the locked limits with their source, which the clone does not have; the
release run, from the project's own checkout, compared them (below).

.. list-table::
   :header-rows: 1

   * - class
     - r13
     - r14
   * - setup at ss, ``func``
     - -0.101 ns (1 endpoint)
     - +0.044 ns (``u_ahb/read_assigned_q[0]`` to ``ahb_hrdata[24]``)
   * - setup at tt, ff, ``func``
     - +2.760, +3.723 ns
     - +2.901, +3.784 ns
   * - hold at ss, tt, ff, ``func``
     - +0.428, +0.206, +0.072 ns
     - +0.320, +0.207, +0.100 ns
   * - setup at ss, ``shift``
     - +4.305 ns
     - +4.385 ns
   * - hold at ss, tt, ff, ``shift``
     - +0.342, +0.206, +0.100 ns
     - +0.388, +0.207, +0.100 ns
   * - capacitance
     - 1 pin over (``u_xchg`` ``dout1[0]``, 43.3 fF)
     - none over
   * - ``clk_core`` insertion / skew at ss (own check)
     - 3.536 / 0.613 ns, 3.716 ns in ``shift``
     - 3.207 / 0.313 ns, 3.387 ns in ``shift``
   * - loop trees at ss (own check)
     - ``clk_lrx`` 2.630 / 0.231, ``clk_ltx`` 2.346 / 0.159 ns
     - ``clk_lrx`` 2.691 / 0.205, ``clk_ltx`` 2.330 / 0.161 ns
   * - port skew at ss, ``clk_core`` and ``clk_scan``
     - 0.294, 1.020 ns
     - 0.161, 0.805 ns
   * - clock pin slew at tt
     - 133 ps
     - 136 ps
   * - pad buffers in the trees
     - 490
     - 323
   * - hold buffers (own check)
     - 279, 0.41%
     - 241, 0.35% (7 shift, 0 SRAM, 234 functional)
   * - antenna diodes
     - 3,846
     - 3,590
   * - routing, DRC (236 rules), LVS, antennas
     - clean
     - clean
   * - static IR at tt, VDD and VSS
     - 0.05%, 1.66%
     - 0.05%, 1.66%
   * - power at tt
     - 159.8 mW
     - 159.2 mW (79.5 mW in the SRAMs)
   * - utilization at the frozen outline
     - 46.37%
     - 46.32%

The ECO read -0.069 ns of setup at ss on its own extraction before the
repair, upsized 13 cells, and read +0.044 ns after rerouting, as sign-off
did. Its hold figures did not move.

Clock trees
-----------

The padding target of ``clk_core`` came down from 3.633 to 3.055 ns of
derated estimate and is now set by the down FIFO's clock gates. The west
taps, which r13 padded too far, now carry fewer pad buffers, and the
latest sink is a proxy manager register at 3.207 ns (r13: 3.536 ns on a
padded west tap). The earliest register is at 2.895 ns. Insertion in the
shift mode is 3.387 ns, within the 3.7 ns that closure aimed for. The
extracted insertion and skew of every tree at ss, tt and ff in both modes
are in runs/r14_signoff_excerpt.txt and in the integration notes.

Hand-off views
--------------

``make handoff`` built every view from r14's final database, and the port
check passed (see the integration notes, section Hand-off views).

Release run
-----------

``signoff run signoff/tlp.toml --release -j 5`` ran on r14's build from
the project's checkout, at a commit whose flow inputs are ``2f1ae71``'s and
whose ``runs/signoff.csv`` holds r14's recorded figures. It ended SIGNOFF
PASS at ``tlp`` with 30 checks passed, lock and record among them (frozen,
rebuilt, levels and faults not applicable), in 31 minutes. Release 1.0
stands on run r15, the clean repeat of this pass.

Files
-----

runs/r14_signoff_excerpt.txt (scripts/signoff_excerpt.sh),
runs/r14_worst_paths.txt (scripts/worst_paths.py), runs/layout.png
(scripts/layout_picture.py on r14's GDS), runs/signoff.csv (sign-off's
``--record``).
