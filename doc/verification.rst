Beguinet-IEC verification
=========================

The top-level testbench ``beguinet_tb`` drives Beguinet-IEC at its pins
only. It never looks inside the chip, so the same bench runs on the RTL and
on every netlist. Expected frames come from the case files that the reference
model writes into ``tests/cases``, or, for the runs that make their own
traffic, from the bench's own setup described below. Every run ends with the
line ``BENCH PASS`` or ``BENCH FAIL``, and a watchdog ends a run that hangs
after 3 ms of simulated time.

Testbench
---------

=====================  ==========================================================
part                   role
=====================  ==========================================================
``rmii_phy`` (four)    sends the queued frames of its port with their gaps,
                       optional ``rx_er`` and a corrupted FCS, and captures
                       every transmission of the port
``spi_host``           runs 56-cycle mode 0 transfers at 25 MHz, and can raise
                       ``spi_cs_n`` in the middle of a transfer or give more
                       than 56 SPI_SCK edges
``case_file``          reads a case file into register writes and frames
``register_mirror``    keeps the classifier, forwarding rows and default
                       entries as written, to route the bench's own frames and
                       to predict the drop counters
``scoreboard``         matches each captured frame with the frames due at its
                       port, and holds the latency and correction statistics
``beguinet_tb``        clocks, reset, register access and the runs
=====================  ==========================================================

The PHY models follow the pin timing of the *Beguinet-IEC interface*
(section Pin timing). Inputs change 10 ns after a REF_CLK edge, and outputs
are sampled 18 ns after the edge that launched them. All pin times in the
bench are the REF_CLK edges at which the receiving end samples a dibit: the
chip for received frames, the PHY model for transmitted ones. The SPI host
launches MOSI 5 ns after a rising SPI_SCK edge and samples MISO at the next
rising edge, before the chip reacts to it.

Checks
------

Frames at egress are matched per pair of ingress and egress port, in order.
A frame must match one due frame exactly, with these checks:

- seven preamble bytes and the SFD, and a whole number of bytes,
- the data bytes, and the FCS (inverted when the frame is expected bad),
- at least 48 REF_CLK cycles with ``tx_en`` low before every frame,
- ``txd`` at 00 and ``tx_en`` known whenever the chip is out of reset,
- a store-and-forward frame starts only after its last byte was received,
- for PTP event frames, the correction field equals the input value plus the
  residence time between the two SFD pin times, within four core cycles,
- the cut-through latency, from the edge that samples the last dibit of
  byte 19 to the first edge that samples ``tx_en`` high, when the run asks
  for it: equal for every frame and at most 40 core cycles.

A frame that is due and never comes is an error, and so is a frame that
matches nothing. After the traffic of a run, the bench reads all 28 counters
and compares them with the frames it sent. ``TX_FRAMES`` must equal the
frames captured at the port, and ``CUT_THROUGH`` must lie between the frames
that started well before their end and those that did not start well after
it. ``IRQ_STATUS`` must show exactly the events of the run, and ``irq_n`` must
follow ``IRQ_STATUS & IRQ_ENABLE``. Every SPI transfer checks the pattern
1010 and the zero bit of the status byte, and ``DP_READY``, ``LAST_WRITE`` and
``READY`` whenever their value is known.

Bench setup
-----------

The runs ``spi``, ``resets``, ``buffer_full``, ``time_wrap`` and ``corners``
use frames that the bench makes itself, with this configuration:

========================  ===================================================
register                  value
========================  ===================================================
``DEFAULT_FWD<p>``        cut-through to port ``p`` XOR 2
``CLS0``                  EtherType 0x8892, frame IDs 0x8000 to 0x80FF,
                          context 5, BASE 0x20, ROWS 7
``FWD`` 0x20 + ``k``      cut-through to port ``k``, half-words 1 to 3 stepped
``FWD`` 0x24 + ``k``      store-and-forward to port ``k``, every half-word
                          stepped
context 5                 cell 0 adds 0x1234 to the incoming half-word, and
                          cell 1 sends the sum in phase 5
========================  ===================================================

A frame with frame ID 0x8000 + ``k`` is therefore cut through to port ``k``,
and one with 0x8004 + ``k`` is stored and forwarded to it. Other EtherTypes
miss and keep their bytes.

Runs
----

The sign-off bench check builds the testbench with Verilator
(``--binary --timing``) and runs it from the repository root once for each
``+test=NAME`` in the design description, with the core clock period added
as ``+period_ns``.

