Runs
====

Every layout run of ``beguinet`` that decided something is listed here, with
the commit whose scripts and RTL it used. Slacks are setup at the slow corner
(1.08 V, 125 C, 5% derates) in the functional mode, in ns, with ideal clocks
and placement wire estimates. Area is the design area that the placer
reports after the stage, the SRAMs and the monitor (0.67 mm2) included.
Hold is the worst of both corners, except in ``groute-1``, where only the
slow corner was loaded. Overflow is in tracks, and DRC stays empty until
the flow routes in detail. Cells are those of the synthesized
netlist.

==========  ============  ============  =====  ========  =====  ========  ===  ========  =======
run         commit        stage         WNS    TNS       hold   overflow  DRC  area mm2  cells
==========  ============  ============  =====  ========  =====  ========  ===  ========  =======
synth-1     6660396       synthesis     -5.21  -13017    --     --        --   --        128,452
place-1     0237131       placement     -3.93  -4190.59  --     --        --   3.35      133,569
place-2     842f423       placement     +0.17  0.00      --     --        --   2.95      92,564
place-3     409a00f       placement     +0.17  0.00      --     --        --   2.95      92,636
place-4     51d14f2       placement     +0.30  0.00      --     --        --   2.95      92,636
cts-1       2f1d30f       clock trees   +0.22  0.00      +0.10  --        --   3.03      92,636
groute-1    2f1d30f       global route  +0.21  0.00      -0.29  892       --   3.03      92,636
cts-2       2edac2a       clock trees   +0.22  0.00      +0.10  --        --   3.03      92,636
groute-2    2edac2a       global route  +0.27  0.00      +0.08  604       --   3.04      92,636
groute-3    0f47e32       global route  +0.20  0.00      +0.10  365       --   3.04      92,636
groute-4    trial         global route  -0.32  -0.45     +0.10  1,149     --   3.05      92,636
groute-5    trial         global route  -0.17  -0.17     +0.10  2,516     --   3.04      92,636
groute-6    trial         global route  0.00   0.00      +0.10  484       --   3.05      92,636
groute-7    0f47e32       global route  +0.40  0.00      +0.10  248       --   3.03      92,636
groute-8    trial         global route  -1.35  -5.51     +0.10  4,703     --   3.04      92,636
groute-9    trial         global route  +0.39  0.00      +0.10  1,102     --   3.04      92,636
groute-10   trial         global route  +0.09  0.00      +0.10  639       --   3.03      92,636
groute-11   trial         global route  --     --        --     2,898     --   --        92,636
groute-12   trial         global route  --     --        --     1,359     --   --        92,636
groute-13   trial         global route  +0.06  0.00      +0.10  960       --   3.05      92,636
groute-14   trial         global route  +0.30  0.00      +0.10  255       --   3.04      92,636
groute-15   trial         global route  +0.25  0.00      +0.10  514       --   3.03      92,636
groute-16   trial         global route  +0.32  0.00      +0.10  287       --   3.03      92,636
droute-1    trial         detail route  -0.67  -5.39     +0.07  214       619  3.02      87,126
droute-2    trial         detail route  -1.62  -9.64     +0.08  240       7    3.04      87,090
eco-1       trial         ECO           +0.01  0.00      +0.14  256       0    3.03      87,090
eco-2       7700b54       ECO           +0.28  0.00      +0.13  175       0    3.01      87,090
eco-3       64328c8       ECO           +0.29  0.00      +0.13  212       0    3.02      87,090
eco-4       04582cb       ECO           +0.29  0.00      +0.14  212       0    3.02      87,090
final       1919f98       ECO           +0.33  0.00      +0.13  185       0    3.01      87,090
final-2     68517b3       ECO           +0.12  0.00      +0.08  --        0    3.04      87,090
closure-1   trial         ECO           +0.03  0.00      +0.13  209       0    3.01      87,090
closure-2   trial         global route  --     --        --     289       --   --        87,090
closure-3   trial         ECO           +0.03  0.00      +0.13  8         0    3.01      87,090
closure-4   trial         ECO           +0.03  0.00      +0.13  31        0    3.01      87,090
closure-5   trial         ECO           +0.03  0.00      +0.13  49        0    3.01      87,090
closure-6   68fbe35       ECO           +0.02  0.00      +0.13  29        0    3.01      87,090
final-3     3931bb9       ECO           +0.06  0.00      +0.13  44        0    3.00      87,090
closure-7   trial         ECO           +0.06  0.00      +0.13  38        0    3.00      87,090
closure-8   trial         ECO           +0.06  0.00      +0.13  2         0    3.00      87,090
final-5     e3b702b       ECO           +0.06  0.00      +0.13  2         0    3.00      87,090
final-6     95d1c3d       ECO           +0.06  0.00      +0.13  2         0    3.00      87,090
closure-9   trial         ECO           +0.06  0.00      +0.13  0         0    --        87,090
closure-10  trial         ECO           +0.07  0.00      +0.13  0         0    3.00      87,090
closure-11  trial         ECO           +0.33  0.00      +0.13  15        0    3.02      87,090
closure-12  trial         ECO           +0.02  0.00      +0.13  10        0    3.01      87,090
closure-13  37c9ff4       ECO           +0.26  0.00      +0.14  0         0    3.01      87,090
final-7     37c9ff4       ECO           +0.26  0.00      +0.14  0         0    3.01      87,090
power-1     trial         ECO           +0.36  0.00      +0.12  4         1    2.95      81,849
power-2     trial         ECO           +0.40  0.00      +0.13  15        1    3.00      81,849
power-3     trial         ECO           +0.36  0.00      +0.14  4         1    2.95      81,849
power-4     trial         ECO           +0.21  0.00      +0.14  8         1    2.97      81,849
power-5     trial         ECO           +0.40  0.00      +0.14  2         1    2.95      81,849
power-6     trial         ECO           +0.37  0.00      +0.13  2         0    2.95      81,849
power-7     trial         ECO           +0.37  0.00      +0.13  2         0    2.95      81,849
power-8     trial         ECO           --     --        --     3         --   --        81,849
power-9     trial         ECO           +0.32  0.00      +0.13  3         0    2.96      81,849
power-10    8ec88ce       ECO           +0.36  0.00      +0.13  0         0    2.96      81,849
final-8     c7d7d48       ECO           +0.36  0.00      +0.13  0         0    2.96      81,849
diodes-1    trial         ECO           +0.36  0.00      +0.12  1         0    2.96      81,849
diodes-2    5da7b08       ECO           +0.36  0.00      +0.13  1         0    2.96      81,849
final-10    716dff5       ECO           +0.36  0.00      +0.13  1         0    2.96      81,849
diodes-3    d5bf215       ECO           +0.36  0.00      +0.13  1         0    2.96      81,849
final-11    d5bf215       ECO           +0.36  0.00      +0.13  1         0    2.96      81,849
eco1-1      trial         ECO 1         --     --        --     --        --   --        81,347
eco1-a      94114a7       ECO 1         +0.36  0.00      +0.13  --        0    2.96      81,347
final-13    deb56ba       ECO           +0.36  0.00      +0.13  1         0    2.96      81,849
eco1-b      deb56ba       ECO 1         +0.36  0.00      +0.13  --        0    2.96      81,347
final-14    a4551e8       ECO           +0.36  0.00      +0.13  1         0    2.96      81,849
eco1-c      a4551e8       ECO 1         +0.36  0.00      +0.13  --        0    2.96      81,347
eco2-1      trial         ECO 2         +0.36  0.00      +0.13  --        0    2.96      81,496
eco2-2      trial         ECO 2         +0.36  0.00      +0.13  --        0    2.96      81,496
eco2-3      trial         ECO 2         +0.36  0.00      +0.13  --        0    2.96      81,496
eco2-4      trial         ECO 2         +0.36  0.00      +0.12  --        0    2.96      81,496
eco2-a      3628ea2       ECO 2         +0.36  0.00      +0.12  --        0    2.96      81,496
eco2-b      e91caee       ECO 2         +0.36  0.00      +0.12  --        0    2.96      81,496
eco2-c      d55326a       ECO 2         +0.36  0.00      +0.12  --        0    2.96      81,496
eco3-1      trial         ECO 3         --     --        --     --        --   --        81,633
eco3-2      trial         ECO 3         --     --        --     --        --   --        81,633
eco3-3      trial         ECO 3         --     --        --     --        --   --        81,633
eco3-a      7637ffb       ECO 3         +0.36  0.00      +0.12  --        0    2.96      81,633
eco3-b      d5c098f       ECO 3         +0.36  0.00      +0.12  --        0    2.96      81,633
==========  ============  ============  =====  ========  =====  ========  ===  ========  =======

