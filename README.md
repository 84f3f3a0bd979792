# Beguinet-IEC

Beguinet-IEC is a four-port industrial Ethernet controller for line-topology
field devices. Four RMII MACs at 100 Mb/s feed a classifier that picks one of
64 contexts by EtherType and frame ID, an offload array of 16-bit cells that
rewrites cyclic process data on the fly, IEEE 1588 time stamping with
residence-time correction, and cut-through forwarding through a 4x4 crossbar.
A host processor owns the chip through an SPI slave port. The chip is built in
IHP SG13G2 at 150 MHz as one flat level, `beguinet`, with 60 pads, a seal ring
and fill.

<img src="runs/beguinet_placed.png" width="320" alt="placed chip">

The picture shows the placed chip (run `place-2`): pad ring, the eight frame
buffer SRAMs beside the port MACs, the two context SRAMs in the north band,
the droop monitor in the north-east keep-out and the array ring in the middle.

## Targets and results

Figures come from commit `409a00f` unless a row says otherwise; the run
names refer to [runs/README.rst](runs/README.rst).

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at the slow corner | 6.667 ns, no negative slack | WNS +0.30 ns, TNS 0 after placement | place-4 (commit `51d14f2`) |
| hold, both corners | no negative slack | +0.10 ns on global routes | groute-3 |
| frames delivered intact, all ports at line rate | 100% | 100% | bench `workload` |
| cut-through latency | at most 40 core cycles, equal on every frame | 36 on every frame | bench `workload`, `mixed` |
| cells | about 32,000 planned; at most 1.5 times the 64,000 of the locked limits | 92,604 by the sign-off size check, which passes; 62,744 without buffers, ties and clock gates | place-3, place-2 |
| array cells | 8 to 16 | 8 | |
| starting utilization | 53% | 53.0% (55.6% after placement) | place-3 |
| die | square, 60 pads, seal ring, fill | 3.05 x 3.05 mm, core 2.31 mm, 60 pads; no seal ring or fill yet | place-3 |
| scan | 4 chains, balanced within one flop | 5,730 / 5,729 / 5,729 / 5,729 flops | place-3 |
| mutants caught by the bench | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | sign-off `mutants`, commit `5ec5631` |
| equivalence, placed netlist against RTL | proved | proved | place-3 |
| clock-domain crossings and netlist structure | every crossing listed and built as listed | crossings 19 of 19, structure 7 of 7 on the placed design | [sign-off on placed design](runs/signoff_placed.rst) |
| scan shift through every chain | each scan output its chain length behind | pass on the placed netlist | [own checks](runs/own_checks.rst) |
| four-state reset | no control output unknown after reset | none of 15 pins and 6,492 reset bits unknown | [own checks](runs/own_checks.rst) |
| clock insertion and skew | 3.5 ns and 0.6 ns per domain | at most 3.08 ns and 0.19 ns, every mode; tree means within 0.08 ns in test modes | cts-1 |
| static IR drop at peak | 1.6% per rail | not run yet | |
| supply EM at peak | 35% of the LEF DC limit | not run yet | |
| clock trunks | twice minimum width and spacing | rule set on the 369 trunk nets above the leaf buffers; not checked on routed wires yet | cts-2 |
| DRC and LVS | clean | not run yet | |

## Status

The chip is **not signed off**. What is closed: the specification, the
reference model, the full-size RTL at 8 array cells, the self-checking bench
(11 runs, all passing), constraints for the three modes, and the flow through
global placement with timing met at the slow corner, the placed netlist
proved equal to the RTL, the floorplan and placed-design checks, and the
early sign-off of the constraints. All of this runs in CI. Clock trees are
built for the three clocks to one insertion target and meet the insertion
and skew limits in every mode (run `cts-1`). The scan shift simulation and
the four-state reset check pass, outside CI.

What is open, in the order of the next work:

- Global routing leaves 365 tracks of overflow (run `groute-3`), mostly in
  the lanes beside the frame-buffer SRAM pairs, which block Metal1 to
  Metal4. The placer keeps no port's units near that port's pads and SRAMs,
  and the next floorplan should.
  Detailed routing is scripted but not run, so fill, seal ring and GDS are
  not built, and with them the EM, IR, DRC, LVS and trunk checks and the
  whole sign-off run.
- Capture mode misses setup by up to 5.0 ns: the SPI register reads have two
  core periods in the field mode but one at speed, and the SRAM output
  registers get no clock in capture, by design. Since the hold repair on
  global routes, the `rmii3_txd[0]` scan-output path also misses capture
  setup.
- Mutants that still survive the bench: the mutation check passes (28 of 30
  over all modules, 18 of 20 in control logic), and the survivors are listed
  with their reasons in [doc/verification.rst](doc/verification.rst).
- The cell count is nearly three times the planned 32,000, although within
  the size check of the locked limits. The design holds about 23,000
  registers against the 11,000 that the plan estimated, and every register
  is kept by name. See [runs/cell_count.rst](runs/cell_count.rst).

## Build and test

The test command, which CI runs, is

    make ci

It runs the model's unit tests, checks that the generated bench cases are up
to date, runs the sign-off command on the design, the bench and its mutants,
and takes the chip through synthesis, floorplan, power grid and global
placement with the floorplan, placed-design, equivalence and early constraint
checks. `make cts groute clock-report` continues to the clock trees and
global routing, and `make scan-shift reset-xcheck` runs the scan and reset
simulations. `make signoff` builds the stages that CI builds and runs the
whole sign-off, which cannot pass until the chip is routed.

The project needs the installed tools named in [tools/README.rst](tools/README.rst)
(synthesis, layout, simulation and equivalence), the IHP SG13G2 kit under
`$PDK_ROOT`, the OpenROAD flow platform under `$FLOW_HOME`, Verilator, Yosys,
KLayout, Python 3 with pytest, and the sign-off command `signoff`. Only its
verdict `SIGNOFF PASS` signs the chip off.

## Where things are

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, verification plan |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench |
| `tests/` | bench cases, bad inputs of the own checks, scan and reset benches |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `constraints/` | timing constraints of the three modes |
| `flow/` | layout scripts by stage |
| `tools/` | synthesis script and tool invocations |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run records, report excerpts and the layout picture |
| `views/` | droop monitor black-box view |
