Beguinet-IEC specification
==========================

Beguinet-IEC is a four-port industrial Ethernet controller for line-topology
field devices that exchange cyclic real-time frames. Each port is an RMII MAC
at 100 Mb/s full duplex. Frames are classified on their EtherType and frame
ID, forwarded by cut-through to the other ports, and their payload can be
rewritten on the way by a small array of 16-bit processing cells. PTP event
frames get their residence time added into the correction field. A host
processor on the board owns the chip through an SPI slave port.

The chip is built in IHP SG13G2 with a 150 MHz core clock, as one flat level
named ``beguinet`` with its pad ring, seal ring and fill. The pins and the
registers are listed in the interface description (*Beguinet-IEC interface*).
This document gives the behaviour that you need to use or verify the chip, and
the implementation plan: units, clocks, resets, floorplan and budgets.

.. contents::
   :local:
   :depth: 1

Frame path
----------

A frame takes the following path. Every step is described in its own section
below.

1. The MAC receiver (REF_CLK) strips preamble and SFD, packs the bytes into
   32-bit words, checks the FCS, and writes the words through an asynchronous
   FIFO to CORE_CLK. The FCS bytes stay in the word stream. The SFD is time
   stamped.
2. The ingress unit of the port collects the first 20 bytes of the frame (the
   classification header), extracts the EtherType and the frame ID, and asks
   the classifier for a context and a forwarding entry.
3. A matched frame reloads the port's configuration plane from the context
   store. Its payload half-words then pass through the offload array, which
   may rewrite them. An unmatched frame passes unchanged.
4. The words are written into the port's 2 KB frame buffer. A descriptor goes
   to every egress port in the entry's egress mask, except the ingress port.
5. An egress unit starts its MAC as soon as it holds a descriptor of a
   cut-through frame and is free, reads the source buffer through the
   crossbar, drops the received FCS, updates the correction field of PTP event
   frames, and feeds the transmit FIFO of its MAC.
6. The MAC transmitter sends preamble, SFD, the data and a new FCS. The FCS is
   inverted when the received frame turned out bad after it was cut through.

Frame format and classification header
--------------------------------------

Byte 0 of a frame is the first byte of the destination address. The
*classification header* is the first 20 bytes of every frame, tagged or not,
so that classification always starts at the same point of a frame and the
cut-through latency does not depend on the tag of the frame before.

================  =====================  ======================
field             untagged frame         frame with 802.1Q tag
================  =====================  ======================
EtherType         bytes 12 and 13        bytes 16 and 17
frame ID          bytes 14 and 15        bytes 18 and 19
payload start     byte 20                byte 20
================  =====================  ======================

A frame is tagged when bytes 12 and 13 hold 0x8100. Only one tag is skipped.
EtherType and frame ID are big-endian (the first byte is the upper one).
For a PTP frame the frame ID is the first two bytes of the PTP header
(messageType and versionPTP, so 0x0002 for a Sync message).

Bytes 16 to 19 of an untagged frame belong to the header as far as the array
is concerned: they are never stepped.

The payload half-word index ``i`` counts 16-bit half-words from byte 20:
half-word ``i`` is bytes ``20+2i`` (upper) and ``21+2i`` (lower), so the
half-word value is ``byte[20+2i] * 256 + byte[21+2i]``. The received FCS
bytes are part of the word stream until egress drops them, and the array
may step half-words that hold FCS bytes. Such results are discarded with the
received FCS. In a frame of odd length the last half-word has no lower byte,
which reads as 0, and only its upper byte is kept.

Word packing
~~~~~~~~~~~~

Inside the chip a frame is a stream of 32-bit words. Byte ``4n+m`` of the
frame is in bits ``8m+7:8m`` of word ``n`` (the first byte is in the lowest
bits). The last word of a frame carries an end flag, the number of valid
bytes in it (1 to 4), and a bad flag.

MAC receiver
------------

The receiver samples ``rmii<n>_rxd`` and ``rmii<n>_crs_dv`` on the rising edge
of REF_CLK. A frame starts when ``crs_dv`` is high and the receiver has seen
at least one preamble dibit (01) followed by the SFD dibits (11 as the last
dibit of 0xD5). Bits arrive least significant first, two per REF_CLK cycle, so
a byte takes four cycles (80 ns, or twelve CORE_CLK cycles). The frame ends
when ``crs_dv`` goes low; the receiver treats ``crs_dv`` as a plain frame
envelope and does not decode the PHY's carrier toggling.

A received frame is *bad* when any of the following holds:

- the CRC-32 over all bytes, FCS included, does not leave the residue
  0xC704DD7B,
- ``rx_er`` was high in any cycle of the frame,
- the frame is shorter than 64 bytes or longer than 1522 bytes (FCS
  included), or its length is not a whole number of bytes (a partial last
  byte is kept as one byte).

The bad flag comes with the last word, so a cut-through frame is already on
its way when the verdict is known. A frame shorter than the 20-byte header is
dropped by ingress and counted only in ``RX_DROP``. Frames of 20 to 63 bytes,
and frames over 1522 bytes, are forwarded whole as bad frames.

