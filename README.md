# Beguinet-IEC

Beguinet-IEC is a four-port industrial Ethernet controller for line-topology
field devices. Four RMII MACs at 100 Mb/s feed a classifier that picks one of
64 contexts by EtherType and frame ID, an offload array of 16-bit cells that
rewrites cyclic process data on the fly, IEEE 1588 time stamping with
residence-time correction, and cut-through forwarding through a 4x4 crossbar.
A host processor owns the chip through an SPI slave port. The chip is built in
IHP SG13G2 at 150 MHz as one flat level, `beguinet`, with 60 pads, a seal ring
and fill.

<img src="runs/beguinet_routed.png" width="320" alt="routed chip">

The picture shows the routed chip (run `final-2`): pad ring, the eight frame
buffer SRAMs beside the port MACs, the two context SRAMs in the north band,
the droop monitor in the north-east keep-out, and the routing over the core.

## Targets and results

Layout figures come from run `final` (flow of commit `1919f98`, RTL frozen
at commit `dff4a01`) and sign-off figures from run `signoff-2` on it, unless
a row says otherwise. Run names refer to [runs/README.rst](runs/README.rst).

| target | limit | measured | run |
|---|---|---|---|
| setup, every mode, slow corner | 6.667 ns (40 ns shift), no negative slack | +0.263 ns in the field and capture modes, +3.400 ns in shift | signoff-2 |
| hold, every mode, both corners | no negative slack | +0.120 ns at the fast corner | signoff-2 |
| frames delivered intact, all ports at line rate | 100% | 100% | bench `workload` |
| cut-through latency | at most 40 core cycles, equal on every frame | 36 on every frame | bench `workload`, `mixed` |
| cells | at most 1.5 times the 64,000 of the locked limits (about 32,000 planned) | 87,058 by the sign-off size check, which passes (83,445 logic cells) | signoff-2 |
| array cells | 8 to 16 | 8 | |
| die | square, 60 pads, seal ring, fill | 3.038 x 3.038 mm (9.232 mm2), core 2.297 x 2.298 mm (5.280 mm2), 60 pads, seal ring, fill | final |
| utilization | 53% at the start | 57.3% of the core with cells, taps and macros | final |
| scan | 4 chains, balanced within one flop | 5,742 / 5,742 / 5,741 / 5,741 flops | final |
| clock insertion and skew | 3.5 ns and 0.6 ns per domain | at most 2.39 ns from the pad and 0.24 ns, every mode; tree means within 0.16 ns | final, own clock report |
| clock trunks | twice minimum width and spacing | 323 trunk nets on the rule; 5 segments on 3 nets tapered away from pins (missed) | final, own trunk check |
| routing | no open, short or marker | no marker, no open or short; 8.52 m of wire on Metal1 to Metal5 | signoff-2 |
| DRC and LVS | clean | LVS clean; DRC 78 markers: density of Metal2 to Metal5, 34 of NW.b1 and 5 of M1.e beside the context SRAMs (missed) | signoff-2 |
| fill density | the kit's rules | Metal2 to Metal5 under the minimum in some windows, Metal2 under it overall (missed) | final, own density report |
| power at the `workload` run | measured | 76.5 mW (35.6 mW in the clock network) | signoff-2 |
| static IR drop at peak | 1.6% per rail | 0.34% (4.1 mV) | signoff-2 |
| supply EM at peak | 35% of the LEF DC limit | worst wire 24.5%, worst via 4.5% of the LEF figure | own EM check |
| coverage | 90% of lines and branches | 99.66% of lines, 99.16% of branches | signoff-2 |
| mutants caught by the bench | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 | signoff-2 |
| equivalence and crossings | proved, every crossing as listed | final netlist equal to the synthesized one and to the RTL; crossings 19 of 19 | signoff-2 |
| scan shift through every chain | each scan output its chain length behind | pass on the placed netlist of run `final` | own checks |
| four-state reset | no control output unknown after reset | none of 6,556 pins and register bits unknown | own checks |

## Status

The chip is **not signed off**: the whole sign-off run `signoff-2` on the
routed, filled chip with seal ring ends in `SIGNOFF FAIL`, with 27 checks
passed. Every mode meets setup and hold at every corner on sign-off's own
extraction, and routing, antennas, LVS, power, IR drop, coverage, mutants
and the gate-level simulations pass. What fails is listed in
[signoff/pending](signoff/pending) and in
[runs/signoff_final.rst](runs/signoff_final.rst):

