Closure of the sign-off misses
==============================

Sign-off run ``signoff-2`` on layout run ``final`` ended in ``SIGNOFF FAIL``
with 27 checks passed. Its misses fall into density, two rules beside the
context SRAMs, global routing overflow, the clock trunk rule and the monitor
keep-out. Each class was traced to its cause in the layout or the flow and
fixed there, in the runs below. The RTL did not change. Runs ``closure-1``
to ``closure-6`` were made in ``build/r12`` to ``build/r17`` from the flow
as it stood at each step. ``closure-6`` is the committed flow of
``68fbe35``: ``make signoff`` from a clean checkout rebuilt its final DEF
byte for byte, and sign-off run ``signoff-3`` judged that build.

Density
-------

The kit's deck wants 35% of each metal over the die (``M2.j``) and 25% in
every 800 um window (``MnFil.h``). On ``final-2`` the own density report
gave Metal2 27.9% over the die and 17.0% in the worst window, and Metal3 and
Metal4 21.7% and 22.0% in the windows of the core centre. The metal of each
region of the GDS of ``final-2`` shows where Metal2 was missing:

=================================  =======  ======  ======
region                             area     Metal2  Metal3
=================================  =======  ======  ======
pad ring, die edge to 250 um       2.79     34.1%   61.1%
between pads and core              1.16     27.1%   66.1%
core                               5.28     24.8%   27.2%
=================================  =======  ======  ======

