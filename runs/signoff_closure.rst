Sign-off of the closed layout
=============================

``make signoff THREADS=8 SIGNOFF_CORES=12`` was run from a clean checkout of
commit ``37c9ff4``, while a CI run and then the stricter antenna deck on 4
threads shared the machine's 15 cores. The flow built layout run
``final-7`` (synthesis to the filled GDS with seal ring, and the views) in
14 minutes, and sign-off run ``signoff-7`` judged it as a whole run with
``--record`` on 12 cores in 66 minutes; the own checks ran on its results
afterwards, and the target ended with status 0. ``final-7`` has the
floorplan of commit ``37c9ff4``: the SRAMs' edges fitted to the global
router's gcells, a 60 um channel between the context SRAMs and the
keep-out, and soft blockages in it (run record *Closure of the sign-off
misses*, section Global routing overflow).

Verdict
-------

::

    PASS  routing      6 of 6 items passed, 2078 s
    PASS  drc          3 of 3 items passed, 2767 s
    PASS  mutants      2 of 2 items passed, 3483 s
    PASS  gatesim      24 of 24 items passed, 3764 s
    PASS  lvs          26 of 26 items passed, 3972 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS beguinet: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The ``lock`` check is not applicable in a clean checkout outside the
project's work area, where the locked limits are not found; it passes in
the release runs, made in the work area.

=======================  ========  ===================================================
check                    verdict   figures
=======================  ========  ===================================================
design, size             pass      87,058 cells, 22,966 registers
bench                    pass      17 of 17 items, latency 36 cycles on every frame
coverage                 pass      99.66% of lines, 99.16% of branches
mutants                  pass      29 of 30 over all modules, 18 of 20 in control logic
gatesim                  pass      24 of 24 items on the synthesized and final netlists
equiv, rtl               pass      6 of 6 and 6 of 6 items
structure, crossings     pass      7 of 7 and 19 of 19 items
placement, macros        pass      57.19% utilization, 19 of 19 items
grid, routing, antenna   pass      no open, short or router marker, 8.45 m of wire
parasitics, corners      pass      3 of 3 and 15 of 15 items
slack                    pass      setup +0.052 ns, hold +0.107 ns, every mode and corner
clocks, sdc              pass      18 of 18 and 31 of 31 items
constrained, exceptions  pass      26 of 26 and 3 of 3 items
electrical               pass      28 of 28 items
power                    pass      76.23 mW at the ``workload`` run, 35.35 mW in clocks
ir                       pass      0.375% (4.50 mV) on VSS, 0.364% (4.37 mV) on VDD
drc                      pass      591 rules and density, no marker
lvs                      pass      26 of 26 items
goals                    pass      die 9,231,875 um2 against at most 9,232,000
=======================  ========  ===================================================

Worst paths
-----------

Each line gives the worst setup path at the slow corner and the worst hold
path at the fast corner of a mode, from the ``slack`` items of ``signoff-7``.
Instance names are below ``u_core``.

========  =====  ========  ==================================================================
mode      check  slack ns  path
========  =====  ========  ==================================================================
func      setup  +0.052    ``u_regs/read_addr_q[2]`` to ``u_regs/counter_rdata_q[22]``
func      hold   +0.107    ``u_mac1/u_tx_fifo/g_sync[2].u_sync_wr_ptr/stage2_q`` to
                           ``u_mac1/u_tx_fifo/rd_bin_q[3]`` (SCD)
shift     setup  +2.907    ``rst_n`` to ``u_regs/rsp_rdata_q[2]``
shift     hold   +0.107    as in func
capture   setup  +0.052    as in func
capture   hold   +0.107    as in func
========  =====  ========  ==================================================================

The field-mode setup path moved from the forwarding table's SRAM read
(+0.105 ns on ``signoff-6``) to the register bank's read of a counter
register under the new placement, and the capture-mode setup path is the
same path. Every worst hold path is a scan input beside a
neighbouring flop, which the hold repair buffers to its margin.

