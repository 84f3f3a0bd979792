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

The picture shows the routed chip of layout run `final-11`, release 1.4:
pad ring, the eight frame buffer SRAMs beside the port MACs, the two context
SRAMs in the north band, the droop monitor in the north-east keep-out, and
the routing over the core.

## Targets and results

Release 1.5's figures come from layout run `eco1-c` and its sign-off run
`signoff-16`, which `make signoff` built and ran from a clean checkout of
commit `a4551e8` (runs/eco1.rst; the ECO's layout is pictured in
[runs/beguinet_eco1_routed.png](runs/beguinet_eco1_routed.png)).
Release 1.4's figures come from layout run `final-11`, which `make signoff`
built from a clean checkout of commit `d5bf215` (RTL of release 1.3 at
commit `53b41e6`, unchanged), and from its whole sign-off run `signoff-11`,
which also wrote [runs/signoff.csv](runs/signoff.csv) and the IR, EM, pad
plan and power reports of `runs/`. Release 1.3's figures come from layout
run `final-8` (commit `c7d7d48`) and its sign-off run `signoff-8`, and
release 1.2's from `final-7` (commit `37c9ff4`, RTL of commit `dff4a01`)
and `signoff-7`. Run names refer to [runs/README.rst](runs/README.rst).
The sign-off of release 1.4 is described in
[runs/signoff_release14.rst](runs/signoff_release14.rst), its layout
changes in [runs/diodes.rst](runs/diodes.rst), and the power work of
release 1.3 in [runs/power.rst](runs/power.rst).

| target | limit | release 1.5 (`eco1-c`, `signoff-16`) | release 1.4 (`final-11`, `signoff-11`) | release 1.3 (`final-8`, `signoff-8`) |
|---|---|---|---|---|
| setup, every mode, slow corner | 6.667 ns (40 ns shift), no negative slack | +0.180 ns in the field and capture modes (`read_addr_q[13]` to `register_rdata_q[11]`, through the revision decode), +3.095 ns in shift | +0.388 ns in the field mode (a context SRAM read), +0.547 ns in capture, +3.095 ns in shift | +0.387 ns in the field mode (a context SRAM read), +0.507 ns in capture, +3.160 ns in shift |
| hold, every mode, both corners | no negative slack | +0.086 ns at the fast corner | +0.086 ns at the fast corner | +0.100 ns at the fast corner |
| frames delivered intact, all ports at line rate | 100% | 100% | 100% | 100% |
| cut-through latency | at most 40 core cycles, equal on every frame | 36 on every frame | 36 on every frame | 36 on every frame |
| power at the `workload` run | at most 65 mW (goal since release 1.3) | 52.63 mW | 52.61 mW | 52.57 mW |
| clock network power at the `workload` run | at most 26.5 mW (goal since release 1.3) | 24.97 mW | 24.96 mW | 24.88 mW |
| energy per workload frame | recorded | 120.6 nJ | 120.6 nJ | 120.5 nJ |
| cells | at most 1.5 times the 64,000 of the locked limits (about 32,000 planned) | 81,315 in the patched RTL's synthesis by the size check (78,129 logic cells); the layout is release 1.4's with 25 cells added, 0 moved, removed or resized | 81,817 by the sign-off size check (78,527 logic cells) | 81,817 (78,527 logic cells) |
| array cells | 8 to 16 | 8 | 8 | 8 |
| die | square, 60 pads, seal ring, fill; at most 9,232,000 um2 | the same | 3.012 x 3.012 mm (9,072,144 um2), core 2.270 x 2.272 mm | the same |
| utilization | 53% at the start | 57.9% | 57.9% of the core with cells, taps and macros | 58.4% |
| scan | 4 chains, balanced within one flop | 5,742 flops in each of the 4 chains (the two new flops in the two shorter ones), each shown to shift at its length | 5,742 / 5,742 / 5,741 / 5,741 flops, each shown to shift at its length | the same |
| clock insertion and skew | 3.5 ns and 0.6 ns per domain | worst of every mode at the slow corner: CORE_CLK 2.308 / 0.372 ns, REF_CLK 2.497 / 0.285 ns, SPI_SCK 2.273 / 0.045 ns | worst of every mode at the slow corner: CORE_CLK 2.307 / 0.371 ns, REF_CLK 2.497 / 0.285 ns, SPI_SCK 2.272 / 0.044 ns (table below) | CORE_CLK 2.308 / 0.385 ns, REF_CLK 2.497 / 0.282 ns, SPI_SCK 2.275 / 0.044 ns |
| clock trunks | twice minimum width and spacing | 203 trunk nets on the rule, no tapered segment away from pins | 203 trunk nets on the rule, no tapered segment away from pins | 203 trunk nets |
| global routing | no overflow before detailed routing | incremental route of the 57 changed nets | none before detailed routing and after the hold repair; 1 track after the first route | 6 tracks on 4 edges before detailed routing (missed) |
| routing | no open, short or marker | none; 8.46 m of wire, 105 nets rerouted | none; 8.45 m of wire on Metal1 to Metal5 | none; 8.51 m of wire |
| DRC and LVS | clean | no marker, LVS 26 of 26 | no marker, LVS 26 of 26 | the same |
| fill density | the kit's rules | no density marker in sign-off | Metal2 52.3%, Metal3 to Metal5 49.0 to 55.3% over the die, every window of Metal2 to Metal5 at 37.1% or more; no density marker in sign-off | every window at 36.8% or more |
| antennas, the kit's deck made stricter at macro edges | no marker | 0 markers on the GDS of `eco1-c` (`make eco1-antenna-strict` in `make signoff`) | 0 markers on the GDS of `final-11` (`make antenna-strict`) | 0 markers on the GDS of `final-8` |
| monitor keep-out | no cell, fill or foreign wire | the same | supplies joined inside; no cell, fill or wire of another net | the same |
| static IR drop at 1.25 times peak | 2% per rail | 0.346% on VDD, 0.353% on VSS | 0.346% on VDD, 0.353% on VSS | 0.345% on VDD, 0.353% on VSS |
| supply EM at peak | 70% of the LEF DC limit halved for 125 C and 20 years | worst wire 26.8% (Metal1 rail), worst via 7.6% | worst wire 26.8% (Metal1 rail), worst via 7.6% | worst wire 25.9%, worst via 7.6% |
| coverage | 90% of lines and branches | 99.66% of lines, 99.17% of branches | 99.66% of lines, 99.17% of branches | the same |
| mutants caught by the bench | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | the same |
| equivalence and crossings | proved, every crossing as listed | final netlist equal to the synthesized one and to the patched RTL; crossings 19 of 19 | final netlist equal to the synthesized one and to the RTL; crossings 19 of 19 | the same |
| four-state reset | no control output unknown after reset | none unknown (6,558 pins and register bits) | none unknown | none unknown |