Areas are in mm2. Two causes stand out. In the core, routing leaves Metal2
to Metal5 in gaps narrower than a 1 um filler bar with 0.42 um on each side
(``MFil.a1``, ``MFil.c``), so the bars reached only the open areas. In the
pad ring, the I/O cells' LEFs obstruct every metal over the whole cell, so
the fill kept out of them, while their layouts hold only 1 to 2% of Metal2
(Metal3 to Metal5 carry the ring's supply buses and are dense already).

The rules support two fixes, and both are in ``flow/fill.py``:

- Drawn metal lines on the free routing tracks of Metal2 to Metal5, after
  the bars. Drawn metal follows the layer's own rules, not the filler's: a
  line is 0.2 or 0.26 um wide on a track of the DEF, keeps 0.215 um from
  the layer's shapes (``Mn.b`` 0.21), 0.245 um from shapes over 0.39 um
  wide (``Mn.e``), 0.65 um from shapes over 10 um wide (``Mn.f``) and
  0.5 um from filler bars (``MFil.c``), and is at least 1 um long
  (``Mn.d``). A first pass at 0.26 um and a second at 0.2 um take the
  tracks beside via pads.
- Metal2 fill in the pad ring, spaced from the I/O cells' drawn shapes
  instead of their LEF obstructions, and from their transistors by 1 um
  (``MFil.d``).

Metal2 in the power grid was not needed, and Metal2 straps would have taken
vertical tracks where the overflow sat.

=============  ==================  ==================  ==================
layer          ``final-2``         lines, 0.25 um      ``closure-6``
=============  ==================  ==================  ==================
Metal2         27.9% (17.0-36.3)   31.6% (24.9-37.7)   53.3% (45.9-58.6)
Metal3         42.4% (21.7-55.6)   46.3% (30.3-56.7)   49.3% (35.9-57.5)
Metal4         44.5% (22.0-57.1)   48.8% (29.5-58.9)   55.9% (48.0-61.2)
Metal5         47.0% (25.2-57.9)   51.2% (35.6-59.2)   55.4% (47.6-60.1)
=============  ==================  ==================  ==================

Each entry is the share over the die with the window range in brackets,
from the own density report (``density.txt`` of the GDS step). The middle
column is a trial of the first fix alone on the GDS of ``final-2``, with
lines kept 0.25 um from every shape in one pass.

NW.b1 beside the context SRAM
-----------------------------

The 34 markers stood at x = 2,378.7 um along the east edge of
``u_ctx_store/u_ram_a``. The SRAM's NWell reaches its boundary at
2,377.84 um, the rows started 2 um away at 2,379.84 um, and a filler cell's
NWell reaches 0.24 um past its own edge, which left 1.76 um of PWell against
the 1.8 um of ``NW.b1``. The floorplan now cuts the rows 4 um from every
macro (``macro_row_halo``), and the SRAMs' placement keeps the rail ends
that this moves clear of the top straps as before.

M1.e at the pin edge of the other context SRAM
----------------------------------------------

The 5 markers lay along y = 2,490 um, the pin edge of
``u_ctx_store/u_ram_b``. The SRAM's column control holds Metal1 0.6 um wide
up to its boundary (y 2,489.3 to 2,489.9 um), and the router ran Metal1
wires 0.16 um wide at y 2,490.1 um, 0.2 um from it, for up to 124 um
(x 1,823.92 to 1,947.92 um and beyond). ``M1.e`` wants 0.22 um beside a
line over 0.3 um wide. The router keeps only the plain spacing to an
obstruction, so the floorplan now puts a 0.3 um Metal1 routing blockage
along every SRAM edge.

Global routing overflow
-----------------------

``final-2`` left 233 tracks of overflow after global routing, 192 of them
on Metal2. Most of the overflowing gcell edges had a capacity of 3 tracks,
and they lined up under the TopMetal1 straps (for example x 2,124.0 to
2,131.2 um under the strap at 2,125.26 to 2,131.26 um). The rails joined
each strap through via stacks as wide as the strap, 6 um, at every row,
which took all vertical tracks of Metal2 to Metal5 under the 30 straps.

==============  ===================================================  ========
run             change                                               overflow
==============  ===================================================  ========
``final-2``     as before                                            233
``closure-1``   Metal2 and Metal3 adjustments 0.65/0.5 to 0.55/0.45  209
``closure-2``   region adjustments beside the SRAMs' sides (trial)   289
``closure-3``   rail via stacks of four columns                      8
``closure-4``   SRAM edge bands, keep-out blockages                  31
``closure-5``   Metal3 to Metal5 closed over the monitor (trial)     49
``closure-6``   corridors kept apart at the monitor's corner         29
``final-3``     as ``closure-6``, clean checkout                     44
``closure-7``   one channel on one layer for each monitor pin        38
``closure-8``   cuts of 0.45/0.35 on Metal2/3, 0.05 on Metal4/5      2
``final-6``     as ``closure-8``, clean checkout (``95d1c3d``)       2
``closure-9``   cuts of 0.35/0.25 on Metal2/3 (trial)                0
``closure-10``  as ``closure-9``, whole route after diodes (trial)   0
``closure-11``  SRAMs moved to fit the gcells (trial)                15
``closure-12``  ``closure-11`` and soft blockages (trial)            10
``closure-13``  ``closure-12`` and a 60 um channel at the keep-out    0
==============  ===================================================  ========

Region adjustments lower a region's capacity further rather than restoring
it, so that trial was dropped. Four-column stacks (1.64 um) keep the
rail-to-strap joins and free 4.4 um of tracks under each strap. What is
left is one track on each of some 15 to 30 edges at SRAM corners and in the
40 um channel between the context SRAMs and the keep-out, which the
blockages narrowed. Detailed routing ends with no marker in every run.

The overflow of ``final-3`` was counted against the cut capacity:
``GRT-9010`` reported that all 44 edges had free tracks. The cuts keep
tracks free so that detailed routing runs fast, and detailed routing of the
whole chip took 62 s, so the cuts were lowered where the edges overflowed.
Eight of the edges of ``closure-7`` lay in one column of Metal4 at x 2,390
to 2,398 um in the channel beside the keep-out, 14 wires on a capacity of
13. With the lower cuts (``closure-8``) 2 edges are left after the first
route, 3 after the hold repair and 6 before detailed routing, after the
antenna diodes. They lie at the ends of the SRAMs' Metal5 grid stripes
(x 902.9 um and 2,373.6 um) and beside the rail via stacks under the
TopMetal1 straps at x 907 and 2,131 um, one track each. Detailed routing
took 68 s and ended with no marker, and the ECO kept setup at +0.06 ns and
hold at +0.13 ns in the field mode on the flow's extraction.

======================  ===========  =============  =============  =============  ==============
overflow, tracks        ``final-3``  ``closure-7``  ``closure-8``  ``closure-9``  ``closure-10``
======================  ===========  =============  =============  =============  ==============
first global route      44           38             2              0              0
after hold repair       43           32             3              0              0
before detailed route   43           70             6              2              20
======================  ===========  =============  =============  =============  ==============

``final-6``, built by ``make signoff`` from a clean checkout, has the same
final DEF as ``closure-8`` and the same 2, 3 and 6 tracks.

Each of the 6 edges of ``final-6`` was then read against its layout, and
each lies at the corner or edge of an SRAM: at the north-east corners of
the frame buffer SRAM ``u_fbuf0/u_ram_hi`` (x 900.0 um, y 2,131.2 um) and of
the context SRAM ``u_ctx_store/u_ram_b`` (x 2,368.8, y 2,484.0), at the
north-west corner of ``u_fbuf2/u_ram_hi`` (x 2,131.2, y 2,131.2), at the
south-west corner of the forwarding table SRAM (x 1,303.2, y 568.8), and
beside the edges of ``u_fbuf0/u_ram_lo`` (x 907.2, y 1,792.8) and of a frame
buffer SRAM at x 2,138.4 um (y 957.6); three of them also lie beside the
rail via stacks under a TopMetal1 or TopMetal2 strap. The gcells are 7.2 um
square, and most SRAM edges lie most of a gcell past a gcell boundary
(top edges at 2,136.84, 1,798.98 and 2,489.9 um): such a gcell is counted
whole but keeps only the tracks above the SRAM, 4 horizontal tracks at the
corner of ``u_fbuf0/u_ram_hi``. Each overflowing edge is one track over its
cut capacity.

``closure-9`` lowered the cuts once more, to 0.35 on Metal2 and 0.25 on
Metal3, since every edge still had free tracks (``GRT-9010``). Global
routing then ended with no overflow after the first route and after the
hold repair, but the detailed routing stage's incremental route, after the
1,104 macro-edge and antenna diodes and their legalization, left 2 tracks
at SRAM corners: the north-east corner of ``u_fbuf0/u_ram_hi`` again and
the south edge of ``u_ctx_store/u_ram_b`` (y 2,368.8 um, edge at 2,371.12
um). ``closure-10`` added a whole global route
of every net after the diodes, in place of the incremental one, and ended
with 20 tracks on 18 edges, so the whole route does not settle as well once
the diodes stand beside the macro pins. Both were rejected: ``closure-9``
trades 6 tracks for 2 and leaves the miss open, and a new clean-checkout
sign-off for that alone was not made. Detailed routing ended with no
marker in both, and the ECO held the field mode at +0.06 and +0.07 ns of
setup and +0.13 ns of hold on the flow's extraction. The next step is the
floorplan: place each SRAM so that its edges lie just past a gcell
boundary, so that the gcells along its edges keep their tracks.

``closure-11`` tried that step on the committed flow. The SRAM height of
118.78 um lies 3.58 um past a multiple of 7.2 um, so the channel between the
two SRAMs of a pair went from 100 to 104.42 um, 3.58 um short of a multiple,
and the floorplan then moved each pair, the forwarding table and the lower
context SRAM by up to six rows (the context SRAM only downward, to keep its
reload channel) to leave the most of each edge gcell free: 5.24 to 5.40 um
of the 7.2 um, against as little as 1.08 um before. The placement that followed
put more logic in the channel between the context SRAMs and the keep-out,
and global routing ended with 15 tracks after the first route, 10 after the
hold repair and 39 before detailed routing, most of them at x 2,390 to
2,419 um and y 2,412 to 2,426 um beside the keep-out's south-west corner.
The ECO reached +0.33 ns of setup and +0.13 ns of hold in the field mode on
the flow's extraction, and detailed routing ended without a marker. The
trial was rejected: the edge fit holds, but the new placement moves the
crowding elsewhere, so it would need soft blockages in that channel as
well, judged together at global route.

``closure-12`` added two soft placement blockages to ``closure-11``: over
the 40 um channel between the context SRAMs and the keep-out, and over a
40 um band south of the keep-out's south-west corner. Global routing ended
with 10 tracks after the first route, 10 after the hold repair and 4 before
detailed routing. The edges after the first route now formed a column of
Metal4 at x 2,404.8 to 2,412.0 um, from y 2,412.0 up to 2,469.6 um, in the
channel beside the keep-out's west edge: the wires that pass along the
channel, not the cells in it, fill it. Detailed routing ended without a
marker, and the ECO reached +0.02 ns of setup and +0.13 ns of hold in the
field mode. The trial was rejected, since it has more overflow than
``final-6`` at global route. The channel's width, 40 um from the
floorplan's macro channel, is the cause that these trials leave, and a
wider channel beside the keep-out moves the context SRAMs, which is a
floorplan change for a later layout run.

``closure-13`` widened that channel to 60 um (``keepout_channel``), which
moved the context SRAMs 20 um west, and kept the gcell fit and the soft
blockages of ``closure-12``. Global routing ended with no overflow after
the first route and after the hold repair, and with 1 track before
detailed routing, after the diodes, on one edge beside the rail via stacks
under the TopMetal1 strap at x 2,125.26 um (x 2,124.0 to 2,131.2 um, y
1,886.4 to 1,893.6 um, 15 wires on a capacity of 14). Detailed routing took
30 s and ended without a marker, and the ECO reached +0.26 ns of setup and
+0.14 ns of hold in the field mode and +0.04 ns of setup in capture on the
flow's extraction, against +0.06, +0.13 and +0.01 ns on ``final-6``. The
three changes became the flow of commit ``37c9ff4``.

======================  ==============  ==============  ==============
overflow, tracks        ``closure-11``  ``closure-12``  ``closure-13``
======================  ==============  ==============  ==============
first global route      15              10              0
after hold repair       10              10              0
before detailed route   39              4               1
======================  ==============  ==============  ==============

Clock trunk rule
----------------

On ``final-2`` the own trunk check failed two pieces of 0.2 um wide and
0.12 to 0.2 um long. On ``closure-3`` it failed 13. Eleven were of that
kind: where a trunk turns through a via, the router writes the first 0.2 um
of the wire beyond the via at the default width and the rest at full width.
The narrow piece lies within the via's pad and the end of the full-width
wire, so no current path narrows; the check now counts a piece as covered
when the net's full-width wires and via pads span it together, and still
fails a narrowed segment of a trunk (``make trunk-check-bad``). The other
two were real tapers of 10.6 um on Metal5 and 4.2 um on Metal4 of
``clknet_6_4_0__000758_``, on the first track above the top edge of
``u_fbuf3/u_ram_hi``, 0.34 um from the SRAM, where the rule's 0.42 um
spacing did not fit. The 0.3 um bands along the SRAM edges now cover Metal4
and Metal5 too, and the check passes on ``closure-4`` to ``closure-6``.

Monitor keep-out
----------------

The keep-out check found 38 nets of other cells routed through the
keep-out of ``final-2``, because the floorplan drew it only as a placement
blockage. ``flow/route.tcl`` now adds routing blockages on Metal1 to Metal5
over the keep-out, with two corridors to the monitor's pins, which lie
within 30 um of its south-west corner. The monitor's LEF obstructs only
Metal1 and Metal2, so in ``closure-4`` 16 nets crossed over it on Metal3
to Metal5 through the corridors. Blocking those layers over the monitor
left one net in ``closure-5``, which passed from one corridor to the other
along the monitor's corner. With that corner closed, ``closure-6`` has no
wire of another net in the keep-out.

``final-3`` brought a net back: ``_051485_`` ran 8.2 um north into the south
corridor on Metal2 at x 2,484.0 um, stepped through a via stack to Metal4 and
left on Metal4, because the corridor, 30 um wide and open on every layer,
was the nearest free place for the change of layer. Narrowing the corridor
to the span of the pins would not have kept it out, since x 2,484.0 um lies
among the pins. ``route.tcl`` now closes the whole keep-out on Metal1 to
Metal5 and opens one channel for each of the monitor's 16 signal pins, 0.6
um wider than the pin on each side: Metal3 from the west to the three pins
of the west edge, and Metal4 from the south to the 13 pins of the south
edge, with Metal3 open around each south pin for the via onto it, inside
the 1.2 um strip that the monitor's LEF leaves free. A channel holds one
routing layer and ends at the monitor, so no other net can change layer or
pass through it. The blockages are 74 rectangles. In ``closure-7`` and
``closure-8`` every monitor net reaches its pin in its channel (a Metal4
wire, a via and a short Metal3 piece for each south pin) and the keep-out
check passes:

::

   PASS: (d) no wire of another net in the keep-out
   keepout check: PASS

Sign-off checks on the way
--------------------------

A DRC run of sign-off alone on the GDS of ``closure-4`` (79 minutes on 4
threads) found none of the markers of ``signoff-2``: no density marker, with
sign-off's own figures equal to the own report (Metal2 53.35% against
53.4%, Metal3 49.31%, Metal4 55.94%, Metal5 55.45%), no ``NW.b1`` and no
``M1.e``. It found a new rule instead, 407 markers of ``Pad.fR_M2`` (Metal2
exit length from a bond pad, 7 um) at x = 2,891 to 2,895 um beside the east
bond pads. The I/O cells' Metal2 pad plates leave gaps within 7 um of the
bond pad, and the Metal2 fill that now enters the pad ring lay in those
gaps. Such markers inside the I/O cells alone are the kit's and are not
counted, but with fill in them they stand in the top cell. Metal fill now
keeps 12 um from every bond pad.

