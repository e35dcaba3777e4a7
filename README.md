# brambling

Brambling is the pixel controller of a matrix LED headlamp, built as one flat
chip on IHP SG13G2. It takes 128 x 64 beam images from the lamp ECU over an
8-bit 50 MHz link, forms each emitter's luminance from its footprint list,
applies aging gain and thermal correction, schedules the PWM edges of every
emitter under a cap on the edges in each of 32 phase windows, and streams the
emitter states to the LED driver ICs at 32 bits a cycle. The core runs at
100 MHz with twelve single-port SRAMs inside a ring of 73 pads. Tables and
registers load over SPI.

![Placed design](runs/m1/place.png)

The design is not signed off. It has been placed, but not yet given a clock
tree or routed, and RTL freeze has not been declared. A global route of the
placed design, run outside the flow, converges with no overflow (run m1-06).

## Targets and results

The table lists each target of the specification against the latest measured
figure and the run that gave it. Run records are in [runs/](runs/).

| Target                        | Specification                       | Measured                                 | Run           |
|-------------------------------|-------------------------------------|------------------------------------------|---------------|
| Emitters                      | 1,536 to 2,048                      | 1,536 (`EMITTERS`)                       | m1-02         |
| Instances                     | about 32,000 (estimate)             | 42,969 logic cells, 93,179 in all        | m1-02         |
| Core clock, slow corner, OCV  | 10 ns, WNS at placement >= -0.5 ns  | WNS +0.111 ns, TNS 0 (placed)            | m1-06         |
| Frame latency                 | at most 4,096 cycles                | 1,672 cycles (virus workload)            | bench         |
| Utilization (52% rule)        | 52% of the free area at sign-off    | 47.2% placed, 52% with 10% for tree, hold | m1-06        |
| Core bounding box, die        | fixed at RTL freeze                 | 2296.32 x 3144.96 um, die 3056.64 x 3908.52 um | m1-03   |
| Hold, skew, insertion         | 50 ps, 0.6 ns, 3.5 ns               | not yet measured (no clock tree)         |               |
| Static IR drop                | 1.6% at the virus power             | not yet measured                         |               |
| DRC, LVS, antenna             | clean                               | not yet run                              |               |

## Checks

The test command that continuous integration calls is

    make ci

It checks that the committed list tables are the generator's output and
that the generator rejects two tables that break the layout rule, builds the
documents, runs `signoff run signoff/brambling.toml --only lock,design,bench`
and `--only mutants`, takes the design from synthesis through global
placement (failing on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply pin), holds the placed
design to the floorplan and scan targets (`scripts/check_floorplan.tcl`) and
runs `signoff run --early` on the placed database. `.ci/run` installs what it
needs and calls it. The run takes about 17 minutes.

Open items stand in `signoff/pending`. The bench passes all nine runs, and
the mutation check catches 29 of 30 mutants over all modules and 17 of 20 in
control logic (run m1-05).

Other targets: `make place` (synthesis to detailed placement), `make cases`
(the list tables), `make docs` (the documents), `make coverage`.

## Tools

The project needs these installed tools:

- `signoff` 1.6, the sign-off command, configured in `signoff/`
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, platform ihp-sg13g2)
- Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout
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