===============  =====================================================================  ==============================================
run              what it checks                                                         specification sections
===============  =====================================================================  ==============================================
``workload``     440 back-to-back 64-byte frames cut through 0 to 2, 2 to 0, 1 to 3      Frame path, Cut-through latency, Offload array
                 and 3 to 1 with one plane reload each, prints ``forwarded_pct``
                 and ``cut_through_cycles``
``ptp``          correction field of event frames, Follow_Up and Delay_Resp             Correction field, Time-stamp unit
                 unchanged, tagged and untagged, both forwarding modes
``errors``       bad FCS, ``rx_er``, short and long frames, runts, frames of only the   MAC receiver, Forwarding and slot table
                 header (20 and 21 bytes), with the counters ``RX_BAD``, ``RX_DROP``
                 and ``TX_DROP``
``lookup``       misses, row selection by frame ID, ROWS 0, VLAN tag, entry             Classifier, Forwarding and slot table
                 priority and slot windows
``buffer_full``  a frame with an odd dibit on port 1, then ports 0 and 1 store and       MAC receiver, Ingress, Frame buffer and crossbar
                 forward to port 2 at line rate until the buffers overflow, normal
                 traffic on all ports, a frame cut by a full buffer behind a long
                 frame, and a frame that ingress refuses while the buffer is full
``spi``          reset values and read-back of the register map, classifier shadow      SPI port, Classifier, Droop monitor, Time-stamp unit
                 words and all 16 entries, accesses during traffic, counter clear,
                 interrupts, droop monitor, time base, ``sync_in`` and ``sync_out``
``resets``       core datapath, each MAC, SPI chip select and chip reset in             Resets, Frame buffer and crossbar
                 mid-traffic, and an access right after each of them, two MACs
                 discarding a stored frame while a third port cuts through
``retarget``     live retarget of entry 0 from context 8 to 9 while frames run          Context store, Classifier
``time_wrap``    PTP frames and ``sync_in`` captures across the wrap of ns[31:0],       Time-stamp unit, Correction field
                 ``sync_out`` pulses at multiples of the 64-bit time
``mixed``        a tagged frame between untagged ones, back to back to one egress,      Cut-through latency
                 prints ``cut_through_cycles``
``array``        the directed array programs from port 0 alone, then from all four      Offload array
                 ports at once, with the same expected results
``corners``      every address from 0x0000 to 0x003F and the holes of the counter and   SPI port, Droop monitor, MAC transmitter,
                 classifier blocks, transfers with 60 and 64 SPI_SCK edges, droop       Correction field, Clocks and modes
                 samples asked for every 10 cycles, a transmitter starved by a stopped
                 core clock, PTP event frames that end before their correction
                 field, the output pins in test mode and ``sync_in`` captured in
                 test mode
===============  =====================================================================  ==============================================

The bench has twelve runs, the most that the sign-off bench check takes, so a
new check must go into one of them.

In ``buffer_full`` a frame may be dropped, but every frame that leaves must
be whole and correct, and the delivered frames plus ``RX_DROP`` of ports 0
and 1 plus ``TX_DROP`` of port 2 must add up to the frames offered.

The ``buffer_full`` run starts with a 64-byte frame and one more dibit as the
first frame of port 1, followed by a good frame. The odd last word reaches the
receive FIFO one REF_CLK cycle after the word that wraps its pointer, so a
wrong full flag would lose the end of the frame and the good frame after it.
The run ends with a 1400-byte and a 1000-byte frame from port 1, both stored
and forwarded to port 3. The second one is cut by the full buffer, and its end
is received while port 3 still sends the first, so its bad flag must still be
set when port 3 reaches it. It is counted in ``RX_BAD`` of port 1 and
``TX_DROP`` of port 3, and it must not leave. A 64-byte frame follows it on
port 1. Its header is complete while port 3 still sends the 1400-byte frame,
so the buffer has no room and ingress must drop it, counting it in
``RX_FRAMES`` and ``RX_DROP`` of port 1.

In ``corners``, each address below the counters is written with all ones and
read back. A read-write register must then read its field mask and is written
back to its reset value, and every other address must keep its reset value (0
for an unused one). ``CTRL``, ``TIME_CMD`` and the time registers are left out
of this sweep, because a write there resets the chip or loads the time, and
other runs check them.

No traffic at the pins can starve a transmitter while CORE_CLK runs, because
a cut-through frame leaves about 30 bytes behind its reception. ``corners``
therefore holds CORE_CLK low for 6 us, 2 us after port 2 starts a stored
400-byte frame, with no frame being received. The transmit FIFO runs dry, so
the frame must leave as a part of its bytes followed by the inverted FCS of
those bytes, ``TX_UNDERRUN`` of port 2 must count one and ``IRQ_STATUS`` must
show bit 4. A 120-byte frame waits behind it in the egress queue, and must
leave whole once the rest of the starved frame has been discarded.