The whole sign-off of ``closure-6`` was stopped after its crossing check
failed 2 of 19 items: the first stage of the synchronizer
``u_core/u_spi/u_sync_dp_ready`` was the only SPI_SCK flop of scan chain 3,
so it ended that chain's segment of the SPI_SCK tree and fed the lockup
latch ``scan_lockup_3_5`` as well as its second stage. The stitcher moved
first stages away from a segment's end only when the segment held another
flop. It now trades a first stage that would stand alone for the nearest
CORE_CLK flop of a chain that holds other flops of its tree, so the chains
keep their lengths (5,742, 5,742, 5,741 and 5,741 flops).

The closed layout
-----------------

``make signoff`` from a clean checkout of ``3931bb9`` built layout run
``final-3``, and sign-off run ``signoff-3`` judged it as a whole run with
``--record``. Every class above was closed there but two: five Metal2
markers of the track fill at the fill's tile edges were new, and one
foreign net turned inside a corridor of the monitor's keep-out. The fill was
fixed (commit ``6af2199``), and the keep-out closed by the pin channels
(commit ``e3b702b``), which also lowered the capacity cuts of global
routing.

``make signoff`` from a clean checkout of ``e3b702b`` built ``final-5`` and
judged it in sign-off run ``final-5``: ``SIGNOFF PASS`` with 28 checks, and
every own check passing. ``make signoff`` from a clean checkout of
``95d1c3d``, which changed only the bench and documents, built ``final-6``,
whose final DEF equals that of ``final-5`` byte for byte, and sign-off run
``signoff-6`` judged it with ``--record``: ``SIGNOFF PASS`` with 28 checks
and every own check passing, described in the run record *Sign-off of the
closed layout*. Global routing still left 6 tracks of overflow before
detailed routing there, one on each of 6 edges with free tracks.

