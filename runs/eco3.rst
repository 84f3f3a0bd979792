ECO 3 on release 1.6
====================

Release 1.7 mends the start time of a cut-through frame whose byte 19 is a
partial last byte. It is built as an ECO on the final database of release
1.6 (layout run ``eco2-c``), by the scripted stage ``flow/eco3.tcl`` with
the edits of ``flow/eco3_logic.tcl``, in the way of the two ECOs before it
(*ECO 2 on release 1.5*).

The defect
----------

A frame of 19 whole bytes and one to three more dibits has a 20-byte
header whose byte 19 is the partial byte, and is cut through whole as a
bad frame. In ``mac_rx`` the term ``header_end``, which loads ``time_q``
from ``ref_time``, needed ``index_q == 15`` with ``count_q == 19``, the
fourth dibit of byte 19. A partial byte 19 has no fourth dibit, so
``time_q`` kept the byte 19 time of the port's previous frame. Egress made
the start time from it, and the transmitter's modulo-256 compare found the
start due at once or up to 128 cycles later. On release 1.6 the bench of
release 1.7 measures starts of 9 to 137 REF_CLK edges after the last dibit,
where 12 are due, and a good frame behind a late one is as late
(``make eco3-bench-bad``).

The patch
---------

``eco/eco3/rtl.patch`` changes the term to ``index_q[3:2] == 2'b11`` with
``count_q == 19``, so that ``time_q`` loads at every dibit of byte 19 and
the last dibit that arrives sets it. For a frame with a whole byte 19 the
last load is the fourth dibit's, as before. No other value of the
receivers is taken at a whole byte alone: ``count_q`` counts whole bytes
for the length bounds, but a partial last byte sets the bad flag in any
case, and ingress takes the header's length from the word's byte count,
which holds the partial byte.

``make eco3-synth`` synthesizes the copy into the reference of sign-off's
equivalence check, with the 22,972 registers of release 1.6.

Edits of the database
---------------------

Each bit of a receiver's ``time_q`` loads through an a22oi gate, or at
bit 3 of receiver 2 through an o21ai and a nand2, whose selects come from
one root net through buffers and inverters. Synthesis
built the term on that net differently in each receiver, so the stage does
not take it apart. For each receiver it finds the root as the net nearest
to ``time_q`` whose registers are exactly those of the term, evaluates the
old term there with the term's conditions met and with each of nine of them
broken, takes its sense from that, and stops if the net does not follow
every condition. It then builds the new term from the registers and drives
the root net with it. The old term's last gate stays in place with its
output open, because no start cell may be removed.

========  ============  ====================  ============  ==================================
receiver  root net      old gate              sense         fanout buffers
========  ============  ====================  ============  ==================================
0         ``_034371_``  ``sg13g2_nand2_2``    low to load   ``index_q[2]``, ``state_q[1]``
1         ``_044078_``  ``sg13g2_nor3_1``     high to load  none
2         ``_033849_``  ``sg13g2_nand2_2``    low to load   ``index_q[2]``, ``state_q[1]``
3         ``_034351_``  ``sg13g2_nand2b_2``   low to load   ``state_q[1]``
========  ============  ====================  ============  ==================================

The new term of each receiver is two nor4 gates and a nand4 for ``count_q
== 19``, a nand3 for ``index_q[3:2]``, a nand2b for ``RX_FRAME`` and a nor4
or or4 of drive 2 onto the root net, which also takes ``crs_dv_q``. That
register resets to 1 on a flip-flop that resets to 0, so it holds the
complement of ``crs_dv_q``, and the stage feeds it to the last gate as it
is. A register already at the fanout limit of 8 gives its new load to a new
buffer, which also takes over one scan input or gate load of the register
to keep both under the limit.

Placement, repair and routing
-----------------------------

Every start cell is held in place, each new gate goes to the mean place of
its loads, and detailed placement puts them into free sites. The repair
runs on the 93 nets of the change with every other cell and net set
dont_touch. It found no setup miss and added one hold buffer, on a scan
input of the receive FIFO of MAC 1 in the capture mode. The flow's own
estimates after it were +0.36 ns (field), +0.10 ns (capture) and +0.24 ns
(shift), with hold at +0.11 ns, those of release 1.6. The wires of the 94
nets whose pins changed are routed again, and the router's checker left no
marker.

=========================  =====  ===============================================
cells added                count  kinds
=========================  =====  ===============================================
logic of the change        24     six gates in each receiver
fanout buffers             5      ``sg13g2_buf_1``
hold repair                1      ``sg13g2_buf_1``
all                        30     no cell removed, resized or moved
=========================  =====  ===============================================

Supply vias in the pad ring
---------------------------

