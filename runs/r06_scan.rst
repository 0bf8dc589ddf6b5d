r06: scan shift, four-state and shift false path checks
=======================================================

Scan shift simulation
---------------------

``scripts/scan_shift.sh`` writes the netlist of a database without supply
pins, traces every chain from ``scan_in[i]`` through the SCD and Q pins,
buffers and lockup latches to ``scan_out[i]``, and simulates the netlist in
Icarus with the kit's functional cell models (``-DFUNCTIONAL
-DUNIT_DELAY=#1``) and the testbench's SRAM models. ``scan_en`` is high,
``clk_scan`` runs at 40 ns, the functional clocks are held low and the resets
are inactive. Each chain gets its own pseudo-random sequence of 2,238 bits
(twice the longest chain and its latches, plus 16), and the run shifts 3,365
cycles so that the whole sequence leaves every chain. A lockup latch passes
its bit in the low phase, so it adds no cycle, and the expected delay is the
number of flops. The kit's SRAM models do not compile in Icarus 13, because
their memory array is used before it is declared, so the testbench's models
stand in. In the shift mode their outputs reach only functional inputs.

It was run on the placed database of r04, since the final database does not
exist yet. Every scan flop of the netlist is in exactly one chain.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - lockup latches
     - delay measured (cycles)
   * - 0 to 3
     - 1,108 each
     - 0
     - 1,108
   * - 4
     - 1,108
     - 2
     - 1,108
   * - 5, 6
     - 1,108 each
     - 3
     - 1,108
   * - 7
     - 1,103
     - 3
     - 1,103

::

    scan_shift: 113060 instances, 8859 scan flops in .../tlp_shift.v
    scan_shift: chain 7 flushes 2262 bits with a delay of exactly 1103 cycles (3 lockup latches)
    scan_shift: PASS 8 chains, pattern of 2238 bits, 3365 shift cycles, 197 s

The run takes 200 to 240 s on one core, nearly all of it in ``vvp``. It
also passes on the database after clock tree synthesis of a later flow run
(``4_cts.odb``, 693 clock buffers, same chains) in 273 s, which shows that the
unit clock-to-output delay keeps the zero-delay clock buffers from racing
the shifted data.

Four-state check
----------------

``scripts/xcheck.sh`` simulates the RTL in Icarus 13 with every input at a
known value and every clock at its SDC period. The three resets are held
300 ns (the specification asks for 240 ns), ``ENABLE`` is written once, and
after 220 core cycles the check samples 30 control outputs in each of 600
cycles: ``xbi_ready``, ``xbo_valid``, ``xbo_ctl``, ``lrx_credit``,
``ltx_valid``, ``ltx_ctl``, ``ahb_hreadyout``, ``ahb_hresp`` and
``scan_out``. The data buses are only reported, because they carry meaning
only with a valid or a read transfer.

Icarus cannot read the RTL as it stands, so the check fails on ``rtl/``::

    rtl/tlp_crc32.sv:36: sorry: packed array parameters are not supported yet.
    xcheck: FAIL Icarus cannot compile the RTL in rtl

Two small source changes let it read every file. In ``tlp_crc32`` the two
mask tables become flat 3,072-bit parameters indexed with ``[96*j +: 96]``,
which keeps every bit where it was. In ``tlp_stage_buf`` the member
``closed`` of an element of the unpacked array ``queue_flags`` is written as
bit 4 of that element. Yosys equivalence (``equiv_simple``, ``equiv_induct``)
proves both modules unchanged, and Verilator lint and ``read_slang`` stay
clean.

