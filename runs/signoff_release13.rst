Sign-off of release 1.3
=======================

``make signoff THREADS=8 SIGNOFF_CORES=12`` was run from a clean checkout of
commit ``c7d7d48``, while a CI run and then the stricter antenna deck on 4
threads shared the machine's 15 cores. The flow built layout run
``final-8`` (synthesis to the filled GDS with seal ring, and the views) in
10 minutes, and sign-off run ``signoff-8`` judged it as a whole run with
``--record`` on 12 cores in 53 minutes; the own checks ran on its results
afterwards, and the target ended with status 0. The final DEF of
``final-8`` equals that of ``power-10`` in the work area byte for byte
(sha256 ``575c298d39ccb022``), which was built with 6 threads.

Verdict
-------

::

    PASS  drc          3 of 3 items passed, 2531 s
    PASS  rtl          6 of 6 items passed, 2625 s
    PASS  mutants      2 of 2 items passed, 2751 s
    PASS  gatesim      24 of 24 items passed, 2804 s
    PASS  lvs          26 of 26 items passed, 3188 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS beguinet: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The ``lock`` check is not applicable in a clean checkout outside the
project's work area, where the locked limits are not found; it passes in
the release run, made in the work area (section Release 1.3).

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
placement, macros        pass      58.42% utilization, 19 of 19 items
grid, routing, antenna   pass      no open, short or router marker, 8.51 m of wire
parasitics, corners      pass      3 of 3 and 15 of 15 items
slack                    pass      setup +0.387 ns, hold +0.100 ns, every mode and corner
clocks, sdc              pass      18 of 18 and 31 of 31 items
constrained, exceptions  pass      26 of 26 and 3 of 3 items
electrical               pass      28 of 28 items
power                    pass      52.57 mW at the ``workload`` run, 24.88 mW in clocks
ir                       pass      0.282% (3.39 mV) on VSS at the measured power
drc                      pass      no marker
lvs                      pass      26 of 26 items
goals                    pass      die 9,072,144 um2; power 52.57 against at most 65 mW;
                                   clock network 24.88 against at most 26.5 mW
=======================  ========  ======================================================

The energy of the workload run is 53,009 nJ, 120.5 nJ for each of its 440
frames (``energy_per_frame_nj``), against 76,865 nJ and 174.7 nJ on
``signoff-7``.

Worst paths
-----------

Each line gives the worst setup path at the slow corner and the worst hold
path at the fast corner of a mode, from the timing reports of
``signoff-8``. Instance names are below ``u_core``.

========  =====  ========  ==================================================================
mode      check  slack ns  path
========  =====  ========  ==================================================================
func      setup  +0.387    ``u_ctx_store/u_ram_a/u_ram`` (``A_DOUT``) to
                           ``u_ctx_store/u_ram_a/rdata_q[63]``
func      hold   +0.100    ``u_mac3/u_rx_fifo/g_row[3].word_q[26]`` to
                           ``u_mac3/u_rx/word_q[21]``, a scan input
shift     setup  +3.160    ``rst_n`` to ``u_regs/rsp_rdata_q[22]``
shift     hold   +0.100    as in func
capture   setup  +0.507    ``u_array/u_sched/step_data[15]`` to ``u_array/out_data[63]``
capture   hold   +0.100    as in func
========  =====  ========  ==================================================================

The droop monitor's new arc from ``enable`` to ``count`` is timed: the path
from ``u_droop_ctl/enable_q`` through it into ``u_droop_ctl/last_q[0]``
meets setup by 3.99 ns on the flow's own extraction of ``final-8`` (0.525 ns
through the monitor). It is far from the worst path of any mode.

The field-mode setup path is again an SRAM read into its output register,
now behind the register's written clock gate, as on ``signoff-6``. The
register bank's counter read of ``signoff-7`` (+0.052 ns) is no longer
among the worst paths. Every worst hold path is a scan input beside a
neighbouring flop, which the hold repair buffers to its margin.

Clock trees
-----------

``make final-clock-report`` on ``final-8`` gives, for each tree, the
insertion delay from the clock pad to the latest register and the skew
among its registers, in ns:

=============  =====  ====================  ====================  ====================
tree           sinks  func, slow and fast   shift, slow and fast  capture, slow and fast
=============  =====  ====================  ====================  ====================
core           20494  2.308 / 0.385,        2.308 / 0.385,        2.308 / 0.385,
                      0.983 / 0.142         0.983 / 0.142         0.983 / 0.142
REF_CLK tree   2395   2.368 / 0.282,        2.497 / 0.282,        2.497 / 0.282,
                      0.991 / 0.103         1.047 / 0.102         1.047 / 0.102
SPI_SCK tree   94     2.193 / 0.044,        2.275 / 0.044,        2.275 / 0.044,
                      0.944 / 0.013         0.980 / 0.013         0.980 / 0.013
=============  =====  ====================  ====================  ====================

Each entry is insertion / skew. The limits are 3.5 ns and 0.6 ns. In the
test modes the trees' mean arrivals lie within 0.199 ns of each other at the
slow corner and 0.086 ns at the fast one.

Own checks
----------

======================  ======  =====================================================
check                   result  figures
======================  ======  =====================================================
clock report            pass    every tree within 3.5 ns of insertion, 0.6 ns of skew
trunk check             pass    203 trunk nets, 2,935 segments, no failure
supply EM               pass    worst wire 25.9% of the halved LEF limit, against 70%
IR drop report          pass    0.345% on VDD and 0.353% on VSS at 1.25 times peak
keep-out check          pass    supplies joined, no cell, fill or wire of another net
pad plan                pass    60 pads, every pad ring rule kept
scan shift              pass    chains of 5,742, 5,742, 5,741 and 5,741 flops
four-state reset        pass    no control output unknown
power breakdown         pass    ``power_breakdown.rst``
antenna, stricter deck  pass    0 markers on the GDS of ``final-8``
======================  ======  =====================================================

The stricter antenna deck (``make antenna-strict`` in the clean checkout,
run on its GDS while sign-off ran) took 60 minutes on 4 threads and found no
marker. The reports ``em_report.rst``, ``ir_report.rst``,
``ir_drop_map.png``, ``pad_plan.rst`` and ``power_breakdown.rst`` were
written by this run.

Release 1.3
-----------

Run ``release-4`` (``signoff run --release``) judged the files of the
``make signoff`` build of ``final-8`` from the work area at commit
``cc773de``, in 56 minutes on 12 cores, while the next ``make signoff``
shared the machine:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 2307 s
    PASS  gatesim      24 of 24 items passed, 2803 s
    PASS  lvs          26 of 26 items passed, 3347 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS beguinet: 30 passed; not applicable: frozen, rebuilt, levels, faults

Run ``signoff-9`` on ``final-9``
--------------------------------

The layout scripts changed once more at commit ``9a2ff11``, which takes the
layout tool's own options of the clock tree stage and the ECO's trials from
``tools/``. ``make signoff THREADS=8 SIGNOFF_CORES=8`` from a clean checkout
of ``9a2ff11`` built layout run ``final-9`` in 12 minutes, with the same
synthesized netlist and final DEF as ``final-8`` byte for byte, and its
whole sign-off run ``signoff-9`` (67 minutes on 8 cores, beside the release
run and a CI run) ended in ``SIGNOFF PASS`` with 28 checks passed. Every own
check passed, and ``runs/signoff.csv`` was written again with the same
figures. The reports of ``runs/`` are kept as ``signoff-8`` wrote them; those
of ``signoff-9`` differ only in the run's name.