The power grid stage of release 1.4 joins every overlap of a supply net's
TopMetal1 and TopMetal2 with a TopVia2 array, and the pads' own pin shapes
count as such overlaps. The final databases of releases 1.4 to 1.6 thus
hold a 35 x 35 array of 0.9 um cuts at a 1.96 um pitch on each of the 12
bond pads of the core supply pads, and a 33 x 7 array on the ``vdd`` pin of
each of the 6 ``VDD`` pads. There both layers are the cell's own and
already joined by its own TopVia2 field (144 cuts at a 5.34 um pitch in
the bond pad, 224 at the ``vdd`` pin), so the arrays stand over those
cuts. Run on tiles cut from the GDS of ``eco3-a``, the kit's decks report
TV2.a (merged cuts wider than 0.9 um) and TV2.b (cuts closer than
1.06 um), and over the bond pads also the recommended Pad.gR (TopMetal1
enclosure of 1.23 um, 1.4 recommended) and Pad.kR (TopVia2 under the
passivation opening). Sign-off's drc check reads no cut inside a pad and,
on this die, leaves the kit's extra rules out, so it passed them.

The stage now ends by taking these arrays out (``flow/pad_vias.tcl``): a
supply via with a TopVia2 cut goes where it lies wholly inside an overlap
of a pad's own TopMetal1 and TopMetal2 pin shapes of its net. It removes
exactly the 18 arrays above, 16,086 cuts (TopVia2 cuts in the merged GDS
37,716 before, 21,630 after). The 18 vias that join each link's stub to
its bridge stay: they lie inside the pad's outline too, but where the pad
has no TopMetal2 of that net. The pads stay joined through their own cuts,
and each ``VDD`` pad's link stub still lands on the pin's TopMetal2. The
removal touches no routing layer, and the ECO's final DEF differs from that
of ``eco3-a`` only in those via lines.

``make pad-drc`` (``scripts/pad_drc.py``) stands in for what sign-off does
not read there. It cuts the band from 60 to 330 um from each die edge, the
bond pads and I/O cells, into 14 tiles clipped with a 20 um halo, runs the
kit's ``run_drc.py`` on each (main deck and extra rules, flat, density
aside), and counts a marker for the tile whose own area holds the centre of
its box, so that shapes cut at a clip edge count nowhere. The seal ring,
whose closed-ring rules no clip keeps, is left to sign-off. It allows only
the markers of the kit's cells as placed: Pad.fR_*, Pad.d1R and Pad.aR
inside a bond pad grown by 10 um, and Pad.kR exactly on a bond pad's own
cuts. In the work area on the new ECO 3 layout it passed in 1,407 s on 12
cores: no marker of the design, and 9,475 of the kit's cells (Pad.kR 8,640,
the 144 own cuts of each of the 60 bond pads; Pad.fR_M2 445; Pad.fR_TM2 90;
Pad.fR_M3, M4, M5 and TM1 60 each; Pad.d1R 60), and ``make signoff`` gave
the same counts (``eco3_pad_drc.rst``). ``make eco3-pad-drc-bad`` merges
release 1.6's final DEF with the cells' layouts and runs the check on the
west tile that holds two core supply pads: it fails there with 764 TV2.a,
1,652 TV2.b, 280 Pad.gR and 2,178 Pad.kR markers of the design (237 s).

Trials
------

The work area tried three other forms of the stage, none of which wrote a
layout:

- ``eco3-1`` moved one input of the old term's last gate from the and of
  both index terms to the upper one. That held in receiver 0, where the
  term is a nand2 of the count compare and that and, and stopped at
  receiver 1, whose term synthesis had built as a nor3.
- ``eco3-2`` found the selects by pairing the data and select pins of each
  bit's and-or gate, and stopped at bit 3 of receiver 2, which loads
  through an o21ai.
- ``eco3-3`` found the root and checked its sense by evaluation, and its
  check stopped at receiver 0 because the evaluation took the ``crs_dv_q``
  register at its RTL value. The stage now takes a register that resets to
  1 on a flip-flop that resets to 0 as its complement.

The stage as it stood then built layout ``eco3-a`` in the work area, on which
sign-off's ``frozen``, ``structure``, ``equiv``, ``rtl``, ``electrical``,
``slack`` and ``routing`` checks passed, with setup +0.181 ns and hold
+0.087 ns.

Sign-off of ``eco3-a``
----------------------

This sign-off judged the layout before the pads' TopVia2 arrays were taken
out. ``make signoff`` from a clean checkout of ``7637ffb``, at 4 layout threads,
rebuilt releases 1.4, 1.5 and 1.6 with the final DEFs of ``final-11``,
``eco1-c`` and ``eco2-c`` byte for byte, and then ECO 3 as layout run
``eco3-a``, whose final DEF equals the work area's build of the same stage
byte for byte (digest ``2f753800b58b214b``). Sign-off run ``signoff-19``
judged it with ``--record`` in 72 minutes on 12 cores, and the whole
target ended with status 0 after 5,244 s, the first 23 minutes of which
shared the machine with a CI run:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 458 s
   PASS  equiv        6 of 6 items passed, 1420 s
   PASS  bench        17 of 17 items passed, 2097 s
   PASS  slack        51 of 51 items passed, 2978 s
   PASS  coverage     3 of 3 items passed, 3421 s
   PASS  lvs          26 of 26 items passed, 3727 s
   PASS  mutants      2 of 2 items passed, 4266 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS beguinet_eco3: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The bench caught 28 of 30 mutants and 19 of 20 in control logic, with