The synthesis row gives the synthesizer's own estimate before layout. From
``droute-1`` on, the slacks are on the flow's own extraction, DRC counts the
markers that the router's checker leaves, area is that after detailed
routing, and overflow is that of the global route. The ECO rows give the
field-mode setup at the slow corner and the worst hold of the field mode
after the ECO, and the other modes are in ``detailed_routing.rst``. The
cells fall to 87,090 with the RTL of commit ``46e19ee``. ``final-2`` is
the layout that the flow at commit ``68517b3`` and later rebuilds, with the
transition limits left to the libraries. Its slacks are those of the
partial sign-off run that wrote ``signoff.csv``, on sign-off's extraction.
``place-2`` used the RTL as it stood before the classifier, register bank,
frame buffer and egress were pipelined; ``place-3`` is the same flow on the
pipelined RTL, as CI builds it, and ``place-4`` the flow of the last CI run,
with wider buffer channels and the scan stitch that keeps synchronizer first
stages off the ends of tree segments. Rows marked ``trial`` ran a change that was
rejected at global routing, or the committed flow on a second placement seed
(``groute-7`` and ``groute-9``); the routing record says what each tried.

The runs from ``groute-3`` on each change the floorplan and are placed
anew. ``groute-7``, ``groute-9``, ``groute-11``, ``groute-14`` and
``groute-16`` repeat ``groute-3``, the committed flow, ``groute-5``,
``groute-13`` and ``groute-15`` with a second seed of global placement. ``groute-11`` and ``groute-12`` were
stopped in the hold repair, so their overflow is that of the first route.

