Sign-off of the final chip
==========================

``signoff-2`` is the whole sign-off run on the layout of run ``final``
(flow of commit ``1919f98``, RTL of commit ``dff4a01``), with the final DEF,
its GDS with seal ring and fill, and the synthesized netlist. It took
95 minutes on 10 cores. The verdict was ``SIGNOFF FAIL``: 27 checks passed,
``drc`` failed on density and on two spacing rules, ``electrical`` stopped
on a configuration entry, and ``record`` had no file yet. ``signoff-1``, on
run ``eco-4``, was stopped during DRC after the slew misses of the scan
enable had shown, and is not recorded further.

Results
-------

============  ========  =========================================================
check         result    figures and notes
============  ========  =========================================================
lock          pass      2 of 2
design        pass      14 of 14
size          pass      87,058 cells synthesized, 83,445 logic cells
structure     pass      7 of 7, the 5 lockup latches listed
bench         pass      12 runs; 100% forwarded, 36 cycles of cut-through
coverage      pass      99.66% of lines, 99.16% of branches
mutants       pass      93.3% of all mutants, 85% in control logic
gatesim       pass      24 of 24, synthesized and final netlists
equiv         pass      6 of 6, with ``scan_en`` at 0
rtl           pass      6 of 6
crossings     pass      19 of 19
placement     pass      utilization 57.3%, cell area 2.355 mm2
macros        pass      19 of 19
grid          pass      11 of 11
routing       pass      no marker, 8.52 m of wire, 975,566 vias
antenna       pass      no violation
parasitics    pass      3 of 3
corners       pass      15 of 15
slack         pass      setup +0.263 ns, hold +0.120 ns, worst of every mode
clocks        pass      18 of 18, clock slew 75 ps
sdc           pass      31 of 31
constrained   pass      26 of 26
exceptions    pass      3 of 3
power         pass      76.5 mW at the ``workload`` run
ir            pass      0.34% (4.1 mV) on VDD, against 1.6%
lvs           pass      26 of 26
drc           fail      78 markers, listed below
electrical    error     an entry of the bond pad pins matched no pin; passes
                        28 of 28 on its own run on ``final-2`` with the
                        configuration as committed
record        error     no ``runs/signoff.csv`` yet
goals         pass      2 of 2
============  ========  =========================================================

``frozen``, ``rebuilt``, ``levels`` and ``faults`` had nothing to judge.

Setup slack by mode at the slow corner was +0.263 ns in the field mode and
in capture mode and +3.400 ns in shift mode. Hold was +0.120 ns at the fast
corner in every mode. Power splits into 52.0 mW internal, 24.5 mW switching
and 0.03 mW leakage, of which 35.6 mW is in the clock network and 6.1 mW in
the pads.

DRC
---

.. code-block:: text

   FAIL  drc          3 of 10 items passed, 5008 s
         fail rule/M1.e: 5 of '5.16. M1.e Min. space of Metal1 lines ...' at (1599.05, 2490.00) ...
         fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
         fail rule/M2Fil.h: 18 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio ...'
         fail rule/M3Fil.h: 13 of '5.18. M3Fil.h: ...'
         fail rule/M4Fil.h: 6 of '5.18. M4Fil.h: ...'
         fail rule/M5Fil.h: 1 of '5.18. M5Fil.h: ...'
         fail rule/NW.b1: 34 of '5.1.NW.b1 : Min. PWell width between NWell regions ...' at (2378.72, 2664.90) ...
         note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
         note: not counted: 775 markers inside black boxes, where a bond pad meets its I/O cell

The density misses come from the routing: Metal2 ends at 28.0% over the
chip against 35%, and the windows in the core centre at 18 to 25% on
Metal2 to Metal5, because the fill must keep its spacing from the dense
wires there. The own density report of the GDS stage gave the same figures.
The NW.b1 markers lie along the east edge of ``u_ctx_store/u_ram_a``, where
cells stand 2 um from the SRAM and less than 1.8 um of PWell is left between
the NWells. The M1.e markers lie along the pin edge of
``u_ctx_store/u_ram_b`` and are not yet traced. Each miss is listed in
``signoff/pending``.

Electrical
----------

The run stopped the electrical check on an entry that listed the bond pad
pins of the output pads against the board load, with a name that matched
no pin. ``signoff-1`` had failed the slew of those pins and of the output
ports against the design-wide limit of 2.5 ns, and of the scan enable. The
SDC now leaves the transition limits to the libraries, the entry is gone,
and the scan enable tree is driven from buffers. The check then passed on
its own run on ``final-2``, the layout that the committed flow rebuilds:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 782 s
         note: 15 listed pad pins face the board: their load is held to their delay tables' range, and their slew is not judged

Own checks on run final
-----------------------

==========================  ========  ================================================
check                       result    figures
==========================  ========  ================================================
clock report                pass      insertion at most 2.39 ns from the pad, skew at
                                      most 0.24 ns, every mode
trunk check                 fail      5 tapered segments on 3 of 323 trunk nets
supply EM                   pass      worst wire 24.5% of the LEF figure (Metal1 rail
                                      of VSS), worst via 4.5%, against 35%
scan shift                  pass      4 chains of 5,742, 5,742, 5,741 and 5,741 flops
four-state reset            pass      6,556 pins and register bits, none unknown
==========================  ========  ================================================

The EM check read the 1,875,233 segments of the IR files of ``signoff-2``
for both rails. It found each of them on a supply wire or via of the DEF,
or inside a cell, and left the 150,645 segments inside cells, or between
abutting cells, to the cell libraries. The DEF that it read was that of
``final-2``, whose grid is the same as that of ``final`` but whose cells
stand elsewhere; the cells only decide which segments count as inside
cells, and every segment was accounted for.

The layout that the committed flow rebuilds
-------------------------------------------

The SDC change that leaves the transition limits to the libraries came
after run ``final`` was built, and the flow at commit ``68517b3`` and later
rebuilds a different layout, run ``final-2``. It routed without a marker,
and its cell area is 2.411 mm2 against 2.355 mm2. A partial sign-off run
with ``--record`` on it (size, placement, parasitics, corners, slack)
passed, with setup +0.119 ns and hold +0.085 ns, and wrote
``runs/signoff.csv``. Its GDS was built, and the own density report gives
Metal2 at 27.9% over the chip and windows of Metal2 to Metal4 under 25%,
as in ``final``. A sign-off DRC run on it was stopped after 40 minutes, and
its LVS, power, IR drop and the rest of the whole run have not been run, so
the figures of ``signoff-2`` belong to run ``final`` alone.

Not run
-------

- The stricter copy of the kit's antenna deck (``make antenna-strict``),
  which finds the antennas at macro edges that sign-off's check cannot
  see, was started on the GDS of run ``eco-4`` and stopped at the third of
  its layers after 30 minutes, so it has given no count on a routed chip.
- The kit's extra DRC rules were left out, as at a release of a design over
  10,000 cells.
