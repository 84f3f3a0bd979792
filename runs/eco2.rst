ECO 2 on release 1.5
====================

Release 1.6 repairs three reset defects of release 1.5. It is built as an
ECO on the final database of release 1.5 (layout run ``eco1-c``), by the
scripted stage ``flow/eco2.tcl`` with the edits of ``flow/eco2_logic.tcl``,
in the way that ECO 1 was built on release 1.4 (*ECO 1 on release 1.4*).

The defects
-----------

All three were reproduced at the pins of the chip top on release 1.5, with
the bench checks that now fail on it (``make eco2-bench-bad``).

- Egress wrote the rest of a frame into its MAC's transmit FIFO when the
  MAC's reset was released before egress had read the frame to its end
  flag, because ``tx_accept = tx_ready || !mac_ready`` discarded words only
  while ``mac_ready`` was low. With more than eight words left the FIFO
  filled and ``busy_q`` never cleared, so the port stopped for good and the
  source port ran out of buffer slots. With fewer, the tail led the next
  frame out of the port.
- The transmitter took a core datapath reset in any dibit of the preamble
  or the data and went to the FCS at once, so the frame ended inside a
  byte, or after the preamble without an SFD.
- The datapath reset cleared the CORE_CLK end of the ``sync_out`` toggle,
  whose REF_CLK end took the change for a new multiple and pulsed
  ``sync_out``. It also cleared the ``sync_in`` synchronizer, so a level
  still high at the release counted as a rising edge.

The patch
---------

The RTL change is ``eco/eco2/rtl.patch``, applied after the patches of
ECO 1 to a copy in ``build/eco2``:

- ``egress.sv`` gains ``cut_q``, set while ``busy_q`` with the MAC in reset
  and held until ``busy_q`` clears. Egress takes ``mac_up = mac_ready &&
  !cut_q`` wherever it took ``mac_ready``, and the MAC sees ``tx_valid_q &&
  !cut_q``.
- ``mac_tx.sv`` abandons on a core reset only in the data state where
  ``left_q[1:0]`` is 0, the first dibit of a byte. A frame in its preamble
  goes on to the data state first.
- ``tsu.sv`` takes the chip reset of the register bank (``bank_rst_n``) for
  the ``sync_in`` synchronizer, its edge register and the ``sync_out``
  toggle, whose REF_CLK ends already follow the chip reset alone.

``make eco2-synth`` synthesizes the copy into the reference of sign-off's
equivalence check, with 22,972 registers: those of release 1.5 under the
same names, and the four ``cut_q``.

Edits of the database
---------------------

The edits start from named registers. Where a register output feeds logic
of several units, each load, found behind buffers and inverters, is given
to a unit by the registers that its output reaches, and the script stops
on a load that reaches the unit under change and others.

==================================  ==========================================================
change                              cells and pins
==================================  ==========================================================
``cut_q``, each egress unit         a scan flop on a CORE_CLK leaf beside ``busy_q``, with
                                    an inverter, an o21ai and a nor2b for its next state from
                                    ``busy_q``'s D input, ``busy_q`` and ``mac_ready_q``
``mac_up``, each egress unit        a nor2b and a nand2b for both polarities; the 11 to 13
                                    gates of egress that read ``mac_ready_q`` take them
MAC's ``tx_valid``, each port       a nor2b in front of the transmit FIFO's write gate; at
                                    port 1 that gate also fed egress, so a copy of it and of
                                    one inverter serve the FIFO
transmitter abandon, each port      an inverter, a nor4, an xor2, a nor2b and a nand2b give
                                    the core reset held off in the preamble and inside a
                                    byte, into the one a21oi that joins the reset with the
                                    state register; three transmitters take the state
                                    through a buffer to stay within the fanout limit
time-stamp unit                     no cell; four reset pins move from the datapath reset
                                    tree to nets of the bank reset tree
==================================  ==========================================================

