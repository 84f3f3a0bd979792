ECO 1 on release 1.4
====================

Release 1.5 adds bit 5 (``RX_BAD``) to ``IRQ_STATUS`` and ``IRQ_ENABLE`` and
sets the revision in ``ID`` to 0x02. It is built as an ECO on the final
database of release 1.4 (layout run ``final-11``): the change is put into
that database as a scripted stage, ``flow/eco1.tcl``, and no floorplan,
placement, clock tree or full route is run again. The database holds no
spare cells, so the new cells take free sites and the change reaches the
base layers.

The patch
---------

The RTL change is ``eco/rtl.patch``, nine lines of ``reg_bank.sv``: the
interrupt registers and their events grow to six bits, with ``|ev_rx_bad``
as bit 5, the write and read of ``IRQ_ENABLE`` and ``IRQ_STATUS`` take bit 5,
and ``REVISION`` becomes 0x02. The bench change is ``eco/bench.patch`` on the
locked bench. ``make eco1-sources`` applies both to a copy in ``build/eco1``,
and ``make eco1-synth`` synthesizes that copy, which is the reference of
sign-off's equivalence check. The layout does not take that netlist, whose
81,347 cells are arranged differently from the 81,849 of release 1.4's
synthesis. ``flow/eco1_logic.tcl`` writes the change into the database at
the interrupt logic, the read multiplexer and the revision constants:

==================================  ==========================================================
logic                               cells
==================================  ==========================================================
``irq_status_q[5]``                 a scan flop on the CORE_CLK leaf of bit 4, and its next
                                    state: an inverter of write data bit 5, an o21ai with the
                                    existing clear of ``IRQ_STATUS``, a nor4 of the four ports'
                                    ``ev_rx_bad`` registers and a nand2
``irq_enable_q[5]``                 a scan flop on the gated clock of ``IRQ_ENABLE``, loaded
                                    from write data bit 5 like bits 0 to 4
``irq_q``                           an a21o that adds ``irq_status_q[5] & irq_enable_q[5]``
read of bit 5                       an a22oi on the existing read selects of ``IRQ_STATUS``
                                    and ``IRQ_ENABLE``, and a nand2b into
                                    ``register_rdata_q[5]``
revision                            a decode of address 0 from ``read_addr_q`` (three nor4, a
                                    nor3 and a nand4), an and2 that clears
                                    ``register_rdata_q[0]`` and a nand2b that sets
                                    ``register_rdata_q[1]`` when ``ID`` is read
==================================  ==========================================================

The clear of ``IRQ_STATUS`` and the two read selects are taken from the
gates of bit 4, which the script finds through the pins of
``irq_status_q[4]`` and ``irq_enable_q[4]`` and checks for their cell.

Scan
----

``irq_status_q[5]`` goes into chain 3 behind ``irq_status_q[4]``, and
``irq_enable_q[5]`` into chain 2 behind the nearest register bank flop of
that chain, ``counter_q[634]``, 64 um away. The chains then hold 5,742
flops each, and the ECO writes their new order to ``chains.txt`` in its
folder, which the scan shift check reads.

Placement and repair
--------------------

Every start cell is held in place while the new cells are placed: each new
register beside its bit-4 twin, and each gate at the mean place of the
cells that it drives, then legalized into the sites that the fill left. The
setup and hold repair runs with every start cell and net set dont_touch but
for the 48 nets of the change. The first trial, ``eco1-1``, repaired the
whole chip, and its hold repair with scan_en free added 4,322 buffers for
ends under the 0.1 ns margin on the final parasitics, which sign-off had
passed, after which the capture setup repair rewired 2,437 nets. It was
stopped there.

The new loads on the outputs of ``read_addr_q`` slowed the read of the other
``register_rdata_q`` bits to -0.48 ns on the flow's estimates, and the
setup repair put 9 buffers between those registers and the new decode.
No hold buffer was needed: every new end met the 0.1 ns margin.

=========================  =====  ===============================================
cells added                count  kinds
=========================  =====  ===============================================
registers                  2      ``sg13g2_sdfrbpq_1``
logic of the change        14     see above
setup repair               9      7 ``sg13g2_buf_1``, one ``sg13g2_inv_2``, one
                                  ``sg13g2_inv_4``
hold repair                0
all                        25     no cell removed, resized or moved
=========================  =====  ===============================================

The hold buffers of the ECO by endpoint kind are therefore 0 scan inputs,
0 functional ends and 0 capture-mode inputs. ``make hold-buffers`` on the
ECO's netlist and DEF counts the same 5,589 hold buffers as on ``final-11``
(run record *Hold buffers of final-11 and final-8*).

Routing
-------

The wires of the 57 nets whose pins changed are taken off and routed
again by an incremental global route and detailed routing, with antenna
repair on them. Detailed routing ended with no marker and no antenna
violation, and the fill was put back into the freed rows. The clock leaf of
``irq_status_q`` and the gated clock of ``IRQ_ENABLE`` are among the
rerouted nets, since each gained a sink.

Sign-off
--------

