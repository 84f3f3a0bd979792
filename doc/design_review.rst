Design review
=============

The plan of Beguinet-IEC was reviewed before design work by reviewers who had
only the requirements and the plan. Each finding below came with a concrete
failing case. The specification carries every fix, and the last column names
the testbench run (``+test=NAME``), script or sign-off check that covers it.
A second reading of the plan found cases 10 to 13. Cases 14 to 16 came from
the first runs of the testbench and of synthesis, and changed the
architecture, so they are kept here with the same columns.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Port 0 cuts through back-to-back 64-byte frames to port 2. With "egress
       port idle" as the start rule the decision for each frame waits for an
       idle status to return through a synchronizer, and the latency grows by
       17 cycles a frame (28, 45, 62 ...).
     - high
     - An egress unit is free once the previous frame's last word is in the
       transmit FIFO. The transmitter holds a start through the gap and raises
       ``tx_en`` on the edge that ends it.
     - ``workload``: at least 100 frames a port, every latency equal to the
       first and at most 40 cycles
   * - 2
     - A core datapath reset clears the egress start event and the TX FIFO
       write pointer while MAC 2 runs on, so MAC 2 reads a stale word and raises
       ``tx_en``. A MAC reset zeroes its RX write pointer and ingress reads ten
       stale words.
     - high
     - Both ends of every crossing are reset when either domain is, each
       released by its own synchronizer. A crossing is ready only with both
       ends out of reset. The side that stays up ends a frame in progress as
       bad.
     - ``resets``: core datapath, each MAC, SPI chip select and chip reset in
       mid-traffic, with an access in the first cycle after each
   * - 3
     - SPI_SCK is idle between transfers, so a synchronized SPI reset release
       happens only on the first two edges of the host's first transfer, and
       the first write after a chip reset goes to a wrong address.
     - high
     - The shifter and bit counter are cleared asynchronously while
       ``spi_cs_n`` is high or ``rst_n`` is low. The release is timed by
       ``spi_cs_n`` against SPI_SCK.
     - ``spi``: first transfer after a chip reset with SPI_SCK idle
   * - 4
     - Side by side with a 40 um channel the two 256x64 SRAMs need 1,609 um,
       and a 1,722 um core at 53% leaves 1,432 um west of the keep-out.
     - high
     - The context SRAMs are stacked in the north band west of the keep-out,
       facing one reload channel.
     - floorplan stage and ``make check-floorplan``
   * - 5
     - At about 40 bits a cell, 13 cells need 520 bits, but a context is
       512 bits.
     - medium
     - A plane is 512 bits for every ARRAY_CELLS from 8 to 16, with 32 shared
       bits and at most 30 bits a cell.
     - elaboration-time assertion in ``offload_array``, elaborated and
       synthesized at 8, 12 and 16 cells; the model uses the same encoding
   * - 6
     - Indexed by the low byte of the frame ID, a Sync (0x0002), a Follow_Up
       (0x0802) and a Pdelay_Req (0x0202) all read the row of cyclic frame
       0x8002. An unmatched frame has no context.
     - medium
     - Each classifier entry carries a table base. The row is the base plus
       the frame ID minus the low bound, modulo 256. Unmatched frames take the
       port's default register and pass the array unchanged.
     - ``lookup``
   * - 7
     - A context takes 16 SPI writes (20.5 us) while a port reloads every
       6.72 us, so a reload reads a mix of old and new words. A frame between
       the two writes of a classifier entry matches a mixed entry.
     - medium
     - Classifier entries commit from shadow registers on their last word. A
       context in use is changed by writing a spare one and retargeting the
       entry.
     - ``retarget``: every frame matches the old or the new context, never a mix
   * - 8
     - A registered carry into the upper time bits makes the time 2^32 ns
       early for one cycle after each wrap, and a stamp lands there about
       every 9 minutes at peak load.
     - medium
     - The whole 96-bit addition is done in one cycle.
     - ``time_wrap``: residence and ``sync_in`` capture across a wrap of
       ns[31:0]
   * - 9
     - In shift and capture every port register is on CORE_CLK through one
       of three trees of different depth, and sign-off holds them within
       300 ps of their mean.
     - medium
     - Test clock muxes at the tree roots beside the clock pads, and all three
       trees built to one insertion target of about 3.0 ns.
     - sign-off ``clocks`` in shift and capture, and the insertion and skew
       script in every mode
   * - 10
     - With four busy ports a half-word gets 6 steps, but a port alone could
       get 24 from a work-conserving scheduler, so ``r0 = r0 + IMM`` gives a
       different result depending on other ports' traffic.
     - high
     - Every payload half-word in the slot gets exactly six steps, phases 0
       to 5. Spare cycles only make them finish earlier.
     - ``array``: the same programs with one port alone and with all ports
       busy give the same results
   * - 11
     - A host soft reset clears the REF_CLK end of a crossing asynchronously,
       at any time relative to REF_CLK, while ``mac_tx`` runs on. Some of its
       flip-flops see the old value and some the new, so its state machine can
       hang.
     - high
     - A soft reset is asserted synchronously in the domain that stays up,
       after its own synchronizer, and the resetting side is held until that
       side acknowledges. Only ``rst_n`` asserts asynchronously.
     - ``resets`` (core datapath and MAC resets in mid-frame)
   * - 12
     - An entry for EtherType 0x8892 with IDs 0x8000 to 0xBFFF and base 0
       maps ID 0x80F0 onto row 0xF0, the row of a PTP entry, and IDs 0x8000
       and 0x8100 share a row.
     - medium
     - Each entry has a row count (ROWS). Offsets beyond it use the base row,
       so a wide range can occupy one row. Entries must not have overlapping
       row ranges.
     - ``lookup``: a wide range with one row, and entries whose IDs share a
       low byte
   * - 13
     - A tagged frame followed by an untagged one to the same egress port: with
       the header ending after the frame ID, the second frame's header ends 4
       bytes earlier relative to the gap, and its start comes 82 cycles after
       its last header bit.
     - high
     - The classification header is the first 20 bytes of every frame, tagged
       or not, and every cut-through starts from that point.
     - ``mixed``: a tagged frame then untagged ones, every latency equal and at
       most 40
   * - 14
     - Port 0 cuts through back-to-back frames to port 2. The start event
       crosses into REF_CLK and the receive words into CORE_CLK through
       synchronizers, and as the clocks' phase drifts the latency moves between
       27 and 30 core cycles from frame to frame.
     - high
     - The receiver notes the REF_CLK cycle of byte 19, the descriptor carries
       it, and the transmitter raises ``tx_en`` ten cycles later. All four MACs
       share REF_CLK, so the latency is 36 core cycles on every frame.
     - ``workload`` and ``mixed``: every latency equal to the first
   * - 15
     - A Sync frame gets 2360 ns of residence added where 2400 ns passed at
       the pins, because the receive SFD event toggles one edge after the SFD
       is sampled and the transmit event one edge before the far end samples
       it.
     - medium
     - The transmit SFD event toggles two edges later, so both stamps lie the
       same distance from the pins.
     - ``ptp`` and ``time_wrap``: correction within 4 core cycles of the
       residence at the pins
   * - 16
     - The first synthesis at 12 array cells gives 133,569 cells against about
       32,000 planned, because the kit has no flip-flop with an enable and no
       clock gate was inferred.
     - medium
     - The array has 8 cells, the size nearest the plan, and synthesis infers
       clock gates: 92,604 cells. The remaining excess comes from 22,917
       registers against an estimate of 11,000, and stays open.
     - cell count by unit and by array size with the runs; sign-off size check