The ``closure`` rows were made in ``build/r12`` to ``build/r17`` while the
misses of ``signoff-2`` were fixed (``closure.rst``). Their slacks are the
field-mode setup and the worst hold after the ECO on the flow's own
extraction. ``closure-2`` ran global routing alone. ``closure-6`` is the
committed flow at ``68fbe35``, which a clean checkout rebuilt to the same
final DEF, byte for byte. ``final-3`` is the layout that ``make signoff``
built from a clean checkout of ``3931bb9``, with the scan stitch and fill
fixes found on the way (``closure.rst``), and that sign-off run
``release-1`` judged. ``closure-7`` and ``closure-8`` started from the
clock trees of ``final-3`` and tried the monitor's pin channels and then
lower capacity cuts of global routing. ``final-5`` is the layout that
``make signoff`` built from a clean checkout of ``e3b702b``; its final DEF
equals that of ``closure-8`` byte for byte. The run of ``make signoff`` at
``62604d3`` before it (``final-4``) built the layout but lost its sign-off
run to the machine's out-of-memory killer while other runs shared the
machine, so it decided nothing. ``final-6`` is the layout that ``make
signoff`` built from a clean checkout of ``95d1c3d`` on a machine of its
own, with the same final DEF as ``final-5``; sign-off run ``signoff-6``
judged it (``signoff_closure.rst``). ``closure-9`` and ``closure-10`` ran the
whole flow again with capacity cuts of 0.35 and 0.25 on Metal2 and Metal3,
and ``closure-10`` also with a whole global route after the macro-edge
diodes; both were rejected (``closure.rst``), and ``closure-9``'s area was
not kept. ``closure-11`` moved the SRAMs by whole rows so that their edges
lie just past gcell boundaries, and ``closure-12`` added soft blockages
beside the keep-out; both were rejected too. ``closure-13`` added a
60 um channel between the context SRAMs and the keep-out to ``closure-12``
and became the flow of commit ``37c9ff4``. ``final-7`` is the layout that
``make signoff`` built from a clean checkout of ``37c9ff4``, with the
figures of ``closure-13``; sign-off run ``signoff-7`` judged it
(``signoff_closure.rst``).

