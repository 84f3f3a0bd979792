Global routing runs
===================

``beguinet`` is routed globally from the clock tree database of the current
RTL, with the layer adjustments of the flow (Metal2 0.65, Metal3 0.5,
Metal4 and Metal5 0.15). ``groute-1`` and ``groute-2`` start from the same
placement and the same trees. ``groute-1`` is the run recorded with the
clock trees, and ``groute-2`` has the trunk rule cut back to the trunks and
the hold repair on the global routes. The runs from ``groute-3`` on change
the floorplan, and each is placed, given its trees and routed anew from the
same netlist.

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
groute-3, routed    352       373       229     69      52      23      +0.20     -0.06
groute-3, repaired  352       365       --      --      --      --      +0.20     +0.10
==================  ========  ========  ======  ======  ======  ======  ========  =========

The clock report on the new tree database passes every insertion and skew
limit, and its figures lie within 0.02 ns of those of ``cts-1``. Total
usage is 23% in every run. Hold repair found 460 failing endpoints in
the field mode and 202 in the test modes, and added 475 and 487 buffers.
The worst hold endpoint after the repair is
``u_core/u_fbuf0/slot_end_q[4]`` (scan input) at the fast corner. The slow
corner has +0.28 ns of hold, and the design area grows from 3.033 to
3.042 mm2.

In ``groute-3`` the hold repair found 341 failing endpoints in the field
mode and 23 in the test modes, and added 343 and 281 buffers, for a design
area of 3.040 mm2. Its placement has +0.18 ns of setup slack. The clock
report on its tree database passes every limit, with at most 3.034 ns of
insertion and 0.184 ns of skew, and the capture mode misses setup by up to
4.68 ns on 4,185 endpoints at the slow corner after the tree.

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

Hot spots at the buffer pairs
-----------------------------

The groups that crowd the four spots were traced on the placed design of
``groute-2``, forward from their outputs and back from their data inputs
through the logic up to registers, macros and pads. Positions are the
medians of the registers, in um.

=============================  =========  ============  ==================================================
group                          registers  placed at     where its nets go
=============================  =========  ============  ==================================================
classifier tables (``ctx``,    608        x 2,530 to    the classifier's own match logic, and the host
``base``, ``rows``,                       2,575, y      write data from ``u_spi`` (x 2,220, y 2,230)
``ethertype``)                            1,790 to
                                          2,190
``u_fbuf0`` slot table         224        x 930,        the buffer's own read side (316 registers at
(``slot_end_q``,                          y 565 to 810  x 911, y 603) and the four egress ports, 11 wires
``slot_readers_q``)                                     each
``u_fbuf0`` outside the SRAM   692        x 822, y 622  152 wires to the crossbar (x 1,509, y 739) and 25
wrappers                                                to each egress port, while its SRAM address and
                                                        selects run 1.2 mm north
scheduler ``head_data``        64         x 850,        131 bits in from each of the four ingress ports,
                                          y 1,820       the step data out to every array cell
=============================  =========  ============  ==================================================

The placer holds none of these blocks at its own macros or pads. The whole
classifier has 2,046 registers and some 8,000 cells, but only 35 to 67 wires
to each ingress port and 32 to the register bank, so it fills whatever room
is free. That was the east band beside the ``u_fbuf2`` pair, left empty
because the port 2 MAC was placed in the middle of the core. The
classifier straddled the pair there, with the tables level with its top
and the match logic below it, so every table bus passed the pair's east
end. The read side of ``u_fbuf0`` follows the crossbar and the egress
ports south, 1.2 mm from its SRAMs, and settled at the inner end of the
``u_fbuf1`` pair. The scheduler sits between the ingress ports and the
array, which put it in front of the ``u_fbuf0`` channel mouth, 40 um from
the ring's lower row.

The SRAMs block Metal1 to Metal4, and the vertical layers are Metal2 and
Metal4, so no vertical wire can cross a pair. Every bus that passes a pair
uses the lane beside its end, together with the wires that leave its
channel.

Floorplan runs
--------------

Each run below is one change to the floorplan, judged at global routing.
Overflow is in tracks after the hold repair, slacks are in ns, and the
placement slack is the one that the continuous integration checks.

=========  ===========================================  ========  =========  ======  =====
run        change                                       overflow  placement  setup   hold
=========  ===========================================  ========  =========  ======  =====
groute-2   none (committed flow)                        604       +0.17      +0.27   +0.08
groute-9   none, second placement seed                  1,102     +0.08      +0.39   +0.10
groute-3   channels of 100 um, ring 100 um from pairs   365       +0.18      +0.20   +0.10
groute-7   as ``groute-3``, second placement seed       248       +0.25      +0.40   +0.10
groute-10  as ``groute-3``, ring 160 um from pairs      639       -0.34      +0.09   +0.10
groute-6   as ``groute-3``, lanes at 30% density        484       +0.18      0.00    +0.10
groute-4   classifier region between east pairs         1,149     +0.04      -0.32   +0.10
groute-5   as ``groute-3``, scheduler region under      2,516     +0.22      -0.17   +0.10
           the middle of the ring
