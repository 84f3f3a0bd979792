Beguinet-IEC release notes
==========================

Release 1.7
-----------

Release 1.7 is release 1.6 with a third engineering change, ECO 3, which
mends the start time of a cut-through frame whose byte 19 is a partial
last byte. It is built as an ECO on the routed database of release 1.6
(layout run ``eco2-c``), so again every mask changes. The registers, their
addresses and reset values, ``ID`` (0xBE61_0802) and the scan chains are
those of release 1.6.

What changed since release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A cut-through frame of 19 bytes and one to three dibits starts 12
  REF_CLK edges after its last dibit, like every cut-through frame. Each
  receiver takes its byte 19 time at every dibit of byte 19, so that the
  last one sets it, and the frames behind such a frame start on time.
- Each receiver gains six gates for the new byte 19 term. The old term's
  last gate stays in place with its output open.
- The GDS no longer holds the TopVia2 arrays that the power grid stage of
  release 1.4 put inside the 6 ``VDD`` and 6 ``VSS`` pads and their bond
  pads, over the cells' own cuts (35 x 35 cuts on each of the 12 bond
  pads, 33 x 7 on the ``vdd`` pin of each ``VDD`` pad). The merged cuts
  broke the kit's rules TV2.a and TV2.b in releases 1.4, 1.5 and 1.6. The
  pads stay joined to the supply links through their own cuts.
- The RTL and bench changes are patches in ``eco/eco3``, applied after
  those of releases 1.5 and 1.6 to a copy in ``build/eco3``. The ECO has
  its own sign-off configuration, with the limits of release 1.6.

