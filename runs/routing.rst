Global routing runs
===================

``beguinet`` is routed globally from the clock tree database of the current
RTL, with the layer adjustments of the flow (Metal2 0.65, Metal3 0.5,
Metal4 and Metal5 0.15). Both runs here start from the same placement and
the same trees. ``groute-1`` is the run recorded with the clock trees, and
``groute-2`` has the trunk rule cut back to the trunks and the hold repair
on the global routes.

Results
-------

Slacks are in ns, the worst of both corners in the field mode on the global
route parasitics (``groute-1`` loaded the slow corner only), and overflow is
in tracks over the adjusted capacity.

==================  ========  ========  ======  ======  ======  ======  ========  =========
run                 rule on   overflow  Metal2  Metal3  Metal4  Metal5  setup     hold
==================  ========  ========  ======  ======  ======  ======  ========  =========
groute-1            5,064     892       679     62      140     11      +0.21     -0.29
groute-2, routed    369       598       455     34      99      10      +0.27     -0.27
groute-2, repaired  369       604       --      --      --      --      +0.27     +0.08
==================  ========  ========  ======  ======  ======  ======  ========  =========

The clock report on the new tree database passes every insertion and skew
limit, and its figures lie within 0.02 ns of those of ``cts-1``. Total
usage is 23% in every run. Hold repair found 460 failing endpoints in
the field mode and 202 in the test modes, and added 475 and 487 buffers.
The worst hold endpoint after the repair is
``u_core/u_fbuf0/slot_end_q[4]`` (scan input) at the fast corner. The slow
corner has +0.28 ns of hold, and the design area grows from 3.033 to
3.042 mm2.

Cause
-----

The overflow lies in four spots at the ends of the frame buffer SRAM pairs.
The SRAMs block Metal1 to Metal4 over their whole outline, so every wire
that passes a pair must go round its ends, and most of the overflow is
vertical, on Metal2.

The clock tree stage gave the trunk rule to every net that drives only
buffers, and walked on through the clock gates, so 4,695 of the 5,064 nets
on the rule were inside the branches behind the 2,752 clock gates. Those
nets are short (median 9 um, 99% under 70 um) and run among the logic, where
twice the spacing costs Metal2 tracks at every pin. Global routing of the
same database with the rule taken off different sets of nets split the
overflow as follows:

==========================================  ========
rule taken off                              overflow
==========================================  ========
none (as built)                             892
the 2,752 nets from a clock gate to a root  875
every net behind a clock gate               599
every net                                   573
==========================================  ========

The branches behind the gates thus account for 293 tracks, and the 369
trunk nets for 26. The remaining tracks are signal wiring. Counting the
nets that ``congestion.rpt`` lists in each spot of ``groute-2`` names the
buses that crowd them:

===================================  ======  ===============================================
spot (um)                            tracks  most frequent nets
===================================  ======  ===============================================
east of ``u_fbuf2``,                 148     classifier context table (``ctx``, ``base``,
x 2,500 to 2,700, y 1,750 to 2,100           ``ethertype``, ``rows``)
east mouth of the ``u_fbuf0``        129     array scheduler ``head_data``, array cell
channel, x 850 to 1,150, y 1,850             ``registers`` and ``field``
to 2,050
west mouth of the ``u_fbuf2``        111     array cell ``registers``, ``u_regs`` counters
channel, x 1,800 to 2,150, y 1,850
to 2,150
east of ``u_fbuf1``, x 850 to        110     ``u_fbuf0`` slot table (``slot_end_q``,
1,000, y 500 to 850                          ``slot_readers_q``)
elsewhere                            106
===================================  ======  ===============================================

The lower row of the array ring (regions ``array_cell_4`` to
``array_cell_7``, y = 1,858 to 2,100 um) lies level with the ``u_fbuf0`` and
``u_fbuf2`` pairs and 40 um from their channel mouths, so the array's own
buses and the SRAM wires meet there. The classifier table sits in the
120 um band between ``u_fbuf2`` and its pads, and the ``u_fbuf0`` slot
table beside the ``u_fbuf1`` pair, far from its own SRAMs.

Fixes
-----

The tree stage now stops the trunk walk at the clock gates, so the rule
covers the 369 nets from the clock roots down to the leaf buffers and clock
gates. This is what the requirement of twice the width and spacing on the
trunks above the leaf buffers asks for.

Global routing now loads both corners, repairs hold on the global routes in
the field mode and in the test modes, and routes the new buffers
incrementally.

These were tried and left out, each judged at global routing:

- The trunks on Metal3 to Metal5 (``set_net_routing``) gave 619 tracks
  against 599, because the short trunk stubs at the tree buffers then climb
  through Metal2 with vias.
- Padding of two sites on the 5,524 cells in and within 10 um of each
  congested grid cell, with a new legalization, gave 830 tracks. The cells
  were pushed into the neighbouring spots.
- A Metal2 adjustment of 0.55 gave 522 tracks and 0.5 gave 261. With
  Metal3 at 0.3 as well, 0.65 gave 639 and 0.5 gave 140. Lower values slow
  detailed routing and do not remove the cause.
- Routability-driven global placement, with the routing adjustments set
  before it, gave 769 tracks after the tree and the hold repair.
- A partial placement blockage of 40% in a 30 um ring round every frame
  buffer SRAM gave 1,730 tracks and a setup miss of 0.37 ns, because the
  channel logic was pushed away from its SRAMs.
- A partial blockage of 30% over 60 um in front of each channel mouth gave
  660 tracks. The overflow moved into the ``u_fbuf0`` and ``u_fbuf1``
  channels and became mostly horizontal, so the channels themselves are
  near their capacity.

What failed or went unchecked
-----------------------------

- 604 tracks of overflow remain, so detailed routing was not started. The
  remedy lies in the floorplan and placement, not in routing: the lower row
  of the array ring must keep clear of the buffer channel mouths, and the
  classifier and ``u_fbuf0`` slot tables must not sit against the SRAM
  ends. Why the placer puts those tables there has not been looked into.
- The hold repair put four cells (``hold28213`` and the next) on the path
  to ``rmii3_txd[0]`` behind the scan output multiplexer, where the
  functional output and the end of scan chain 3 share it. In the capture
  mode that path now misses setup by 0.25 ns at the fast corner, where the
  clock tree stage had +1.73 ns, and by 6.61 ns at the slow corner, of
  which the output pad takes 4.62 ns. The capture mode setup misses of the
  clock tree stage are still open.
- Hold at the fast corner ends at +0.08 ns, short of the 0.1 ns margin.
- ``droute.tcl`` has not run in full. Its steps up to detailed routing ran
  on ``groute-2``: 7 antenna diodes, 214,130 fillers and a clean placement
  check. Detailed routing itself was not started, because global routing
  still overflows.
- Global routing with the hold repair takes about 45 s on four threads.
