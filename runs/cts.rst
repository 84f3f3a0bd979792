Clock tree and global routing runs
==================================

``beguinet`` gets its clock trees from the placed design of the current
RTL, at the slow corner (1.08 V, 125 C) in the field mode. Setup and hold
are then repaired with the slow and fast corners loaded together, and each
corner is reported in a session of its own. Global routing follows on
Metal1 to Metal5. Wires are estimated from the placement up to the clock
tree, and from the global routes after it.

Results
-------

Area is the design area that the placer reports, the SRAMs and the monitor
(0.67 mm2) included. Hold is
the worst of both corners up to the tree, and of the slow corner at global
routing, where only that corner was loaded.

======================  =======  =======  ========  ========  ============
stage                   WNS      TNS      hold WNS  overflow  area
======================  =======  =======  ========  ========  ============
placement               +0.17    0.00     not yet   not yet   2.95 mm2
clock trees, repaired   +0.22    0.00     +0.10     not yet   3.03 mm2
global routing          +0.21    0.00     -0.29     892       3.03 mm2
======================  =======  =======  ========  ========  ============

Slacks are in ns and overflow in tracks. The trees hold 7,383 clock
buffers, 3 root buffers and 20 delay cells. The setup repair after the tree
found 92 failing endpoints and mended them all. Hold repair added 274
buffers in the field mode and 246 in the test modes.

Clock trees
-----------

``make clock-report`` gives these figures for ``cts.odb``. Insertion is the
largest late arrival at a register clock pin, from the clock port, and skew
is the spread of the arrivals within the tree. The limits are 3.5 ns and
0.6 ns, and every tree meets them in every mode.

==============  =======  ======  =========  =========  ======
tree            mode     corner  mean (ns)  insertion  skew
==============  =======  ======  =========  =========  ======
CORE_CLK        func     slow    2.915      2.987      0.151
REF_CLK         func     slow    2.945      3.033      0.193
SPI_SCK         func     slow    2.887      2.898      0.066
CORE_CLK        shift    slow    2.915      2.987      0.151
REF_CLK         shift    slow    2.991      3.078      0.193
SPI_SCK         shift    slow    2.916      2.927      0.066
CORE_CLK        capture  slow    2.915      2.987      0.151
REF_CLK         capture  slow    2.991      3.078      0.193
SPI_SCK         capture  slow    2.916      2.927      0.066
==============  =======  ======  =========  =========  ======

In the test modes, where CORE_CLK drives all three trees, their means lie
within 0.076 ns of each other at the slow corner and 0.081 ns at the fast
corner. ``make clock-report-bad`` sets the skew limit to 0.05 ns, and the
report fails on all three trees:

.. code-block:: text

   FAIL: skew of core in func at slow is 0.151 ns, over 0.050
   FAIL: skew of u_ref_clk_mux in func at slow is 0.193 ns, over 0.050
   FAIL: skew of u_spi_clk_mux in func at slow is 0.066 ns, over 0.050

Slacks after the tree, each corner in its own session:

=======  ======  ======  =========  ======  ============
mode     corner  setup   TNS        hold    setup fails
=======  ======  ======  =========  ======  ============
func     slow    +0.218  0.000      +0.241  0
func     fast    +3.787  0.000      +0.100  0
shift    slow    +1.255  0.000      +0.149  0
shift    fast    +6.293  0.000      +0.100  0
capture  slow    -5.003  -4395.317  +0.149  3,756
capture  fast    +1.733  0.000      +0.100  0
=======  ======  ======  =========  ======  ============

Cause and fix
-------------

The first build gave the core tree 22,935 sinks and 54 levels, with up to
6.7 ns of insertion delay. The test inputs of both clock muxes hang on the
core clock, so the tree builder took the REF_CLK and SPI_SCK registers
behind them into the core tree. The test inputs are now taken off the core
clock while the trees are built and put back on the pad net afterwards.

With a distance of 160 um between tree buffers, the core tree still had 33
levels and 4.1 ns of insertion. Without a distance it has 14 levels and
2.7 ns, and the leaf clusters of 8 keep the fanout limit. The tree builder
also moved the muxes to the middle of their registers, 1.2 mm from their
pads, which added 1.1 ns to the REF_CLK tree. The muxes are now fixed at the
core edge between their pads before the build.

The trees then came out at 2.70 ns (CORE_CLK), 2.18 ns (REF_CLK) and
1.95 ns (SPI_SCK) of mean insertion. A buffer on each root net and a chain
of ``sg13g2_buf_2`` cells ahead of it bring all three to 3.0 ns, the
target, with 2, 8 and 10 cells. The chain sits at the core edge, so it is
common to every register of its tree and costs no skew within it.

The setup repair in the field mode removed 900 buffers of the scan enable
tree, whose nets are constant under the case analysis of that mode. The
tree is now set dont_touch before the repairs.

What failed or went unchecked
-----------------------------

- Global routing ends with 892 tracks of overflow on 751 grid cell edges,
  679 of them on Metal2, in small spots where trunk nets of the clock tree
  cross the logic (near x = 900 um, y = 620 um, for example). More
  congestion rounds do not lower it, so detailed routing was not started.
  ``route.tcl`` writes the guides, and ``congestion.rpt`` lists each spot.
- Hold at the slow corner fails by 0.29 ns at global routing, on the data
  inputs of the ``u_fbuf2`` SRAMs (``A_DIN[7]``), which had 0.24 ns on
  placement wires. Hold must be repaired again on the global routes.
- The capture mode fails setup by up to 5.00 ns on 3,756 endpoints, the
  worst at ``u_core/u_regs/register_rdata_q[12]``. In the field mode these
  reads have two CORE_CLK periods after the SPI request synchronizer, but
  the capture mode gives them one.
- In the capture mode 428 registers get no clock: the read data registers
  behind every SRAM (``u_core/u_ctx_store/u_ram_a/rdata_q``, for example).
- The figures of the fast corner come from the same trees. The clock slew
  limit of the typical corner, the port registers' spread at each corner
  and the routed clock nets have not been checked by sign-off.
- On four threads, the tree stage takes about 90 s, each report session
  about 30 s and global routing 20 s.
