Beguinet-IEC droop monitor
==========================

The supply droop monitor is a hard macro taken over from the previous part.
A ring oscillator runs on the local core supply for a fixed window of 64
core cycles, and its edges are counted into a 12-bit result. Because the
oscillator's frequency follows its supply, a lower count means a lower
supply over the window. Its VDD pin is the sense tap. The controller
``droop_ctl`` starts the samples and keeps the results for the register bank
(``DROOP_*`` registers in the interface description).

This is the ring oscillator detector of *Power Supply Noise Management:
Techniques for Estimation, Detection, and Reduction*, section 2.2 (On-chip
detectors) and section 4.1 (Ring oscillator based detector scheme), in which
a chip clock counter sets the window and a second counter counts the
oscillator's edges. *Voltage Transient Detection and Induction for Debug and
Test*, section 3 (Droop Detector System), describes the same principle with
a voltage controlled oscillator that takes the local supply grid as its
control input. Such a detector sees low-frequency droop averaged over the
window, and not a transient much shorter than 64 cycles (427 ns at 150 MHz).
Keeping the lowest result in a small digital controller, as ``droop_ctl``
does with ``DROOP_MIN``, follows the controller of *Technology Scaling Issues
of an IDDQ Built-In Current Sensor*, section III (Test Chip Measurement
Results and Discussion), part BICS Sensor Usage Methodology and Controller
Design.

The count at a given supply differs from part to part and with
temperature, so a threshold in ``DROOP_THRESH`` is only meaningful against a
count taken on the same part with the chip quiet. Both references calibrate
each detector that way (*Power Supply Noise Management*, section 4.1, and
*Voltage Transient Detection and Induction*, section 4, Droop Detector
Calibration).

The chip sees the monitor as a black box. Its views are in ``views/``:

==============================  ================================================
file                            use
==============================  ================================================
``droop_monitor.lef``           abstract for floorplan, placement and routing
``droop_monitor_slow.lib``      timing at slow_1p08V_125C
``droop_monitor_typ.lib``       timing at typ_1p20V_25C
``droop_monitor_fast.lib``      timing at fast_1p32V_m40C
``droop_monitor_model.sv``      behavioural model for simulation
``droop_supply_pkg.sv``         supply value that the model reads
==============================  ================================================

``rtl/droop_monitor.sv`` holds the ports alone. Synthesis keeps it as a black
box, and simulation uses the model in its place.

Pins
----

Every signal pin is synchronous to the rising edge of ``clk`` (CORE_CLK).
Places are in um from the macro's origin, in its R0 orientation.

===========  =====  =========  ==================================  ========  ===================================
pin          dir    layer      place                               load      function
===========  =====  =========  ==================================  ========  ===================================
clk          in     Metal3     west edge, y 4.07 to 4.33           4.2 fF    CORE_CLK
enable       in     Metal3     west edge, y 6.59 to 6.85           2.1 fF    oscillator on, ``count`` reads 0
                                                                             while it is low
start        in     Metal3     west edge, y 9.11 to 9.37           2.1 fF    one-cycle pulse that starts a
                                                                             sample
done         out    Metal3     south edge, x 4.67 to 4.93          below     one-cycle pulse when ``count`` is
                                                                   0.19 pF   new
count[11:0]  out    Metal3     south edge, ``count[k]`` at x       below     12-bit edge count of the last
                               6.59 + 1.92 k to 6.85 + 1.92 k      0.19 pF   sample
VDD          inout  TopMetal1  stripes x 30 to 40 and 130 to 140             core supply and sense tap
VSS          inout  TopMetal1  stripes x 70 to 80 and 170 to 180             core ground
===========  =====  =========  ==================================  ========  ===================================

The signal pins are 0.8 um deep. The input pins lie on the 0.42 um pitch of
the horizontal Metal3 tracks and the outputs on the 0.48 um pitch of the
vertical Metal4 tracks, counted from the macro's origin. The supply stripes
run over the full 200 um height.

Normal operation
----------------

You raise ``enable`` and then pulse ``start`` for one cycle. The monitor
samples ``start`` on a rising edge of ``clk`` and raises ``done`` for one
cycle after the 64th rising edge that follows, together with the new
``count``. ``count`` then holds until the next ``done``. A ``start`` that
arrives while a sample is running is ignored. When ``enable`` falls, the
sample in progress is dropped and ``count`` reads 0.

``droop_ctl`` raises ``enable`` while ``DROOP_CTRL.ENABLE`` is set, and pulses
``start`` every ``DROOP_PERIOD`` cycles when no sample is running. On each
``done`` it loads ``count`` into ``DROOP_LAST``, lowers ``DROOP_MIN`` when the
new count is below it, and raises the droop interrupt when the count is
below ``DROOP_THRESH``. Because the first ``start`` comes one full period
after ``enable``, the oscillator has settled before it is sampled.

Note that ``count`` goes to 0 as soon as ``enable`` falls, while ``done``
still follows the clock. If ``enable`` falls at the very edge that raises
``done``, ``droop_ctl`` loads 0 into ``DROOP_LAST`` and ``DROOP_MIN`` and
raises the droop interrupt whenever ``DROOP_THRESH`` is above 0.
``DROOP_LAST`` then reads 0 until the next sample. To avoid a false alarm,
write 0 to ``DROOP_THRESH`` before you clear ``DROOP_CTRL.ENABLE``, and
write ``DROOP_MIN`` once the monitor is enabled again.

Timing
------

The Liberty views hold these arcs, all against the rising edge of ``clk``:

=============  ======================================================================
pin            arcs
=============  ======================================================================
enable         ``setup_rising`` and ``hold_rising``
start          ``setup_rising`` and ``hold_rising``
count[11:0]    ``rising_edge`` (clock to output), ``combinational`` from ``enable``
done           ``rising_edge`` (clock to output)
=============  ======================================================================

The values below are the larger of the rise and fall tables, for a 0.2 ns
transition at the data pin and at ``clk`` and a 10 fF load.

========================  =========  =========  =========
arc                       slow       typ        fast
========================  =========  =========  =========
setup, enable             0.352 ns   0.218 ns   0.151 ns
hold, enable              0.114 ns   0.071 ns   0.049 ns
setup, start              0.372 ns   0.231 ns   0.160 ns
hold, start               0.124 ns   0.077 ns   0.053 ns
clk to count              0.617 ns   0.383 ns   0.265 ns
clk to done               0.577 ns   0.358 ns   0.248 ns
enable to count           0.432 ns   0.268 ns   0.186 ns
output transition         0.121 ns   0.075 ns   0.052 ns
leakage                   2.4 uW     0.31 uW    0.06 uW
========================  =========  =========  =========

The cell area is 40,000 um\ :sup:`2`. The outputs carry a
``max_capacitance`` of 0.3 pF, but at the slow corner the rising output
reaches the library's 1.5 ns transition limit at about 0.19 pF, so keep the
load of each output below that.

``count`` follows ``enable`` at once, because the output gate reads 0 while
``enable`` is low. The arc from ``enable`` to ``count`` is an estimate like
the others: 0.7 times the clock to output delay, for the output gate alone
without the counter register, positive unate. With it, sign-off times the
path from the ``enable`` register of ``droop_ctl`` through the monitor into
the registers that load ``count``. The note in Normal operation still holds,
since it is a matter of function, not of timing.

Supply connection
-----------------

VDD and VSS are vertical TopMetal1 stripes, 10 um wide. TopMetal1 is not
blocked between them, and neither are Metal5 and TopMetal2. The power grid
stage joins every stripe to each TopMetal2 strap of the same net that
crosses it, through a TopVia2 array (``monitor_grid`` in ``flow/pdn.tcl``).
With the straps on a 75.6 um pitch, each stripe gets two or three joins over
its 200 um.

Note that VDD must be joined only to the core grid, because it is the sense
tap. A separate or filtered supply would hide the droop that the monitor is
there to see. A TopMetal1 strap of the core grid must not cross the
stripes either, because it would short the two nets.

Keep-out
--------

The monitor sits at the north-east corner of the core, placed R0, with its
west and south edges and so its signal pins facing the core. It lies in a
250 um square keep-out (``keepout_size``) at that corner, which leaves a
50 um band west and south of the monitor for its own nets. The floorplan
stage draws the keep-out as a placement blockage, so no standard cell,
filler or tap is placed there, and the fill stays 5 um clear of it. The
routing stage closes the keep-out on Metal1 to Metal5 with routing
blockages, except for the channels of the monitor's 16 signal pins, each
0.6 um wider than its pin on each side: on Metal3 from the west edge of the
keep-out to the three pins of the monitor's west edge, and on Metal4 from
the south edge to the 13 pins of its south edge, with Metal3 open around
each south pin for the via onto it. Channels that lie closer than one
track are joined, so the 13 south channels form one opening 24.5 um wide,
because the 0.46 um strips between them held no wire and a jog of the
router across one was a short. A channel holds one routing layer and ends
at the monitor, so no other net can pass through it or change layers in
it. The widths are ``monitor_channel_margin`` and ``monitor_pin_strip`` of
the flow settings.

``make keepout-check`` checks the final layout against these rules. It
traces each VDD and VSS stripe through special wires and vias inside the
keep-out to a core strap, ring or rail of the same net, and fails on any
cell over the keep-out, any fill shape in it (filler datatypes, fill cells,
and drawn metal of the top cell that no wire of the DEF explains, which is
how track fill is drawn), and any wire of a net that is not the monitor's
own. It reads ``KEEPOUT_DEF`` and ``KEEPOUT_GDS``, by default ``final.def``
and ``final.gds`` in ``FLOW_DIR``, and never builds them. The results of
layout run ``final-2``, before the routing blockages, and of the final
layout are in the run record *Droop monitor keep-out*.
``make keepout-check-bad`` shows the check failing on copies of those files
with a cell, a wire of another net and a Metal3 filler shape planted in the
keep-out, and the TopVia2 joins of the VDD stripes taken out.

Layout
------

The monitor has no layout in the project. The GDS merge writes a cell
``droop_monitor`` from the LEF alone, with the outline on the kit's cell
boundary layer and the pins on their metals, so the macro's own layout must
replace that cell before the GDS goes to the foundry.

Abstract
--------

The macro is 200 x 200 um. Metal1 and Metal2 are blocked over the whole
body. Metal3 and Metal4 are blocked apart from a 1.2 um band along the
south and west edges, which leaves room for pin access. Metal5, TopMetal2
and TopMetal1 between the stripes are free.

Simulation model
----------------

``droop_monitor_model.sv`` declares module ``droop_monitor`` with the same
ports, so you compile it instead of ``rtl/droop_monitor.sv``, together with
``droop_supply_pkg.sv``. At each ``done`` the model sets

.. code-block:: text

   count = min(droop_supply_pkg::supply_mv * 3 / 2, 4095)

so the nominal 1200 mV gives 1800 (0x708). The scale stands in for the
macro's and is not a characterization of it. To make a droop, your
testbench writes a lower value into ``droop_supply_pkg::supply_mv``. The new
value is seen at the next ``done``. In test mode ``droop_ctl`` ignores
``done``, and the register behind ``count`` is never loaded, so no unknown
value from the black box reaches a scan chain.