``make signoff`` from a clean checkout of ``37c9ff4``, with the floorplan of
``closure-13``, built ``final-7``, which repeats ``closure-13``'s overflow
(0 after the first route and the hold repair, 1 before detailed routing),
and sign-off run ``signoff-7`` judged it with ``--record``: ``SIGNOFF PASS``
with 28 checks and every own check passing.

=========================  =============  ===============  ===============  ===============
figure                     ``signoff-2``  ``signoff-3``    ``signoff-6``    ``signoff-7``
=========================  =============  ===============  ===============  ===============
setup, worst mode          +0.263 ns      +0.106 ns        +0.105 ns        +0.052 ns
hold, worst mode           +0.120 ns      +0.101 ns        +0.099 ns        +0.107 ns
DRC markers                78             5 (track fill)   0                0
power at ``workload``      76.50 mW       76.86 mW         76.87 mW         76.23 mW
IR drop, worst rail        0.340%         0.365%           0.366%           0.375%
wire length                8.52 m         8.47 m           8.45 m           8.45 m
utilization                57.3%          57.4%            57.4%            57.2%
overflow before droute     185            43               6                1
foreign nets in keep-out   38 (final-2)   1                0                0
=========================  =============  ===============  ===============  ===============

Timing stayed positive in every mode at both corners through the changes,
with 0.052 ns of setup at the slow corner in the field and capture modes (a
read of the counter registers in the register bank) and 0.107 ns of hold at
the fast corner (scan inputs) on ``signoff-7``. The floorplan of
``final-7`` halved the setup margin of ``final-6`` (0.105 ns) while it took
the overflow from 6 tracks to 1.
