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

========  ============  ============  =====  ========  =====  ========  ===  ========  =======
run       commit        stage         WNS    TNS       hold   overflow  DRC  area mm2  cells
========  ============  ============  =====  ========  =====  ========  ===  ========  =======
synth-1   6660396       synthesis     -5.21  -13017    --     --        --   --        128,452
place-1   0237131       placement     -3.93  -4190.59  --     --        --   3.35      133,569
place-2   842f423       placement     +0.17  0.00      --     --        --   2.95      92,564
place-3   409a00f       placement     +0.17  0.00      --     --        --   2.95      92,636
cts-1     2f1d30f       clock trees   +0.22  0.00      +0.10  --        --   3.03      92,636
groute-1  2f1d30f       global route  +0.21  0.00      -0.29  892       --   3.03      92,636
cts-2     2edac2a       clock trees   +0.22  0.00      +0.10  --        --   3.03      92,636
groute-2  2edac2a       global route  +0.27  0.00      +0.08  604       --   3.04      92,636
========  ============  ============  =====  ========  =====  ========  ===  ========  =======

The synthesis row gives the synthesizer's own estimate before layout.
``place-2`` used the RTL as it stood before the classifier, register bank,
frame buffer and egress were pipelined; ``place-3`` is the same flow on the
pipelined RTL, as CI builds it.

Records
-------

========================  ==============================================================
record                    what it decided
========================  ==============================================================
``bench_latency.rst``     timed cut-through start and aligned SFD stamps
``cell_count.rst``        cells by unit, and the array size of 8
``placement.rst``         clock gating, synthesis margin and the order of placement steps
``cts.rst``               clock trees to one insertion target, and the routing overflow
``routing.rst``           the trunk rule on the trunks alone, and hold repair on global routes
========================  ==============================================================
