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

=============================  ============================================================
file                           contents
=============================  ============================================================
``final.gds``                  the chip with seal ring and fill, cells merged from the kit
``beguinet.lef``               abstract of the chip
``beguinet_slow.lib``          timing model at 1.08 V, 125 C, with maximum RC
``beguinet_fast.lib``          timing model at 1.32 V, -40 C, with minimum RC
``beguinet.v``                 netlist, and ``beguinet_pg.v`` with the supply pins
``beguinet_max.spef``          parasitics at maximum RC, and ``beguinet_min.spef`` at minimum
``beguinet_func.sdc``          constraints of the field mode, and of ``shift`` and ``capture``
=============================  ============================================================

The timing models are written from an SDC without the board driver, which
would otherwise be counted into every arc. Each model is written alone in
its session, because with both corners loaded the fast model would take the
slow corner's delays.

Pad plan
--------

The run record *Pad plan* lists every pad with its side, its place along the
side, its cell, its port or supply, and the centre of its 70 x 70 um bond
pad, in um from the lower-left corner of the die. Use it for the bonding
diagram and the package. West and east pads are counted from the north, and
south and north pads from the west, as in the table of section Floorplan of
the *Beguinet-IEC specification*. On layout run ``final-2`` the die is 3038.4 um square and the
bond pads are at least 130 um apart, centre to centre.

``make pad-plan`` writes the record from the final DEF of the flow
(``PAD_DEF``, by default ``final.def`` in ``FLOW_DIR``), and prints PASS or
FAIL. It names each broken rule of the pad ring: the order of each side, a
core supply pair on every side, the counts of supply pads, the side of each
port group, and one bond pad for every pad and one pad for every port. Set
``PAD_RUN`` to the name of the layout run, so that the record names it.
``make pad-plan-bad`` shows that the check fails on a copy of the DEF with a
west and a south pad swapped and a north IOVDD pad turned into an input pad.
