Sign-off of release 1.4
=======================

Release 1.4 keeps the RTL of release 1.3 (commit ``53b41e6``) and changes
the layout scripts twice: the antenna diodes at macro pins go in before the
first global route, which ends the global routing overflow before detailed
routing, and the ECO sizes up drivers whose load comes near its limit at
sign-off's maximum RC corner (run record *Antenna diodes before global
routing*).

``make signoff THREADS=8 SIGNOFF_CORES=12`` was run from a clean checkout of
commit ``d5bf215``, while the stricter antenna deck ran on 4 threads beside
it on the machine's 15 cores. The flow built layout run ``final-11``
(synthesis to the filled GDS with seal ring, and the views) in 9 minutes,
and sign-off run ``signoff-11`` judged it as a whole run with ``--record``
on 12 cores in 58 minutes. The own checks ran on its results afterwards,
and the target ended with status 0 after 70 minutes. The final DEF of
``final-11`` equals that of the scratch run ``diodes-3`` byte for byte.

Verdict
-------

::

    PASS  routing      6 of 6 items passed, 2245 s
    PASS  rtl          6 of 6 items passed, 2725 s
    PASS  drc          3 of 3 items passed, 2766 s
    PASS  mutants      2 of 2 items passed, 2911 s
    PASS  gatesim      24 of 24 items passed, 3167 s
    PASS  lvs          26 of 26 items passed, 3443 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS beguinet: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The ``lock`` check is not applicable in a clean checkout outside the
project's work area, where the locked limits are not found. It passes in
the release run, made in the work area (section Release 1.4).

=======================  ========  ======================================================
check                    verdict   figures
=======================  ========  ======================================================
design, size             pass      81,817 cells, 22,966 registers
bench                    pass      17 of 17 items, latency 36 cycles on every frame
coverage                 pass      99.66% of lines, 99.17% of branches
mutants                  pass      28 of 30 over all modules, 19 of 20 in control logic
gatesim                  pass      24 of 24 items on the synthesized and final netlists
equiv, rtl               pass      6 of 6 and 6 of 6 items
structure, crossings     pass      7 of 7 and 19 of 19 items
placement, macros        pass      57.85% utilization, 19 of 19 items
grid, routing, antenna   pass      no open, short or router marker, 8.45 m of wire
parasitics, corners      pass      3 of 3 and 15 of 15 items
slack                    pass      setup +0.388 ns, hold +0.086 ns, every mode and corner
electrical               pass      28 of 28 items
clocks, sdc              pass      18 of 18 and 31 of 31 items
constrained, exceptions  pass      26 of 26 and 3 of 3 items
power                    pass      52.61 mW at the ``workload`` run, 24.96 mW in clocks
ir                       pass      0.282% (3.39 mV) on VSS at the measured power
drc                      pass      no marker
lvs                      pass      26 of 26 items
goals                    pass      die 9,072,144 um2; power 52.61 against at most 65 mW;
                                   clock network 24.96 against at most 26.5 mW
=======================  ========  ======================================================

The energy of the workload run is 53,056 nJ, 120.6 nJ for each of its 440
frames, against 53,009 nJ and 120.5 nJ on ``signoff-8``. The layout run
before it, ``final-10``, failed the electrical check on one pin, as the run
record *Antenna diodes before global routing* describes.

Worst paths
-----------

Each line gives the worst setup path at the slow corner and the worst hold
path at the fast corner of a mode, from the timing reports of
``signoff-11``. Instance names are below ``u_core``.

========  =====  ========  ==================================================================
mode      check  slack ns  path
========  =====  ========  ==================================================================
func      setup  +0.388    ``u_ctx_store/u_ram_a/u_ram`` (``A_DOUT``) to
                           ``u_ctx_store/u_ram_a/rdata_q[11]``
func      hold   +0.086    ``u_mac3/u_rx_fifo/g_row[6].word_q[6]`` to
                           ``u_mac3/u_rx/index_q[3]``, a scan input
shift     setup  +3.095    ``rst_n`` to ``u_regs/rsp_rdata_q[22]``
shift     hold   +0.086    as in func
capture   setup  +0.547    ``u_array/u_sched/step_data[15]`` to ``u_array/out_data[63]``
capture   hold   +0.086    as in func
========  =====  ========  ==================================================================

The setup paths are those of ``signoff-8`` but for the bits. The worst hold
path is again a scan input of a receive register of MAC 3 beside its FIFO
rows, which the hold repair pads to its margin on the flow's own
extraction. The register bank's counter read of ``signoff-7`` is still not
among the worst paths.

Clock trees
-----------

``make final-clock-report`` on ``final-11`` gives, for each tree, the
insertion delay from the clock pad to the latest register and the skew
among its registers, in ns:

=============  =====  ====================  ====================  ====================
tree           sinks  func, slow and fast   shift, slow and fast  capture, slow and fast
=============  =====  ====================  ====================  ====================
core           20494  2.307 / 0.371,        2.307 / 0.371,        2.307 / 0.371,
                      0.999 / 0.151         0.999 / 0.151         0.999 / 0.151
REF_CLK tree   2395   2.368 / 0.285,        2.497 / 0.285,        2.497 / 0.285,
                      0.992 / 0.106         1.048 / 0.105         1.048 / 0.105
SPI_SCK tree   94     2.191 / 0.044,        2.272 / 0.044,        2.272 / 0.044,
                      0.941 / 0.013         0.977 / 0.013         0.977 / 0.013
=============  =====  ====================  ====================  ====================

Each entry is insertion / skew. The limits are 3.5 ns and 0.6 ns. In the
test modes the trees' mean arrivals lie within 0.192 ns of each other at the
slow corner and 0.080 ns at the fast one.

Own checks
----------

======================  ======  =====================================================
check                   result  figures
======================  ======  =====================================================
clock report            pass    every tree within 3.5 ns of insertion, 0.6 ns of skew
trunk check             pass    203 trunk nets, 2,944 segments, no failure
supply EM               pass    worst wire 26.8% of the halved LEF limit, against 70%
IR drop report          pass    0.346% on VDD and 0.353% on VSS at 1.25 times peak
keep-out check          pass    supplies joined, no cell, fill or wire of another net
pad plan                pass    60 pads, every pad ring rule kept
scan shift              pass    chains of 5,742, 5,742, 5,741 and 5,741 flops
four-state reset        pass    no control output unknown
power breakdown         pass    ``power_breakdown.rst``
antenna, stricter deck  pass    0 markers on the GDS of ``final-11``
global routing          pass    1 track after the first route, none after the hold
                                repair, before detailed routing or in the ECO
======================  ======  =====================================================

The reports ``em_report.rst``, ``ir_report.rst``, ``ir_drop_map.png``,
``pad_plan.rst`` and ``power_breakdown.rst`` were written by this run, and
``beguinet_routed.png`` by ``make picture-final`` on its DEF.

Release 1.4
-----------

Run ``release-5`` (``signoff run --release``) judged the files of the
``make signoff`` build of ``final-11`` from the work area at commit
``8467610``, in 50 minutes on 12 cores, while a CI run shared the machine
for its first 13 minutes:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 2116 s
    PASS  rtl          6 of 6 items passed, 2630 s
    PASS  mutants      2 of 2 items passed, 2730 s
    PASS  lvs          26 of 26 items passed, 2966 s
    PASS  gatesim      24 of 24 items passed, 3008 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS beguinet: 30 passed; not applicable: frozen, rebuilt, levels, faults
