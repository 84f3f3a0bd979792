Detailed routing and ECO runs
=============================

``beguinet`` is routed in detail from the global routes with the layer
adjustments of the flow, after a diode has been put beside each macro input
and each gate that a macro drives. The ECO stage then reads the routed
database with its extracted wires, repairs the field mode and capture mode,
routes the changed nets again and writes ``final.odb`` and ``final.def``.
Slacks here are from the flow's own extraction with the platform's nominal
rules, read for both corners, in ns. The figures of sign-off, which
extracts at maximum and minimum RC, are in ``signoff_final.rst``.

Results
-------

Markers are those that the router's checker leaves after its last pass.
``routed`` is the field-mode setup slack at the slow corner after detailed
routing, and the ECO columns give the worst setup slack of each mode after
the ECO, from ``make final-clock-report``.

=========  ==========  ========  =======  ======  =====  =======  =====  =======  ========
run        commit      overflow  markers  routed  hold   func     shift  capture  trunks
=========  ==========  ========  =======  ======  =====  =======  =====  =======  ========
droute-1   trial       214       619      -0.67   +0.07  --       --     --       --
droute-2   trial       240       7        -1.62   +0.08  --       --     --       --
eco-1      trial       256       0        -0.75   +0.08  +0.008   +0.002 -1.68    21 fail
eco-2      7700b54     175       0        +0.28   +0.06  +0.283   +0.293 -1.03    17 fail
eco-3      64328c8     212       0        +0.29   +0.06  +0.29    --     +0.13    2 fail
eco-4      04582cb     212       0        +0.29   +0.06  +0.293   +0.417 +0.148   2 fail
final      1919f98     185       0        +0.33   +0.05  +0.332   +0.400 +0.053   5 fail
=========  ==========  ========  =======  ======  =====  =======  =====  =======  ========

``droute-1`` ran the RTL of commit ``46e19ee`` with the flow of that time.
``droute-2`` and ``eco-1`` are trial runs of the fixes below before they
were committed. ``eco-3`` and ``eco-4`` differ only in the layer of the
signal ports on the bond pads, and their timing is the same. ``final``
drives the scan enable tree from buffers, which changes the placement, and
is the run that sign-off judged (``signoff_final.rst``). Hold is the worst
of both corners after detailed routing, and after the ECO it is +0.134 ns
in ``final``.

Causes and fixes
----------------

Nearly all of the 619 markers of ``droute-1`` were shorts in the pad ring
between the rings inside the pad cells and the supply nets. Abutment gives
each ring a net of its own (``IO_CORNER_NORTH_WEST_INST.iovss_RING`` and so
on), and the supply pads' pins touch it. The floorplan now joins every ring
pin to its supply net. The other 18 were TopVia1 cut shorts and spacing
beside the east frame buffer SRAMs, where the core rails ended under a
TopMetal1 strap and got a via stack beside the SRAM grid's own vias. The
floorplan now moves each SRAM along x until the rails that it cuts end at
least 3 um clear of the top straps (``u_fbuf2`` and ``u_fbuf3`` moved by
5.28 um).

The 7 markers of ``droute-2`` were the links from the six VDD pads to the
core ring, whose TopMetal2 stub started inside the pad's TopMetal2
obstruction, and one link that passed 0.74 um from a TopMetal1 strap of its
own net. The stub now starts on the pin's own TopMetal2 shape, and a link
keeps the spacing from shapes of its own net that it does not touch.

``eco-1`` routed clean, but its timing showed three causes that the stages
before extraction could not see:

- Extraction puts 1.62 pF of bond pad metal on every port net, and the
  board driver (``sg13g2_buf_4``) takes 1.8 ns to charge it, with a 2.3 ns
  slew into the pad cell. The repairs had seen the inputs 3.7 ns early and
  padded them with hold buffers. Every stage before extraction now loads
  the ports with the bond pad.
- The field-mode repairs downsized the REF_CLK and SPI_SCK logic, which has
  20 and 40 ns there, until capture mode failed by 2.3 ns on 685 endpoints.
  The repairs now hold paths between those registers to the core period.
- The clock report counted the board driver's delay into the clock pad as
  insertion (4.79 ns). It now counts from the pad pin of each tree's clock
  pad.

In ``eco-2`` the last hold repair of the test modes, run with ``scan_en``
free, padded the three paths from ``spi_mosi`` into the SPI shifter with
delay cells, and capture mode missed setup there by 1.03 ns at the slow
corner (the input arrives 6.3 ns after the clock edge, 2.0 ns of tester
delay and 4.3 ns of board driver and pad). A last capture setup repair
with ``scan_en`` held low takes that back in ``eco-3``.

The trunk check of ``eco-2`` failed the core clock root, from the pad to
the root buffer, which had no rule, because the walk that assigns it
stopped at the test clock muxes that the net also feeds. It failed 10 more
segments of 0.1 um that the router writes as tapers at vias, wholly inside
full-width wires of the same net. The walk now passes over the muxes, and
the check passes such tapers.

What failed or went unchecked
-----------------------------

- The trunk check of ``final`` checks 323 trunk nets and 6,026 segments,
  and fails five segments on three nets, 0.3 to 6.9 um long, which the
  router tapered to the default width away from any pin of the net
  (``clknet_4_0_0__000753_`` on Metal2 at x 1,583.4, y 2,474.5, and short
  pieces of ``clknet_6_0_0__000758_`` and ``clknet_7_0_0__000752_``). In
  ``eco-4`` two segments of one net failed. The tree builder gives each run
  its own tree, and ``final`` has fewer nets of repeaters alone above the
  clock gates (323 against 636).
- The clock report of ``final`` passes every limit: at most 2.39 ns of
  insertion from the pad and 0.24 ns of skew, in every mode at the slow
  corner, and tree means within 0.16 ns. The tree builder aims its
  alignment at 3.0 ns counted from the port, with the board driver's delay
  into the clock pad, so the trees come out shorter from the pad.
- The flow's own timing uses one nominal extraction for both corners.
  Sign-off's maximum and minimum RC differ by about 11% from it.
