Droop monitor keep-out
======================

The droop monitor sits in a 250 um square keep-out at the north-east corner
of the core, with a 50 um band west and south of it for its own nets. Its
VDD pin is the sense tap and must be joined to the core grid there, and
nothing else may be placed, filled or routed in the keep-out. The check ran
on layout run ``final-2``, reading ``build/r11/final.def`` and
``build/r11/final.gds`` with the LEFs of ``flow/settings.tcl``:

.. code-block:: text

   make keepout-check KEEPOUT_DEF=build/r11/final.def KEEPOUT_GDS=build/r11/final.gds

It took 47 s on one thread, 31 s of them to read the DEF. The keep-out is
the square from (2417.840 2418.680) to (2667.840 2668.680), which matches
the DEF's placement blockage, and the monitor ``u_core/u_droop_mon`` is
placed R0 in its north-east corner.

Results
-------

=====================================================  ========  =======================================
rule                                                   result    found
=====================================================  ========  =======================================
keep-out and monitor placed as the floorplan states    PASS      one placement blockage, the keep-out
\(a) VDD and VSS joined to the core grid inside it     PASS      3 TopVia2 joins on each of the 4 stripes
\(b) no cell over the keep-out                         PASS      0 of 324,734 placed cells
\(c) no fill in the keep-out                           PASS      0 filler shapes, 0 fill cells, 339
                                                                 drawn metal shapes all on DEF wires
\(d) no wire of another net in the keep-out            FAIL      38 nets, 194 shapes
=====================================================  ========  =======================================

Each VDD stripe reaches the three TopMetal2 VDD straps at y 2470.010,
2543.940 and 2619.540, and each VSS stripe the VSS straps at 2506.140,
2581.740 and 2657.340. The lowest VDD join is a 2.66 um high via array,
because that strap runs along the monitor's south edge. No shape of another
net touches a stripe.

.. code-block:: text

   keepout check: (a) VDD port 1 on TopMetal1 at (2497.840 2468.680) (2507.840 2668.680): 3 joins
       (via6_7_10000_2660_1_5_1960_1960, via6_7_10000_6000_3_5_1960_1960) at y 2470.010, 2543.940, 2619.540
   PASS: (a) VDD sense tap and VSS joined to the core grid inside the keep-out
   keepout check: (d) 38 nets of other cells route through the keep-out, 0 of them over the monitor
   keepout check: (d) routing blockages over the keep-out: none
   FAIL: (d) no wire of another net in the keep-out: 38 faults
   FAIL: (d) net net16264: 9 shapes in the keep-out, DEF line 1570447: Metal4 x 2447.040 y 2423.720 to
       2496.580; ... Metal5 y 2423.820 x 2446.940 to 2547.460; ...

Other nets in the keep-out
--------------------------

The routing of 38 nets crosses the band. Of their 194 shapes, 169 lie in the
west band, between x 2417.840 and 2455.300 and up to y 2549.500, 20 in the
square south-west of the monitor and 5 in the south band, and none lies
over the monitor. Metal4 carries the most, 55 shapes, in vertical runs up to
127 um long. Among the nets are the read data of context SRAM A
(``u_core/u_ctx_store/u_ram_a/rdata_q``), the reload context and a net of
the core clock tree. Net ``net16264`` is the only one that runs east along
the south band, on Metal5 at y 2423.4 to 2423.8, up to x 2573.860.

The cause is in the floorplan stage, which draws the keep-out only as a
placement blockage. The DEF has no routing blockage over it, so the router
takes the band as free channel next to the context SRAMs, 40 um to the
west. The flow is frozen and was not changed. A routing blockage over the
whole band would also shut out the monitor's own nets, so a fix needs
blockages on Metal1 to Metal5 that leave a corridor to the pins, which all
lie within 28 um of the monitor's south-west corner, or else a rule that
allows other nets in the band.

Final layout
------------

The routing stage now closes the keep-out on Metal1 to Metal5 with 74
routing blockages and leaves one channel of one routing layer for each of
the monitor's 16 signal pins (*Beguinet-IEC droop monitor*, section
Keep-out). The check ran within ``make signoff`` from a clean checkout of
commit ``37c9ff4``, on layout run ``final-7`` (its ``final.def`` and
``final.gds``), in 34 s, and passed every rule:

=====================================================  ========  =======================================
rule                                                   result    found
=====================================================  ========  =======================================
keep-out and monitor placed as the floorplan states    PASS      one placement blockage, the keep-out
\(a) VDD and VSS joined to the core grid inside it     PASS      3 TopVia2 joins on each of the 4 stripes
\(b) no cell over the keep-out                         PASS      0 of 317,125 placed cells
\(c) no fill in the keep-out                           PASS      0 DEF fill shapes; 139 drawn metal
                                                                 shapes of the top cell, all on DEF wires
\(d) no wire of another net in the keep-out            PASS      blockages on Metal1 to Metal5; only the
                                                                 monitor's own nets inside
=====================================================  ========  =======================================

.. code-block:: text

   keepout check: (d) routing blockages over the keep-out: Metal1, Metal2, Metal3, Metal4, Metal5
   PASS: (d) no wire of another net in the keep-out
   keepout check: 33.6 s
   keepout check: PASS

Each of the 13 nets of the monitor's south pins enters the keep-out in its
channel, with 5 shapes there, and
each of the 3 nets of its west pins has 2 shapes there. The same check
passed on ``final-6`` (commit ``95d1c3d``), with 3 shapes for each south
pin. The soft placement blockages of the floorplan of ``37c9ff4`` lie
outside the keep-out and do not count as its placement blockage. The runs
on the way to this layout are in the run record *Closure of the sign-off
misses*, section Monitor keep-out.

Planted faults
--------------

``make keepout-check-bad`` plants one fault of each kind into copies of the
same DEF and GDS and passes only when the check fails on each of them. It
took 98 s.

==========================================  ==============================================================
planted                                     check on the copy
==========================================  ==============================================================
6 TopVia2 joins of VDD taken out            FAIL (a): both VDD stripes reach no core strap of VDD
``sg13g2_buf_1`` at (2427.840 2430.540)     FAIL (b): cell ``keepout_planted_cell`` overlaps the keep-out
Metal3 filler shape, 30/22                  FAIL (c): filler shape at (2447.840 2448.680) (2449.840
                                            2449.680)
Metal4 wire of net ``_000001_``             FAIL (d): 1 shape of ``_000001_`` at x 2438.000
==========================================  ==============================================================

Not checked
-----------

The check reads the monitor's pins from its LEF, and the final GDS holds
only the LEF's outline and pins for the monitor, so the macro's own layout
and its joins to the stripes are outside it. It takes the DEF's VDD net to
be the core grid and does not check that the net is fed from the core
supply pads alone. It compares only the top cell's drawn metal with the DEF,
so fill drawn inside another cell on the drawing datatype would pass.
