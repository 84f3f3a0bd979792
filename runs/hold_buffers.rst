Hold buffers of final-11 and final-8
====================================

Layout run ``final-11`` (release 1.4, ``make signoff`` from a clean checkout
of ``d5bf215``) holds 5,589 hold buffers and ``final-8`` (release 1.3,
commit ``c7d7d48``) held 9,701, from the same RTL (``53b41e6``). This record
breaks both down by endpoint and clock and traces the difference back
through the stages. ``final-8`` was rebuilt for it in a scratch clone
(``git checkout c7d7d48``, ``make eco THREADS=8``, 4.4 minutes), which
holds release 1.3's 9,701 hold buffers. Its netlist came from ``make
views-netlist``. The figures of ``final-11`` come from the files of its
``make signoff`` build.

A hold buffer is an instance named ``hold<n>``, the name that the layout
tool's hold repair gives the cells that it inserts: ``sg13g2_buf_1`` to ``_4`` and
``sg13g2_dlygate4sd1_1`` to ``sd3_1``, each with one input and one output.
Every one of them carries ``+ SOURCE TIMING`` in the DEF, but that mark also
covers the other 22,991 repair cells (``rebuffer``, ``load_slew`` and more),
some of them delay gates too, so the name decides. Two of the cells with
these names (``hold25219`` and ``hold25220``) were already in ``placed.def``,
from the setup repair of placement, and are counted too.

``make hold-buffers`` (``scripts/hold_buffers.py`` on
``views/beguinet.v`` and ``final.def``) walks each buffer forward through the
other hold buffers to the pins that its chain feeds. Where the chain feeds
logic, the walk goes on through that logic to the register pins and ports
at its end. It also walks back from the head of the chain to the
startpoints. The clock of a register is found by walking its clock net back
through the tree buffers, the clock gates and the test clock muxes to the
clock pad. A *leaf* is the net at the register's clock pin.

Each buffer is counted once. A buffer whose endpoints are of two kinds (206
on ``final-11``, 288 on ``final-8``) goes under the kind of most of them.
A path from an input port counts as a capture-mode input whatever pin it
ends on. ``make hold-buffers-bad`` shows the script failing on a netlist
without hold buffers and on one with a line that is no Verilog
(``tests/cases/hold_none.v``, ``hold_unparsable.v``). It also shows the
script passing on ``hold_small.v``.

Breakdown
---------

=============================================  =============  =============
endpoint kind                                  ``final-11``   ``final-8``
=============================================  =============  =============
scan input of the next flop in a chain (SCD)   4,496 (80.4%)  8,076 (83.2%)
functional: D, SRAM inputs, gate enables       978 (17.5%)    1,513 (15.6%)
capture-mode input, from an input port         115 (2.1%)     112 (1.2%)
output port                                    0              0
other                                          0              0
total                                          5,589          9,701
area                                           45,237 um2     74,956 um2
share of the standard cell area                2.0%           3.2%
=============================================  =============  =============

Of the functional buffers of ``final-11``, 225 feed SRAM inputs (264 on
``final-8``) and one feeds the monitor's ``start``. The rest feed D pins of
flops. The capture-mode inputs are the RMII receive pins into REF_CLK
registers and the SPI pins. The test modes time these pins at 30% of the
CORE_CLK period with a minimum delay of 0.

================================================  =================  ============  ===========
launch, capture                                   flops' clocks      ``final-11``  ``final-8``
================================================  =================  ============  ===========
CORE_CLK, CORE_CLK                                other leaf                4,817        8,258
REF_CLK behind its mux, the same                  other leaf                  407        1,057
input port, REF_CLK or SPI_SCK                    --                          115          112
CORE_CLK (and REF_CLK), REF_CLK                   other tree                  173          163
CORE_CLK (and SPI_SCK), SPI_SCK                   other tree                   49           65
SPI_SCK or REF_CLK, CORE_CLK                      other tree                   21           40
rest: a port and a register in the cone, or one   mostly other leaf             7            6
pair on a single leaf
================================================  =================  ============  ===========