The abandon gate is the load of the core reset whose other inputs come
from the two ``state_q`` registers alone. At each port exactly one gate is
found, an ``sg13g2_a21oi_1`` on the inverted reset, and the script stops
otherwise. Gates of either polarity that no load took are removed before
placement.

Scan
----

Each chain takes one cut register, so that the four chains hold 5,743
flip-flops each and stay balanced within one. Ports and chains are matched
for the least total distance: the cut registers of ports 0 and 2 go right
behind their ``busy_q`` in chains 1 and 3, and those of ports 1 and 3 behind
the nearest pair of CORE_CLK flip-flops of chains 0 and 2, 609 and 294 um
away, so that no lockup latch is needed. The ECO writes the new order to
``chains.txt`` in its folder.

Placement and repair
--------------------

Every start cell is held in place. Each cut register goes beside its
``busy_q`` and each gate at the mean place of its loads, and detailed
placement puts them into the free sites. The repair runs on the 100 nets of
the change with every other cell and net set dont_touch, as in ECO 1.
Before it, the unbuffered ``mac_up`` and abandon nets left -4.74 ns of
setup in the field mode at the clock gate enables of egress 3 and -2.30 ns
at the CRC of transmitter 3 (TNS -1,124 ns); the setup repair added 30 buffers and inverters and
the hold repair 2 buffers, after which the flow's estimates were back at
+0.36 ns (field), +0.10 ns (capture) and +0.24 ns (shift), with hold at
+0.11 ns.

=========================  =====  ===============================================
cells added                count  kinds
=========================  =====  ===============================================
registers                  4      ``sg13g2_sdfrbpq_1``
logic of the change        49     see above, with 3 fanout buffers
setup repair               30     buffers and inverters, 1 to 16 in drive
hold repair                2      ``sg13g2_buf_1``
all                        85     no cell removed, resized or moved
=========================  =====  ===============================================

Routing
-------

The wires of the 155 nets whose pins changed are taken off and routed
again by an incremental global route and detailed routing, with antenna
repair on them, and the fill is put back into the freed rows.

Trials
------

The work area built the ECO five times before the committed stage:

- The first build left gates of the unused polarity without a load and
  stopped in placement; they are now removed.
- ``eco2-1`` gave a new cell the name of a net, which the netlist that
  sign-off writes cannot hold, so its equivalence check could not read it.
  Cells and nets now have names of their own.
- ``eco2-2`` passed ``equiv``, ``frozen``, ``structure`` and ``crossings``
  with each cut register behind its own ``busy_q``, which put three into
  chain 1 (5,745, 5,742, 5,742 and 5,743 flip-flops) against the rule of
  chains balanced within one.
- ``eco2-3`` balanced the chains and failed sign-off's fanout limit of 8 at
  six pins: two clock leaves that gained a cut register, two bank reset
  nets and two transmitter state registers, each at 9.
- ``eco2-4`` chose clock leaves and reset nets with room and buffered the
  state registers, but a new buffer adds a load of its own, so two state
  registers still drove 9. The stage now takes a buffer of the register
  that has room, or moves the scan load behind the new buffer.

The committed stage built ``eco2-a``, on which sign-off's ``electrical``,
``slack``, ``frozen`` and ``equiv`` checks passed, with setup +0.181 ns and
hold +0.086 ns, and the scan shift of all four chains at 5,743 and the
four-state reset passed.

Sign-off
--------

``make signoff`` from a clean checkout of ``e91caee`` rebuilt release 1.4
and release 1.5 with the layout digests of ``final-11`` and ``eco1-c``,
and then ECO 2 as layout run ``eco2-b``, whose final DEF equals that of
``eco2-a`` byte for byte (digest ``3b624f136f37b160``). Sign-off run
``signoff-17`` judged it with ``--record`` in 51 minutes on 12 cores, and
the whole target ended with status 0 after 3,778 s:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 394 s
   PASS  equiv        6 of 6 items passed, 819 s
   PASS  bench        17 of 17 items passed, 1228 s
   PASS  slack        51 of 51 items passed, 2294 s
   PASS  mutants      2 of 2 items passed, 3026 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS beguinet_eco2: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Every own check passed in the same run: clock report, trunk, EM, IR,
