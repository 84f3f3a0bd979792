Droop monitor
=============

The supply droop monitor is a hard macro taken over from the previous part.
A ring oscillator on the local core supply runs for a fixed window of 64 core
cycles, and its edges are counted into a 12-bit result, so a lower count
means a lower supply. Its VDD pin is the sense tap. The controller
``droop_ctl`` starts the samples and keeps the results for the register bank
(``DROOP_*`` registers in the interface description).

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

All signal pins are synchronous to the rising edge of ``clk`` (CORE_CLK).

=========  =====  ======  ============================================================
pin        dir    layer   function
=========  =====  ======  ============================================================
clk        in     Metal3  CORE_CLK
enable     in     Metal3  oscillator on; ``count`` reads 0 while it is low
start      in     Metal3  one-cycle pulse that starts a sample
count      out    Metal3  12-bit edge count of the last sample
done       out    Metal3  one-cycle pulse when ``count`` is new
VDD        inout  TopM1   core supply and sense tap
VSS        inout  TopM1   core ground
=========  =====  ======  ============================================================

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

Timing
------

The Liberty views give setup and hold on ``enable`` and ``start`` and a
clock-to-output delay on ``count`` and ``done``, all against the rising edge
of ``clk``. The values below are for a 0.2 ns input transition and a 10 fF
load.

======================  =======  =======  =======
arc                     slow     typ      fast
======================  =======  =======  =======
setup, start            0.37 ns  0.23 ns  0.16 ns
hold, start             0.12 ns  0.08 ns  0.05 ns
clk to count            0.62 ns  0.38 ns  0.27 ns
clk to done             0.58 ns  0.36 ns  0.25 ns
======================  =======  =======  =======

The cell area is 40000 um\ :sup:`2`. The outputs are rated for up to 0.3 pF.

Abstract
--------

The macro is 200 x 200 um. The inputs sit on the west edge and the outputs
on the south edge, all on Metal3 close to the south-west corner. Place the
macro with those two edges facing the core. Metal1 to Metal4
are blocked over the body, apart from a 1.2 um band along the south and west
edges that leaves room for pin access. Metal5 is free.

VDD and VSS are vertical TopMetal1 stripes over the full height, 10 um wide:

=======  ============================
net      stripes (x from the origin)
=======  ============================
VDD      30 to 40 um, 130 to 140 um
VSS      70 to 80 um, 170 to 180 um
=======  ============================

TopMetal1 is not blocked between the stripes, so the core grid can cross
the macro. Join both nets through TopMetal2 straps that run over the
stripes. Note that VDD must be joined only to the core grid, because it is
the sense tap.

Simulation model
----------------

``droop_monitor_model.sv`` declares module ``droop_monitor`` with the same
ports, so you compile it instead of ``rtl/droop_monitor.sv``, together with
``droop_supply_pkg.sv``. At each ``done`` the model sets

.. code-block:: text

   count = min(droop_supply_pkg::supply_mv * 3 / 2, 4095)

so the nominal 1200 mV gives 1800 (0x708). To make a droop, your testbench
writes a lower value into ``droop_supply_pkg::supply_mv``. The new value is
seen at the next ``done``. In test mode ``droop_ctl`` ignores ``done``, and the
register behind ``count`` is never loaded, so no unknown value from the black
box reaches a scan chain.