The receiver stamps the SFD: when it recognizes the SFD it toggles an event
line that crosses to CORE_CLK through a two-stage synchronizer, and the
time-stamp unit captures its time base on the first core cycle that sees the
change. The transmitter stamps its SFD the same way, so the constant
latency of the crossing cancels in the residence time.

MAC transmitter
---------------

An egress unit starts a frame with a start event, then writes its words into
the transmit FIFO. The words hold the frame without an FCS. The transmitter
counts start events (a Gray-coded counter that crosses to REF_CLK). Each start
event carries a timed flag and an 8-bit start time, which wait in a queue of
four entries that is written in CORE_CLK and read in REF_CLK once the counter
has crossed. For each start the transmitter waits until the previous frame and
the 96-bit inter-frame gap (48 REF_CLK cycles with ``tx_en`` low) are over,
raises ``tx_en`` on the next REF_CLK edge, and sends seven preamble bytes
(0x55), the SFD (0xD5), the data bytes and the FCS.

A timed start also waits for its start time. The four MACs share one
free-running 8-bit count of REF_CLK cycles (``ref_time``), which only the chip
reset clears. The receiver records ``ref_time`` at the edge that samples the
last dibit of byte 19 and passes it on with the word of bytes 16 to 19.
Where byte 19 is a partial last byte, that edge samples the frame's last
dibit. A timed start is due in the REF_CLK cycle in which ``(ref_time -
start time) mod 256`` is below 128, and it stays due until it leaves. A start that arrives
after its time therefore leaves as soon as the gap is over and is never
dropped. An untimed start is due at once.

Back-to-back frames from one receiver to one transmitter leave at exactly line
rate and with a constant latency, because the gap after frame ``n`` ends in
the cycle in which the start of frame ``n+1`` is due.

When the last word carries the bad flag, the FCS is sent inverted, so that the
next station drops the frame. When the transmitter needs a byte that is not
in the FIFO yet (an underrun), it ends the frame at once with the inverted
FCS of the bytes sent, counts the underrun, and discards the rest of that
frame's words up to its end flag. Frames shorter than 60 data bytes are
sent as they are. The transmitter does not pad them.

``rmii<n>_txd`` and ``rmii<n>_tx_en`` change only on rising edges of REF_CLK
and come straight from registers.

Ingress
-------

The ingress unit of port ``p`` reads words from the receive FIFO and keeps
the first five words (the header). After the fifth word it sends a lookup
request to the classifier. Lookups from the four ports are served in round
robin order, one a cycle.

Each lookup returns a hit flag, a context number, and the forwarding entry.
On a hit the entry is the forwarding-table row that the classifier entry
selects (below). On a miss it is the port's default forwarding register,
``DEFAULT_FWD<p>``, and the frame gets no plane reload and passes the array
unchanged.

For a hit, ingress asks the context store to reload plane ``p`` with the
entry's context. The reload waits until port ``p`` has no half-word left in
the array, and the first payload half-word of the new frame waits for the
reload. The reload also clears the registers and flags of port ``p`` in
every cell.

Ingress then writes the header words into the frame buffer unchanged, sends
each payload half-word through the array in order, repacks the results into
words, and writes them into the frame buffer.

Ingress drops a frame, counts it in ``RX_DROP<p>`` and sends no descriptor,
when:

- the frame is shorter than the header,
- the frame buffer has fewer than 16 free words or no free frame slot when
  the header is complete (see `Frame buffer and crossbar`_).

When the buffer runs full in the middle of a frame, the rest of the frame is
not written, and the frame ends there with the bad flag set. Egress ports
that already send it end it with an inverted FCS.

A frame that ingress writes into the buffer and that ends bad is counted in
``RX_BAD<p>`` when ingress closes it. From release 1.5 on, the same event
sets bit 5 (``RX_BAD``) of ``IRQ_STATUS``. A frame that is dropped at its
header for lack of room is not counted in ``RX_BAD<p>``, even when it is bad.

Classifier
----------

The classifier holds 16 entries. Entry ``e`` matches a frame when it is
enabled, its EtherType equals the frame's EtherType, and
``FID_LO <= frame ID <= FID_HI``. The lowest matching index wins.

==============  =====  ========================================================
field           bits   meaning
==============  =====  ========================================================
ETHERTYPE       16     EtherType to match
FID_LO, FID_HI  16+16  inclusive frame ID range
CONTEXT         6      context reloaded into the port's plane
BASE            8      first forwarding-table row of this entry
ROWS            8      number of rows minus one (0 means one row)
ENABLE          1      entry takes part in matching
==============  =====  ========================================================

The forwarding-table row of a matching frame is

.. code-block:: text

   offset = frame ID - FID_LO             (16 bits)
   offset = 0 if offset > ROWS
   row    = (BASE + offset) mod 256

so a wide frame ID range can use a single row, and frames of different
entries never share a row as long as the host gives the entries row ranges
``BASE .. BASE+ROWS`` that do not overlap. The chip does not check the
overlap.