Own checks
----------

======================  ======  =====================================================
check                   result  figures
======================  ======  =====================================================
clock report            pass    every tree within 3.5 ns of insertion, 0.6 ns of skew
trunk check             pass    309 trunk nets, 6,125 segments, no failure
supply EM               pass    worst wire 29.0% of the halved LEF limit, against 70%
IR drop report          pass    0.455% on VDD and 0.469% on VSS at 1.25 times peak
keep-out check          pass    supplies joined, no cell, fill or wire of another net
pad plan                pass    60 pads, every pad ring rule kept
scan shift              pass    chains of 5,742, 5,742, 5,741 and 5,741 flops
four-state reset        pass    no control output unknown
antenna, stricter deck  pass    0 markers on the GDS of ``final-7``
======================  ======  =====================================================

The stricter antenna deck (the commands of ``make antenna-strict``, run by
hand on the GDS of the clean checkout's build while sign-off ran) took 83
minutes on 4 threads and found no marker, so no ratio above the 200 of the
rule, nor above the 220 that may stand, had to be repaired. The reports
``em_report.rst``, ``ir_report.rst``,
``ir_drop_map.png`` and ``pad_plan.rst`` were written by this run, the pad
plan again with the layout run's name.

Release 1.2
-----------

Run ``release-3`` (``signoff run --release``) judged the files of the
``make signoff`` build of ``final-7`` from the work area at commit
``ff1eae6``, in 59 minutes on 12 cores:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 3121 s
    PASS  gatesim      24 of 24 items passed, 3450 s
    PASS  lvs          26 of 26 items passed, 3535 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS beguinet: 30 passed; not applicable: frozen, rebuilt, levels, faults

Run ``signoff-6`` on ``final-6`` and release 1.1
------------------------------------------------

``make signoff THREADS=8 SIGNOFF_CORES=10`` was run from a clean checkout of
commit ``95d1c3d``, while a CI run and then the stricter antenna deck on 4
threads shared the machine's 15 cores. The flow built
layout run ``final-6`` (synthesis to the filled GDS with seal ring, and the
views) in 14 minutes, and sign-off run ``signoff-6`` judged it as a whole
run with ``--record`` on 10 cores in 70 minutes; the own checks ran on its
results afterwards, and the target ended with status 0. The final DEF of
``final-6`` equals that of ``final-5`` (``make signoff`` from a clean
checkout of ``e3b702b``) byte for byte (sha256 ``f4f1c4b648afb975``), and
``runs/signoff.csv`` was written again with the same figures.

Verdict
~~~~~~~

::

    PASS  drc          3 of 3 items passed, 3219 s
    PASS  routing      6 of 6 items passed, 3357 s
    PASS  lvs          26 of 26 items passed, 3940 s
    PASS  gatesim      24 of 24 items passed, 4103 s
    PASS  mutants      2 of 2 items passed, 4202 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS beguinet: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The ``lock`` check is not applicable in a clean checkout outside the
project's work area, where the locked limits are not found; it passes in
the release run ``release-2``, made in the work area.

=======================  ========  ===================================================
check                    verdict   figures
=======================  ========  ===================================================
design, size             pass      87,058 cells, 22,966 registers
bench                    pass      17 of 17 items, latency 36 cycles on every frame
coverage                 pass      99.66% of lines, 99.16% of branches
mutants                  pass      29 of 30 over all modules, 18 of 20 in control logic
gatesim                  pass      24 of 24 items on the synthesized and final netlists
equiv, rtl               pass      6 of 6 and 6 of 6 items
structure, crossings     pass      7 of 7 and 19 of 19 items
placement, macros        pass      57.35% utilization, 19 of 19 items
grid, routing, antenna   pass      no open, short or router marker, 8.45 m of wire
parasitics, corners      pass      3 of 3 and 15 of 15 items
slack                    pass      setup +0.105 ns, hold +0.099 ns, every mode and corner
clocks, sdc              pass      18 of 18 and 31 of 31 items
constrained, exceptions  pass      26 of 26 and 3 of 3 items
electrical               pass      28 of 28 items
power                    pass      76.87 mW at the ``workload`` run, 36.28 mW in clocks
ir                       pass      0.366% (4.39 mV) on VSS, 0.358% (4.30 mV) on VDD
drc                      pass      591 rules and density, no marker
lvs                      pass      26 of 26 items
goals                    pass      die 9,231,875 um2 against at most 9,232,000
=======================  ========  ===================================================

Worst paths
~~~~~~~~~~~

Each line gives the worst setup path at the slow corner and the worst hold
path at the fast corner of a mode, from the ``slack`` items of ``signoff-6``.
Instance names are below ``u_core`` unless they start with ``scan_``.

========  =====  ========  ==================================================================
mode      check  slack ns  path
========  =====  ========  ==================================================================
func      setup  +0.105    ``u_fwd_table/u_ram/u_ram/A_DOUT[7]`` to ``u_fwd_table/u_ram/rdata_q[7]``
func      hold   +0.099    ``u_array/u_sched/head_index[29]`` to ``u_array/u_plane/first1[29]`` (SCD)
shift     setup  +2.912    ``rst_n`` to ``u_regs/rsp_rdata_q[25]``
shift     hold   +0.099    ``u_array/u_sched/head_index[29]`` to ``u_array/u_plane/first1[29]`` (SCD)
capture   setup  +0.306    ``u_fbuf3/pipe_high_q[2]`` to ``u_xbar/xb_data[111]``
capture   hold   +0.099    ``u_array/u_sched/head_index[29]`` to ``u_array/u_plane/first1[29]`` (SCD)
========  =====  ========  ==================================================================

The field-mode setup path is the forwarding table's SRAM read into its
output register, as in ``signoff-3``. The capture-mode setup path moved
from the offload array to the frame buffer's pipeline into the crossbar
(+0.412 ns to +0.306 ns), and every worst hold path is still a scan input
beside a neighbouring flop, which the hold repair buffers to its margin.

Own checks
~~~~~~~~~~

======================  ======  =====================================================
check                   result  figures
======================  ======  =====================================================
clock report            pass    every tree within 3.5 ns of insertion, 0.6 ns of skew
trunk check             pass    392 trunk nets, 6,566 segments, no failure
supply EM               pass    worst wire 35.6% of the halved LEF limit, against 70%
IR drop report          pass    0.448% on VDD and 0.457% on VSS at 1.25 times peak
keep-out check          pass    supplies joined, no cell, fill or wire of another net
pad plan                pass    60 pads, every pad ring rule kept
scan shift              pass    chains of 5,742, 5,742, 5,741 and 5,741 flops
four-state reset        pass    no control output unknown
antenna, stricter deck  pass    0 markers on the GDS of ``final-6``
======================  ======  =====================================================

The stricter antenna deck (the commands of ``make antenna-strict``, run by
hand on the GDS of the clean checkout's build while sign-off ran) took 83
minutes on 4 threads and found no marker, so no ratio above the 200 of the
rule, nor above the 220 that may stand, had to be repaired.

The keep-out check passes since the routing stage closed the keep-out on
Metal1 to Metal5 but for one channel of one layer for each monitor pin
(run record *Droop monitor keep-out*, section Final layout). The reports
``em_report.rst``, ``ir_report.rst``, ``ir_drop_map.png`` and
``pad_plan.rst`` were written by this run, the pad plan again with the
layout run's name.

Release 1.1
~~~~~~~~~~~

``signoff run --release`` refuses ``--record`` in the same run, so the
release took a whole run of its own. Run ``release-2`` judged the files of
the ``make signoff`` build of ``final-6`` from the work area at commit
``7a74a3f``, in 69 minutes on 10 cores, while trial layout runs shared the
machine:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 2772 s
    PASS  lvs          26 of 26 items passed, 4092 s
    PASS  mutants      2 of 2 items passed, 4099 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS beguinet: 30 passed; not applicable: frozen, rebuilt, levels, faults

Earlier run: ``signoff-3`` and release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` was run from a clean checkout of commit ``3931bb9`` on 8
threads. The flow built layout run ``final-3`` (synthesis to the filled GDS
with seal ring, and the views), and sign-off run ``signoff-3`` judged it as a
whole run with ``--record`` on 14 cores, in 88 minutes. The own checks ran on
its results afterwards.

Verdict
^^^^^^^

``signoff-3`` ended in ``SIGNOFF FAIL`` with 28 checks passed. The only
failing check was ``drc``, with five markers on Metal2:

::

    FAIL  drc          3 of 5 items passed, 4431 s
        fail rule/M2.a: 4 of '5.17. M2.a: Min. Metal2 width: 0.2 μm.' at (900.89, 2304.09) in beguinet, ...
        fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (439.68, 1055.97) in beguinet
        note: not counted: 775 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    PASS  lvs          26 of 26 items passed, 4989 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL beguinet (not signed off): 28 passed; failed: drc

All five lie on the track fill of Metal2, at y = 2,304.0, 960.0 and 1,056.0
um, which are edges of the fill's 96 um tiles. Each tile ran the 0.26 um pass
and then the 0.2 um pass on its own, so a line of one pass could end at a
tile edge where a line of the other pass started in the next tile. Merged,
they left a step of 0.03 um (``M2.a``) or a gap of 0.06 um (``M2.b``). The
fill now runs each pass over the whole layer before the next, and each tile
of the second pass keeps its spacing from the first pass's lines in the
tiles around it (commit ``6af2199``). This changes only the GDS.

The DEF, database, netlists and parasitics of ``final-3`` are those that the
flow at the current commit builds, and ``signoff-3`` judged all of them. The
GDS with the fixed fill was streamed again from the same final DEF, and the
DRC check of sign-off was run on it alone (run ``drc-4``, 56 minutes on 12
cores), with no marker:

::

    PASS  drc          3 of 3 items passed, 3335 s
        note: not counted: 775 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

The own density report of that GDS gives Metal2 52.3%, Metal3 48.6%, Metal4
55.3% and Metal5 54.8% over the die, and at least 35.3% in every window.

=======================  ========  ===================================================
check                    verdict   figures
=======================  ========  ===================================================
lock, design, size       pass      87,058 cells, 22,966 registers
bench                    pass      17 of 17 items, latency 36 cycles on every frame
coverage                 pass      99.66% of lines, 99.16% of branches
mutants                  pass      29 of 30 over all modules, 18 of 20 in control logic
gatesim                  pass      24 of 24 items on the synthesized and final netlists
equiv, rtl               pass      6 of 6 and 6 of 6 items
structure, crossings     pass      7 of 7 and 19 of 19 items
placement, macros        pass      57.4% utilization, 19 of 19 items
grid, routing, antenna   pass      no open, short or router marker, 8.47 m of wire
parasitics, corners      pass      3 of 3 and 15 of 15 items
slack                    pass      setup +0.106 ns, hold +0.101 ns, every mode and corner
clocks, sdc              pass      18 of 18 and 31 of 31 items
constrained, exceptions  pass      26 of 26 and 3 of 3 items
electrical               pass      28 of 28 items
power                    pass      76.86 mW at the ``workload`` run, 36.27 mW in clocks
ir                       pass      0.365% (4.38 mV) on VSS
drc                      fail      5 markers of the track fill, see above
lvs                      pass      26 of 26 items
goals                    pass      die 9,231,875 um2 against at most 9,232,000
=======================  ========  ===================================================

Worst paths
^^^^^^^^^^^

Each line gives the worst setup path at the slow corner and the worst hold
path at the fast corner of a mode, from the ``slack`` items of ``signoff-3``.

========  =====  ========  ==================================================================
mode      check  slack ns  path
========  =====  ========  ==================================================================
func      setup  +0.106    ``u_fwd_table/u_ram/u_ram/A_DOUT[7]`` to ``u_fwd_table/u_ram/rdata_q[7]``
func      hold   +0.101    ``u_array/u_sched/head_index[29]`` to ``u_array/u_plane/first1[29]`` (SCD)
shift     setup  +2.878    ``rst_n`` to ``u_regs/rsp_rdata_q[14]``
shift     hold   +0.101    ``u_array/u_sched/head_index[29]`` to ``u_array/u_plane/first1[29]`` (SCD)
capture   setup  +0.412    ``u_array/g_cell[0].u_cell/port_q[3]`` to ``u_array/out_data[29]``
capture   hold   +0.101    ``u_array/u_sched/head_index[29]`` to ``u_array/u_plane/first1[29]`` (SCD)
========  =====  ========  ==================================================================

Instance names are below ``u_core``. The field-mode setup path is the
forwarding table's SRAM read into its output register, and every worst hold
path is a scan input beside a neighbouring flop, which the hold repair
buffers to its margin.

Own checks
^^^^^^^^^^

======================  ======  =====================================================
check                   result  figures
======================  ======  =====================================================
clock report            pass    every tree within 3.5 ns of insertion, 0.6 ns of skew
trunk check             pass    392 trunk nets, 6,459 segments, no failure
supply EM               pass    worst wire 35.3% of the halved LEF limit, against 70%
IR drop report          pass    0.448% on VDD and 0.457% on VSS at 1.25 times peak
keep-out check          fail    one foreign net in the monitor's south corridor
pad plan                pass    60 pads, every pad ring rule kept
scan shift              pass    chains of 5,742, 5,742, 5,741 and 5,741 flops
four-state reset        pass    no control output unknown
antenna, stricter deck  pass    0 markers, on the GDS of ``closure-6``
======================  ======  =====================================================

The keep-out check found net ``_051485_`` going 8.2 um into the south
corridor of the monitor's keep-out on Metal2, through a via stack to Metal4
and back out (x = 2,484 um, y = 2,418.68 to 2,426.86 um). The corridors
are dead ends for any other net, but the router may still use one to change
layers. Narrowing each corridor to the span of the monitor's pins, or
closing it on every layer but that of the pins, is the next step; it needs a
new layout run and has not been made.

The IR and EM reports were written from ``signoff-3`` by the scripts of
commit ``a471f6f``, after the run's own call of them failed: the DEF that
sign-off exports lists the routing blockages in another order than the
flow's DEF, which the reports' match check had taken for another layout.
They now compare that section as a set.

The stricter antenna deck ran once to completion on the GDS of
``closure-6`` (119 minutes on 3 threads, beside other runs) and found no
marker, so no ratio above the 200 of the rule, nor above the 220 that may
stand, had to be repaired. ``final-3`` differs from ``closure-6`` in the
scan stitch of one synchronizer and in the fill, and the deck was not run
on it again.

Release
^^^^^^^

``signoff run --release`` refuses ``--record`` in the same run, so the
release took a whole run of its own after the recording one. Run
``release-1`` judged the files of the ``make signoff`` build of ``final-3``
with the GDS streamed again by the fixed fill (commit ``6af2199``), at
commit ``05ba055``, in 71 minutes on 14 cores:

::

    PASS  lvs          26 of 26 items passed, 4181 s
    PASS  drc          3 of 3 items passed, 4260 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS beguinet: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those of ``signoff-3``: setup +0.106 ns, hold +0.101 ns,
76.86 mW and 0.365% of IR drop, with no DRC marker.