- DRC: the fill cannot bring Metal2 to its density rules, nor Metal3 to
  Metal5 in the windows of the core centre, where the routing is dense.
  Metal2 in the power grid, or a fill fitted to each gap, needs a new layout
  run.
- DRC: 34 markers of NW.b1 beside the east edge of the context SRAM
  `u_ctx_store/u_ram_a`, where the rows are cut only 2 um from it, and 5 of
  M1.e along the pin edge of `u_ctx_store/u_ram_b`, not yet traced.
- The electrical check, which stopped on a configuration entry in
  `signoff-2`, passes on its own run on `final-2` with the configuration as
  committed.
  That commit (`68517b3`) leaves the transition limits to the libraries,
  and the flow from it on rebuilds a slightly different layout, run
  `final-2`. A partial sign-off of `final-2` (size, placement, parasitics,
  corners, slack) passes with setup +0.119 ns and hold +0.085 ns and is the
  record in `runs/signoff.csv`; its GDS was built, with the same density
  misses, and its whole sign-off has not been run.
- The own trunk check fails 5 segments on 3 of 323 trunk nets, which the
  router tapered away from any pin.

**RTL freeze** is declared at commit `dff4a01`. Later RTL changes need a
reason from a report, a review or a failing test. The die is 3,038.4 x
3,038.4 um (9.232 mm2) and the core 2,297.28 x 2,298.24 um (5.280 mm2),
with 57.3% utilization after routing (53% at the start).

What CI covers: the model tests, the bench cases, sign-off of the design,
bench and mutants, and the flow to global placement with its checks (the
last CI run, at commit `34a0b48`, took 16 minutes from a clean clone). The flow beyond placement, the GDS, the
views, the whole sign-off and the own checks on the result run with
`make signoff`, outside CI.

The sign-off size check counts 87,058 cells, nearly three times the planned 32,000 but within
the size check of the locked limits. The design holds about 23,000
registers against the 11,000 that the plan estimated, and every register
is kept by name ([runs/cell_count.rst](runs/cell_count.rst)).

## Build and test

The test command, which CI runs, is

    make ci

It runs the model's unit tests, checks that the generated bench cases are up
to date, runs the sign-off command on the design, the bench and its mutants,
and takes the chip through synthesis, floorplan, power grid and global
placement with the floorplan, placed-design, equivalence and early constraint
checks. It takes about 16 minutes on 8 cores.

The rest of the flow is reached with these targets, each of which builds
what it needs first:

| target | builds or checks |
|---|---|
| `make cts groute droute eco` | clock trees, global routing, detailed routing, and the timing ECO that writes `final.odb` and `final.def` |
| `make gds` | `final.gds`: the final DEF merged with the cells' layouts, seal ring and fill |
| `make views` | the hand-off views of the integration notes: LEF, Liberty at the slow and fast corners, netlists, SPEF, SDC of each mode, and the GDS |
| `make final-clock-report trunk-check` | insertion, skew and slack of every mode and corner, and the clock trunk rule on the routed wires |
| `make scan-shift reset-xcheck` | scan shift through every chain, and the four-state reset check |
| `make em-check` | supply current density against 35% of the LEF limit, from sign-off's IR files |
| `make signoff` | everything above from a clean checkout, the whole sign-off, and then the own checks |

Each own check has a `-bad` target that shows it failing on a planted
fault. The whole flow takes about 15 minutes to the final database on 8
threads, the GDS another 12 and the whole sign-off about 95 minutes on 10 cores.
Build outputs go to `build/flow` (set `FLOW_DIR` for another copy).

The project needs the installed tools named in [tools/README.rst](tools/README.rst)
(synthesis, layout, simulation and equivalence), the IHP SG13G2 kit under
`$PDK_ROOT`, the OpenROAD flow platform under `$FLOW_HOME`, Verilator, Yosys,
KLayout, Magic, Python 3 with pytest, and the sign-off command `signoff`.
Only its verdict `SIGNOFF PASS` signs the chip off.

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
| `views/` | droop monitor black-box view, and the bond pad's Liberty view and model |
