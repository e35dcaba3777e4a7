# brambling

Brambling is the pixel controller of a matrix LED headlamp, built as one flat
chip on IHP SG13G2. It takes 128 x 64 beam images from the lamp ECU over an
8-bit 50 MHz link, forms each emitter's luminance from its footprint list,
applies aging gain and thermal correction, schedules the PWM edges of every
emitter under a cap on the edges in each of 32 phase windows, and streams the
emitter states to the LED driver ICs at 32 bits a cycle. The core runs at
100 MHz with twelve single-port SRAMs inside a ring of 73 pads. Tables and
registers load over SPI, and the register `FRAME_CRC` returns the CRC-32 of
each completed beam frame.

![Release 1.1 layout, run m5-12: new cells red, spare cells blue](runs/m5/m5-12.png)

## Releases

**Release 1.1** is the latest: release 1.0's layout with the register
`FRAME_CRC` (0x0C; Brambling interface, sections 2.3 and 10.5) added as an
ECO on its routed database, with 56 clusters of spare cells for later
metal-only fixes (Brambling specification, section 4; Brambling floorplan,
section 11). It is not signed off. Its record is run m5-12 (commit
3e9185a): one `make signoff-crc` in a clean clone with an empty build
folder, every stage run, release 1.0's first. Its ECO stages route the
change around release 1.0's wiring, which they hold (`ECO_ROUTE=held`, the
default), and add via stacks on the rails of the clock cells nearest the
drop limit (stages `eco/crc_eco.tcl`, `eco/crc_route.tcl`,
`eco/crc_fix.tcl`, `eco/crc_grid.tcl`, `eco/crc_final.tcl`). It gave

    SIGNOFF OPEN brambling_crc (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

The one open item is release 1.0's `tool:` row (`routing:top_layer`).
Every goal is met: 1,208 cells added, none moved or removed, and 1,000 nets
rerouted, at the goal of 1,000 with none to spare (998 signal nets and the
two supply nets). Every own check passed, `check_clock_ir` at 13.76 mV
against 14.4 mV (Brambling design review, rows E4 and E18). The release run
(`--release`, run m5-13) on the build of run m5-11, whose layout is the
same, gave `SIGNOFF FAIL brambling_crc (not signed off): 30 passed; failed:
routing; not applicable: rebuilt, levels, faults`, on the `tool:` row alone, every other check passing, the lock and
the record among them. The record rows of `brambling_crc` in
`runs/signoff.csv` are this layout's. The earlier records, runs m5-04
(incremental route, 2,275 nets rerouted), m5-10 (held route, clock-cell
drop 14.40 mV) and m5-11, are in Brambling release notes, section 1.6.

**Release 1.0** (commit e4a283f, run m3-04) stays buildable: its RTL (commit
77091d0) and flow scripts are frozen, and `make signoff` builds and signs it
off as before. `make signoff` from a clean checkout of e4a283f gave
`SIGNOFF OPEN brambling (not signed off): 28 passed; open: routing; not
applicable: frozen, rebuilt, levels, faults, record`, the routing check's
top-layer rule being its only open item, and its release run gave `SIGNOFF
FAIL` on that item alone (run m4-01). At commit 312c7e8 `make signoff`
gave `SIGNOFF OPEN brambling (not signed off): 29 passed; open: routing;
not applicable: frozen, rebuilt, levels, faults`, the record check now
passing on run m3-04's figures, with every own check passing, on release 1.0
stages that equal a clean rebuild byte for byte (run m5-05).
Release 1.0 is described in Brambling release notes, section 2.

## Targets and results

The table lists each target of the specification against the figures of
both releases. Release 1.0's are those of run m3-04 (`make signoff` from a
clean checkout of commit e4a283f), release 1.1's those of run m5-12 (`make
signoff-crc` from an empty build folder, commit 3e9185a). Both keep the outline that
the 52% rule fixed at RTL freeze. Run records are in [runs/](runs/).

| Target                        | Specification                       | Release 1.0 (m3-04)                           | Release 1.1 (m5-12)           |
|-------------------------------|-------------------------------------|-----------------------------------------------|-------------------------------|
| Emitters                      | 1,536 to 2,048                      | 1,536 (`EMITTERS`, run m1-02)                 | 1,536                         |
| Instances                     | about 32,000 (estimate)             | 42,867 logic cells, 63,424 placed cells       | 43,492 logic cells, 64,648 placed cells |
| Core clock, slow corner, OCV  | 10 ns                               | WNS +0.132 ns (sign-off extraction)           | WNS +0.131 ns                 |
| Hold                          | 50 ps at every corner               | met in `func` (+0.063 ns) and `shift` (+0.095 ns) | met in `func` (+0.066 ns) and `shift` (+0.092 ns) |
| Core clock insertion          | at most 3.5 ns from the pad         | 3.453 ns from the pad cell's input (slow); 3.538 ns from the port through the SDC's driving cell | 3.480 ns from the pad cell's input; 3.559 ns from the port |
| Core clock skew               | at most 0.6 ns                      | 0.445 ns between registers                    | 0.456 ns                       |
| Frame latency                 | at most 4,096 cycles                | 1,672 cycles (virus workload)                 | 1,672 cycles                  |
| Utilization (52% rule)        | 52% of the free area at RTL freeze  | 51.85%                                        | 52.79% on the same outline (ECO limit 52.9%) |
| Core bounding box, die        | fixed at RTL freeze by the 52% rule | 2350.08 x 3144.96 um, die 3110.40 x 3908.52 um | unchanged (`frozen` outline) |
| Global route                  | no overflow                         | no overflow (route of run m3-03, kept)        | incremental, within the ECO stage; not reported |
| Power, virus workload         | (reported)                          | 489.2 mW, 220.0 mW without the pads           | 489.8 mW, 220.6 mW without the pads |
| Static IR drop                | 1.6% at the virus power             | VDD 0.64%, VSS 0.56%                          | VDD 0.62%, VSS 0.56%          |
| IR drop at clock cells        | 1.2% (own check)                    | 1.20% worst (14.36 mV, VDD and VSS together)  | 1.15% worst (13.76 mV, after the `crc_grid` stacks) |
| Router markers, antenna       | none                                | none after the `eco_shift` stage              | none                          |
| DRC (kit deck)                | clean                               | pass: no marker outside the black boxes (1,047 Pad.fR inside them, not counted) | pass: no marker outside the black boxes |
| LVS                           | clean                               | clean (26 of 26 items of the check pass)      | clean (26 of 26) |
| ECO goals (own targets)       | cells added 1,320, nets rerouted 1,000, none moved or removed | -                  | 1,208 added, none moved or removed; 1,000 nets rerouted (met, none to spare) |

The RTL of release 1.0 is frozen at commit 77091d0, the last one to change
`rtl/`; release 1.1 changes it only through the patches in `eco/`. The clock
muxes are mapped to a library cell in synthesis, and the falling-edge
`spi_miso` register is left off the scan chains by the flow.

## Checks

The test command that continuous integration calls is

    make ci

It checks that the committed list tables are the generator's output and
that the generator rejects two tables that break the layout rule, builds the
documents, and then runs side by side `signoff run signoff/brambling.toml
--only lock,design,bench`, `--only mutants` and `--only coverage`, and the
flow from synthesis through scan stitching (failing on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply pin). It holds the stitched design to the floorplan and
scan targets (`scripts/check_floorplan.tcl`) and runs `signoff run --early`
on it. Beside these it applies the patches of release 1.1 to a copy and runs
`signoff run signoff/brambling_crc.toml --only lock,design,bench` on it
(`make eco-function`), and shows the ECO routing stage's wire read-back and
marker checks failing on bad inputs (`make eco-wires-selftest`), and the
`crc_grid` stage's clearance and marker checks alike (`make
eco-grid-selftest`), with cases in `tests/cases/eco`. `.ci/run` installs what it needs and calls it. The
run takes about 20 minutes.

`make signoff` builds the design from a clean checkout to the GDS with seal
ring and fill, runs `signoff run signoff/brambling.toml`, and then the
project's own checks of what the command does not measure, listed below,
and draws the IR drop maps of both rails. It takes hours and runs outside
CI. Open items stand in `signoff/pending`.

`make signoff-crc` does the same for release 1.1: release 1.0's stages, the
patched copy and its synthesis (`eco/eco.mk`), the ECO stages on release
1.0's routed database (`eco/crc_eco.tcl`, `eco/crc_route.tcl` with the
scratch routing session `eco/crc_held.tcl` that holds release 1.0's wiring,
`eco/crc_fix.tcl`, `eco/crc_grid.tcl`, `eco/crc_final.tcl`), the stream with seal ring and fill, and
`signoff run signoff/brambling_crc.toml`, whose mutation and coverage checks
of the patched copy run only there. The own checks below run on the ECO's
netlist, chains and layout, with the utilization held to the limit derived
for the ECO (52.9%, Brambling floorplan, section 11).

| Own check                 | Target                                                        | Script                          |
|---------------------------|---------------------------------------------------------------|---------------------------------|
| `scan-flush`              | a pattern through each of the eight chains, gate netlist      | `tb/scan_flush_tb.sv`           |
| `reset-x`, `reset-x-rtl`  | no unknown control output after reset, Icarus, four-state     | `tb/reset_x_tb.sv`              |
| `check-clock-tree`        | clk insertion 3.5 ns from the pad cell's input, skew 0.6 ns   | `scripts/check_clock_tree.tcl`  |
| `check-clock-ir`          | drop at every clock cell within 1.2% at the virus power       | `scripts/check_clock_ir.tcl`    |
| `check-tm2`               | 5 um between wide TopMetal2 lines side by side over 50 um     | `scripts/check_tm2_spacing.py`  |
| `check-utilization`       | cells within 52% of the free area                             | `scripts/check_utilization.tcl` |
| `check-signal-layers`     | every routed signal and clock wire on Metal1 to Metal5        | `scripts/check_signal_layers.py`|
| `check-pad-straps`        | each supply pad's strap on its own net's pins only            | `scripts/check_pad_straps.tcl`  |

Each check fails on a bad input in `gate-sims-selftest` and
`layout-checks-selftest`. `check-signal-layers` stands in for the routing
check's top-layer rule, which counts the signal ports on the bond pads'
TopMetal2 and so cannot pass on a chip with a pad ring (a `tool:` row in
`signoff/pending`). `check-pad-straps` covers the pad end of each supply
path, which the grid check does not join to the straps; the power grid
stage runs it too and stops on a fault. `gds-check-density-case` shows `gds_check` failing on top metal outside the
kit's global density. `make virus-activity` keeps the power check's switching
activity as a hand-off view. The constraints set no clock-path slew limit, so
no own clock-slew check is needed. In run m4-02 (the bench of commit
13ca73c, on the build of run m3-04) the bench check passes 14 of 14 items,
the mutation check catches 29 of 30 mutants over all modules (one more is
equivalent) and 18 of 20 in control logic, and coverage passes 3 of 3
items. The `test_mode` run's resets with `clk` held catch the survivor of
the group-close register, and the record of run m4-02 gives the reasoning
for the three that remain.

Other targets: `make place`, `make route`, `make eco` (repair on the
extracted parasitics in both modes, balance buffers off the late clock
branches, SRAM input slew, and antennas, on the routes), `make final`,
`make gds`, `make pinout` (pad table from the database),
`make handoff` (abstract, netlist, constraints, and a timing model and
parasitics per corner), `make eco-handoff` (the same views of release 1.1),
`make eco-timing` (setup and hold of the new logic on the ECO's
extraction), `make cases`, `make docs`, `make coverage`.

## Tools

The project needs these installed tools:

- `signoff` 1.6, the sign-off command, configured in `signoff/`
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, platform ihp-sg13g2)
- Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout
- ImageMagick (`convert`), for the IR drop maps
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
| `eco/`      | release 1.1: patches, ECO stages and their make rules        |
| `signoff/`  | sign-off configurations (1.0, 1.1), limits and open items    |
| `doc/`      | specification, floorplan, interface, design review, notes    |
| `runs/`     | run table and run records                                    |