The ``power`` rows were made for release 1.3 (run record *Power at the
workload*), in ``build/flow``, ``build/flow1`` to ``build/flow5`` of the
work area, on the RTL of commits ``6e6ee74`` (``power-1`` to ``power-7``)
and ``53b41e6`` (the others). ``power-2`` synthesized the new RTL without
the larger clock gate groups. ``power-1`` to ``power-5`` each left one short
at the droop monitor's pins after the ECO (DRC column), ``power-3`` repeats
``power-1`` with the hold trim of the ECO, and ``power-8`` stopped in that
trim. ``power-4`` and ``power-10`` changed only the clock trees, from the
placement of ``power-3`` and ``power-9``. The overflow of these rows is
that of the first global route; before detailed routing it was 7, 1, 7, 8,
129, 4, 4, 6 and 6 tracks on ``power-1`` to ``power-7``, ``power-9`` and
``power-10``. ``final-8`` is the layout that ``make signoff`` built from a
clean checkout of ``c7d7d48``; its final DEF equals that of ``power-10``
byte for byte, and sign-off run ``signoff-8`` judged it
(``signoff_release13.rst``).

The ``diodes`` rows were made for release 1.4 in a scratch work area from
the clock trees of ``final-8`` (``diodes.rst``). ``diodes-1`` placed the
macro-edge diodes before the first global route, ``diodes-2`` added the
second pass after the hold repair, and ``diodes-3`` reran the ECO of
``diodes-2`` with the driver sizing for capacitance. Their overflow is that
of the first route; after the hold repair and before detailed routing it
was none on each. ``final-10`` and ``final-11`` are the layouts that ``make
signoff`` built from clean checkouts of ``716dff5`` and ``d5bf215``, with
the final DEFs of ``diodes-2`` and ``diodes-3`` byte for byte. Sign-off run
``signoff-10`` failed ``final-10`` on one capacitance, and ``signoff-11``
passed ``final-11`` (``signoff_release14.rst``).

The ``eco1`` rows are the ECO of release 1.5 on the final database of
``final-11`` (``eco1.rst``). Their slacks are the flow's own after the
ECO's local repair, and their cells are those of the patched RTL's
synthesis, which the ECO does not place (it adds 25 cells to the database).
``eco1-1`` repaired the whole chip and was stopped. ``final-13`` and
``eco1-b`` are the layouts that ``make signoff`` built from a clean checkout
of ``deb56ba`` on a new machine, with the layout digests of ``final-11``
and ``eco1-a``, and sign-off runs ``signoff-13`` and ``signoff-14`` passed
them. ``final-14`` and ``eco1-c`` are the layouts that ``make signoff``
built from a clean checkout of ``a4551e8``, again with the layout digests
of ``final-11`` and ``eco1-a``, judged by sign-off runs ``signoff-15`` and
``signoff-16``.

The ``eco2`` rows are the ECO of release 1.6 on the final database of
``eco1-c`` (``eco2.rst``), with the slacks of the flow after the ECO's local
repair and the cells of the patched RTL's synthesis; the ECO adds 85 cells
to the database. ``eco2-1`` to ``eco2-4`` were built in the work area and
rejected as that record says. ``eco2-b`` is the layout that ``make
signoff`` built from a clean checkout of ``e91caee``, whose final DEF equals
that of ``eco2-a`` byte for byte (layout digest ``3b624f136f37b160``). The
same build rebuilt release 1.5 and release 1.4 with the layout digests of
``eco1-c`` (``19d30677463f8532``) and ``final-14`` (``bb9ea36d4cdeefc8``). ``eco2-c`` is the layout that ``make signoff`` built from a clean checkout
of ``d55326a``, at 4 layout threads where that of ``e91caee`` ran at 8; all
three levels came out with the same layout digests, and ``eco2-c`` equals
``eco2-b`` byte for byte.