The PTP event frames of ``corners`` are 24 to 30 bytes long, so their data
ends before the first byte of the correction field. They hold nothing to
correct and must leave unchanged, with an inverted FCS because they are
short.

The run then enters test mode. With ``rst_n`` low, ``test_mode`` is raised,
and every output must stay low (``irq_n`` included) while the chip runs on
CORE_CLK with ``scan_en`` low, and every output but ``txd[0]`` of each port
with ``scan_en`` high. After a chip reset in the field mode, a write and a
read must work again.

Last, ``corners`` checks that the REF_CLK registers capture on the rising
CORE_CLK edge in test mode, as every other register does. The chip enters
and leaves capture mode with ``rst_n`` high, so its registers keep what they
took, and the result is read in the field mode. A ``sync_in`` pulse that
spans only a falling CORE_CLK edge must leave ``IRQ_STATUS`` and
``SYNC_IN_NS_LO`` at 0. In a second visit to capture mode, a pulse that spans
only a rising edge must set bit 0 of ``IRQ_STATUS`` and load
``SYNC_IN_NS_LO``. Note that the SPI shifter
also runs on CORE_CLK in test mode and sends one write of 0 to ``ID``, which
the register bank ignores, so the status byte of the next transfer is not
judged.

In ``spi``, every classifier entry is committed with its own ``BASE``,
``ROWS`` and ``CONTEXT``, and all 16 are then read back. Entry 0 is committed
once more and entry 15 read again, so that a write that also lands in another
entry is caught whichever entry it reaches.

The ``array`` run has two groups of programs for state that a reload must
set. In the first, cell 2 selects with ``SELLT`` on the ``lt`` flag of cell 1
from the first stepped half-word, while cell 1 only compares from half-word 4
on (window 1). The first half-words must therefore pass unchanged, which they
do only if the reload cleared ``lt`` for that port. The second group is three
contexts in which only the last cell acts, and it sends its immediate
(0x5A3C) on every step. The second context has the 14 control bits of that
cell inverted, so the cell never runs and the data passes, and the third has
the immediate inverted. The three frames of the group carry the same
payload. If either part of the cell's field is never loaded, two of the
contexts give the same output while their expected outputs differ, whatever
value the cell held before.

During a reset in ``resets``, a frame whose ingress or egress port is in
reset may be lost, and a frame that leaves with a bad FCS is accepted while
any reset is in progress. A frame with a good FCS must always match a due
frame exactly, so a stale word is always caught. ``tx_en`` of a MAC in reset
must stay low.

After the reset of each MAC, ports 1 and 2 store and forward a 1500-byte frame
from port 0, and port 3 cuts through the next frame from port 0. Once port 3
has started, the MACs of ports 1 and 2 are reset. Their egress units then
discard the rest of the stored frame at one word a cycle, so two readers of
the frame buffer of port 0 ask for a word in every cycle for about 700
cycles. Port 3 is not in reset, and its transmitter runs about 30 bytes
behind its receiver, so it must get its words in turn: its frame must leave
whole with a good FCS, and its ``TX_UNDERRUN`` must not change.

Results
-------

All runs pass on the RTL. The wall times below are for one run at a time on
one core. The times of ``buffer_full`` and ``spi`` were taken while other
simulations ran on the machine, which slowed ``workload`` from 2.3 s to 3.7 s.
The time of ``array`` was taken with the sign-off check's build, in which
``workload`` took 3.6 s. The time of ``errors`` comes from the sign-off bench
check, which runs four at a time. The times of ``resets`` and ``corners`` were
taken at commit 55914a0, one run at a time on a machine loaded with other
jobs. There the same runs of the previous commit took 3.2 s and 2.4 s, and
all twelve runs took 32.4 s, against 30.5 s before. In the sign-off bench
check the twelve runs together took 30 to 34 s before that commit, and
36.7 s after it on the loaded machine, under the 40 s that the check allows.

