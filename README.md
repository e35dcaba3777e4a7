# brambling

Brambling is the pixel controller of a matrix LED headlamp, built as one flat
chip on IHP SG13G2. It takes 128 x 64 beam images from the lamp ECU over an
8-bit 50 MHz link, forms each emitter's luminance from its footprint list,
applies aging gain and thermal correction, schedules the PWM edges of every
emitter under a cap on the edges in each of 32 phase windows, and streams the
emitter states to the LED driver ICs at 32 bits a cycle. The core runs at
100 MHz with twelve single-port SRAMs inside a ring of 73 pads. Tables and
registers load over SPI, the register `FRAME_CRC` returns the CRC-32 of each
completed beam frame, and the error counters `SYNC_RESTARTS` and
`LIST_ERRORS` saturate at 65,535.

Release 1.3 is the latest: release 1.2's logic, which Brambling interface
describes, on release 1.2's layout with the SPI inputs repaired for a
mode-0 host.

![Release 1.3, run m6-06: the changed cells green, the spare cells blue, the rerouted wires red; the die at 5 um a pixel and the changes at 4 um a pixel](runs/m6/m6-06.png)

## Releases

| Release | Change | Record | Verdict |
|---------|--------|--------|---------|
| 1.3 | `spi_mosi` and `spi_cs_n` timed from the falling edge of `spi_sclk`; ECO on 1.2's routed database: two delay cells removed, one added, two gates resized (Brambling specification, section 6) | stage run m6-06 on run m6-04's database (commit 503efd3), sign-off run m6-07 (commit 88f0d29) | `SIGNOFF OPEN brambling_spi (not signed off): 29 passed; open: routing`, the `tool:` row alone, with `--record` (run m6-07); no release run |
| 1.2 | `SYNC_RESTARTS` and `LIST_ERRORS` saturate; metal-only ECO on 1.1's routed database, six spare cells rewired (section 5) | make from a clean clone, run m6-04 (commit 9859f68); sign-off in parts, run m6-05 | not signed off: its sign-off slack fails on the SPI inputs (setup -2.474 ns, removal -0.128 ns); the full sign-off has not been run |
| 1.1 | register `FRAME_CRC`; ECO on 1.0's routed database, 56 spare clusters (section 4) | run m5-12, commit 3e9185a | not signed off: on the sign-off constraints its SPI setup misses by 2.47 ns and the removal of `spi_cs_n` by 0.13 ns (port timing, run m6-05), which no pending row lists; its sign-off on these constraints has not been run (run m5-12's `SIGNOFF OPEN` and release run m5-13's `SIGNOFF FAIL` were on constraints that took the SPI inputs from the rising edge) |
| 1.0 | the design | run m3-04, commit e4a283f; made again in run m7-01 (DEF and netlist equal to run m6-04's), sign-off run m7-03 (commit c50ca0e) | `SIGNOFF OPEN brambling (not signed off): 27 passed; open: routing, slack` (run m7-03): the `tool:` row and two SPI misses listed as pending rows, setup -2.519 ns and removal -0.118 ns; no release run on these constraints |

None of the releases is signed off, since only `SIGNOFF PASS` is. Brambling
release notes describe 1.3 in section 1, 1.2 in section 2, 1.1 in section 3
and 1.0 in section 4, each with what has been run and what has not. The RTL
of release 1.0 is frozen at commit 77091d0, and the later releases change it
only through the patches in `eco/`, which make applies to a copy; release
1.3 changes no RTL.

## Targets and results

Each target of the specification is listed against the run behind each
release's figures, on the sign-off constraints of that run. All keep the
outline that the 52% rule fixed at RTL freeze. Run records are in
[runs/](runs/).

| Target | Specification | 1.0 (m3-04, m7-02) | 1.1 (m5-12) | 1.2 (m6-04, m6-05) | 1.3 (m6-06, m6-07) |
|--------|---------------|-------------|-------------|--------------------|--------------------|
| Emitters | 1,536 to 2,048 | 1,536 | 1,536 | 1,536 | 1,536 |
| Placed cells | about 32,000 logic cells (estimate) | 42,867 logic, 63,424 placed | 43,492 logic, 64,648 placed | as 1.1 | 64,647 placed (1.2's less two, one added) |
| Core clock, slow corner, OCV | 10 ns | WNS +0.132 ns | WNS +0.131 ns | WNS +0.131 ns | WNS +0.129 ns |
| SPI inputs from the falling edge, setup / removal | met | -2.519 / -0.118 ns (m7-02) | -2.47 / -0.13 ns (m6-05) | -2.474 / -0.128 ns | +0.59 / +0.11 ns |
| Hold | 50 ps at every corner | `func` +0.095, `shift` +0.095 ns (m7-02) | `func` +0.066, `shift` +0.092 ns | `func` data +0.092, `shift` +0.092 ns | `func` +0.092, `shift` +0.092 ns |
| Rewired enables, setup / hold | met | - | +7.35 / +0.17 ns | +3.52 / +0.31 ns | as 1.2 (not timed again) |
| Core clock insertion, skew | 3.5 ns from the pad, 0.6 ns | 3.453 ns, 0.445 ns | 3.480 ns, 0.456 ns | 3.481 ns, 0.456 ns | 3.481 ns, 0.456 ns |
| Frame latency | at most 4,096 cycles | 1,672 cycles | 1,672 cycles | 1,672 cycles (the same sources' bench in m6-07) | 1,672 cycles |
| Utilization (52% rule) | 52%; 52.9% for the ECOs | 51.85% | 52.79% | 52.79% | 52.79% |
| Power, virus workload | reported | 489.2 mW | 489.8 mW | 489.8 mW | 489.8 mW |
| Static IR drop | 1.6% | VDD 0.64%, VSS 0.56% | VDD 0.62%, VSS 0.56% | VDD 0.62%, VSS 0.56% | VDD 0.62%, VSS 0.56% |
| IR drop at clock cells | 1.2% (own check) | 14.36 mV | 13.76 mV | 13.76 mV | 13.76 mV |
| Router markers, antenna | none | none | none | none (stage's checker) | none |
| Stricter antenna deck | ratio 220 at most | 200.0 (run m4-01) | 200.0 (run m6-01) | not run | 200.0, none on a changed net |
| DRC (kit deck), LVS | clean | pass, 26 of 26 | pass, 26 of 26 | not run | pass (863 rules and density), 26 of 26 |
| ECO size | goals of each release's configuration | - | 1,208 added; 1,000 nets rerouted (goal 1,000) | no cell; 17 nets rerouted (goal 20) | 2 removed, 1 added, 2 resized, 0 moved; 16 nets rerouted (goal 18) |

Every figure is on the sign-off constraints but the core-clock and hold
figures of release 1.1 (run m5-12), which are on constraints that took
`spi_mosi` and `spi_cs_n` from the rising edge; its SPI row is the port
timing of its layout of run m6-04 (run m6-05). Release 1.0's core-clock
figure is its worst path between registers of `clk` in run m7-02, whose
slack item is led by the SPI miss.

## Building

| Release | Command | What it runs |
|---------|---------|--------------|
| 1.0 | `make signoff` | the flow from RTL to the GDS with seal ring and fill, `signoff run signoff/brambling.toml`, the own checks |
| 1.1 | `make signoff-crc` | release 1.0's stages, the patched copy, the ECO stages of `eco/eco.mk`, the stream, `signoff run signoff/brambling_crc.toml`, the own checks |
| 1.2 | `make signoff-counters` | release 1.1's stages, the patched copy, `eco/counters_eco.tcl` and the views, the stream with release 1.1's base-layer fill, `signoff run signoff/brambling_counters.toml`, the own checks with `check_base_layers` and the stricter antenna deck |
| 1.3 | `make signoff-spi` | release 1.2's stages, `eco/spi_eco.tcl`, the stream, `signoff run signoff/brambling_spi.toml`, the own checks, `make spi-ports` and the stricter antenna deck |

Each takes hours (run m6-04 made the layouts of releases 1.0 to 1.2 in
3 h 57 min, and `make signoff-spi` took 2 h 4 min in run m6-07)
and runs outside continuous integration. Mutants and coverage of each
patched copy run in its make. The own checks are listed in Brambling test
notes, section 10. `make port-timing PORT_ODB=<final.odb>` times every port
group of a routed database under both constraint files, a report that fails
on nothing.

**Constraints.** Sign-off, the hand-off views, `make spi-ports` and every
check read `flow/brambling_func.sdc`, which times `spi_mosi` and `spi_cs_n`
from the falling edge of `spi_sclk`, as a mode-0 host launches them. The
layout stages of releases 1.0 to 1.2 read `flow/brambling_func_layout.sdc`,
the constraints they were laid out with, which time those two inputs from
the rising edge, so that make still rebuilds those databases as they were.

The test command that continuous integration calls is

    make ci

It checks the committed list tables against their generator, builds the
documents, and runs side by side `signoff run --only lock,design,bench` of
releases 1.0, 1.1 and 1.2 (`make function`, `make eco-function`, `make
counters-function`; release 1.3 has release 1.2's sources), `--only
mutants` and `--only coverage` of release 1.0, the flow through scan
stitching with `signoff run --early` and the floorplan check, whose
`scan_chains` item traces the eight chains on the stitched design,
`ci-flow-bad`, which requires that item to fail on each of ten broken copies
of that design, and the selftests of the ECO stages' own checks
(`eco-wires-selftest`, `eco-grid-selftest`, `counters-selftest`), with cases
in `tests/cases/eco`. `.ci/run` installs what it needs and calls it.

## Open rows

`signoff/pending` holds one `tool:` row for each configuration: the
routing check's top-layer rule counts the 53 signal ports on their
TopMetal2 bond pads, which a chip with a pad ring must have. Tried again
with `signoff` 1.6d on releases 1.3 (run m6-07) and 1.0 (run m7-03), it
still counts the same 53 ports. `check_signal_layers` stands in for it and
finds every routed wire on Metal1 to Metal5.

Release 1.0's configuration has two more rows, misses of its layout that
release 1.3 repairs (Brambling specification, section 6):

| Row | Figure (run m7-02) |
|-----|--------------------|
| `brambling:slack:setup/func/slow_1p08V_125C` | -2.519 ns: 6 paths from `spi_mosi` through two hold delay cells into `u_spi.next_address`, 11.17 ns in all |
| `brambling:slack:removal/func/fast_1p32V_m40C` | -0.118 ns: the release of `spi_cs_n` at the clear of the falling-edge `spi_miso` register |

`make signoff-crc` and `make signoff-counters` miss on the same two paths
(releases 1.1 and 1.2: setup -2.47 ns and removal -0.13 ns in the port
timing of run m6-05; release 1.2's slack check there also misses the
removal at the typical corner by 0.003 ns). Their configurations list no
pending row for them, and release 1.1's recorded slack figures are those of
run m5-12, so both targets fail outside the pending list; neither has run
on the sign-off constraints in full.

## Tools

The project needs these installed tools:

- `signoff` 1.6, the sign-off command, configured in `signoff/`
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, platform ihp-sg13g2)
- Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout
- ImageMagick (`convert`), for the IR drop maps and layout pictures
- the IHP SG13G2 kit at `$PDK_ROOT/ihp-sg13g2`

## Layout

| Folder      | Content                                                      |
|-------------|--------------------------------------------------------------|
| `rtl/`      | SystemVerilog of the chip, one module per file               |
| `model/`    | reference model                                              |
| `tb/`       | self-checking top-level testbench                            |
| `tools/`    | list-layout generator                                        |
| `tests/`    | generated test tables (`cases/`)                             |
| `flow/`     | constraints by mode, synthesis settings and flow stages      |
| `scripts/`  | the project's own checks                                     |
| `eco/`      | releases 1.1 to 1.3: patches, ECO stages and their make rules |
| `signoff/`  | sign-off configurations (1.0 to 1.3), limits and open items  |
| `doc/`      | specification, floorplan, interface, design review, notes    |
| `runs/`     | run table and run records                                    |
