# brambling

Brambling is the pixel controller of a matrix LED headlamp, built as one flat
chip on IHP SG13G2. It takes 128 x 64 beam images from the lamp ECU over an
8-bit 50 MHz link, forms each emitter's luminance from its footprint list,
applies aging gain and thermal correction, schedules the PWM edges of every
emitter under a cap on the edges in each of 32 phase windows, and streams the
emitter states to the LED driver ICs at 32 bits a cycle. The core runs at
100 MHz with twelve single-port SRAMs inside a ring of 73 pads. Tables and
registers load over SPI.

![Routed layout, run m3-01](runs/m3/m3-01.png)

The design is not signed off. The picture shows the routed layout of run
m3-01 (flow of commit 7c48855) on the outline that the 52% rule gives at RTL
freeze: a core bounding box of 2350.08 x 3144.96 um and a die of 3110.40 x
3908.52 um (Brambling specification, section 3.3). The supply pads now join
their own rails, so VDD and VSS are each in one piece, setup is met at the
slow corner on the sign-off extraction, and functional hold is met at every
corner. Sign-off of every check but the kit's DRC deck (run m3-01, LVS clean)
leaves shift-mode hold (-0.111 ns at 3 to 16 endpoints), one slew and one
capacitance pin just over their limits, one clock pin's slew and the clock
port skew in shift; the own checks leave the clock insertion (3.528 ns
against 3.5 ns), the drop at the clock cells, the TopMetal2 spacing of six
pad strap pieces and the utilization (52.50% against 52%). The kit's deck
found no marker outside the black boxes on this run's GDS, but the run that
ran it ended without a verdict. Every open item stands in `signoff/pending`
with its figure.

RTL freeze: the RTL is frozen at commit 77091d0, the last one to change
`rtl/`. The runs of this stage called for no RTL change. The clock muxes are
mapped to a library cell in synthesis, and the falling-edge `spi_miso`
register is left off the scan chains by the flow.

## Targets and results

The table lists each target of the specification against the latest measured
figure and the run that gave it. Run records are in [runs/](runs/).

| Target                        | Specification                       | Measured                                      | Run    |
|-------------------------------|-------------------------------------|-----------------------------------------------|--------|
| Emitters                      | 1,536 to 2,048                      | 1,536 (`EMITTERS`)                            | m1-02  |
| Instances                     | about 32,000 (estimate)             | 42,867 logic cells, 62,721 placed cells       | m3-01  |
| Core clock, slow corner, OCV  | 10 ns                               | WNS +0.206 ns (sign-off extraction)           | m3-01  |
| Hold                          | 50 ps at every corner               | met in `func`; -0.111 ns in `shift` (3 to 16 endpoints) | m3-01 |
| Core clock insertion          | at most 3.5 ns from the pad         | 3.528 ns (sign-off extraction, slow)          | m3-01  |
| Core clock skew               | at most 0.6 ns                      | 0.576 ns between registers                    | m3-01  |
| Frame latency                 | at most 4,096 cycles                | 1,672 cycles (virus workload)                 | bench  |
| Utilization (52% rule)        | 52% of the free area                | 52.50%                                        | m3-01  |
| Core bounding box, die        | fixed at RTL freeze by the 52% rule | 2350.08 x 3144.96 um, die 3110.40 x 3908.52 um | m3-01 |
| Global route                  | no overflow                         | no overflow                                   | m3-01  |
| Power, virus workload         | (reported)                          | 495.1 mW, 225.8 mW without the pads           | m3-01  |
| Static IR drop                | 1.6% at the virus power             | VDD 1.28%, VSS 1.37%                          | m3-01  |
| IR drop at clock cells        | 1.2% (own check)                    | 2.65% worst (VDD and VSS together)            | m3-01  |
| Router markers, antenna       | none                                | none after the `eco` stage                    | m3-01  |
| DRC (kit deck)                | clean                               | no marker outside the black boxes (deck run by sign-off; no verdict, see above) | m3-01 |
| LVS                           | clean                               | clean (every item of the check passes)        | m3-01  |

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
on it. `.ci/run` installs what it needs and calls it. The run takes about
20 minutes.

`make signoff` builds the design from a clean checkout to the GDS with seal
ring and fill, runs `signoff run signoff/brambling.toml`, and then the
project's own checks of what the command does not measure, listed below,
and draws the IR drop maps of both rails. It takes hours and runs outside
CI. Open items stand in `signoff/pending`.

| Own check                 | Target                                                        | Script                          |
|---------------------------|---------------------------------------------------------------|---------------------------------|
| `scan-flush`              | a pattern through each of the eight chains, gate netlist      | `tb/scan_flush_tb.sv`           |
| `reset-x`, `reset-x-rtl`  | no unknown control output after reset, Icarus, four-state     | `tb/reset_x_tb.sv`              |
| `check-clock-tree`        | clk insertion 3.5 ns from the pad, skew 0.6 ns                | `scripts/check_clock_tree.tcl`  |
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
stage runs it too and stops on a fault. `make virus-activity` keeps the power check's switching
activity as a hand-off view. The constraints set no clock-path slew limit, so
no own clock-slew check is needed. The bench passes all nine runs, the
mutation check catches 29 of 30 mutants over all modules and 17 of 20 in
control logic (run m1-05), and coverage reaches 100% of lines and branches.

Other targets: `make place`, `make route`, `make eco` (repair on the
extracted parasitics in both modes, and antennas, on the routes), `make
final`, `make gds`, `make pinout` (pad table from the database),
`make handoff` (abstract, netlist, constraints, and a timing model and
parasitics per corner), `make cases`, `make docs`, `make coverage`.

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
| `signoff/`  | sign-off configuration, limits and open items                |
| `doc/`      | specification, floorplan, interface, design review, notes    |
| `runs/`     | run table and run records                                    |