With those two changes the check runs and fails, because ``xbo_ctl`` and
``ltx_ctl`` come straight from data registers without reset (the ``xbo``
output word and the down FIFO's read register)::

    xcheck: xbi_ready high in 305 cycles, 1 lrx_credit pulses
    xcheck: first unknown control output at 3075.0 ns: xbo_ctl[7]=x ... ltx_ctl[0]=x
    xcheck: FAIL unknown control outputs in 600 of 600 cycles, 1 s

Forcing both to zero while their valid is low makes the check pass.

.. list-table::
   :header-rows: 1

   * - RTL
     - result
   * - as committed
     - Icarus cannot compile it
   * - with the two compile changes
     - FAIL, ``xbo_ctl`` and ``ltx_ctl`` unknown in 600 of 600 cycles
   * - and ``ctl`` forced to zero while not valid
     - PASS, 30 outputs known in 600 of 600 cycles

Shift false path proof
----------------------

The crossing constraints remove the hold check at 165 capture flops (16
pointer synchronizer first stages, 5 event synchronizer first stages and 144
FIFO read register bits). In the shift mode ``clk_scan`` clocks both ends of
these paths, which is safe only if each capture flop loads SCD and ignores D
while ``scan_en`` is high. ``scripts/shift_proof.sh`` shows this in two
steps.

1. For every scan flop master in the netlist, SymbiYosys (smtbmc, z3) proves
   on the kit's Liberty function, read by ``read_liberty``, that after a
   clock edge with SCE high Q equals the SCD sampled at that edge, for any D
   and DE, with reset and set held inactive as they are in the shift mode.
   A cover shows a case in which D and SCD differ. Nine masters were
   proven, including ``sedfxbp``, which the FIFO read registers use.
2. The timer resolves the endpoints of every ``set_false_path -hold`` in the
   crossing constraints on the design itself. Each must be one of the proven
   masters, and its SCE must reach the ``scan_en`` port through buffers and
   inverter pairs only.

::

    shift_proof: 165 capture flops of hold false paths, 165 with SCE from scan_en through 4 to 4 buffers
    shift_proof: PASS 9 scan flop masters proven, 165 hold false path endpoints on scan flops with SCE from scan_en, 12 s

The same check passes on the database after clock tree synthesis (13 s).

Bad inputs
----------

Each check was run once on an input made wrong on purpose, kept in a scratch
folder and not committed.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - ``scan_shift.sh``
     - the SCD of ``u_up_fifo/u_sync_rptr/stage1[1]`` moved to its D net
     - chain 4 cut after 832 flops, chain 5 forks, 1,195 flops in no chain,
       and in simulation chain 4 never repeats its input; exit 1
   * - ``scan_shift.sh``
     - the SCE of ``u_up_fifo/u_sync_rptr/stage1[0]`` tied low
     - the trace passes, the simulation of chain 5 shows 1,160 wrong bits
       and a delay of 581 instead of 1,108, because the flop now loads its D
       from the 186th flop of the chain and skips the 527 between; exit 1
   * - ``xcheck.sh``
     - reset of the up staging buffer's ``queue_count`` removed
     - ``xbo_valid`` and ``xbo_ctl`` unknown in 600 of 600 cycles; exit 1
   * - ``shift_proof.sh``, step 1
     - ``sdfrbp_1`` in a Liberty copy with ``| (D&SCE&RESET_B)`` added to its
       next state
     - ``prove FAIL`` at the assertion ``Q == scd_before``; exit 1
   * - ``shift_proof.sh``, step 2
     - the same SCE tied low
     - ``SCE tied to the constant 1'b0``; exit 1

The commands, run from the project root on the copies::

    scripts/scan_shift.sh cut_scd.v
    scripts/scan_shift.sh sce_tied.v
    scripts/xcheck.sh rtl_bad
    SHIFT_LIBERTY=leaky.lib scripts/shift_proof.sh 3_place.odb
    scripts/shift_proof.sh sce_tied.v

and some of their lines::

    scan_shift: ERROR chain 4 is cut after u_up_fifo/u_sync_rptr/q[1]$_DFF_PN0_ (832 flops): its output reaches no scan input
    scan_shift: chain 4 has no traced length, and its output never repeats its input
    scan_shift: chain 5 FAILS: 0 unknown and 1160 wrong of 2257 bits from cycle 1109 on, expected delay 1108, measured 581
    shift_proof: sky130_fd_sc_hd__sdfrbp_1: FAILED, prove FAIL at scan_cell_check.sv:40.7-40.31
    shift_proof: ERROR u_up_fifo/u_sync_rptr/stage1[0]$_DFF_PN0_: SCE tied to the constant 1'b0

Not checked
-----------

The final database was not available, so the shift simulation and the false
path check still have to be run on it. The proof uses the Liberty functions,
because Yosys cannot read the user-defined primitives of the kit's Verilog
models. Those models are the ones that the shift simulation runs, so the two
agree only as far as that simulation shows. The other hold false paths (from
the lockup latches in the functional constraints, and from the reset ports)
are outside this proof.