===============  ======  ==============  =========  ==============================================
run              result  simulated time  wall time  figures
===============  ======  ==============  =========  ==============================================
``workload``     pass    1.01 ms         2.3 s      ``forwarded_pct`` 100, ``cut_through_cycles`` 36
``ptp``          pass    0.24 ms         0.7 s      correction error 0.1 to 0.4 ns over 32 frames
``errors``       pass    0.41 ms         1.4 s
``lookup``       pass    0.67 ms         1.4 s
``buffer_full``  pass    1.18 ms         4.2 s      44 frames offered, 27 delivered, 17 dropped
``spi``          pass    1.41 ms         4.8 s
``resets``       pass    1.16 ms         3.8 s      44 frames lost and 10 cut inside reset windows
``retarget``     pass    0.57 ms         1.1 s      60 frames with each context
``time_wrap``    pass    0.35 ms         0.7 s      correction error -6.5 to 1.0 ns
``mixed``        pass    0.24 ms         0.6 s      ``cut_through_cycles`` 36
``array``        pass    1.44 ms         4.4 s
``corners``      pass    0.79 ms         2.6 s      one frame starved, 6 of 6 delivered as expected
===============  ======  ==============  =========  ==============================================

The bench does not check the following:

- an underrun while CORE_CLK runs, which no traffic at the pins can cause,
- scan shift, and capture into any register but the ``sync_in`` sampler,
  because the scan chains exist only in the netlist,
- SPI clocks below 25 MHz and receivers that see a shortened preamble,
- the exact position of a ``sync_out`` pulse, which is only checked to lie
  within 250 ns after a multiple of ``SYNC_OUT_PERIOD``.

Random start state
------------------

``make random-init`` runs every test with every register of the chip
started at a value drawn from a seed, and the spi test from three more
seeds. All 15 runs pass, in about 70 s on one thread each.

These runs first showed that the first SPI transfer after reset failed on
every seed. The cause was in the testbench. It held ``rst_n`` low and
``spi_cs_n`` high from time 0, so the clears of the SPI_SCK registers
(``shift_rst_n`` and ``chip_rst_n`` in the SPI slave) never had a falling
edge, and the simulator clears a register with an asynchronous reset only
on that edge. With SPI_SCK idle in reset, the bit counter, the shifter, the
request toggle and the SPI_SCK side of the handshake synchronizers kept
their start values. A wrong edge count lost the first command, and a
request toggle that started unlike the core side sent a stray request
after reset. In silicon the clears act on the level, before any SPI_SCK
edge, and the three unreset command registers are loaded before use, so
the design is not at fault. The testbench now starts ``rst_n`` high and
``spi_cs_n`` low, drops the reset at 1 ns and raises chip select at 2 ns,
as the host must (``spi_cs_n`` high while ``rst_n`` rises).
``make random-init-bad`` runs the spi test on a copy of the testbench with
the reset low from time 0 and passes only when both seeds fail (3 errors
each). These runs start the RTL. Sign-off's ``gatesim`` check runs the
bench on the synthesized and the final netlists from three random starts
and from all ones; it passed 24 of 24 in sign-off runs ``signoff-3``, with
the old testbench, and ``signoff-6``, with the new one. That the netlists
passed from random starts with the old testbench is consistent with the
cause above, which lies in the RTL simulation's handling of asynchronous
clears; how the cell models handle them was not examined.

Coverage
--------

The sign-off coverage check builds the bench with line coverage and merges
all twelve runs. It counts each module once, however many instances it has,
and requires 90% of the lines and 90% of the branches. The table gives its
figures at commit 7ed472a, and on the same RTL with the bench as it was before
the ``corners`` run, the header-only frames of ``errors`` and the refused
frame of ``buffer_full`` were added.

=========  =====================  =====================
measure    eleven runs            twelve runs
=========  =====================  =====================
lines      99.24% (1444 of 1455)  99.66% (1450 of 1455)
branches   97.15% (579 of 596)    99.16% (591 of 596)
=========  =====================  =====================

The five points that no run reaches cannot be reached from the pins:

======================  ====================================  ==============================================
place                   code                                  reason
======================  ====================================  ==============================================
``classifier.sv:72``    ``default`` of the host write decode  the register bank writes only words 0 to 2 of
                                                              an entry, because word 3 is an unused address
``reg_bank.sv:280``     ``default`` of the request state      the state register holds only its five named
                                                              states from reset on
``ingress.sv:162``      first word of a frame while the MAC   the MAC port takes a word only under
to ``ingress.sv:164``   is not ready (a line and both arms    conditions that also set ``mac_ready``, and
                        of its ``?:``)                        registers both in the same cycle, so
                                                              ``rx_valid`` never comes with ``mac_ready`` low
======================  ====================================  ==============================================

They are not excluded in the sign-off configuration, because both figures
pass the bar with them counted. If they are, each one takes a
``[[coverage.exclude]]`` entry with the module and the text of its line.

Mutants
-------

