Beguinet-IEC interface
======================

This is what you see of Beguinet-IEC at its pins and registers. Behaviour
behind them is given in the *Beguinet-IEC specification*.

Pins
----

All signal pins are 3.3 V pads of the kit's I/O library. Every output drives
up to 10 pF. ``<n>`` is the port number, 0 to 3.

================================  ===  =========  ============================================
pin                               dir  clock      function
================================  ===  =========  ============================================
``rmii<n>_rxd[1:0]``              in   REF_CLK    receive data; ``rxd[0]`` is also scan-in of chain n
``rmii<n>_crs_dv``                in   REF_CLK    carrier sense and data valid (frame envelope)
``rmii<n>_rx_er``                 in   REF_CLK    receive error
``rmii<n>_txd[1:0]``              out  REF_CLK    transmit data; ``txd[0]`` is also scan-out of chain n
``rmii<n>_tx_en``                 out  REF_CLK    transmit enable
``sync_in``                       in   REF_CLK    time capture on the rising edge
``sync_out``                      out  REF_CLK    1 us pulse at each multiple of ``SYNC_OUT_PERIOD``
``spi_cs_n``                      in   SPI_SCK    chip select, active low
``spi_sck``                       in   clock      SPI clock, up to 25 MHz, low when idle
``spi_mosi``                      in   SPI_SCK    data from the host
``spi_miso``                      out  SPI_SCK    data to the host
``irq_n``                         out  none       interrupt, active low level
``core_clk``                      in   clock      150 MHz core clock
``ref_clk``                       in   clock      50 MHz RMII reference clock
``rst_n``                         in   none       chip reset, active low, asynchronous
``test_mode``                     in   static     0 in the field
``scan_en``                       in   static     0 in the field
================================  ===  =========  ============================================

Pin timing
~~~~~~~~~~

==========================  ==========================================================
pins                        timing at the pins
==========================  ==========================================================
RMII inputs, ``sync_in``    valid from 10 ns after a REF_CLK rising edge to 2 ns after the next one
RMII outputs, ``sync_out``  valid 12 ns after a REF_CLK rising edge (8 ns setup at the PHY), held 2 ns (-2 ns output delay)
``spi_cs_n``, ``spi_mosi``  launched by the host on a rising SPI_SCK edge, valid 18 ns later, sampled at the next rising edge
``spi_miso``                launched on a rising SPI_SCK edge, valid 18 ns before the next one
``irq_n``                   asynchronous level
==========================  ==========================================================

In test mode, every output but the four scan outputs is held low. In capture
mode (``scan_en`` low) the scan outputs are held low too. Test inputs are
timed at 30% of the CORE_CLK period.

SPI transfers
-------------

The port is a mode 0 slave: SPI_SCK is low while idle, and both ends launch
their data on a rising edge and sample it on the next rising edge. Bits go
most significant first. Every transfer has exactly 56 SPI_SCK cycles, with
``spi_cs_n`` low throughout. The rising edges are numbered from 0.

=========  ================  ====================================================
edges      MOSI              MISO
=========  ================  ====================================================
0 to 15    command           0
16 to 23   ignored           status byte
24 to 55   write data        read data
=========  ================  ====================================================

The command is ``{READ, ADDR[14:0]}``: bit 15 is 1 for a read and 0 for a
write, and ``ADDR`` is the 32-bit word address of a register. A read is
started after edge 15. ``READY`` is decided at edge 22 from the answer's
acknowledge, which passes a two-stage synchronizer on SPI_SCK at edges 20 and
21. The chip therefore has the five SPI_SCK periods from edge 15 to edge 20,
less the request's synchronizer into CORE_CLK, to answer. That leaves the
register bank about 25 core cycles at 25 MHz. A later answer comes back with
``READY`` 0 and data 0. A write takes effect after edge 55.

Status byte:

=====  ==========  =============================================================
bit    name        meaning
=====  ==========  =============================================================
7:4    PATTERN     always 1010, to detect a stuck bus
3      (zero)
2      LAST_WRITE  the previous write was carried out; 0 until the first write after a chip reset
1      DP_READY    the core datapath is out of reset
0      READY       in a read, the data that follows is this read's answer; in a write, the last read was answered
=====  ==========  =============================================================

While the core datapath is in reset, ``FWD<r>``, ``CTX<k>_<w>``,
``TIME_NS_LO``, ``TIME_NS_HI``, ``TIME_FRAC``, ``TIME_CMD``, ``SYNC_IN_NS_LO``
and ``SYNC_IN_NS_HI`` answer not ready, read as 0 and ignore writes.
``TIME_SET_*``, ``INCR_*`` and ``SYNC_OUT_PERIOD`` are answered by the
register bank as usual. ``spi_cs_n`` must be high for at least one SPI_SCK
period between transfers, and high while ``rst_n`` rises. The first transfer
after a chip reset needs no SPI_SCK edge before it.

Register map
------------

Addresses are 32-bit word addresses. Unused bits read as 0 and ignore
writes, and unused addresses read as 0. A WO register reads as 0.

The map holds for releases 1.4, 1.5 and 1.6. They differ only in the
revision field of ``ID`` and in bit 5 of ``IRQ_STATUS`` and ``IRQ_ENABLE``,
which release 1.5 adds. In release 1.4 that bit is unused. Release 1.6
keeps the map and the revision of release 1.5.

============  ======================  ====  ==================  ======================================================
address       name                    type  reset               fields
============  ======================  ====  ==================  ======================================================
0x0000        ID                      RO    0xBE61_0801 (1.4),  [31:16] 0xBE61, [15:8] ARRAY_CELLS, [7:0] revision (0x01 in release 1.4, 0x02 in releases 1.5 and 1.6)
                                            0xBE61_0802 (1.5,
                                            1.6)
0x0001        CTRL                    RW    0                   [0] CORE_RST, [7:4] MAC_RST per port
0x0002        STATUS                  RO    --                  [0] DP_READY, [7:4] MAC_READY per port; ``MAC_READY<n>`` is 0 while MAC n or the core datapath is in reset
0x0003        IRQ_STATUS              W1C   0                   [0] SYNC_IN, [1] DROOP, [2] RX_DROP, [3] TX_DROP, [4] TX_UNDERRUN, [5] RX_BAD (from release 1.5)
0x0004        IRQ_ENABLE              RW    0                   same bits; ``irq_n`` is low while any enabled bit is set
0x0008+p      DEFAULT_FWD<p>          RW    0                   forwarding entry for unmatched frames of port p
0x0010        TIME_NS_LO              RO    --                  time base ns[31:0]; reading takes a snapshot
0x0011        TIME_NS_HI              RO    --                  snapshot ns[63:32]
0x0012        TIME_FRAC               RO    --                  snapshot fraction
0x0013        TIME_SET_NS_LO          RW    0                   new time ns[31:0]
0x0014        TIME_SET_NS_HI          RW    0                   new time ns[63:32]
0x0015        TIME_SET_FRAC           RW    0                   new time fraction
0x0016        TIME_CMD                WO    --                  [0] load the new time
0x0017        INCR_NS                 RW    6                   [7:0] increment, whole ns
0x0018        INCR_FRAC               RW    0xAAAAAAAB          increment, fraction
0x0019        SYNC_IN_NS_LO           RO    0                   ns[31:0] at the last ``sync_in`` edge
0x001A        SYNC_IN_NS_HI           RO    0                   ns[63:32] at the last ``sync_in`` edge
0x001B        SYNC_OUT_PERIOD         RW    0                   ns between ``sync_out`` pulses; 0 is off
0x0020        DROOP_CTRL              RW    0                   [0] ENABLE
0x0021        DROOP_PERIOD            RW    1000                [15:0] core cycles between samples
0x0022        DROOP_THRESH            RW    0                   [11:0] alarm below this count
0x0023        DROOP_LAST              RO    0                   [11:0] last count
0x0024        DROOP_MIN               RO    0xFFF               [11:0] lowest count; any write sets it to 0xFFF
0x0040+8p+k   counters of port p      RO    0                   32-bit event counts; any write clears one
0x0100+4e     CLS<e>_ETHERTYPE        RW    0                   [15:0] ETHERTYPE (shadow until CFG is written)
0x0101+4e     CLS<e>_FID              RW    0                   [15:0] FID_LO, [31:16] FID_HI (shadow)
0x0102+4e     CLS<e>_CFG              RW    0                   [5:0] CONTEXT, [15:8] BASE, [23:16] ROWS, [31] ENABLE; commits the entry
0x1000+r      FWD<r>                  RW    --                  forwarding-table row r (0 to 255)
0x2000+16k+w  CTX<k>_<w>              RW    --                  context k (0 to 63), 32-bit word w (0 to 15)
============  ======================  ====  ==================  ======================================================