Entries are written as three registers. The first two writes go into
shadow registers, and the whole entry takes effect on the write of the
third word (``CLS<e>_CFG``), so that no lookup ever sees a mix of old and
new fields. A lookup in the same cycle as that write uses the old entry.

Forwarding and slot table
-------------------------

The table has 256 rows of 32 bits in one SRAM. The default forwarding
registers have the same format.

==========  ==========  =========================================================
field       bits        meaning
==========  ==========  =========================================================
EGRESS      3:0         egress ports; the bit of the ingress port is ignored, and a
                        frame left with no egress port is written to no egress queue
CUT         4           1: cut-through; 0: store-and-forward
SLOT_OFF    15:8        first payload half-word that the array steps
SLOT_LEN    23:16       number of half-words stepped; 0 steps to the end of the frame
(reserved)  7:5, 31:24  read as written, no effect
==========  ==========  =========================================================

A store-and-forward frame is sent only once it is complete and not bad; a bad
one is dropped and counted at each of its egress ports. A lookup has
priority over a host access to the table, and a host access waits for a free
cycle.

Offload array
-------------

The array has ``ARRAY_CELLS`` cells. The RTL accepts 8 to 16, and this chip
has 8, the size that trial synthesis put nearest the planned cell count (see
`Size`_). Each cell holds, for each of the four ports, four 16-bit registers r0 to
r3 and two flags (``eq`` and ``lt``). Cell ``c`` reads the r0 of cell
``c-1`` (its left neighbor) and of cell ``c+1`` (its right neighbor) of the
same port, counted modulo ``ARRAY_CELLS``, so the neighbor links form a ring.

Steps
~~~~~

Every payload half-word that lies in the entry's slot gets exactly six
steps, phases 0 to 5, one after the other. Half-words outside the slot, and
all half-words of unmatched frames, get no step. The result does not
depend on traffic at the other ports: a port alone gets its six steps sooner,
never more of them.

In a step of port ``p``, every cell executes the instruction of plane ``p``
on register bank ``p``. All cells read their operands at the start of the
step and write their results at its end, so a neighbor value is always the
one from before the step.

A *port output* register holds the outgoing half-word. It is loaded with the
incoming half-word ``D`` before phase 0. A cell that executes ``OUT`` or
``OUTEQ`` writes it. When several cells write it in one step, the lowest cell
index wins. An ``OUTEQ`` whose condition is false does not write, so it does
not hide a write by a higher cell. After phase 5 the port output is the half-word that goes into
the frame buffer.

Scheduling
~~~~~~~~~~

The array runs one step each cycle. The scheduler ``array_sched`` is a
work-conserving round robin over the ports that have a half-word with steps
left. With all four ports busy each port gets every fourth cycle, which is
six steps in the 24 cycles of a half-word. A port alone steps every cycle,
so the result of a step feeds the next one directly. The path from the
registered port select through the operand and neighbor multiplexers and the
ALU into the destination register must therefore close in one cycle. The
plane fields of the next step are decoded one cycle early into one-hot
selects, because the port of the next step is known then.

Plane encoding
~~~~~~~~~~~~~~

A plane is one 512-bit context. Bits 31:0 are shared by all cells, and cell
``c`` uses bits ``32+30c+29 : 32+30c``. For any ``ARRAY_CELLS`` from 8 to
16 this fits in 512 bits, which an elaboration-time assertion checks.
Bits above the last cell are ignored.

Shared fields:

==========  =====  ================================================
field       bits   meaning
==========  =====  ================================================
W0_FIRST    7:0    window 0 opens at this half-word index
W0_LAST     15:8   window 0 closes after this index (inclusive)
W1_FIRST    23:16  window 1 first index
W1_LAST     31:24  window 1 last index (inclusive)
==========  =====  ================================================

For the windows, the half-word index saturates at 255. A window whose FIRST
is above its LAST never opens.