The sign-off mutation check draws 30 mutants over all modules and 20 in
control logic. The table gives its figures from sign-off runs of the bench
and mutants checks before and after the two checks that ``corners`` and
``resets`` gained at commit 55914a0. Both figures are above their bars.

=============  =======================  ======================
draw           before (commit bcc3dc1)  after (commit 55914a0)
=============  =======================  ======================
all modules    28 of 30                 29 of 30
control logic  17 of 20                 18 of 20
=============  =======================  ======================

Two of the earlier survivors are now caught:

- The test clock of the REF_CLK domains inverted at its mux. ``corners``
  catches it with the ``sync_in`` pulse across a falling CORE_CLK edge in
  capture mode, which the REF_CLK registers then take.
- The round robin among the readers of the frame buffer of port 0, with bit 1
  of its last grant inverted. The search for the next reader then starts two
  places late, so a reader that asks in every cycle keeps the turn against
  every reader but the one numbered just below it. ``resets`` catches it
  with the two discarding readers, which hold the frame buffer long enough
  for the transmitter of port 3 to run dry. In the steady state a reader asks
  for one word every 48 core cycles, the time its MAC needs to send one, so
  no other traffic shows the order of the turns.

The RTL of release 1.3 (commits ``6e6ee74`` and ``53b41e6``) gave the check
a new draw, since it draws from each expression's text. On it the bench
catches 28 of 30 mutants over all modules and 19 of 20 in control logic
(sign-off run ``signoff-8``, from a clean checkout of ``c7d7d48``, and the
same on ``signoff-11`` of release 1.4). Its survivors are the context SRAM and ``header_last_q`` mutants below, and
one that no earlier draw held:

- The core clock at the test input of ``u_spi_clk_mux`` stuck at 0, so
  that the SPI_SCK registers get no clock in test mode. The bench enters
  test mode only in ``corners``, which sends no SPI transfer there, and
  the bench is locked, so the check still counts this mutant as a
  survivor. An own bench of the chip top catches it at the pins (section
  SPI write in test mode below).

Every other survivor of the earlier draws is one of those below. They cannot
be caught by any test at the pins, because the value they change is never
used or only moves an internal event by a cycle:

- A lost reset of ``header_last_q`` in an ingress unit. The register is read
  only while the unit writes a header into the frame buffer, which starts on
  a lookup answer, and the cycle that raises the lookup request also writes
  the register. The datapath reset clears the request and the classifier's
  pipeline with it, so after a reset no answer comes before a new header has
  written the register. A reset in mid-header, after a header-only frame has
  set the register, therefore changes nothing at the pins.
- A context SRAM output register loaded after a write as well as after a
  read. After a write the macro output still holds the data of the last
  read, which the register already holds, so the extra load changes it only
  after test mode has cleared it, or at power-up. Its only users, the host
  read and the reload beats, take it one cycle after a read of their own.
  Host accesses are whole SPI transfers apart, and a reload that starts in
  the cycle after a host write reads its first beat before the register is
  used.
- ``field_end`` stuck at 0 where it ends the hold of the correction field in
  an egress unit. The unchanged ``field_end`` also clears the field flag in
  the same cycle, so the hold lasts one more cycle, and the transmitter needs
  those words only 22 bytes after its SFD.

Running
-------

You can run one test by hand from the repository root, because the bench
reads its cases from ``tests/cases``. Build it with the RTL, the kit's models
of the standard cells (``sg13g2_udp.v`` first), I/O cells and SRAMs, and the
droop monitor's model with its supply package in ``views``:

.. code-block:: text

   verilator --binary --timing -Wno-fatal --top-module beguinet_tb -Itb -Mdir build/tb/obj \
       rtl/beguinet_pkg.sv <other RTL files> <kit models> \
       views/droop_supply_pkg.sv views/droop_monitor_model.sv \
       tb/bench_pkg.sv tb/rmii_phy.sv tb/spi_host.sv tb/beguinet_tb.sv
   build/tb/obj/Vbeguinet_tb +test=workload +period_ns=6.667

A run prints its steps as it goes, and each error as a line with ``ERROR``
that names the port, the frame (its number and ingress port) and what was
expected.

``make corners-bad`` runs ``corners`` in the simulator on a copy of the RTL
whose transmitter sends a good FCS after an underrun. It passes only when the
run fails with the error on the starved frame's FCS, which shows that the
underrun check can fail. In the sign-off mutation check, ``corners`` also
catches four mutants of its own (in the array, the droop controller and the
start queue of a MAC). It is also the only run that enters test mode, so
only ``corners`` catches the inverted test clock of the REF_CLK domains.