Classifier entries read back their active value, not the shadow. A write to
``CLS<e>_CFG`` copies the two shadow words and the written value into the
active entry in one cycle.

Context word ``w`` holds bits ``32w+31 : 32w`` of the 512-bit plane: word
``2j`` is the lower and word ``2j+1`` the upper half of plane word ``j``.

The SRAM contents (forwarding table, contexts, frame buffers) are not reset.

Counters
~~~~~~~~

===  ============  ==============================================================
k    name          counts
===  ============  ==============================================================
0    RX_FRAMES     frames received with a complete header
1    RX_BAD        of those, frames that ended bad
2    RX_DROP       frames dropped at ingress (short, buffer full, reset)
3    TX_FRAMES     frames started at the transmitter
4    TX_DROP       frames dropped at egress (bad store-and-forward, MAC in reset, egress queue full)
5    TX_UNDERRUN   frames ended early for lack of data
6    CUT_THROUGH   frames that this port started before they were complete
===  ============  ==============================================================

Counters wrap at 2^32.

Interrupts
~~~~~~~~~~

An ``IRQ_STATUS`` bit is set by its event, whether it is enabled or not, and
stays set until the host writes 1 to it. Writing 0 leaves a bit as it is, and
a read changes nothing. ``irq_n`` is a level, not a pulse. It is low while
``IRQ_STATUS & IRQ_ENABLE`` is not zero, and follows that value one core cycle
later.

===  ===========  ===========  =============================================================
bit  name         release      event that sets the bit
===  ===========  ===========  =============================================================
0    SYNC_IN      1.4 to 1.6   a rising edge of ``sync_in``, as the time-stamp unit sees it
1    DROOP        1.4 to 1.6   a droop monitor sample with a count below ``DROOP_THRESH``
2    RX_DROP      1.4 to 1.6   the ``RX_DROP`` counter of any port counts a frame
3    TX_DROP      1.4 to 1.6   the ``TX_DROP`` counter of any port counts a frame
4    TX_UNDERRUN  1.4 to 1.6   the ``TX_UNDERRUN`` counter of any port counts a frame
5    RX_BAD       1.5, 1.6     the ``RX_BAD`` counter of any port counts a frame (a frame with a complete header, written into the buffer, that ended bad)
===  ===========  ===========  =============================================================

Bits 2 to 5 take the same event pulses as the counters, and each is set in
the core cycle in which its counter counts. A host write that clears a
counter in the cycle of its event loses that count, but the event still sets
its ``IRQ_STATUS`` bit.

When a write of 1 to a bit and a new event of that bit fall in the same core
cycle, the event wins and the bit stays set. An event in any earlier cycle is
cleared by the write, even one that came after the host read the register.
This rule holds for bits 0 to 4 in every release and for bit 5 from release
1.5 on. It is the opposite of the rule for the counters, where the clear wins
over an increment in the same cycle.

The chip reset (``rst_n``) clears ``IRQ_STATUS`` and ``IRQ_ENABLE``. The soft
resets in ``CTRL`` and the SPI port leave both registers as they are. What
each reset does to the events is given in the *Beguinet-IEC specification*,
section Resets.