``make signoff`` from a clean checkout of ``deb56ba`` rebuilt release 1.4
as layout run ``final-13``, whose final DEF has the layout digest of
``final-11`` (``bb9ea36d4cdeefc8``, the digest of the own EM check, which
compares the routing blockages as a set). Sign-off run ``signoff-13``
judged it in ``SIGNOFF PASS`` with 28 checks passed. The ECO stage then
built layout run ``eco1-b``, whose final DEF has the digest
``19d30677463f8532`` of the earlier work-area run ``eco1-a``, and sign-off
run ``signoff-14`` judged it in ``SIGNOFF PASS`` with 29 checks passed,
``frozen`` and ``goals`` among them:

.. code-block:: text

   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS beguinet_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

=========================  ============================  ==============================
figure                     release 1.4 (``signoff-13``)  release 1.5 (``signoff-14``)
=========================  ============================  ==============================
cells moved                --                            0
cells added                --                            25 (no fill or decap cell)
cells removed or resized   --                            0 and 0
nets rerouted              --                            105
setup, field mode, slow    +0.388 ns                     +0.180 ns
setup, capture, slow       +0.547 ns                     +0.180 ns
setup, shift, slow         +3.095 ns                     +3.095 ns
hold, every mode, fast     +0.086 ns                     +0.086 ns
power at ``workload``      52.61 mW                      52.63 mW
clock network power        24.96 mW                      24.97 mW
IR drop at 1.25 x peak     3.386 mV                      3.386 mV
=========================  ============================  ==============================

The worst setup path of release 1.5 in the field and capture modes runs
from ``u_core.u_regs.read_addr_q[13]`` to ``register_rdata_q[11]`` at
+0.180 ns, followed by ``register_rdata_q[12]`` at +0.245 ns. These are the
read multiplexer paths that gained the loads of the revision decode, where
the flow's repair left +0.36 ns on its own extraction. The worst path of
release 1.4, a context SRAM read at +0.388 ns, is unchanged. The revision
decode thus cost 0.21 ns of field-mode setup margin (+0.388 to +0.180 ns).
A metal ECO has to decode the read of ``ID`` from ``read_addr_q`` on its
own, since it cannot reach into the synthesized read multiplexer. A
synthesized RTL change would put the new revision into the read
multiplexer's constants, so that no separate decode is needed and the
outputs of ``read_addr_q`` keep their release 1.4 loads. The worst
hold end at the fast corner is still ``u_core.u_mac3.u_rx.index_q[3]``
from the receive FIFO at +0.086 ns.

Every own check passed on the ECO's layout in the same ``make signoff``
except the scan shift, which stopped because the simulator had no model of
the bond pads that the ECO's final netlist holds (the release level checks
its placed netlist, which has none). With the bond pad's model added
(commit ``3c6da03``), ``make eco1-scan-shift`` on the same build shifted all
four chains (5,742 flops each) at their length in 34 s.
The stricter antenna deck found no marker on either GDS.

Clean sign-off of a4551e8
-------------------------

``make signoff`` from a clean checkout of ``a4551e8``, with 8 layout
threads and 12 sign-off cores, built both layouts again: ``final-14``
with the digest of ``final-11`` (``bb9ea36d4cdeefc8``) and ``eco1-c`` with
that of ``eco1-b`` (``19d30677463f8532``). Sign-off run ``signoff-15``
judged release 1.4 and ``signoff-16`` the ECO, each with ``--record``:

.. code-block:: text

   PASS  lvs          26 of 26 items passed, 4905 s
   SIGNOFF PASS beguinet: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS  frozen       7 of 7 items passed, 892 s
   PASS  lvs          26 of 26 items passed, 5274 s
   PASS  mutants      2 of 2 items passed, 5690 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS beguinet_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The figures of ``signoff-16`` equal those of ``signoff-14`` in the table
above, and its record in ``signoff.csv`` is the same, figure for figure.
Every own check of both levels passed in that run, the ECO's scan shift
among them (all four chains at 5,742 flops, 0 of 65 bits wrong on each)
and its four-state reset (6,558 pins and register bits, 0 unknown). The
stricter antenna deck found 0 markers on the GDS of ``final-14``.
The stricter antenna deck found 0 markers on the ECO's GDS. The reports ``eco1_ir_report.rst``, ``eco1_em_report.rst``,
``eco1_pad_plan.rst`` and ``eco1_power_breakdown.rst``, and those of the
release level, were written again by this run with the same figures.

Release 1.5
-----------

Run ``release-6`` (``signoff run signoff/beguinet_eco1.toml --release``)
judged the files of this build from the work area at commit ``c717fc8``, in
5,136 s on 12 cores:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  frozen       7 of 7 items passed, 914 s
   PASS  drc          3 of 3 items passed, 4270 s
   PASS  mutants      2 of 2 items passed, 4992 s
   PASS  lvs          26 of 26 items passed, 5113 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS beguinet_eco1: 31 passed; not applicable: rebuilt, levels, faults

What failed or was not run
--------------------------

- Trial ``eco1-1`` repaired the whole chip and was stopped (section
  Placement and repair).
- The first ECO sign-off run, ``signoff-12``, ended on its goals, because
  a goal named ``nets_rerouted`` reused the name of sign-off's own figure.
  The goal is now ``eco_nets_rerouted``.
- The scan shift of the ECO level failed in ``make signoff`` of
  ``deb56ba`` as above, and passed in the clean ``make signoff`` of
  ``a4551e8``.
- CI took 1,337 s in its last timed run, over the 20-minute aim, because
  sign-off's build of the ECO bench spends about 16 minutes compiling one
  file (the README, section Build and test).