Placement runs
==============

``beguinet`` is placed at the slow corner (1.08 V, 125 C) against CORE_CLK
at 6.667 ns, in the functional mode, with ideal clocks, 5% derates and wires
estimated from the placement. The runs below decided the present synthesis
settings and the order of the placement steps. Hold, routing overflow and
DRC are not judged yet, because the flow stops at placement.

Results
-------

Cells are those of the synthesized netlist. Area is the design area that
the placer reports, the SRAMs and the monitor (0.67 mm2) included.

=====================================  =======  =========  ========  ========  ========  ============  =======
stage                                  WNS      TNS        hold      overflow  DRC       area          cells
=====================================  =======  =========  ========  ========  ========  ============  =======
first flow, 12 array cells             -3.93    -4190.59   not yet   not yet   not yet   3.35 mm2      133,569
clock gates, margin in synthesis       -2.08    -1177.34   not yet   not yet   not yet   2.97 mm2      92,305
legalized before timing repair         +0.04    0.00       not yet   not yet   not yet   2.97 mm2      92,305
array regions removed after placement  +0.27    0.00       not yet   not yet   not yet   2.95 mm2      92,305
current RTL, committed flow            +0.17    0.00       not yet   not yet   not yet   2.95 mm2      92,564
=====================================  =======  =========  ========  ========  ========  ============  =======

Slacks are in ns. The first row had 3,807 failing endpoints, 3,437 of them in
``u_array``. The last has none. Its placed netlist holds 107,335 standard
cells: 22,922 registers and lockup latches, 2,760 clock gates, 13,438
buffers (3,671 of them in the scan enable tree) and 68,215 other cells. The
core is 2310 x 2310 um and the die 3050 x 3050 um, at 55% utilization
after placement.

Worst paths
-----------

In the first flow the worst path ran from the step data register of the
array scheduler, which is broadcast to every array cell, through
``a22oi``/``nand4`` multiplexers that drove long wires with weak cells:

.. code-block:: text

   1.07    0.04    6.24 ^ _189155_/C (sg13g2_nand4_1)
   1.46    0.04    7.85 v _203943_/C1 (sg13g2_a221oi_1)
                   9.98   data arrival time
                  -3.93   slack (VIOLATED)

The five worst endpoints of the committed flow, all on CORE_CLK:

==========================================================  =====
endpoint                                                    slack
==========================================================  =====
``u_core/u_fbuf0/pipe_bytes_q[2]``                          0.17
``u_core/u_fbuf2/ram_addr_q[3]``                            0.17
``u_core/u_fbuf0/pipe_bytes_q[1]``                          0.18
``u_core/u_fbuf0/pipe_bytes_q[0]``                          0.19
``u_core/u_array/g_cell[7].u_cell/registers[174]``          0.19
==========================================================  =====

The worst starts at ``u_fbuf0/reader_slot_q[7]`` and passes some twenty
gates of the frame buffer's read side. REF_CLK and SPI_SCK keep over 4 ns,
the register reads from SPI_SCK keep 1.49 ns of their two periods, and the
reset recovery checks keep 1.07 ns.

Cause and fix
-------------

Synthesis inferred no clock gate, so every enabled register kept its
multiplexer, and the design was four times its plan. An enable is gated
only if its timing is known, and every enable depends on the reset, which
the constraints left untimed or covered by exceptions. In synthesis alone,
``rst_n``, ``test_mode`` and ``scan_en`` now get an input delay of 0.5 ns
on CORE_CLK and the reset's exceptions are dropped. The netlist then holds
2,760 clock gates for 14,869 bits and 92,564 cells. Synthesis also aims at
CORE_CLK with 1.2 ns of setup uncertainty in place of 0.2 ns, so that the
multiplexer and adder trees are built for about 5.5 ns.

The flow ran no timing repair at placement. With ``repair_timing -setup``
after the design repair, the repair itself reached +0.35 ns, but the final
legalization then lost 2.4 ns:

.. code-block:: text

   max displacement          926.9 u
   worst slack max -2.08

The legalizer keeps cells that belong to no group out of the array
regions, and the repair buffers belong to none. Legalizing before the
timing repair gave +0.04 ns. Removing the regions once global placement is
done, when they have already kept each array cell together, cut the largest
move to 77 um and gave +0.27 ns with less area, which the flow now does.
Each array region holds the cell's own logic as well as its registers, and
the step data fan-out, which all cells read, stays outside every region and
is buffered as a tree by the design repair.

What remains
------------

Before the timing repair, 36 endpoints failed by up to 0.43 ns, the worst
in the classifier's match registers, and the frame buffer's read side is
now the closest path. On four
threads, synthesis takes about 50 s, the placement stage 52 s (16 s of it in
timing repair), the equivalence check 40 s and the early sign-off 2.5
minutes. The clock tree, hold, routing and the test modes
(shift and capture) have not been run on this netlist.
