Integration notes
=================

Beguinet-IEC is delivered as one flat chip, ``beguinet``, with its pad ring,
seal ring and fill. These notes tell you what you need to put it on a board
and to bring it up from the host. Pins and registers are listed in the
interface description (*Beguinet-IEC interface*), and behaviour in the
specification (*Beguinet-IEC specification*).

Supplies
--------

=============  =====  ======================================================
supply         pads   use
=============  =====  ======================================================
VDD, VSS       6 + 6  core, 1.2 V nominal, one pair on every side
IOVDD, IOVSS   4 + 4  pad ring, 3.3 V
=============  =====  ======================================================

The core grid is fed only from the core supply pads. The droop monitor's
sense tap is its own VDD pin on the core grid in the north-east corner, so it
sees the local core supply, including the drop across the grid.

Clocks
------

``core_clk`` (150 MHz), ``ref_clk`` (50 MHz, the RMII reference clock shared by
the four PHYs) and ``spi_sck`` (up to 25 MHz) are asynchronous to one another.
``spi_sck`` must be low while idle. ``ref_clk`` and ``spi_sck`` go through test
clock muxes at the roots of their trees, so keep ``test_mode`` tied low on the
board.

Reset and bring-up
------------------

1. Hold ``rst_n`` low with all three clocks running, and ``spi_cs_n`` high.
   ``spi_cs_n`` must stay high while ``rst_n`` rises.
2. Release ``rst_n``. The first SPI transfer may follow at once. It needs no
   SPI_SCK edge beforehand.