99.66% of lines and 99.17% of branches. The three survivors are of the
kinds that the verification plan gives in section Mutants: the context
SRAM output register loaded after a write, the core clock at the test
input of ``u_spi_clk_mux`` stuck at 0, and the lost reset of
``header_last_q`` in ``u_core.u_ingress3``. Every own check passed in the
same run: clock report, trunk, EM, IR, keep-out, pad plan, power report,
the scan shift of all four chains at 5,743 and the four-state reset (6,562
pins and register bits, none unknown). The stricter antenna deck found 0
markers on the GDS.

The release run ``release-9`` then judged the files of that build in the
work area at ``68991f7``, in 71 minutes on 12 cores:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  mutants      2 of 2 items passed, 3808 s
   PASS  gatesim      24 of 24 items passed, 4237 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS beguinet_eco3: 31 passed; not applicable: rebuilt, levels, faults

No locked limits file carries the name of the ECO 3 level, so its
configuration includes the locked limits of the ECO 2 level, the same
limits of the specification. The lock check therefore compares 2 items,
where that of the ECO 2 level compares 3.

========================  ============================  ============================
figure                    release 1.6 (``signoff-18``)  release 1.7 (``signoff-19``)
========================  ============================  ============================
cells added to the start  85                            30
nets rerouted             193                           113
setup, field and capture  +0.181 ns                     +0.181 ns
setup, shift              +3.094 ns                     +3.094 ns
hold, every mode, fast    +0.086 ns                     +0.087 ns
power at ``workload``     52.67 mW                      52.68 mW
clock network power       24.99 mW                      24.99 mW
IR drop at 1.25 x peak    0.353% (VSS)                  0.353% (VSS)
control mutants caught    19 of 20                      19 of 20
========================  ============================  ============================

The worst setup path is still the read of ``register_rdata_q[11]`` from
``read_addr_q[13]``. The synthesis of the patched RTL, which only the
equivalence and size checks read, counts 81,633 cells against 81,464 for
release 1.6, because synthesis maps the whole design again.

Sign-off of ``eco3-b``
----------------------

``make signoff`` from a clean checkout of ``d5c098f``, whose stage takes
out the pads' TopVia2 arrays, rebuilt the three earlier levels with the
final DEFs of ``final-11``, ``eco1-c`` and ``eco2-c`` byte for byte and
built ECO 3 as layout run ``eco3-b`` (digest ``264b77a81caeef19``, equal
to the work area's build of the same stage). The stage's log names each of
the 18 arrays that it took out. Sign-off run ``signoff-20`` judged it with
``--record`` in 111 minutes on 12 cores, and the whole target ended with
status 0 after 10,204 s, sharing the machine with a pad ring DRC run, a CI
run and the release run for parts of that time:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 997 s
   PASS  equiv        6 of 6 items passed, 2155 s
   PASS  lvs          26 of 26 items passed, 4437 s
   PASS  drc          3 of 3 items passed, 4528 s
   PASS  bench        17 of 17 items passed, 4606 s
   PASS  slack        51 of 51 items passed, 4753 s
   PASS  mutants      2 of 2 items passed, 6393 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS beguinet_eco3: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Its recorded figures are those of ``signoff-19`` but the nets rerouted,
115 where 113 were: the supply nets ``VDD`` and ``VSS`` count now. Setup
stays +0.181 ns, hold +0.087 ns, power 52.68 mW with 24.99 mW in the clock
network, coverage 99.66% and 99.17%, and the mutants and survivors are the
same. Every own check passed in the same run: clock report, trunk, EM
(worst wire 27.0%, worst via 7.6%), IR (0.350% on VDD and 0.354% on VSS at
1.25 times peak, against 0.346% and 0.353% with the arrays, since the
supplies enter at the pads' TopMetal2), keep-out, pad plan, power report,
the scan shift of all four chains at 5,743, the four-state reset (6,562
pins and register bits, none unknown), the pad ring's DRC and its check on
release 1.6. The stricter antenna deck found 0 markers on the GDS.

The release run ``release-10`` then judged the files of that build in the work area at ``2d28b81``, in 115 minutes on 12 cores (the first 33 of them beside the own checks of ``make signoff``): ``SIGNOFF PASS`` with 31 checks passed, ``lock`` among them, and the record of ``signoff-20`` matched on 19 of 19 figures.

What failed or was not run
--------------------------

- The trials ``eco3-1`` to ``eco3-3`` above.
- Layout ``eco3-a``, which ``signoff-19`` and ``release-9`` passed, holds
  the TopVia2 arrays in the pads, and so do the GDS of releases 1.4 to
  1.6; sign-off's drc check reads no cut there.
- The kit's extra rules have run on the pad ring alone; sign-off leaves
  them out on this die, and no run has taken them over the core.
- The bench's cases of the partial byte 19 leave out tagged frames, a
  short frame that waits in the egress queue, routes other than port p to
  port p^2, and short frames from all four ports at once (verification
  guide, section Release 1.7 tests).