Two more targets show the new checks failing in the same way. ``make
capture-edge-bad`` runs ``corners`` on a copy of the top whose REF_CLK test
clock is inverted, and passes only when the first error is the ``sync_in``
capture across a falling CORE_CLK edge. ``make reader-turns-bad`` runs
``resets`` on a frame buffer of port 0 whose reader search starts two places
late, and passes only when the first error is the ``TX_UNDERRUN`` count of
the cut-through frame at port 3.

SPI write in test mode
----------------------

``tests/spi_test_mode_tb.sv`` drives the chip top alone. It enters capture
mode (``test_mode`` 1, ``scan_en`` 0) while ``rst_n`` is low, releases the
reset and shifts one SPI write on CORE_CLK, which clocks the SPI_SCK
registers through ``u_spi_clk_mux`` in test mode. It then clears
``test_mode`` without a reset and reads the register back over ordinary SPI
on ``spi_sck``, followed by ``ID``. Nothing can be seen at the pins in test
mode, because ``spi_miso`` is held low there, so the read back after test
mode is what shows the write.

==================  ==============  ================================================
register            value           reason
==================  ==============  ================================================
``TIME_SET_NS_LO``  ``5A3C96E1``    read and write, 32 bits, reset value 0, no
                                    effect until ``TIME_CMD`` is written, never
                                    answered as not ready
``ID``              ``BE610801``    known without the write, so it shows that the
                                    read path works
==================  ==============  ================================================

In test mode the SPI shifter and bit counter are cleared by ``rst_n`` alone
and not by ``spi_cs_n``, so the bench aligns the frame with the release of
``rst_n``. Both reads must also return the status byte with ``LAST_WRITE``
set. The write reaches the register 4 core cycles after the last edge, and
the bench waits 32.

``make spi-test-mode`` runs the bench and passes on its line ``SPI TEST MODE
PASS``. ``make spi-test-mode-bad`` runs it on a copy of the top whose
``u_spi_clk_mux`` has its test clock tied to 0, the survivor of the mutation
check above, and passes only when the first error is the read back of
``TIME_SET_NS_LO`` with its reset value. Both take under a second and run in
``make ci``.

Release 1.5 tests
-----------------

Release 1.5 adds bit 5 (``RX_BAD``) to ``IRQ_STATUS`` and ``IRQ_ENABLE`` and
revision 0x02 as an ECO on release 1.4, and its tests are added to the same
bench. The bench of release 1.4 stays as it is, and the new checks are the
patch ``eco/bench.patch``. ``make eco1-sources`` applies it, with the RTL
patch, to a copy of the sources in ``build/eco1``, and the ECO's sign-off
configuration takes that copy as its design and bench. The new checks run
inside the existing runs, so the ECO level has the same twelve runs, and
each of them must still pass on the patched copy.

=============  ==========================================================================
run            new checks
=============  ==========================================================================
``errors``     good frames on every port leave bit 5 clear, one bad frame on each port
               in turn sets it (bad FCS, ``rx_er``, a short frame and a frame of only the
               header), ``irq_n`` with bit 5 enabled and disabled, a write of 1 to bit 5
               clears it alone and a write of 1 to bits 0 to 4 leaves it, and a clear and
               an event in the same core cycle
``spi``        ``ID`` reads 0xBE61_0802, and a bad frame that is stored and forwarded sets
               bit 5 at ingress and bit 3 at egress
``resets``     each MAC reset in mid-frame sets bit 5 and in mid-header sets bit 2 alone,
               bit 5 keeps its value through the datapath reset and is cleared in it,
               chip select high in mid-transfer leaves it, the chip reset clears bit 5 and
               its enable, and the first access after each reset reads them
``corners``    a write of 1 to bit 5 leaves bit 4 (``TX_UNDERRUN``) and the other way
               round, and bit 5 is kept through test mode until the chip reset
=============  ==========================================================================

A clear and an event in the same cycle cannot be aimed from the SPI port,
whose writes land in a core cycle that depends on the clocks' phases. The
``errors`` run therefore measures from the pins how long after a frame's
first dibit its event reaches ``irq_n``, and how long after a transfer's
start its clear does, and then sweeps the clear across the event a quarter
of a core cycle at a time. With bit 0 set and enabled, ``irq_n`` stays low
through the trial only when the clear and the event meet in one cycle, and
the run requires such a trial with bit 5 read back as 1. The rule is shown
for an event of port 0 only. A single trial cannot tell a lost event from
an event one cycle before the clear, so a lost event is found from the
order of the trials and rests on the measured latencies.