3. Read ``ID`` and check ``STATUS.DP_READY`` and ``STATUS.MAC_READY``.
4. Write the contexts, the forwarding table rows, the default forwarding
   registers and the classifier entries (each entry's ``CFG`` word last).
5. Traffic is forwarded as soon as an entry or a default register names an
   egress port.

To change a context that a classifier entry uses, write a spare context and
then rewrite the entry's ``CFG`` word with the new context number.

Scan test
---------

Four scan chains run on CORE_CLK. Set ``test_mode`` high, then ``scan_en``
high to shift (at most 25 MHz) and low to capture (at speed). Chain ``k``
enters at ``rmii<k>_rxd[0]`` and leaves at ``rmii<k>_txd[0]``. Every other
output is held low in test mode, and the scan outputs are held low in
capture.

Hand-off views
--------------

The views come from the final database of the flow (``final.odb``, after
the ECO stage) and are built by ``make views`` into ``build/flow/views``,
each in a layout session of its own. The GDS is built by ``make gds``.

=============================  ===============================  ==============================================
file                           stage and corner                 use
=============================  ===============================  ==============================================
``final.gds``                  final DEF, seal ring, fill       tape-out data; replace the monitor's black-box
                                                                cell with its own layout first
``beguinet.lef``               final database                   package and board tools: outline, pads, pins
``beguinet_slow.lib``          final, 1.08 V, 125 C, RC max     setup timing of the board interfaces
``beguinet_fast.lib``          final, 1.32 V, -40 C, RC min     hold timing of the board interfaces
``beguinet.v``                 final netlist                    gate-level simulation with the kit's models
``beguinet_pg.v``              final netlist with supplies      power-aware simulation, LVS of a package model
``beguinet_max.spef``          final, maximum RC                back-annotated simulation and timing at slow
``beguinet_min.spef``          final, minimum RC                back-annotated simulation and timing at fast
``beguinet_func.sdc``          field mode                       board timing; the ports' budgets are in it
``beguinet_shift.sdc``         scan shift mode                  tester timing of the shift (25 MHz at most)
``beguinet_capture.sdc``       scan capture mode                tester timing of the capture (at speed)
=============================  ===============================  ==============================================

The timing models are written from an SDC without the board driver, which
would otherwise be counted into every arc. Each model is written alone in
its session, because with both corners loaded the fast model would take the
slow corner's delays.

Release 1.7
-----------

Release 1.7 is release 1.6 with one repair of the receivers, ECO 3. The
registers, their addresses and their reset values are those of release
1.6, and ``ID`` still reads 0xBE61_0802. The host sees one change at the
pins: a cut-through frame of 19 bytes and one to three dibits, which has a
20-byte header whose byte 19 is the partial byte and is forwarded whole as
a bad frame, now starts 12 REF_CLK edges after its last dibit, like every
other cut-through frame, and the frames behind it start on time.

Release 1.7 is built as an ECO on the routed database of release 1.6
(layout run ``eco2-c``), in the same way as the releases before it. It
adds logic cells only, so the scan chains keep their 5,743 flip-flops and
their order. The logic in front of the time registers changed, so scan
patterns must be generated again from the netlist of release 1.7. The
change reaches the base layers, so it needs a new set of all masks.
The GDS of release 1.7 also lacks the TopVia2 arrays that the power grid
stage of the earlier releases drew inside the core supply pads and their
bond pads, which broke the kit's rules TV2.a and TV2.b there; the GDS of
releases 1.4 to 1.6 is not fit for tape-out as built.

``make eco3-views`` builds the views of release 1.7 into
``build/eco3/flow/views``, with the files and names of section `Hand-off
views`_, and its GDS is ``build/eco3/flow/final.gds``. The change is kept
as a patch that the build applies after those of releases 1.5 and 1.6, to
a copy of the sources in ``build/eco3``.

Release 1.6
-----------

Release 1.6 is release 1.5 with three repairs of its reset behaviour, ECO 2.
The registers, their addresses and their reset values are those of release
1.5, and ``ID`` still reads 0xBE61_0802, so no register tells the two
releases apart. The host sees the following at the pins:

- A MAC reset (``CTRL`` bit 4+q) during a frame that egress ``q`` is
  copying no longer stops the port. Egress reads the cut frame from the
  source buffer to its end and discards it, also when ``CTRL`` releases the
  MAC before the frame has arrived, and the next frame to port ``q`` is sent
  whole. On release 1.5 such a release could hang port ``q`` for good, or
  send the tail of the cut frame as its next frame, and the source port
  then ran out of buffer slots.
- A core datapath reset (``CTRL`` bit 0) during a transmission ends the
  frame on ``rmii<n>_txd`` after whole bytes, with the inverted FCS. A frame
  cut in its preamble is ended after its SFD. On release 1.5 the frame
  could end in the middle of a byte, or after the preamble without an SFD.
- A core datapath reset starts no ``sync_out`` pulse, and a ``sync_in``
  level held high across it sets no ``IRQ_STATUS`` bit 0 and no
  ``SYNC_IN_NS``. A ``sync_out`` pulse that has begun runs its full 1 us.

Release 1.6 is built as an ECO on the routed database of release 1.5
(layout run ``eco1-c``), in the same way as release 1.5 was built on
release 1.4. Each egress unit gains one flip-flop, and each scan chain
takes one of them, so the four chains hold 5,743 flip-flops each. Scan
patterns must be generated from the netlist of release 1.6. The change reaches the base layers, so it needs a
new set of all masks.

``make eco2-views`` builds the views of release 1.6 into
``build/eco2/flow/views``, with the files and names of section `Hand-off
views`_, and its GDS is ``build/eco2/flow/final.gds``. The change is kept
as a patch that the build applies after that of release 1.5, to a copy of
the sources in ``build/eco2``.

Release 1.5
-----------

Release 1.5 adds one interrupt to release 1.4. Bit 5 of ``IRQ_STATUS``
(``RX_BAD``) is set when any port counts a frame in ``RX_BAD``, it is enabled
by bit 5 of ``IRQ_ENABLE``, and the revision field of ``ID`` reads 0x02.
Nothing else changes at the pins or in the registers. The host sees the
following:

- ``ID`` reads 0xBE61_0802, where release 1.4 reads 0xBE61_0801. Read the
  revision field to tell the two releases apart.
- Bit 5 is set whether it is enabled or not, and is cleared by writing 1,
  like bits 0 to 4. A clear in the cycle of a new event leaves it set.
- While bit 5 of ``IRQ_ENABLE`` is 0, ``irq_n`` behaves as on release 1.4.
  Note that a driver that writes all ones to ``IRQ_ENABLE`` enables the new
  interrupt too.
- On release 1.4 bit 5 reads 0 and ignores writes, so a driver written for
  release 1.5 also runs on release 1.4, without the new interrupt.

The bits and their events are listed in the *Beguinet-IEC interface*,
section Interrupts, and what each reset does to bit 5 in the
*Beguinet-IEC specification*, section Resets.

Release 1.5 is built as an ECO on the routed database of release 1.4
(layout run ``final-11``), not by a new layout. The changed netlist is put
into that database, the cells of release 1.4 stay where they are, and the
new cells are placed in free sites. The new flip-flops are put on the clock
net of the other interrupt registers of the register bank and join the two
shorter scan chains, so the four chains stay balanced within one flip-flop.
Setup and hold are repaired locally, and only the nets that the change
touches are routed again. Antenna repair follows, the fill is put back, and
the GDS is written with its seal ring. The floorplan, the pad ring, the
clock trees and the routing of the untouched nets are those of release 1.4.
Scan patterns for release 1.5 must be generated from its own netlist,
because two chains are longer.

The database of release 1.4 holds no spare cells, so the new cells need new
transistors. Release 1.5 is therefore a base-layer change that needs a new
set of all masks, not a metal-only change.

``make eco1-views`` builds the views of release 1.5 into
``build/eco1/flow/views``, with the same files and names as the views of
release 1.4 in section `Hand-off views`_, and its GDS is
``build/eco1/flow/final.gds``. The RTL change is kept as a patch that the build applies to
a copy of the sources in ``build/eco1``, so the sources of release 1.4 stay
unchanged and its views are still built as described in section `Hand-off
views`_.

Droop monitor view
------------------

The droop monitor is handed off as a black box with its own views in
``views/``: the abstract ``droop_monitor.lef``, the timing models
``droop_monitor_slow.lib``, ``droop_monitor_typ.lib`` and
``droop_monitor_fast.lib``, and the simulation model
``droop_monitor_model.sv`` with ``droop_supply_pkg.sv``. Its pins, arcs at
the three corners, supply joins and keep-out are described in *Beguinet-IEC
droop monitor*. The final GDS holds only the monitor's outline and pins, so
its own layout must replace the cell ``droop_monitor`` before the GDS goes
to the foundry.

``make keepout-check`` shows on the final DEF and GDS that each VDD and VSS
stripe of the monitor is joined to the core grid inside the keep-out, and
that the keep-out holds no cell, no fill and no wire of another net. It
reads ``KEEPOUT_DEF`` and ``KEEPOUT_GDS`` (by default ``final.def`` and
``final.gds`` in ``FLOW_DIR``) and never builds them. The routing stage
closes the keep-out on Metal1 to Metal5 but for the channels of the
monitor's signal pins, one layer each, with the south pins' channels joined
into one opening, and on layout run ``final-11`` every rule passes. On layout run ``final-2``, built before those routing
blockages, 38 nets of other cells routed through the 50 um band west and
south of the monitor. The run record *Droop monitor keep-out* gives both.

The views hold an estimated arc from ``enable`` to ``count``, because the
model drives ``count`` to 0 as soon as ``enable`` falls, so that path is
timed like the others. If the host clears ``DROOP_CTRL.ENABLE`` so that
``enable`` falls at the edge that raises ``done``, ``DROOP_LAST`` and
``DROOP_MIN`` take 0 and the droop interrupt is raised. Write 0 to
``DROOP_THRESH`` before you clear the enable.

Pad plan
--------

The run record *Pad plan* lists every pad with its side, its place along the
side, its cell, its port or supply, and the centre of its 70 x 70 um bond
pad, in um from the lower-left corner of the die. Use it for the bonding
diagram and the package. West and east pads are counted from the north, and
south and north pads from the west, as in the table of section Floorplan of
the *Beguinet-IEC specification*. On layout run ``final-11`` the die is
3012.0 um square (3038.4 um up to release 1.2), and the bond pads are at
least 130 um apart, centre to centre.

``make pad-plan`` writes the record from the final DEF of the flow
(``PAD_DEF``, by default ``final.def`` in ``FLOW_DIR``), and prints PASS or
FAIL. It names each broken rule of the pad ring: the order of each side, a
core supply pair on every side, the counts of supply pads, the side of each
port group, and one bond pad for every pad and one pad for every port. Set
``PAD_RUN`` to the name of the layout run, so that the record names it.
``make pad-plan-bad`` shows that the check fails on a copy of the DEF with a
west and a south pad swapped and a north IOVDD pad turned into an input pad.

Supply drop and current
-----------------------

The core grid is judged at the peak workload, the ``workload`` run of the
testbench in the field mode, against the limits of section Power and
reliability targets of the *Beguinet-IEC specification*. The static drop of
each rail must stay within 2% of the supply at 1.25 times the peak power, and
every core supply wire and via must carry at most 70% of its LEF DC current
limit halved for 125 C and 20 years. The figures below come from sign-off
run ``signoff-11`` on layout run ``final-11``, release 1.4, with the DEF
that the run exported when it started.

================================  ================================  =====
figure                            ``signoff-11``, run ``final-11``  limit
================================  ================================  =====
power drawn from the core grid    46.55 mW, 38.79 mA at 1.2 V
worst drop of VDD                 3.32 mV, 0.346% at 1.25 times     2%
worst drop of VSS                 3.39 mV, 0.353% at 1.25 times     2%
current of a VDD pad              4.92 to 8.37 mA
current of a VSS pad              4.70 to 8.37 mA
worst wire                        26.8% (Metal1 rail of VDD)        70%
worst via                         7.6% (TopVia1 of VSS)             70%
================================  ================================  =====

The east and west pads carry the most current. The wire and via shares are
of the halved limit. The pads' own current of 6.06 mW is not drawn from the
core grid and is left out.

``make ir-report`` writes the run record *IR drop at the peak workload*,
with a drop map of the core, and ``make em-report`` writes *Supply EM at the
peak workload*. Both read the whole sign-off run in ``SIGNOFF_DIR`` (by
default ``build/signoff/beguinet``) and its IR files in ``IR_DIR``, and the
DEF in ``IR_DEF`` and ``EM_DEF`` (by default ``final.def`` in
``FLOW_DIR``). Set ``SIGNOFF_RUN`` to the name of the run, so that the
records name it. The targets never build the DEF, and a missing input fails
them.

Both reports fail unless the DEF is the very file that the run exported into
its ``layout`` folder, compared by SHA-256. Note that the input digests in
the run's ``report.json`` are taken at the end of the run, so a DEF that was
rewritten while the run went on still matches there. The reports also
require the IR files to be solved with the instance powers of the same run,
and the pad currents to add up to within 1% of the current that the cells
draw. A pad's current is summed over every segment that crosses the edge of
its bond pad, on any layer, because the solver joins the layers under a bond
pad through the pad's own pin. ``make ir-report-bad`` shows the report
failing on a VDD current file scaled up by a quarter and on a DEF with one
cell moved by a site, and ``make em-report-bad`` on the moved cell.

The final DEF of the flow was rewritten to layout run ``final-2`` while
``signoff-2`` ran, so both reports fail on that pair, and ``final-2`` has
figures of its own only after a whole sign-off run on it. Segments inside
the pad cells and bond pads are left to the cell libraries. The largest of
them carries 9.5 mA on TopMetal2 at the east VDD pad.