The ``eco3`` rows are the ECO of release 1.7 on the final database of
``eco2-c`` (``eco3.rst``), with the slacks of the flow after the ECO's local
repair and the cells of the patched RTL's synthesis; the ECO adds 30 cells
to the database. ``eco3-1`` to ``eco3-3`` were stopped in the work area by
the stage's own checks before they wrote a layout, as that record says.
``eco3-a`` is the layout that ``make signoff`` built from a clean checkout
of ``7637ffb`` (layout digest ``2f753800b58b214b``), equal byte for byte
to the work area's build of the stage at ``29a3606``; the same build
rebuilt the three earlier levels with the final DEFs of ``final-11``,
``eco1-c`` and ``eco2-c``.
``eco3-b`` is the layout that ``make signoff`` built from a clean checkout
of ``d5c098f``, whose stage also takes out the 18 TopVia2 arrays that the
power grid stage had put inside the core supply pads and bond pads (layout
digest ``264b77a81caeef19``, equal byte for byte to the work area's build
of the same stage). Its final DEF differs from that of ``eco3-a`` only in
those via lines, and the same build rebuilt the earlier levels with the
final DEFs of ``final-11``, ``eco1-c`` and ``eco2-c``.

Records
-------

=========================  ==============================================================
record                     what it decided
=========================  ==============================================================
``bench_latency.rst``      timed cut-through start and aligned SFD stamps
``cell_count.rst``         cells by unit, and the array size of 8
``placement.rst``          clock gating, synthesis margin and the order of placement steps
``cts.rst``                clock trees to one insertion target, and the routing overflow
``own_checks.rst``         scan shift simulation and four-state reset check
``signoff_placed.rst``     crossing and structure checks on the placed design
``routing.rst``            the trunk rule on the trunks alone, hold repair on global routes,
                           and the wider buffer channels and lanes beside the pairs
``detailed_routing.rst``   the pad ring nets, SRAM placement against the straps, bond pad
                           loads, capture bounds in the repairs and the ECO stage
``signoff_final.rst``      the whole sign-off of the final chip, with its misses
``closure.rst``            the fixes of the misses by class, runs ``closure-1`` to ``closure-8``
``signoff_closure.rst``    the whole sign-off of ``closure-6`` from a clean checkout, and release 1.0
``power.rst``              where the power of release 1.2 went, and the changes of release 1.3
``signoff_release13.rst``  the whole sign-off of ``final-8`` from a clean checkout, and release 1.3
``diodes.rst``             macro-edge diodes before global routing, and driver sizing for
                           sign-off's maximum RC corner
``signoff_release14.rst``  the whole sign-off of ``final-11`` from a clean checkout, and release 1.4
``eco1.rst``               ECO 1 on ``final-11``: the patch, cells added, scan, repair, routing,
                           sign-off runs ``signoff-12`` and ``signoff-14``, and what failed
``eco2.rst``               ECO 2 on ``eco1-c``: the defects, the patch, the edits, scan, repair,
                           trials ``eco2-1`` to ``eco2-4``, sign-off runs ``signoff-17`` and
                           ``signoff-18``
``eco3.rst``               ECO 3 on ``eco2-c``: the defect, the patch, the edits, repair,
                           the supply vias in the pad ring, trials ``eco3-1`` to ``eco3-3``,
                           sign-off runs ``signoff-19`` and ``signoff-20``
``eco3_pad_drc.rst``       the kit's DRC decks on the pad ring of ``eco3-b`` (generated)
``hold_buffers.rst``       hold buffers of ``final-11`` and ``final-8`` by endpoint and clock, and
                           why ``final-11`` holds 4,112 fewer (ECO padding after the diode change)
``pad_plan.rst``           the pad plan of the final DEF and its rules (generated)
``ir_report.rst``          IR drop of each rail at the peak workload (generated), with ``ir_drop_map.png``
``em_report.rst``          supply current density of each layer (generated)
``power_breakdown.rst``    power by class, clock tree, unit and register group (generated),
                           with ``power_breakdown_signoff7.rst`` of release 1.2
``monitor_keepout.rst``    the droop monitor's supply joins and keep-out
=========================  ==============================================================