No hold buffer sits between two flops on the same leaf, save one in
``final-11``. Every scan buffer, and 734 of the 978 functional ones, sits
between two leaves of the same tree. The 243 functional buffers that cross
trees are timed only in the test modes, where CORE_CLK drives all three
trees through the muxes. The field mode drops hold between the asynchronous
clocks.

Scan neighbours
~~~~~~~~~~~~~~~

The four chains hold 22,967 neighbour pairs (a register into ``SCD``, or
into one of the five lockup latches). Distances are between the cells'
centres in x plus y on ``final.def``:

================================  ==================  ==================
scan pairs                        ``final-11``        ``final-8``
================================  ==================  ==================
on one leaf                       4,560, none padded  4,560, none padded
on two leaves of one tree         18,402              18,402
of these with hold buffers        3,677 (20.0%)       5,862 (31.9%)
hold buffers between them         4,507               8,105
on two trees (at lockup latches)  5, none padded      5, none padded
median distance, padded pairs     28.9 um             31.2 um
90% and largest                   66.7, 206 um        69.1, 265 um
================================  ==================  ==================

The padded share hardly depends on distance. On ``final-11`` 21.5% of the
two-leaf pairs under 10 um apart are padded, and 17.9% of those 50 to
100 um apart. The need comes from the skew between leaves, not from the
wire. The chains change leaf 18,407 times. A chain that took its leaves
one after the other would change leaf only 3,603 times. The stitcher
orders the flops in serpentine bands of 100 um after placement, before the
tree and its leaves of up to eight flops exist, so its order cannot follow
the leaves.

Where the drop comes from
-------------------------

``cts.odb`` of both builds is the same file (SHA-256 ``f6006190...``), so
both come out of the clock tree stage with the same hold buffers. The
table lists each hold repair of the two builds from the repair's own
counts in the logs (the messages are quoted in the tools notes). *Misses*
are the ends that fail the margin, and *narrow* the ends that meet it but
that the repair pads all the same. *In* is the buffers inserted, and *left*
those of them still in ``final.def``. The ECO's steps are told apart by
instance number.

===========================  ============  =====  =======  ============  =====  =======
step                         ``final-8``      in     left  ``final-11``     in     left
===========================  ============  =====  =======  ============  =====  =======
placement, setup repair      --                2        2  --                2        2
clock trees, seven repairs   1,643         1,581    1,550  1,643         1,581    1,550
global routing, field mode   542             596      785  606             675      879
global routing, test modes   43              190  (above)  44              204  (above)
ECO, field mode              183           2,581    2,581  170           2,411    2,411
ECO, field mode, padding     4,820 narrow  2,453    2,453  4,933 narrow    293      293
ECO, test modes, padding     2,512 narrow  2,331    2,330  4,346 narrow    455      454
ECO, trim for capture setup  --               -8           --               -7
total                                      9,726    9,701                5,614    5,589
===========================  ============  =====  =======  ============  =====  =======

The misses of ``final-8`` and ``final-11`` stand under their run's name. The
25 buffers that are in but not left went in later setup repairs, which take
out buffers too.

The hold misses were not fewer in ``final-11``. The routing stage found
more of them, and the ECO's first repair about as many. 4,036 of the 4,112
buffers come from the last two ECO repairs. These repairs find no miss at
all and pad ends that already meet the 0.10 ns margin of ``settings.tcl``.
In ``final-8`` each of them stopped at the repair's area cap of 0.6%, and
in ``final-11`` at 0.1%, with the first call on ``final-11`` rewiring 1,987
nets for its 293 buffers.

Between ``c7d7d48`` and ``d5bf215`` (``git diff -- flow/ tools/
constraints/``) these changes can touch the layout. ``cts.tcl`` takes its
tree options from ``tools/layout_hooks.tcl``, which leaves the tree as it
was (the same ``cts.odb``). Commit ``5da7b08`` puts the macro-edge diodes in
before the first global route, in ``route.tcl``, with a second pass in
``droute.tcl``. Commit ``d5bf215`` makes the ECO size up loaded drivers,
and ``0520d25``/``9a2ff11`` make it take its trials through the hooks. To
part these, the ECO's hold repairs were run again on 2 threads,
stopping before the trim. Each script ran on each routed database, and the
2-thread runs repeat the 8-thread counts exactly:

==================  ================  ============  =======  =======  ====================
ECO script of       routed database   field repair  padding  padding  hold buffers after
==================  ================  ============  =======  =======  ====================
``c7d7d48``         ``final-8``       2,581         2,453    2,331    9,709
``d5bf215``         ``final-8``       2,581         2,453    2,331    9,709
``c7d7d48``         ``final-11``      2,411         293      455      5,596
``d5bf215``         ``final-11``      2,411         293      455      5,596
==================  ================  ============  =======  =======  ====================

The ECO's changes do nothing to the count. The routed database decides
it, and the scripts that build it from the same ``cts.odb`` differ only by
commit ``5da7b08``: the macro-edge diodes before the first global route,
and their second pass. The ends are as
narrow in both. The 2,542 pins that ``final-8``'s padding served had a
median hold slack of 0.138 ns before that repair on ``final-8``'s database
and 0.140 ns on ``final-11``'s (fast corner, field mode). On ``final-11``
the padding did not run out of work. It stopped early, and its instance
numbers skip 2,153 and 1,993 names inside the two calls, and the first
call still changed 1,987 nets for its 293 buffers (2,162 nets for 2,453 on
``final-8``). It put in about as many buffers as on ``final-8`` and took
most of them back.
Why the repair takes them back on one database and not on the other is
not traced. Six variants of the repair call, with other utilization caps, without
cell moves or placing again, with a wider aim and without the incremental
global route, all left it at 293, and one with matched footprints at 286
(the calls are listed in the tools notes).

Whatever the lost padding cost shows at most in sign-off's worst hold.
That fell by 14 ps, from +0.100 ns (``signoff-8``) to +0.086 ns
(``signoff-11``), on a scan input in MAC 3's receive FIFO. Both ECOs end
at +0.13 ns on the flow's own extraction. The hold buffer count of this
flow is therefore not a stable figure. A change elsewhere in the layout
moved it by 4,112 buffers and 1.3% of the standard cell area.

What an area job would change
-----------------------------

Four in five hold buffers sit between two neighbouring flops of a chain,
and every one of those pairs straddles two leaves. The scan stitch orders
flops before the tree exists, so 80% of the pairs cross a leaf. An area
job would order each chain by clock leaf, after the tree is built and
within the stitcher's bands. It would also choose the direction of each
leaf change, from a later leaf to an earlier one where the tree allows.
The lockup latches would stay at tree changes, and the scan shift check
would run on the new order. At ``final-11``'s rate of 20% padded two-leaf
pairs and 1.22 buffers each, 3,603 leaf changes would need about 880 scan
hold buffers in place of 4,496. That is some 28,000 um2, or 1.2% of the
standard cell area, an estimate that assumes the rate stays.

The margin is the other handle, and it is narrower than it looks. The
repairs aim at 0.10 ns (``hold_margin``), and the repair's padding of narrow
ends takes the flow's worst hold to +0.13 ns, where sign-off reads
+0.086 ns. On sign-off's worst end the flow's extraction thus reads at
least 0.044 ns more slack than sign-off does. Dropping the padding or lowering the margin would need a sign-off run that compares the slack end by end
before the change is kept.
``final-11`` against ``final-8`` shows 4,036 fewer padding buffers going
with 14 ps less hold at sign-off. The flow stays as it is in this job.

Limits of the method
--------------------

The breakdown is structural. Endpoints and startpoints are reached over the
netlist, not taken from the timer's paths, so the clock pair of the 330
buffers with logic before their chain names every clock in that cone. The
156 buffers that feed logic count every register at its end. A leaf is a
clock net, and two leaves may arrive at almost the same time. The skew
between them is not measured here. Distances are between cell centres,
not along the wires. The ECO buffers are assigned to their repair step by
instance number. The mechanism inside the repair that takes the padding back is
not known, and the estimate for leaf-ordered chains is not a layout run.