======================================  ==============================
figure                                  release 1.7
======================================  ==============================
flip-flops added                        0
logic cells added                       29 (5 of them fanout buffers)
repair buffers added                    1 (hold)
antenna diodes added                    0
cells moved                             0
nets rerouted                           115 (sign-off's count)
worst setup slack, field mode           +0.181 ns
worst setup slack, shift mode           +3.094 ns
worst setup slack, capture mode         +0.181 ns
worst hold slack, every mode            +0.087 ns
power at the workload run               52.68 mW (24.99 mW clock)
scan chains                             4 x 5,743 flip-flops
TopVia2 arrays taken out of the pads    18 (16,086 cuts)
sign-off verdict, whole chip            PASS (``signoff-20``)
release run                             PASS (``release-10``)
======================================  ==============================

The figures come from the clean ``make signoff`` of commit ``d5c098f``
(layout run ``eco3-b``, sign-off run ``signoff-20``). The run record *ECO 3
on release 1.6* gives the edits, the trials and what failed.

How it was judged
~~~~~~~~~~~~~~~~~

``make signoff`` was run from a clean checkout of commit ``d5c098f`` with
4 layout threads and 12 sign-off cores, in 10,204 s, sharing the machine
with other runs for part of that time. It rebuilt releases 1.4, 1.5 and
1.6 with the layout digests of ``final-11``, ``eco1-c`` and ``eco2-c``,
built ECO 3 as layout run ``eco3-b`` (digest ``264b77a81caeef19``) and
judged it in sign-off run ``signoff-20``, with ``--record``: ``SIGNOFF
PASS`` with 29 checks passed. Every own check of the level passed in that
run, the scan shift of all four chains at 5,743 flip-flops, the four-state
reset and the kit's DRC decks on the pad ring (no marker of the design)
among them, and the stricter antenna deck found 0 markers. The bench
caught 28 of 30 mutants and 19 of 20 in control logic. The release run ``signoff run signoff/beguinet_eco3.toml --release`` (``release-10``) then judged the files of that build in the work area, at commit ``2d28b81``, in 6,897 s on 12 cores, and ended in ``SIGNOFF PASS`` with 31 checks passed, the locked limits compared and the record of ``signoff-20`` matched on 19 of 19 figures. No
locked limits file carries the name of the ECO 3 level, so its
configuration includes the locked limits of the ECO 2 level, which are the
same limits of the specification, and the lock check compares 2 items
where that of release 1.6 compared 3.

An earlier build of release 1.7, layout run ``eco3-a`` of commit
``7637ffb``, passed sign-off (``signoff-19``) and the release run
(``release-9``) with the TopVia2 arrays still in the pads, where sign-off's
drc check reads no cut; it is not the release.

Release 1.6
-----------

Release 1.6 is release 1.5 with a second engineering change, ECO 2, which
repairs three defects of its reset behaviour. It is built as an ECO on the
routed database of release 1.5 (layout run ``eco1-c``), in the same way
as release 1.5 was built on release 1.4, so again every mask changes. The
registers, their addresses and reset values, and ``ID`` (0xBE61_0802) are
those of release 1.5.

What changed since release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A MAC reset during a frame that egress copies no longer hangs the port.
  Egress reads the cut frame to its end flag and discards it, also when the
  MAC's release comes back first, and the next frames leave whole.
- A core datapath reset ends a transmission after whole bytes with the
  inverted FCS, and a frame cut in its preamble after its SFD.
- A core datapath reset starts no ``sync_out`` pulse, and a ``sync_in``
  level held high across it is no edge. The ``sync_in`` synchronizer and
  edge register and the ``sync_out`` toggle follow the chip reset alone.
- Each egress unit gains one flip-flop. One goes into each scan chain, so
  the chains hold 5,743 flip-flops each.
- The RTL and bench changes are patches in ``eco/eco2``, applied after
  those of release 1.5 to a copy in ``build/eco2``. The ECO has its own
  sign-off configuration, with the limits of release 1.5.

======================================  ==============================
figure                                  release 1.6
======================================  ==============================
flip-flops added                        4
logic cells added                       49 (3 of them fanout buffers)
repair buffers added                    32 (30 setup, 2 hold)
antenna diodes added                    0
cells moved                             0
nets rerouted                           193 (sign-off's count)
worst setup slack, field mode           +0.181 ns
worst setup slack, shift mode           +3.094 ns
worst setup slack, capture mode         +0.181 ns
worst hold slack, every mode            +0.086 ns
power at the workload run               52.67 mW (24.99 mW clock)
scan chains                             4 x 5,743 flip-flops
sign-off verdict, whole chip            PASS (``signoff-18``)
release run                             PASS (``release-8``)
======================================  ==============================

The figures come from the clean ``make signoff`` of commit ``d55326a``
(layout run ``eco2-c``, sign-off run ``signoff-18``), whose layout and
recorded figures equal those of ``e91caee`` (``eco2-b``, ``signoff-17``).
The run record *ECO 2 on release 1.5* gives the edits, the trials and what
failed.

How it was judged
~~~~~~~~~~~~~~~~~

``make signoff`` was run from a clean checkout of commit ``d55326a`` with
4 layout threads and 12 sign-off cores, in 4,695 s. It rebuilt release 1.4
and release 1.5 with the layout digests of ``final-11`` and ``eco1-c``,
built ECO 2 as layout run ``eco2-c`` (digest ``3b624f136f37b160``, that of
``eco2-b`` from ``e91caee`` at 8 threads) and judged it in sign-off run
``signoff-18``, with ``--record``: ``SIGNOFF PASS`` with 29 checks passed.
Every own check of the level passed in that run, the scan shift of all four
chains at 5,743 flip-flops and the four-state reset among them, and the
stricter antenna deck found 0 markers. The bench caught 28 of 30 mutants
and 19 of 20 in control logic. The release run ``signoff run
signoff/beguinet_eco2.toml --release`` (``release-8``) then judged the
files of that build in the work area, at commit ``f159edf``, in 3,778 s on
12 cores, and ended in ``SIGNOFF PASS`` with 31 checks passed, the locked
limits compared and the record of ``signoff-18`` matched on 19 of 19
figures.

The earlier pair, ``signoff-17`` (``make signoff`` of ``e91caee``) and
``release-7`` (at ``d45c334``), passed on the same layout with the bench
of that commit, which left the end term of ``busy_next`` in egress 0 as a
surviving control mutant (18 of 20). The bench of release 1.6 adds
cut-and-release cases at egress 0 and 1, which catch it, and PTP event
frames that egress starts before the SFD of a short frame ahead of them.

Release 1.5
-----------

Release 1.5 is release 1.4 with one engineering change, ECO 1. It adds an
interrupt for bad received frames and sets the revision to 0x02. It is built
as an ECO on the routed database of layout run ``final-11``, so the
floorplan, the placement of release 1.4's cells, the clock trees and the
routing of untouched nets stay as they were. The database holds no spare
cells, so the change reaches the base layers and every mask changes.

What changed since release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Bit 5 of ``IRQ_STATUS`` (``RX_BAD``) is set in the core cycle in which the
  ``RX_BAD`` counter of any port counts a frame. It is cleared by writing 1
  and enabled by bit 5 of ``IRQ_ENABLE``, like bits 0 to 4, and an event in
  the cycle of a clear leaves it set.
- The revision field of ``ID`` reads 0x02, so ``ID`` reads 0xBE61_0802.
- The patched netlist is put into the final database of ``final-11``. The
  new cells go into free sites, the new flip-flops into the two shorter scan
  chains, and setup and hold are repaired locally. Only the touched nets are
  routed again, followed by antenna repair, fill and the GDS with its seal
  ring.
- The RTL change is a patch that the build applies to a copy in
  ``build/eco1``, so the sources of release 1.4 are unchanged. The ECO has a
  sign-off configuration of its own with the limits of release 1.4.

======================================  ==============================
figure                                  release 1.5
======================================  ==============================
flip-flops added                        2
logic cells added                       14
repair buffers added                    9 (setup; no hold buffer)
antenna diodes added                    0
cells moved                             0
nets rerouted                           105
worst setup slack, field mode           +0.180 ns
worst setup slack, shift mode           +3.095 ns
worst setup slack, capture mode         +0.180 ns
worst hold slack, field mode            +0.086 ns
worst hold slack, shift mode            +0.086 ns
worst hold slack, capture mode          +0.086 ns
sign-off verdict, sources               PASS (lock, design, bench)
sign-off verdict, whole chip            PASS (``signoff-16``)
release run                             PASS (``release-6``)
======================================  ==============================

The figures come from the clean ``make signoff`` of commit ``a4551e8``
(layout run ``eco1-c``, sign-off run ``signoff-16``), and equal those of
the earlier clean build of ``deb56ba`` (``eco1-b``, ``signoff-14``). The
sources' verdict comes from ``make eco1-function`` in the work area. The
run record *ECO 1 on release 1.4* gives the worst paths and what failed.

How it was judged
~~~~~~~~~~~~~~~~~

``make signoff`` was run from a clean checkout of commit ``a4551e8`` with
8 layout threads and 12 sign-off cores, in 16,561 s (4.6 hours; each level's sign-off waited for the stricter antenna deck, about two hours on one core). It rebuilt release
1.4 as layout run ``final-14``, with the layout digest of ``final-11``
(``bb9ea36d4cdeefc8``), and judged it in sign-off run ``signoff-15``:
``SIGNOFF PASS`` with 28 checks passed, and every own check of the release
level passed, the stricter antenna deck with 0 markers. It then built the
ECO as layout run ``eco1-c``, with the layout digest of ``eco1-b``
(``19d30677463f8532``), and judged it in sign-off run ``signoff-16``, with
``--record``: ``SIGNOFF PASS`` with 29 checks passed, ``frozen`` and
``goals`` among them. Every own check of the ECO level passed in that same
run: clock report, trunk, EM, IR, keep-out, pad plan, power report, the
scan shift of all four chains (5,742 flops each) and the four-state reset.
The stricter antenna deck found 0 markers on the ECO's GDS. The ``lock`` check was not applicable there, outside the
work area. The release run ``signoff run signoff/beguinet_eco1.toml --release``
(``release-6``) then judged the files of that build in the work area, at
commit ``c717fc8``, in 5,136 s on 12 cores, and ended in ``SIGNOFF PASS``
with 31 checks passed, the locked limits compared and the record of
``signoff-16`` matched on 19 of 19 figures.

Release 1.4
-----------

Release 1.4 is the RTL of commit ``53b41e6``, unchanged from release 1.3,
with the layout that the flow builds from a clean checkout of commit
``d5bf215`` (layout run ``final-11``), and the views, reports and records
that come with it. It keeps the function, the pins, the registers and the
die of release 1.3, and ends its global routing overflow.

What changed since release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The antenna diodes at macro pins go in before the first global route, so
  that the route plans their wires with the rest. A second pass after the
  hold repair covers the nets that the hold buffers split. No grid cell
  edge overflows before detailed routing, against 6 tracks on release 1.3.
- The ECO sizes up every driver whose load, scaled to sign-off's maximum
  RC corner, comes within 5% of its Liberty limit. Two ``sg13g2_buf_1``
  became ``sg13g2_buf_2``.
- An own bench of the chip top writes a register over SPI in capture mode
  and reads it back after test mode (``make spi-test-mode``, in CI). It
  catches the stuck SPI test clock that the locked bench misses.

=============================  ===========  ===========
figure                         release 1.3  release 1.4
=============================  ===========  ===========
overflow before detailed       6 tracks     none
routing
power at the workload run      52.57 mW     52.61 mW
clock network                  24.88 mW     24.96 mW
energy per workload frame      120.5 nJ     120.6 nJ
worst setup slack              +0.387 ns    +0.388 ns
worst hold slack               +0.100 ns    +0.086 ns
static drop at 1.25 x peak     0.353%       0.353%
worst supply wire, EM          25.9%        26.8%
=============================  ===========  ===========

How it was judged
~~~~~~~~~~~~~~~~~

``make signoff`` was run from a clean checkout of commit ``d5bf215``. Its
whole sign-off run ``signoff-11``, with ``--record``, ended in ``SIGNOFF
PASS`` with 28 checks passed, every own check passed, and its figures are
in ``runs/signoff.csv``. The release run ``signoff run --release``
(``release-5``) then judged the files of that build in the work area, at
commit ``8467610``, in 50 minutes on 12 cores, and ended in ``SIGNOFF
PASS`` with 30 checks passed, the locked limits compared and the record
matched on 18 of 18 figures. The stricter antenna deck found no marker on
its GDS. The first build of the diode change, ``final-10`` from
commit ``716dff5``, failed sign-off's capacitance check on one pin
(``signoff-10``), which the ECO's sizing answers. The runs are described
in the run records *Antenna diodes before global routing* and *Sign-off of
release 1.4*.

Known misses
~~~~~~~~~~~~

- Three mutants survive the locked bench; one, the stuck SPI test clock, is
  caught by the own bench of test-mode SPI.
- Sign-off's SRAM power is low by about 0.57 mW, against the access counts.
- The droop monitor is a black box in the GDS, and its own layout must
  replace it before tape-out.

Release 1.3
-----------

Release 1.3 is the RTL of commit ``53b41e6``, with the layout that the flow
builds from a clean checkout of commit ``c7d7d48`` (layout run
``final-8``), and the views, reports and records that come with it. It
keeps the function, the pins and the registers of release 1.2, and takes
its power at the ``workload`` run down by 31%.

What changed since release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Registers that loaded data which nothing reads load only when it is
  used: each FIFO row of the MACs has a clock gate of its own on its write,
  the SRAM wrappers' read registers a written clock gate on their read, and
  the frame buffers, the crossbar, the array's reload bus, the egress
  correction field and the SYNC_OUT snapshot an enable. The bench, the
  model and the function at the pins are unchanged.
- Up to 64 register bits share one clock gate, in place of about six.
- The clock trees aim at 120 ps of slew at the registers at the slow
  corner, in place of the libraries' 92.5 ps, which took most of the
  buffers above the leaves away.
- The ECO takes back hold buffers from input paths that miss capture setup
  while their hold margin holds.
- The droop monitor's south pin channels are joined into one opening,
  which ended a short that the router left on the smaller core.
- The droop monitor's views hold an estimated arc from ``enable`` to
  ``count``.
- The netlist has 81,817 cells in place of 87,058, so the core is
  2,270.40 x 2,271.78 um and the die 3,012.0 um square (9.072 mm2, in place
  of 9.232 mm2), at the same 53% starting utilization.

=============================  ===========  ===========
figure                         release 1.2  release 1.3
=============================  ===========  ===========
power at the workload run      76.23 mW     52.57 mW
clock network                  35.35 mW     24.88 mW
energy per workload frame      174.7 nJ     120.5 nJ
worst setup slack              +0.052 ns    +0.387 ns
worst hold slack               +0.107 ns    +0.100 ns
static drop at 1.25 x peak     0.469%       0.353%
worst supply wire, EM          29.0%        25.9%
=============================  ===========  ===========

How it was judged
~~~~~~~~~~~~~~~~~

``make signoff`` was run from a clean checkout of commit ``c7d7d48``. Its
whole sign-off run ``signoff-8``, with ``--record``, ended in ``SIGNOFF
PASS`` with 28 checks passed, every own check passed, and its figures are
in ``runs/signoff.csv``. The release run ``signoff run --release``
(``release-4``) then judged the files of that build in the work area, at
commit ``cc773de``, in 56 minutes on 12 cores, and ended in ``SIGNOFF
PASS`` with 30 checks passed, the locked limits compared and the record
matched on 18 of 18 figures. The stricter antenna deck found no marker on
its GDS. After a last change of the layout scripts, ``make signoff`` from
a clean checkout of commit ``9a2ff11`` (``signoff-9``) rebuilt the same
netlist and final DEF byte for byte and ended in ``SIGNOFF PASS`` as well.
The runs are described in the run record *Sign-off of release 1.3*, and the
power work in *Power at the workload*.

Known misses
~~~~~~~~~~~~

- 6 tracks of global routing overflow are left before detailed routing, on
  four edges west of the array ring; detailed routing ends without a
  marker.
- Three mutants are not shown at the pins; one needs a test-mode SPI run,
  which the locked bench does not have.
- Sign-off's SRAM power is low by about 0.57 mW, against the access counts.
- The droop monitor is a black box in the GDS, and its own layout must
  replace it before tape-out.

Release 1.2
-----------

Release 1.2 is the RTL frozen at commit ``dff4a01``, with the layout that
the flow builds from a clean checkout of commit ``37c9ff4`` (layout run
``final-7``), and the views, reports and records that come with it. The
release run ``release-3`` signed it off.

What changed since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The floorplan fits the SRAMs' top and bottom edges to the global
  router's 7.2 um gcells (the buffer pair channel is 104.42 um, and the
  SRAMs move by whole rows), widens the channel between the context SRAMs
  and the droop monitor's keep-out from 40 to 60 um, and keeps the placer
  out of that channel with soft blockages. Global routing overflow fell
  from 2, 3 and 6 tracks (after the first route, after the hold repair and
  before detailed routing) to 0, 0 and 1.
- The worst setup slack fell from +0.105 ns to +0.052 ns, on a read of the
  counter registers in the register bank; hold is +0.107 ns.

How it was judged
~~~~~~~~~~~~~~~~~

``make signoff`` was run from a clean checkout of commit ``37c9ff4``. Its
whole sign-off run ``signoff-7``, with ``--record``, ended in ``SIGNOFF
PASS`` with 28 checks passed, every own check passed, and its figures are
in ``runs/signoff.csv``. The release run ``signoff run --release``
(``release-3``) then judged the files of that build in the work area, in
59 minutes on 12 cores, and ended in ``SIGNOFF PASS`` with 30 checks
passed, the locked limits compared and the record matched on 17 of 17
figures. The stricter antenna deck found no marker on its GDS.

Known misses
~~~~~~~~~~~~

- 1 track of global routing overflow is left before detailed routing, on
  one edge beside the rail via stacks under a TopMetal1 strap; detailed
  routing ends without a marker.
- Two mutants are not shown at the pins.
- The droop monitor's Liberty has no arc from ``enable`` to ``count``.
- The droop monitor is a black box in the GDS, and its own layout must
  replace it before tape-out.

Release 1.1
-----------

Release 1.1 is the RTL frozen at commit ``dff4a01``, with the layout that
the flow builds from a clean checkout of commit ``95d1c3d`` (layout run
``final-6``; the flow last changed at commit ``e3b702b``), and the views,
reports and records that come with it. The release run ``release-2``
signed it off.

What changed since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The routing stage closes the droop monitor's keep-out on Metal1 to Metal5
  but for one channel of one routing layer for each of its signal pins, so
  no wire of another net enters the keep-out (the own keep-out check
  passes).
- Global routing keeps less capacity in reserve (0.45 on Metal2, 0.35 on
  Metal3, 0.05 on Metal4 and Metal5), which brought the overflow before
  detailed routing from 43 tracks to 6.
- The testbench gives the reset input and the SPI clock domain's reset a
  falling edge after time 0, and CI runs every bench test with random
  register start values. The wrong first SPI read of release 1.0's known
  misses came from the bench, not the design.
- The GDS carries the fill fixed at commit ``6af2199``, built by the flow
  itself rather than streamed again.

How it was judged
~~~~~~~~~~~~~~~~~

``make signoff`` was run from a clean checkout of commit ``95d1c3d``. Its
whole sign-off run ``signoff-6``, with ``--record``, ended in ``SIGNOFF
PASS`` with 28 checks passed, every own check passed, and its figures are
in ``runs/signoff.csv``. The release run ``signoff run --release``
(``release-2``) then judged the files of that build, at commit
``7a74a3f``, in 69 minutes on 10 cores, and ended in ``SIGNOFF PASS`` with
30 checks passed, the locked limits compared and the record matched on 17
of 17 figures. The
stricter antenna deck found no marker on its GDS. The runs are described
in the run record *Sign-off of the closed layout*.

Known misses
~~~~~~~~~~~~

- 6 tracks of global routing overflow are left before detailed routing,
  one on each of 6 edges at SRAM corners; detailed routing ends without a
  marker.
- Two mutants are not shown at the pins.
- The droop monitor's Liberty has no arc from ``enable`` to ``count``.
- The droop monitor is a black box in the GDS, and its own layout must
  replace it before tape-out.


Release 1.0
-----------

Release 1.0 is the first hand-off of Beguinet-IEC as a whole chip: the
RTL frozen at commit ``dff4a01``, the layout that the flow builds from a
clean checkout of commit ``3931bb9`` (layout run ``final-3``) with the fill
fix of commit ``6af2199``, and the views, reports and records that come
with it. The release run ``release-1`` signed it off.

What is in it
~~~~~~~~~~~~~

- The RTL of the four-port controller, its testbench, the reference model
  and the generated bench cases.
- The layout flow from synthesis to the filled GDS with seal ring, with its
  constraints of the field, shift and capture modes.
- The hand-off views of ``make views`` (GDS, LEF, Liberty at the slow and
  fast corners, netlists, SPEF at maximum and minimum RC, SDC by mode),
  described in *Beguinet-IEC integration notes*, section Hand-off views.
- The droop monitor's black-box views in ``views/`` and its description,
  *Beguinet-IEC droop monitor*.
- The pad plan, the IR drop report and the supply EM report at the peak
  workload, and the keep-out record of the monitor, in ``runs/``.

How it was judged
~~~~~~~~~~~~~~~~~

``make signoff`` was run from a clean checkout of commit ``3931bb9``. Its
whole sign-off run ``signoff-3``, with ``--record``, ended in ``SIGNOFF
FAIL`` with 28 checks passed and five DRC markers of the Metal2 track fill,
and its figures are in ``runs/signoff.csv``. The fill was then fixed and the
GDS streamed again from the same final DEF, and sign-off's DRC check alone
on it (run ``drc-4``) passed with no marker. The release run ``signoff run
--release`` (``release-1``) then judged the files of that build with the
new GDS and ended in ``SIGNOFF PASS`` with 30 checks passed, matching the
record on 17 of 17 figures. The runs are described in
the run record *Sign-off of the closed layout*.

Known misses
~~~~~~~~~~~~

- ``make signoff`` has not been run from a clean checkout since the fill
  fix; the release run judged the earlier build with the GDS streamed
  again.
- One net of another cell turns 8.2 um into a pin corridor of the droop
  monitor's keep-out (own keep-out check).
- 44 tracks of global routing overflow are left before detailed routing.
- The first SPI read after reset returns wrong data in simulation when
  every register starts at a random value.
- Two mutants are not shown at the pins.
- The droop monitor is a black box in the GDS, and its own layout must
  replace it before tape-out.