Cell fields (bit positions within the cell's 30 bits):

==========  ======  =====================================================
field       bits    meaning
==========  ======  =====================================================
OP          3:0     instruction, table below
A_SEL       6:4     0-3: r0-r3; 4: left r0; 5: right r0; 6: D; 7: IMM
B_SEL       8:7     0: IMM; 1: D; 2: own r0; 3: own r1
DST         10:9    destination register r0-r3
WIN         12:11   0: never; 1: window 0; 2: window 1; 3: always
LAST        13      1: execute in phase 5 only; 0: in every phase
IMM         29:14   16-bit immediate
==========  ======  =====================================================

A cell executes in a step when its window is open for the half-word index and
its ``LAST`` condition holds. A cell that does not execute changes nothing.

Instructions (``A`` and ``B`` are the selected 16-bit operands, arithmetic is
modulo 2^16). ``CMP`` sets the cell's own flags, and ``SEL``, ``SELLT`` and
``OUTEQ`` test the flags of the left neighbor as they stood before the step,
so a compare in cell ``c`` steers cell ``c+1``. Registers r1 to r3 are read
only by the cell's own instruction, which makes them private accumulators.

====  =======  ==============================================
OP    name     effect
====  =======  ==============================================
0     NOP      nothing
1     MOV      DST = A
2     ADD      DST = A + B
3     SUB      DST = A - B
4     AND      DST = A & B
5     OR       DST = A | B
6     XOR      DST = A ^ B
7     CMP      eq = (A == B), lt = (A < B, unsigned)
8     MASK     DST = A & ~B
9     SHL      DST = A << B[3:0]
10    SHR      DST = A >> B[3:0] (logical)
11    SEL      DST = left eq ? A : B
12    OUT      port output = A
13    OUTEQ    port output = A if left eq; otherwise nothing
14    SELLT    DST = left lt ? A : B
15    NOP      reserved
====  =======  ==============================================

Context store
-------------

The context store holds 64 contexts of 512 bits in two 256x64 SRAMs. Plane
word ``j`` (bits ``64j+63 : 64j``) of context ``k`` lies at address ``4k+j``
of SRAM A for ``j`` from 0 to 3, and at address ``4k+j-4`` of SRAM B for
``j`` from 4 to 7. A reload reads both SRAMs for four cycles and sends two
words a cycle over a pipelined reload bus to the cells, which hold their own
plane fields. Reloads from the four ports are served in round robin order.

A reload holds both SRAMs for its four cycles, and a host access waits
until it ends. A host write therefore lands wholly before or wholly after
the read of a word by a reload, but a reload that meets a series of host
writes to the same context can load a mix of old and new words. Never
rewrite a context that a classifier entry in use points at: write a spare
context, then retarget the entry (its third word), which takes effect between
two lookups.

Frame buffer and crossbar
-------------------------

Each port has a 2 KB frame buffer in two 256x32 SRAMs (lower and upper
half), used as a ring of 512 words. Ingress writes it one word at a time.
Each frame holds one of 16 frame slots, which records its start, its end, its
bad flag, the number of bytes in its last word, and the set of egress ports
that still have to read it. A slot and its words are freed, in arrival order,
once every egress port in its set has read the frame or dropped it.

An egress unit reads a source buffer through the 4x4 crossbar, which is
32 bits wide and registered at the source (the register at the SRAM outputs)
and at the egress unit. Each SRAM serves one access a cycle. Ingress writes
have priority, and readers are served in round robin order. Ingress writes
one word every 48 cycles at line rate and each reader needs as many, so the
bandwidth is far above what four ports need.

Egress
------

The egress unit of port ``q`` holds up to four descriptors in arrival order.
A descriptor names the source port, the frame slot, the forwarding mode, the
ingress SFD time stamp and the receiver's ``ref_time`` of byte 19. A
descriptor that arrives while four descriptors wait, and none of them leaves
in that cycle, is dropped. It releases its read of the source buffer, counts
in ``TX_DROP<q>`` and sets bit 3 of ``IRQ_STATUS``.

The unit is *free* once it has handed the last word of its previous frame to
the transmit FIFO. When it is free and the oldest descriptor is a
cut-through frame, or a store-and-forward frame that is complete and good,
it sends a start event to MAC ``q`` at once and then copies the frame's
words into the transmit FIFO as they become available in the source buffer.
A store-and-forward frame that completes bad is dropped and counted in
``TX_DROP<q>``.

A cut-through start is timed when its descriptor finds the queue empty. Its
start time is the byte 19 time plus 10 REF_CLK cycles, which gives the constant
latency of `Cut-through latency`_. Every other start is untimed. A descriptor
that had to wait in the queue is late in any case, and a wait of 128 REF_CLK
cycles or more would make the transmitter's modulo compare take it for early.

Egress drops the received FCS: it holds back one word, and when the source
word with the end flag carries ``b`` bytes, that word is discarded and the
word before it becomes the last word with ``b`` bytes (4 when ``b`` is 4).
The bad flag moves to the new last word.

Correction field
~~~~~~~~~~~~~~~~

A frame is a PTP event frame when its EtherType (after an optional tag) is
0x88F7 and the low four bits of the first PTP byte (messageType) are 0 to 3
(Sync, Delay_Req, Pdelay_Req, Pdelay_Resp), whatever its transportSpecific
bits. For such a frame egress adds the
residence time into the 64-bit big-endian correctionField at PTP header
bytes 8 to 15, which are frame bytes 22 to 29 untagged and 26 to 33 tagged.
The residence time is the egress SFD stamp minus the ingress SFD stamp, in
units of 2^-16 ns, taken from the 96-bit difference as ``{ns[47:0],
frac[31:16]}``. The addition is modulo 2^64. Egress holds the words that
contain the field until the SFD stamp of its own transmission is known; the
transmitter needs them only 22 bytes after its SFD, so this costs no
bandwidth. The transmitter computes the FCS over the changed bytes.

Resets of the egress MAC
~~~~~~~~~~~~~~~~~~~~~~~~

Egress treats MAC ``q`` as in reset until the release of that MAC's reset has
come back to CORE_CLK. Meanwhile it drops every frame at the head of its
queue, counts each in ``TX_DROP<q>``, and releases its read of the source
buffer.

A MAC reset that comes while egress copies a frame cuts that frame. Egress
reads the rest of it from the source buffer to its end flag and discards the
words, also when the MAC's release comes back before then, so that no word
of the cut frame reaches the restarted MAC. The source buffer frees the
frame at its end as usual. Egress treats the MAC as in reset until that end,
and the next frame starts only after it.

Time-stamp unit
---------------

The time base is a 64-bit nanosecond count with a 32-bit fraction. Every
core cycle it adds the increment ``{INCR_NS[7:0], INCR_FRAC[31:0]}``. The
whole 96-bit addition is done in one cycle, because a registered carry into
the upper half would make the time 2^32 ns early for one cycle after each
wrap of the lower half. The reset value of the increment is 6 ns plus
0xAAAAAAAB/2^32, which is 6.6667 ns for the 150 MHz core clock.

The unit captures the time base on these events, each seen through a
two-stage synchronizer:

- the SFD of a received frame, for each port (ingress SFD stamp),
- the SFD of a transmitted frame, for each port (egress SFD stamp),
- a rising edge on ``sync_in`` (registers ``SYNC_IN_NS``, with an
  interrupt).

Both SFD events are toggled one REF_CLK edge after the last dibit of the SFD
is sampled at the pins, by this chip's receiver for a received frame and by
the far-end PHY for a transmitted frame (two edges after the transmitter
launches it). The difference of the two stamps is therefore the residence time
from pin to pin.

``sync_out`` gives a pulse of 1 us (50 REF_CLK cycles) each time the time
base passes a multiple of ``SYNC_OUT_PERIOD`` nanoseconds, when that
register is not zero. The pulse rises within four REF_CLK cycles after the
time base passes the multiple. For about 0.45 us (67 core cycles) after a
write that changes ``SYNC_OUT_PERIOD`` or loads the time through
``TIME_CMD``, the unit searches for the next multiple, and a multiple that
passes in that time is pulsed at its end. A multiple that comes while a pulse is high
restarts the pulse. After such a write a pulse can end 1.45 us after its
multiple, so two pulses merge at periods below about 1.5 us. You must set
``SYNC_OUT_PERIOD`` to 0 or to at least 2,000 (2 us).

``sync_in`` is sampled on REF_CLK before it crosses to CORE_CLK, and
``sync_out`` leaves from a REF_CLK register, so both are timed like the RMII
pins.

Both ends of these two crossings follow the chip reset alone. The core
datapath reset clears the time base, the search for the next multiple and
the capture registers, but not the ``sync_in`` synchronizer and its edge
register or the ``sync_out`` toggle. A datapath reset therefore starts no
``sync_out`` pulse (a pulse that has begun runs its full width), and a
``sync_in`` level that is held across the reset is not taken as an edge.

The host reads the time through a snapshot: reading ``TIME_NS_LO`` copies
the whole time base into ``TIME_NS_HI`` and ``TIME_FRAC``. It writes the
time by writing ``TIME_SET_*`` and then ``TIME_CMD``.

SPI port
--------

The SPI port is a mode 0 slave with 32-bit registers, described with its
timing in the interface description. Its shifter and bit counter run on
SPI_SCK and are cleared asynchronously while ``spi_cs_n`` is high or
``rst_n`` is low, with no synchronizer on SPI_SCK, because SPI_SCK does not
run between transfers. The release is timed by ``spi_cs_n`` against SPI_SCK
as a recovery check, and ``spi_cs_n`` must be high while ``rst_n`` rises. So
the first transfer after a chip reset needs no SPI_SCK edge beforehand.

A request crosses to CORE_CLK as a toggle through a two-stage synchronizer.
The SPI side holds the command and the write data stable until the next
command edge, and the core side copies them into CORE_CLK registers in the
cycle after the synchronized toggle. The register bank decodes only those
copies, so no path from an SPI_SCK register to the bank's logic is longer
than one register stage, which also holds in capture mode, where both sides
run on CORE_CLK. Read data comes back the same way and is held until the
transfer ends.

Droop monitor
-------------

The supply droop monitor from the previous part samples the core supply with
a ring oscillator whose frequency follows the local supply, and counts its
edges for a fixed window of core cycles. A lower count means a lower supply.
Its sense tap is its VDD pin, joined to the core grid. It is a black box with
the following behaviour at its pins:

========  ===  ==========================================================
pin       dir  function
========  ===  ==========================================================
clk       in   CORE_CLK
enable    in   oscillator on
start     in   one-cycle pulse starts a sample
count     out  12-bit edge count of the last sample
done      out  one-cycle pulse when ``count`` is new, 64 cycles after start
========  ===  ==========================================================

The monitor's view is written from the general principles of on-chip supply
noise sensors, see *Power Supply Noise Management* (sections on noise
detection) and *Voltage Transient Detection and Induction* (sections on
detection circuits). The controller ``droop_ctl`` starts a sample every
``DROOP_PERIOD`` cycles while ``DROOP_CTRL.ENABLE`` is set, keeps the last
and the lowest count, and raises the droop interrupt when a count falls
below ``DROOP_THRESH``.

Resets
------

``rst_n`` resets every domain. It is asserted asynchronously and released
through a ``reset_sync`` in each domain, one for each MAC. In test mode every
reset comes from ``rst_n`` directly, and ``spi_cs_n`` no longer clears the
SPI shifter and bit counter.

The host has two soft resets in ``CTRL``:

======================  ========================================================
reset                   what it resets
======================  ========================================================
core datapath (bit 0)   everything on CORE_CLK except the register bank, the
                        SPI bridge and the CORE_CLK ends of the pin crossings
                        of the time-stamp unit: ingress, classifier lookups,
                        array, context store sequencer, frame buffers,
                        crossbar, egress, time-stamp unit
MAC ``n`` (bit 4+n)     MAC ``n`` on REF_CLK, and the core-side ends of its
                        FIFOs and event lines
======================  ========================================================

A soft reset is asserted synchronously in the clock domain that stays up,
and released through that domain's synchronizer. Every crossing has both
ends reset when either domain is: the side that stays up clears its end
synchronously in its own clock domain after its synchronizer has seen the
reset, and the side in reset is held until that side acknowledges. A
crossing reports ready only when both ends are out of reset.

While a domain is in reset nothing on its boundary accepts a transfer:

- A MAC in reset drops incoming frames and keeps ``tx_en`` low.
- A MAC whose core side goes into reset in the middle of a transmission
  ends that frame where the byte on the wire ends, with the inverted FCS of
  the bytes sent. A frame still in its preamble first completes its
  preamble and SFD. A frame that it receives
  while the core side is in reset is dropped whole, and reception starts
  again with the next frame after the core side is back.
- Ingress ends a frame that it is writing into the buffer as bad when its
  MAC goes into reset. A frame whose header is not complete yet is dropped
  and counted in ``RX_DROP`` (section Resets and the RX_BAD interrupt).
- Egress treats a MAC as in reset until the MAC's release has come back to
  CORE_CLK, and drops and counts its frames meanwhile.
- While the core datapath is in reset, the register bank still answers.
  Accesses to the forwarding table, the contexts, ``TIME_NS_LO``,
  ``TIME_NS_HI``, ``TIME_FRAC``, ``TIME_CMD``, ``SYNC_IN_NS_LO`` and
  ``SYNC_IN_NS_HI`` return the not-ready status in the SPI status byte and
  read as 0, and writes to them are ignored. ``TIME_SET_*``, ``INCR_*`` and
  ``SYNC_OUT_PERIOD`` are held in the register bank and answer as usual.

After each reset ends, the first core cycle can accept an access: an SPI
request or a frame's first word is handled normally.

Resets and the RX_BAD interrupt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 adds bit 5 (``RX_BAD``) to ``IRQ_STATUS`` and ``IRQ_ENABLE``. The
bit is set in the core cycle in which the ``RX_BAD`` counter of any port
counts a frame. Each reset alone acts on it as follows.

======================  ==============================================================
reset                   effect on bit 5 of ``IRQ_STATUS``
======================  ==============================================================
chip (``rst_n``)        Cleared, with the rest of ``IRQ_STATUS`` and ``IRQ_ENABLE``.
core datapath (bit 0)   Kept, because the register bank is not reset. No frame is
                        counted while the datapath is in reset, so the bit is not set
                        meanwhile.
MAC ``n`` (bit 4+n)     Kept. It is set afterwards only for a frame that ingress was
                        already writing into the buffer (below).
``spi_cs_n`` high       Kept.
======================  ==============================================================

The host can read and clear the bit while the datapath is in reset, because
the register bank still answers. A frame that ingress is still receiving or
writing when the datapath reset begins is lost with the state of ingress and
is not counted in ``RX_BAD``.

A MAC reset cuts the frame that the MAC is passing to ingress. What follows
depends on how far the frame had come:

- Its header (the first five words) was complete and ingress was writing
  the frame into the buffer. Ingress ends the frame as bad, counts it in
  ``RX_BAD<n>`` and sets bit 5, once the words received before the cut have
  passed the array and the end of the frame is written. ``RX_FRAMES<n>``
  counted the frame when its header was complete.
- Its header was complete, but ingress was dropping the frame because the
  buffer had no room. The frame is already counted in ``RX_DROP<n>``, and the
  cut only ends it. Bit 5 is not set.
- Its header was not complete. Ingress drops the frame and counts it in
  ``RX_DROP<n>`` only, which sets bit 2. ``RX_BAD<n>`` does not count it, and
  bit 5 is not set.
- No word of the frame had reached the core side. Ingress never sees the
  frame, and no counter counts it.

At the pins, the case follows from the frame byte on ``rmii<n>_rxd`` when the
write that sets the MAC reset ends (edge 55). For a write that ends within
bytes 4 to 8, either of the last two cases can occur, and within bytes 20 to
24 either of the first and third.

A frame that starts while its MAC or the core datapath is in reset is dropped
whole and counted nowhere.

``spi_cs_n`` high, and the clear of the SPI shifter that it causes, leave bit
5 as it is. A write reaches the register bank only after the last SPI_SCK
edge of a transfer, so a transfer that is cut short clears no bit. A read
never changes ``IRQ_STATUS``.

Requests that meet
------------------

=================================================  ===========================================================
requests                                           outcome
=================================================  ===========================================================
lookup and host access to the forwarding table     lookup first; the host access takes the next free cycle
reload and host access to the context store        the reload holds both SRAMs for its four cycles
two reloads, or two lookups, in one cycle          round robin over the ports
write of an entry's third word and a lookup        the lookup uses the old entry
ingress write and egress reads of a frame buffer   the write first; readers in round robin order
two egress units reading one source buffer         round robin; each keeps its own read pointer
host write of a counter and its increment          the write (a clear) wins, the increment is lost
clear of an ``IRQ_STATUS`` bit and its event       the event wins, and the bit stays set
host write of ``TIME_CMD`` and a stamp event        the stamp takes the time before the write
two cells writing the port output in one step      the lowest cell index
=================================================  ===========================================================

Clocks and modes
----------------

=============  ==========  =========  ======================================
clock          pin         period     domain
=============  ==========  =========  ======================================
CORE_CLK       core_clk    6.667 ns   all core units, SRAMs, droop monitor
REF_CLK        ref_clk     20 ns      the four MACs, ``sync_in``, ``sync_out``
SPI_SCK        spi_sck     40 ns      SPI shifter
=============  ==========  =========  ======================================

The three clocks are asynchronous to one another. REF_CLK and SPI_SCK pass
through test clock muxes at the roots of their trees, beside the clock pads,
which select CORE_CLK in test mode. No generated clock is defined, and the
muxes are resolved by case analysis.

=======  =========  =======  =======================================================
mode     test_mode  scan_en  clocks
=======  =========  =======  =======================================================
func     0          0        CORE_CLK 6.667 ns, REF_CLK 20 ns, SPI_SCK 40 ns
shift    1          1        CORE_CLK 40 ns, and every flip-flop is on it
capture  1          0        CORE_CLK 6.667 ns, at-speed launch and capture
=======  =========  =======  =======================================================

Scan uses four chains on CORE_CLK, balanced within one flip-flop. Chain
``k`` enters at ``rmii<k>_rxd[0]`` and leaves at ``rmii<k>_txd[0]``. In test
mode every output pin but the four scan outputs is held low, and in capture
mode the scan outputs are held low too, so no pin is strobed at speed. The
registers behind the SRAM outputs and the droop monitor's count are not
loaded in test mode: their enable goes through the register's clock gate, so
no unknown value reaches a chain.

All three trees are built to one insertion target of about 3.0 ns from the
pad at the slow corner, under the 3.5 ns limit, because in test mode every
port register is clocked by CORE_CLK through one of the three trees, and
sign-off holds them within 300 ps of their mean arrival.

Budgets
-------

Cut-through latency
~~~~~~~~~~~~~~~~~~~

The latency is counted from the REF_CLK edge at which the receiver samples
the last dibit of byte 19 to the first REF_CLK edge at which ``tx_en`` is
high at the egress pins, in CORE_CLK cycles. Every frame must have the same
latency, and the limit is 40 cycles.

The latency is set in REF_CLK by the timed start (see `MAC transmitter`_),
so the clock phase and the lookup queue do not change it. The start time is
the byte 19 time plus 10 cycles. ``tx_en`` is set on the edge after the cycle
in which the start is due, 11 REF_CLK edges after byte 19, and the far end
first samples it high one edge later. This gives 12 REF_CLK cycles, or 36
core cycles, for every cut-through frame whose start reaches REF_CLK in time.

The table gives the path of the start event up to REF_CLK in the worst case,
four headers that complete in the same cycle and the phase at which a
synchronizer misses a REF_CLK edge.

============================================================  ======
step                                                          cycles
============================================================  ======
byte 19 into the word, word into the receive FIFO (2 REF)     6
pointer synchronizer and FIFO read, phase included            4
header register                                               1
lookup arbitration, four ports at once                        3
key register, classifier match and row                        3
forwarding-table read                                         2
descriptor, start pulse and start counter registers           3
start counter into REF_CLK (2 stages, one edge missed)        6
**start seen in REF_CLK, latest**                             **28**
wait for the start time                                       2 or more
``tx_en`` register (1 REF)                                    3
first edge with ``tx_en`` high at the far end (1 REF)         3
**total, cut-through frame**                                  **36**
============================================================  ======

This path has one spare REF_CLK cycle (three core cycles), and the classifier
uses one of them to register the granted key before the match. The latest
start is therefore seen two core cycles before it is due, and the last of four
simultaneous starts changes its counter 22 core cycles (147 ns) after byte 19.
A late start still leaves, with a latency of 39 cycles or more. A frame whose
egress port is still busy with another frame leaves when the gap is over.

The start event and the data travel apart. The transmitter needs its first
data byte only after the 8 bytes of preamble and SFD (96 core cycles), by
which time the first words are long in the FIFO.

Core clock paths
~~~~~~~~~~~~~~~~

=====================  ===========  ========================================================
path                   budget       plan
=====================  ===========  ========================================================
array step             6.667 ns     one cycle by architecture, selects decoded a cycle early
SRAM read              6.667 ns     about 5.2 ns from clock to output at the slow corner; the
                                    output goes straight into a register at the macro's pins
SRAM inputs            1 cycle      the frame buffers drive chip select, write enable, address
                                    and data from registers, because the macro's setup times are
                                    large, so an access reaches the SRAM one cycle after its grant
correction field       2 cycles     the field words are registered before the 64-bit add
host register read     3 cycles     address register, selection within the registers and within
                                    the counters, answer register
time base              6.667 ns     full 96-bit add, about 3.9 ns at the slow corner
crossbar               2 cycles     register at the source, mux at the centre, register at egress
=====================  ===========  ========================================================

Throughput
~~~~~~~~~~

At 100 Mb/s a byte lasts twelve core cycles and a 64-byte frame with its
preamble and gap takes 84 bytes, 1008 cycles. A payload half-word lasts 24
cycles, and with four ports busy each port gets six steps in that time, which
is exactly three steps per received byte. A 64-byte frame has 22 payload
half-words (FCS included), so it needs 132 steps of the 252 cycles that its
port is given. A 1522-byte frame needs 4506 steps of 4626.

Size
~~~~

The plan put the chip at about 32,000 cells with 12 array cells. The first
synthesis at full size gave far more, because every register of the RTL is
kept by name and the kit has no flip-flop with an enable, so each enabled bit
costs a multiplexer unless a clock gate takes it over. ``ARRAY_CELLS`` is set
to 8, the legal size nearest the plan. The counts by unit and by array size
are recorded with the runs.

Floorplan
---------

The die is square, with 60 pads, a seal ring and fill. The core is sized for
53% starting utilization, counting the synthesized cells, the eleven SRAMs
and the droop monitor over the core area.

==============  =============================================================================
side            pads, in order
==============  =============================================================================
west, N to S    IOVDD, IOVSS, port 0 (7), VDD, VSS, port 1 (7)
east, N to S    IOVDD, IOVSS, port 2 (7), VDD, VSS, port 3 (7)
south, W to E   VDD, VSS, spi_cs_n, spi_sck, spi_mosi, spi_miso, irq_n, IOVDD, IOVSS,
                core_clk, ref_clk, rst_n, sync_in, sync_out, VDD, VSS
north, W to E   VDD, VSS, test_mode, IOVDD, IOVSS, scan_en, VDD, VSS
==============  =============================================================================

The seven pads of a port are, in order, ``rxd[0]``, ``rxd[1]``, ``crs_dv``,
``rx_er``, ``txd[0]``, ``txd[1]``, ``tx_en``.

Each port's MAC logic lies at the core edge beside its pads, and its two
buffer SRAMs lie just inside with their pins facing a shared channel that
holds the buffer control and ingress logic. The two context SRAMs are
stacked in the north band west of the monitor keep-out, facing one reload
channel, and the reload bus runs south to the array. The array cells form a
folded ring of two rows of ``ARRAY_CELLS/2`` cells, so that every neighbor
link, the wrap included, is one cell pitch long. The crossbar lies between
the west and east buffer bands, and the SPI port, register bank, time-stamp
unit, reset synchronizers and clock roots lie in the south band near their
pads. Channels between macros are at least 40 um wide.

The north-east corner of the core holds a 250 um square keep-out with the
200 x 200 um droop monitor. Its signal pins are on Metal3 on its south and
west edges, and its VDD and VSS pins are on TopMetal1, joined to the core
grid. Nothing else is placed there and no fill is drawn there.

Signals are routed on Metal1 to Metal5. The power grid uses Metal1 rails,
Metal5 straps that cross the SRAMs' Metal4 supply pins, and TopMetal1 and
TopMetal2, with a core ring on TopMetal1 and TopMetal2 fed only from the six
core VDD and six core VSS pads.

Power and reliability targets
-----------------------------

The static IR drop limit is 2% per rail at 1.25 times the peak power. Since
static drop scales with current, this is 1.6% at the peak power that sign-off
measures. Every core supply wire and via must carry at most 70% of its LEF
DC current limit after that limit is halved for 125 C and 20 years, which is
35% of the LEF figure. The peak workload is the testbench's ``workload``
run: every port cuts through back-to-back 64-byte frames at line rate (port 0
to 2, 2 to 0, 1 to 3, 3 to 1) with one plane reload per frame. From release
1.3 on, the power of that run, as sign-off measures it, is at most 65 mW,
and at most 26.5 mW of it in the clock network.