Clock trees of `final-11`, insertion delay from the clock pad to the latest
register and skew among the tree's registers, in ns, by `make
final-clock-report` in `make signoff`:

| tree | sinks | field mode, slow / fast | shift mode, slow / fast | capture mode, slow / fast |
|---|---|---|---|---|
| CORE_CLK | 20,494 | 2.307 and 0.371 / 0.999 and 0.151 | 2.307 and 0.371 / 0.999 and 0.151 | 2.307 and 0.371 / 0.999 and 0.151 |
| REF_CLK, behind its test mux | 2,395 | 2.368 and 0.285 / 0.992 and 0.106 | 2.497 and 0.285 / 1.048 and 0.105 | 2.497 and 0.285 / 1.048 and 0.105 |
| SPI_SCK, behind its test mux | 94 | 2.191 and 0.044 / 0.941 and 0.013 | 2.272 and 0.044 / 0.977 and 0.013 | 2.272 and 0.044 / 0.977 and 0.013 |

## Status

Release 1.5 (ECO 1: `IRQ_STATUS` bit 5 `RX_BAD` and revision 0x02) passes
its whole sign-off from a clean checkout and its release run: it is
**signed off**. `make signoff` from a clean checkout of
`a4551e8` (figures of this README's release 1.5 column) rebuilt release 1.4
as layout run `final-14`, with the layout digest of `final-11`
(`bb9ea36d4cdeefc8`); its sign-off run `signoff-15` ended in `SIGNOFF PASS`
with 28 checks passed, and every own check of the release level passed, the
stricter antenna deck with 0 markers. The same run built the ECO as layout
run `eco1-c`, with the digest of `eco1-a` and `eco1-b`
(`19d30677463f8532`); its sign-off run `signoff-16`, with `--record`, ended
in `SIGNOFF PASS` with 29 checks passed, `frozen` and `goals` among them,
and every own check of the ECO level passed in that same run: clock report,
trunk, EM, IR, keep-out, pad plan, power report, scan shift of all four
chains and four-state reset. The stricter antenna deck found 0 markers on the ECO's GDS, and the whole `make signoff` ended with status 0 after 16,561 s. The release run of the ECO
level (`signoff run signoff/beguinet_eco1.toml --release`) on the files of that build (run `release-6`, 5,136 s on 12 cores, in the work area at commit `c717fc8`) ended in `SIGNOFF PASS` with 31 checks passed, `lock` among them, and the record of `signoff-16` matched on 19 of 19 figures.
See [runs/eco1.rst](runs/eco1.rst).

Release 1.4 is **signed off**: `make signoff` from a clean checkout of
`d5bf215` built layout run `final-11` and ended with status 0, its whole
sign-off run `signoff-11` (with `--record`) in `SIGNOFF PASS` with 28
checks passed, and every own check passing (clock report, trunk check, EM,
IR, keep-out, pad plan, scan shift, four-state reset, power breakdown). The
`lock` check is not applicable in a clean checkout outside the work area,
where the locked limits are not found; the release run, made in the work
area, compares them (section Release 1.4). The stricter antenna deck found
no marker on its GDS.

Release 1.4 closes the last miss of release 1.3. The antenna diodes at
macro pins now go in before the first global route, so that the route plans
their wires, and no edge overflows before detailed routing; the first route
leaves 1 track, which the incremental route of the hold repair clears. The
first build of that change (`final-10`, sign-off run `signoff-10`) failed
sign-off's capacitance check on one `sg13g2_buf_1` at the end of a 1.26 mm
net, at 318 fF against 300 fF, because sign-off's maximum RC corner takes
the flow's extracted capacitance times 1.12. The ECO now sizes up every
driver whose load comes within 5% of its limit at that corner. The power
and setup figures moved by at most 0.08 mW and 0.07 ns from release 1.3's,
and hold fell from +0.100 to +0.086 ns. An own bench of the chip top now
writes a register over SPI in test mode and catches the stuck SPI test
clock that survives the locked bench.

Release 1.3 took the power at the `workload` run from 76.23 to 52.57 mW
and the clock network's share from 35.35 to 24.88 mW, and the die from
3,038.4 to 3,012.0 um square at the same 53% starting utilization
([runs/power.rst](runs/power.rst)).

Open:

- CI took 1,337 s in its last timed run, over the 20-minute aim, because
  sign-off's build of the ECO bench spends about 16 minutes compiling one
  file (section Build and test).
- Three mutants of release 1.3's draw survive the locked bench, for the
  reasons given in the verification guide, section Mutants. One of them,
  the SPI test clock stuck, needs a test-mode SPI run that the locked bench
  does not have; an own bench of the chip top (`make spi-test-mode`, in CI)
  catches it at the pins, but sign-off's mutation figure still counts it.
- Sign-off gives the SRAMs 0.035 mW, while their access counts and Liberty
  energies give 0.60 mW (run record *Power at the workload*, section
  SRAMs), so the power figures leave out about 0.57 mW.
- The droop monitor is a black box in the GDS, and its own layout must
  replace it before tape-out.

Nothing stands in [signoff/pending](signoff/pending).

**RTL freeze** of releases 1.3 and 1.4 is at commit `53b41e6`; release
1.2's RTL stays at `dff4a01`. The die is 3,012.0 x 3,012.0 um (9,072,144
um2, within the locked 9,232,000) and the core 2,270.40 x 2,271.78 um
(5.158 mm2), with 57.9% utilization after routing (53% at the start).

What CI covers: the model tests, the bench cases, sign-off of the design,
bench, coverage and mutants, the bench with random register start values,
the SPI write in test mode, the flow to global placement with its checks,
and at the ECO level the sign-off of the patched copy's design and bench,
its early check and its bench against planted faults. The last timed run
of `.ci/run`, from a clean clone with an empty home folder at commit
`9ec5fe0`, passed in 1,337 s, over the 20-minute aim (section Build and
test). Later commits move the ECO bench's planted faults from the ECO lane
to the flow lane and change only documents and records.

The sign-off size check counts 81,817 cells, about two and a half times
the planned 32,000 but within the size check of the locked limits. The
design holds about 23,000 registers against the 11,000 that the plan
estimated, and every register is kept by name
([runs/cell_count.rst](runs/cell_count.rst)).

## Release 1.5

Release 1.5 is release 1.4 (layout run `final-11`) with ECO 1 built on its
final database: layout run `eco1-c` from a clean checkout of commit
`a4551e8`, as listed in the release notes. `signoff run signoff/beguinet_eco1.toml --release` on the files of the
`make signoff` build of `eco1-c` (run `release-6`, 86 minutes on 12 cores,
at commit `c717fc8` in the work area) ends in `SIGNOFF PASS` with 31
checks passed, `lock` among them, and the record of `signoff-16` matched on
19 of 19 figures. No miss of the sign-off or the own checks remains.

## Release 1.4

Release 1.4 is the RTL of commit `53b41e6` with the layout that the flow
builds from a clean checkout of commit `d5bf215` (layout run `final-11`),
as listed in the release notes ([doc/release_notes.rst](doc/release_notes.rst)).
`signoff run signoff/beguinet.toml --release` on the files of the `make
signoff` build of `final-11` (run `release-5`, 50 minutes on 12 cores, at
commit `8467610` in the work area) ends in `SIGNOFF PASS` with 30 checks
passed, `lock` among them, and the record of `signoff-11` matched on 18 of
18 figures. No miss of the sign-off or the own checks remains.

## Release 1.3

Release 1.3 is the RTL of commit `53b41e6` with the layout that the flow
builds from a clean checkout of commit `c7d7d48` (layout run `final-8`).
`signoff run signoff/beguinet.toml --release` on the files of the `make
signoff` build of `final-8` (run `release-4`, 56 minutes on 12 cores, at
commit `cc773de` in the work area) ended in `SIGNOFF PASS` with 30 checks
passed, `lock` among them, and the record of `signoff-8` matched on 18 of
18 figures. Its miss was 6 tracks of global routing overflow before
detailed routing.

## Release 1.2

Release 1.2 is the layout that the flow builds from a clean checkout of
commit `37c9ff4` (layout run `final-7`), with the RTL frozen at `dff4a01`.
`signoff run signoff/beguinet.toml --release` on the files of that build
(run `release-3`, 59 minutes on 12 cores, at commit `ff1eae6` in the work
area) ended in `SIGNOFF PASS` with 30 checks passed, `lock` among them, and
the record of `signoff-7` matched on 17 of 17 figures. Its misses were 1
track of global routing overflow and the untimed arc of the droop monitor.

### Release 1.1

Release 1.1 (layout run `final-6`, release run `release-2`) and release 1.0
(layout run `final-3` with the fill fix of `6af2199`, release run
`release-1`) are described in the same notes.

## Build and test

The test command, which CI runs, is

    make ci

It runs the model's unit tests, checks that the generated bench cases are up
to date, runs the sign-off command on the design, the bench, its coverage and
its mutants, runs the bench with random register start values and the SPI
write in test mode with its planted fault, and takes the
chip through synthesis, floorplan, power grid and global placement with the
floorplan, placed-design, equivalence and early constraint checks. At the
ECO level it runs the sign-off command on the patched copy's design and
bench, the early check of its synthesized netlist, and the ECO bench
against its two planted faults. These go in three lanes side by side at
pinned core counts (8, 4 and 4 on 15 cores), each lane's targets in order;
see the `ci` target of the Makefile. On a clean clone with an empty home
folder at commit `9ec5fe0`, with the lanes of the landed Makefile but for
the ECO bench's planted faults, which ran in the ECO lane and took 14 s,
`.ci/run` passed in 1,337 s (22.3 minutes), over the 20-minute aim. The
longest lane is the ECO level's bench: sign-off builds it as C++ at -O1,
and one file of it, the 172,000 lines of the bench's main process, took the
compiler 979 s on an otherwise idle machine (about 60 s for the chip
level's 131,000 lines; in the compiler's own timing report, 397 of its
853 s went to its incremental SSA update). Beside the other lanes the ECO
bench check took 1,312 s. Run alone, the chip-level function sign-off took
715 s. Run one after another, the same targets took 2,158 s at commit
`2b693e9` on this machine, where CI's own run of that commit had reported
1,366 s on the machine before it. Nothing was moved out of CI. A change to
the ECO bench that splits its main process into smaller functions is open
and untried.

The rest of the flow is reached with these targets, each of which builds
what it needs first:

| target | builds or checks |
|---|---|
| `make cts groute droute eco` | clock trees, global routing, detailed routing, and the timing ECO that writes `final.odb` and `final.def` |
| `make gds` | `final.gds`: the final DEF merged with the cells' layouts, seal ring and fill, with the own density report |
| `make views` | the hand-off views of the integration notes: LEF, Liberty at the slow and fast corners, netlists, SPEF, SDC of each mode, and the GDS |
| `make final-clock-report trunk-check` | insertion, skew and slack of every mode and corner, and the clock trunk rule on the routed wires |
| `make scan-shift reset-xcheck` | scan shift through every chain, and the four-state reset check |
| `make spi-test-mode` | an SPI register write in capture mode on the RTL, read back after test mode |
| `make em-check em-report ir-report` | supply current density and the IR drop at 1.25 times peak, from sign-off's IR files of the same run and DEF |
| `make keepout-check pad-plan` | the monitor's supply joins and keep-out, and the pad plan with the pad ring's rules |
| `make power-report` | power by class, clock tree, unit and register group, and the SRAMs' power from their access counts, from sign-off's results |
| `make antenna-strict` | the kit's antenna deck made stricter at macro edges, on the final GDS (67 minutes on 4 threads on the GDS of `final-11`) |
| `make signoff` | everything above from a clean checkout, the whole sign-off with `--record`, and then the own checks; then the same for the ECO level (`eco1-signoff`) |
| `make eco1-sources eco1-synth` | the ECO's patched copy of the RTL and bench in `build/eco1`, and its synthesis |
| `make eco1 eco1-gds eco1-views` | ECO 1 on the final database of release 1.4, its GDS and its hand-off views, in `build/eco1/flow` |
| `make eco1-function eco1-early eco1-bench-bad` | sign-off of the patched copy's design and bench, the early check of its netlist, and the ECO bench against its planted faults |
| `make eco1-scan-shift eco1-reset-xcheck eco1-own-checks` | the own checks of release 1.4 on the ECO's layout |
| `make eco1-signoff` | the whole sign-off of the ECO level with `--record`, the stricter antenna deck and the own checks |

Each own check and report has a `-bad` target that shows it failing on a
planted fault. In `make signoff` of run `final-11` the flow took 3 minutes
to the final database on 8 threads, the GDS and views another 6, and the
whole sign-off 58 minutes on 12 cores, while the stricter antenna deck on 4
threads shared the 15 cores. Build outputs go to
`build/flow` (set `FLOW_DIR` for another copy).
Set `THREADS=8`: the layout repeats exactly at a fixed thread count, and the
figures above come from 8.

The project needs the installed tools named in [tools/README.rst](tools/README.rst)
(synthesis, layout, simulation and equivalence), the IHP SG13G2 kit under
`$PDK_ROOT`, the OpenROAD flow platform under `$FLOW_HOME`, Verilator, Yosys,
KLayout, Magic, Python 3 with pytest and numpy, and the sign-off command
`signoff`. Only its verdict `SIGNOFF PASS` signs the chip off.

## Where things are

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, droop monitor, design review, verification plan, release notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench |
| `tests/` | bench cases and the own checks' test inputs (`tests/cases`), scan and reset benches |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `constraints/` | timing constraints of the three modes |
| `flow/` | layout scripts by stage |
| `make/` | make targets of the hand-off reports and their checks |
| `scripts/` | own checks and reports: clock, trunk, EM, IR, keep-out, pad plan, scan shift, reset, power |
| `tools/` | synthesis script and tool invocations |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `runs/` | run records, report excerpts and the layout picture |
| `views/` | droop monitor black-box view, and the bond pad's Liberty view and model |
| `eco/` | ECO 1 as patches of the RTL and the bench, which the build applies to a copy |