keep-out, pad plan, power report, the scan shift of all four chains at
5,743 and the four-state reset. The stricter antenna deck found 0 markers
on the GDS. The release run ``release-7`` then judged the files of that
build in the work area at ``d45c334``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  lvs          26 of 26 items passed, 3214 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS beguinet_eco2: 31 passed; not applicable: rebuilt, levels, faults

========================  ============================  ============================
figure                    release 1.5 (``signoff-16``)  release 1.6 (``signoff-17``)
========================  ============================  ============================
cells added to the start  25                            85
nets rerouted             105                           193
setup, field and capture  +0.180 ns                     +0.181 ns
setup, shift              +3.095 ns                     +3.094 ns
hold, every mode, fast    +0.086 ns                     +0.086 ns
power at ``workload``     52.63 mW                      52.67 mW
clock network power       24.97 mW                      24.99 mW
IR drop at 1.25 x peak    0.353% (VSS)                  0.353% (VSS)
control mutants caught    19 of 20                      18 of 20 (19 on ``signoff-18``)
========================  ============================  ============================

The worst setup path is still the read of ``register_rdata_q[11]`` from
``read_addr_q[13]``, and the worst hold end the receive FIFO of MAC 3. The worst
recovery slack of the field mode is +1.603 ns, at the receive FIFO of MAC
2, and the worst pulse-width slack +2.205 ns, at the clock pin of the cut
register of egress 1.

Sign-off with the bench of release 1.6
--------------------------------------

Commit ``c249f48`` added cut-and-release cases at egress 0 and 1 to the
bench, and ``d55326a`` PTP event frames that egress starts before the SFD
of a short cut-through frame ahead of them, which catch a start and SFD
count clear with ``!mac_up`` inverted (``make eco2-sfd-match-bad``).
``make signoff`` from a clean checkout of ``d55326a``, at 4 layout threads,
rebuilt all three levels with the layout digests above; its layout run
``eco2-c`` equals ``eco2-b`` byte for byte. Sign-off run ``signoff-18``
judged it with ``--record`` in 63 minutes on 12 cores, wrote the same 17
figures as ``signoff-17``, and the whole target ended with status 0 after
4,695 s:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 399 s
   PASS  equiv        6 of 6 items passed, 1015 s
   PASS  bench        17 of 17 items passed, 2050 s
   PASS  slack        51 of 51 items passed, 2073 s
   PASS  coverage     3 of 3 items passed, 2696 s
   PASS  mutants      2 of 2 items passed, 3774 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS beguinet_eco2: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The bench caught 28 of 30 mutants and 19 of 20 in control logic, mutant
101 among them, with 99.66% of lines and 99.17% of branches. The three
survivors are of the kinds that the verification plan gives in section
Mutants: the context SRAM output register loaded after a write, the core
clock at the test input of ``u_spi_clk_mux`` stuck at 0, and the lost
reset of ``header_last_q`` in ``u_core.u_ingress3``. Every own check
passed in the same run, and the stricter antenna deck found 0 markers. The
release run ``release-8`` then judged the files of that build in the work
area at ``f159edf``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  mutants      2 of 2 items passed, 3766 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS beguinet_eco2: 31 passed; not applicable: rebuilt, levels, faults

What failed or was not run
--------------------------

- ``signoff-17`` and ``release-7`` drew mutant 101, the end term of
  ``busy_next`` inverted in ``u_core.u_egress0``, and the bench of
  ``e91caee`` let it survive, because its cut-and-release cases used
  egress 2 and 3 only. Commit ``c249f48`` adds such cases at egress 0 and
  1, and ``signoff-18`` below caught the mutant with them.
- The trials ``eco2-1`` to ``eco2-4`` above.