groute-11  as ``groute-5``, second placement seed       2,898     +0.15      --      --
groute-12  as ``groute-3``, scheduler region in the     1,359     +0.32      --      --
           middle of the core
groute-8   as ``groute-3``, each frame buffer in a      4,703     +0.23      -1.35   +0.10
           region round its own pair
groute-13  as ``groute-3``, pairs of ports 0 and 2      960       +0.18      +0.06   +0.10
           moved below the ring
groute-14  as ``groute-13``, second placement seed      255       +0.16      +0.30   +0.10
groute-15  as ``groute-13``, reload channel of 100 um   514       +0.14      +0.25   +0.10
groute-16  as ``groute-15``, second placement seed      287       +0.19      +0.32   +0.10
=========  ===========================================  ========  =========  ======  =====

``groute-11`` and ``groute-12`` were stopped during the hold repair, and
their overflow is that of the first route. ``groute-4`` has the 60 um
channels and the ring 40 um from the pairs.

The committed flow moves by hundreds of tracks with the seed of global
placement, so a change is kept only where it wins on both seeds. The
channels and the lanes of ``groute-3`` do, with 365 and 248 tracks against
604 and 1,102. In ``groute-3`` the spot east of ``u_fbuf2`` and the one
beside ``u_fbuf1`` are gone, and the overflow splits as follows:

=======================================  ======  ================================================
spot (um)                                tracks  most frequent nets
=======================================  ======  ================================================
lane east of ``u_fbuf0``, x 900 to       106     scheduler ``head_data``, array ``out_data``,
1,000, y 1,800 to 2,100                          ``u_ingress1`` ``header_q``
lane west of ``u_fbuf2``, x 2,000 to     73      ``u_regs`` ``register_rdata_q``, ``u_spi``
2,150, y 1,800 to 2,200                          ``shift_q``
spread over the core                     186     frame buffer slot tables, ``u_regs`` counters
=======================================  ======  ================================================

The regions that pin a block by the data flow all made matters worse.
Each moved other blocks, which then settled at other pair ends: the
classifier region crowded the reload channel with the read data of the
context SRAMs, and the scheduler region sent the ``u_fbuf0`` slot table
into the MAC band at the foot of its own pair. Frame buffer regions packed
the read sides, with their 64 bits of read data and the slot tables, into
the lanes and channels.

A wider lane of 160 um made the ring's rows taller, so more of it stood
level with the pairs, and it broke the placement slack limit of -0.33 ns.
Thinning the lanes to 30% moved the scheduler's wiring into the east end
of the ``u_fbuf0`` channel. Moving the pairs of ports 0 and 2 down, so that their tops stand 40 um below the ring's lower row, cleared
both lanes, but the 60 um reload channel between the context SRAMs then
took some 580 tracks of their read data and the array's load data. On the
second seed it gave 255 tracks against 248. A reload channel of 100 um
cleared that channel, and the overflow moved to the inner end of the
``u_fbuf1`` pair, with 514 and 287 tracks on the two seeds.

Fix in the floorplan
--------------------

The frame buffer channels are 100 um wide in place of 60, because the
blockage in front of the mouths had shown the 60 um channels near their
capacity. The array ring keeps a lane of 100 um from the inner end of
every buffer pair in place of 40 um, and its regions become 259 x 270 um.
The floorplan check is unchanged, because every macro gap stays at 40 um
or more.

What failed or went unchecked
-----------------------------

- 365 tracks of overflow remain in ``groute-3``, so detailed routing was
  not started. The rest lies in the lanes beside the ``u_fbuf0`` and
  ``u_fbuf2`` pairs and is spread thinly elsewhere. Its cause is that the
  placer keeps no unit of a port near that port's pads or SRAMs: the MACs
  of ports 1 to 3 and all four frame buffer read sides end up far from
  them, and which block lands at which pair end changes with the seed. A
  floorplan that holds each port's units by the data flow, with the
  crossbar and egress ports in it, has not been tried. Detailed routing was
  later started with 214 tracks of overflow left, all of it on gcell edges
  that still had free tracks, and routed without a marker once the pad ring
  and the grid were mended (``detailed_routing.rst``).
- The hold repair put four cells (``hold28213`` and the next) on the path
  to ``rmii3_txd[0]`` behind the scan output multiplexer, where the
  functional output and the end of scan chain 3 share it. In the capture
  mode that path now misses setup by 0.25 ns at the fast corner, where the
  clock tree stage had +1.73 ns, and by 6.61 ns at the slow corner, of
  which the output pad takes 4.62 ns. The capture mode setup misses of the
  clock tree stage are still open.
- Hold at the fast corner ended at +0.08 ns in ``groute-2`` and at
  +0.10 ns in ``groute-3``. In ``groute-3`` the capture mode path to
  ``rmii3_txd[0]`` meets setup at the fast corner and misses it by 5.59 ns
  at the slow corner.
- ``droute.tcl`` has not run in full. Its steps up to detailed routing ran
  on ``groute-2``: 7 antenna diodes, 214,130 fillers and a clean placement
  check. Detailed routing itself was not started, because global routing
  still overflows.
- The second seed was set in scratch copies of the settings only, and the
  flow keeps the default seed.
- Global routing with the hold repair takes about 45 s on four threads.