Two targets plant faults into the patched copy and pass only when the run
fails on the check under test:

- ``make eco1-rx-bad-bad`` sets bit 5 from the ``RX_DROP`` events instead of
  ``RX_BAD``. The ``errors`` run must fail first on the bad frame of port 0,
  which counts only in ``RX_BAD``, with ``IRQ_STATUS`` at 0 where 0x20 is
  expected.
- ``make eco1-same-cycle-bad`` lets a write of 1 win over an event in the
  same cycle for every bit. The ``errors`` run must fail first on the lost
  ``RX_BAD`` event of the sweep.

Both run in ``make ci`` as ``eco1-bench-bad``. Sign-off's lock, design
and bench checks and its early check run in CI on the copy of release 1.6
below, whose bench holds these checks too.

Release 1.6 tests
-----------------

Release 1.6 repairs three reset defects of release 1.5 as ECO 2. Its checks
are the patch ``eco/eco2/bench.patch``, which ``make eco2-sources`` applies
after the patches of release 1.5, with the RTL patch of ECO 2, to a copy of
the sources in ``build/eco2``. They run inside the existing runs again.

=============  ==========================================================================
run            new checks
=============  ==========================================================================
``resets``     a 200-byte frame cut through from port 0 to port 2 is cut by a reset of
               MAC 2 that is released 80 bytes before the frame's end at port 0, and 17
               frames must then leave port 2 whole (one queued at the release and 16 of 64
               bytes from port 0, enough to show that the cut frame's slot was freed);
               the same from port 1 to port 3 with a 160-byte frame released 12 bytes
               before its end, where no stale frame may leave; the same from port 2 to
               port 0 and from port 3 to port 1, each with a 200-byte frame released 80
               bytes before its end and two frames after it; a frame that reaches the
               head of egress 0 while MAC 0 is held in reset is dropped and counted in
               ``TX_DROP0``; ``TX_FRAMES``, ``TX_DROP``, ``TX_UNDERRUN`` and ``RX_DROP``
               are read back after each case
``corners``    five frames from port 3 to port 1, each cut by a datapath reset launched
               one REF_CLK cycle later than the one before, must each leave as preamble,
               SFD, whole bytes and the inverted FCS of those bytes, with the cuts falling
               on and between byte ends; a cut in the preamble must give exactly 48
               dibits (preamble, SFD and the FCS FFFFFFFF); the next frames leave whole
``ptp``        four PTP event frames from port 0 to port 2, each one to four bytes
               behind a 24-byte frame cut through from port 1 to port 2, which egress
               starts before the short frame's SFD has left, must each carry the
               residence time from their own SFD;
               with ``SYNC_OUT_PERIOD`` at 5000, a datapath reset 1.5 us after a pulse
               began gives no pulse, and one during the first pulse after the release
               leaves that pulse its 50 REF_CLK cycles; ``sync_in`` held high across a
               datapath reset sets no ``IRQ_STATUS`` bit 0 and leaves ``SYNC_IN_NS`` at
               0, and a new rising edge after the release is captured
=============  ==========================================================================

Release 1.5 is the planted fault of these checks. Three targets apply the
bench patch to a copy of release 1.5 and pass only when the run fails and
the first error after each step's note is that step's own:

- ``make eco2-egress-hang-bad`` (``resets``): port 2 sends none of the 17
  frames, ports 0 and 1 send neither of their two, and port 3 sends the tail
  of the cut frame as a frame of 20 bytes with a good FCS.
- ``make eco2-mid-byte-bad`` (``corners``): a cut frame ends with a partial
  byte, and a frame cut in its preamble sends 32 dibits and no SFD.
- ``make eco2-false-sync-bad`` (``ptp``): a pulse comes from the datapath
  reset, the pulse under way is cut short, and ``SYNC_IN_NS`` reads 13 with
  bit 0 set.

``make eco2-sfd-match-bad`` plants a fault in release 1.6 itself
(``tests/eco2_sfd_match_bad.patch``): egress clears its start and SFD counts
while its MAC is up rather than while it is down, so that each SFD is taken
for that of the latest start. The ``ptp`` run must fail first on the
correction of a PTP event frame behind a short frame; it finds each of the
four 3.5 us short.

These targets run in ``make ci`` as ``eco2-bench-bad``, with sign-off's lock, design
and bench checks on the copy (``make eco2-function``) and its early check
on the copy's synthesized netlist (``make eco2-early``). The ECO levels'
coverage and mutation checks take longer than CI allows and run in ``make
signoff``.

A set of 52 single-bit faults of the changed conditions, made by hand and
not by sign-off's draw, left 8 that these runs did not catch before the
``ptp`` case behind a short frame was added; that case catches one of them,
and 7 stand. Five cannot change an output: ``mac_up`` without the cut term
(``tx_valid`` is still gated and the FIFO cannot be full in a cut), two
terms of ``busy_next`` and of the cut's next state that ``start`` already
implies, and a reset value of 1 for ``cut_q`` or ``sync_in_prev_q``, which
the first cycle clears. Two are not reached by a test: the ``TIME_CMD`` and
period terms of ``edge_pass``, which matter only when such a write lands in
the core cycle in which the time base passes a multiple. The one now
caught is the start and SFD count clear with ``!mac_up`` inverted, the
condition that release 1.5 had as ``!mac_ready``, which its bench did not
catch either; it is the planted fault of ``make eco2-sfd-match-bad``.

The case at egress 0 catches sign-off's mutant that inverts the end term of
``busy_next`` in ``u_core.u_egress0`` alone, which the cases at egresses 2
and 3 cannot see. On sign-off run ``signoff-18`` (``make signoff`` of
``d55326a``) the bench of release 1.6 caught that mutant and 28 of 30 over
all modules and 19 of 20 in control logic. Its survivors are of the kinds
of section Mutants: the context SRAM output register loaded after a write,
the core clock at the test input of ``u_spi_clk_mux`` stuck at 0, and the
lost reset of ``header_last_q``, in ``u_core.u_ingress3``.

Release 1.7 tests
-----------------

Release 1.7 mends the start time of a cut-through frame whose byte 19 is a
partial last byte, as ECO 3. Its checks are the patch
``eco/eco3/bench.patch``, which ``make eco3-sources`` applies after the
patches of releases 1.5 and 1.6, with the RTL patch of ECO 3, to a copy of
the sources in ``build/eco3``.

The bench now counts a partial last byte as one received byte, as the
specification keeps it (section MAC receiver). A frame of 19 bytes and one
to three dibits is therefore expected as a bad frame of 20 bytes, cut
through whole with its 16 bytes ahead of the FCS and the inverted FCS, and
counted in ``RX_FRAMES`` and ``RX_BAD``. The change reaches every run, and
each run passes with it on release 1.7.

=============  ==========================================================================
run            new checks
=============  ==========================================================================
``corners``    twelve frames of 19 bytes and one, two or three dibits, three from each
               port (0 to 2, 1 to 3, 2 to 0 and 3 to 1), each behind a good 64-byte
               frame with a gap that puts the byte 19 time of the frame ahead either
               early or late for the short frame, and with another good frame 48 cycles
               behind it; the short frame must start exactly 12 REF_CLK edges after its
               last dibit, and both good frames 12 edges after their own byte 19
=============  ==========================================================================

The gaps are whole bytes, since the PHY model sets gaps in bytes. With the
time of the frame ahead kept, gaps of 26 to 56 bytes (25 with three dibits)
start the short frame 13 to 137 edges late, and the others 9 to 11 edges
after its last dibit. The cases take gaps on both sides and next to both
bounds.

Release 1.6 is the planted fault of these checks. ``make eco3-bench-bad``
applies the bench patch to a copy of release 1.6 and passes only when the
``corners`` run fails, with no error before the note of the partial byte
19 frames and a start of one of them as the first error after it. On
release 1.6 each of the 12 short frames starts 9 to 137 edges after its
last dibit, and the good frame behind each of the 6 late ones is as late.
The target runs in ``make ci``, with sign-off's lock, design and bench
checks on the copy (``make eco3-function``) and its early check on the
copy's synthesized netlist (``make eco3-early``).

The checks leave out tagged frames, a short frame that waits in the egress
queue (whose start is untimed), routes other than port p to port p^2, and
short frames from all four ports at once. The value of the partial byte is
not observable, since egress drops it with the FCS. In the early cases the
good frame behind the short one leaves on time on release 1.6 as well, so
only the short frame shows the fault there.

On sign-off run ``signoff-19`` (``make signoff`` of ``7637ffb``) the bench
of release 1.7 caught 28 of 30 mutants over all modules and 19 of 20 in
control logic, with the three survivors of release 1.6's kinds (section
Mutants).

The failure message of the ``errors`` run for a lost ``RX_BAD`` event
builds its format from a concatenation of two literals. The project's
simulator prints it as text, but the bench build of sign-off, which uses
Verilator, may print it as a number; the run fails either way. This was
seen on a draft of the release 1.7 checks written the same way, and was
not run for the ``errors`` message itself.
