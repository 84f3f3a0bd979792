Antenna diodes before global routing
====================================

Release 1.3 (layout run ``final-8``) left 6 tracks of global routing
overflow on four edges before detailed routing, although the first global
route and the hold repair after it ended with none. The overflow came from
the detailed routing stage. It put a diode beside each of the 667 macro
inputs and each gate that a macro drives (1,098 diodes), and the router then
followed the 977 nets that they join incrementally, around a route that was
already full west of the array ring::

    droute: 1098 diodes at macro pins
    [INFO GRT-0752] Incremental routing of 977 nets left an overflow of 90.
    [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 6 tracks; all have free tracks.

Fix
---

The diodes now go in before the first global route (``macro_diodes.tcl``,
sourced by ``route.tcl``), and are legalized with the rest, so that the
route plans their wires with every other net. The hold repair of global
routing then splits some of those nets with buffers, so the detailed
routing stage adds a diode at each macro pin whose net holds none (29 on
``final-10``). Runs ``diodes-1`` and ``diodes-2`` started from the clock
trees of ``final-8`` in a scratch work area, the first with the diodes
before the route alone and the second with the second pass as well.

================  =============  ============  ============  ===========  ============
run               first route    after hold    before        field setup  macro inputs
                                 repair        detailed      and hold     without a
                                               routing       after ECO    diode
================  =============  ============  ============  ===========  ============
``final-8``       0              0             6 (4 edges)   +0.36, 0.13  20
``diodes-1``      1              0             0             +0.36, 0.12  34
``diodes-2``      1              0             0             +0.36, 0.13  7
================  =============  ============  ============  ===========  ============

Overflow is in tracks and the slacks are the flow's own, in ns, at the slow
corner for setup and the worse corner for hold. The last column counts
macro inputs whose net holds no diode in the final database, a probe of the
work area that no check makes, and shows the second pass at work: the ECO's
hold buffers split the other 7. The one track after the first route is on
the edge at x 907.2 to 914.4 um and y 1,771.2 um, west of the TopMetal1
strap at x 918.66 um, whose rail via stacks take vertical tracks from the
gcell beside it. The incremental route of the hold repair clears it, and
every later route ends without a marker. Detailed routing and the ECO end
with no marker and no antenna violation.

Sign-off of ``final-10``
------------------------

``make signoff`` from a clean checkout of ``716dff5`` built ``final-10``,
whose final DEF equals that of ``diodes-2`` byte for byte. Its sign-off run
``signoff-10`` ended in ``SIGNOFF FAIL`` with 27 checks passed, on one pin
of the electrical check::

    FAIL  electrical   25 of 28 items passed, 304 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer15149/X 318.4 fF (at most 300)

The pin is a ``sg13g2_buf_1`` that drives a 1.26 mm net from
``u_fbuf2/ram_addr_q[2]`` at x 926 um to the buffer before the address pins
of port 2's SRAMs at x 2,183 um. The same net stood in ``final-8`` and
passed there. On ``final-10`` the flow's extraction gives it 280 fF, and
sign-off's maximum RC corner takes that capacitance times 1.12, which is
318 fF. The flow had never judged capacitance after placement, and never
at that corner.

The ECO now sizes up every driver whose load, times 1.12, comes within 5%
of its limit in the slow Liberty, before its timing repairs. It sizes and
never buffers, because ``repair_design`` with a capacitance margin also
buffered 22 nets into the SRAMs, whose macro-edge diodes it counts as
fanout and sign-off does not. Run ``diodes-3`` ran that ECO on the routed
chip of ``diodes-2``: two ``sg13g2_buf_1`` became ``sg13g2_buf_2``
(``rebuffer15149`` at 314 fF and ``rebuffer2265`` at 346 fF, each against
300 fF), and the flow's slacks did not move. ``signoff run --only
electrical,slack`` on it passed, with setup +0.388 ns and hold +0.086 ns.

The rest of ``signoff-10`` passed. Its figures are within a few tenths of a
percent of ``signoff-8``'s: 52.61 mW at the ``workload`` run, 24.96 mW in
the clock network, 120.6 nJ a frame, setup +0.388 ns, hold +0.086 ns,
57.85% utilization and 8.45 m of wire.

``final-11``
------------

``make signoff`` from a clean checkout of ``d5bf215`` built ``final-11``,
whose final DEF equals that of ``diodes-3`` byte for byte, and sign-off run
``signoff-11`` ended in ``SIGNOFF PASS`` with every own check passing (run
record *Sign-off of release 1.4*). The stricter antenna deck found no
marker on the GDS of ``final-10`` (57 minutes on 4 threads) or on that of
``final-11``.

==========================  ================  ================
figure                      ``signoff-8``     ``signoff-11``
==========================  ================  ================
overflow before detailed    6 tracks          none
routing
diodes at macro pins        1,098             1,098 and 29
setup, field mode           +0.387 ns         +0.388 ns
hold                        +0.100 ns         +0.086 ns
power at ``workload``       52.57 mW          52.61 mW
clock network               24.88 mW          24.96 mW
utilization                 58.42%            57.85%
wire                        8.51 m            8.45 m
worst supply wire, EM       25.9%             26.8%
==========================  ================  ================

Hold fell by 14 ps. Its worst path is still a scan input beside a
neighbouring flop in a receive FIFO (``u_mac3/u_rx_fifo/g_row[6].word_q[6]``
to ``u_mac3/u_rx/index_q[3]``), which the flow pads to 0.13 ns on its own
extraction. Utilization and cells fell because the ECO inserted fewer hold
buffers: 2,411, 293 and 455 in its three hold repairs, against 2,581, 2,453
and 2,331 on ``final-8``, so that the final chip holds 5,589 hold buffers
in place of 9,701. Why the later two repairs found fewer hold misses was
not traced.
