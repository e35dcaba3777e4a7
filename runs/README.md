# Runs

`runs.csv` lists every run that decided something, one row each, with the
stage it reached. Slack figures are from the flow's own report at that stage:
setup at the slow corner (1.08 V, 125 C) with 5% derates and the clock
uncertainty, hold at the fast corner (informative before the clock tree).
Utilization is placed standard-cell area over the core L less the SRAMs,
their halos and the notch (the floorplan check's figure in `m1/`, the
utilization check's after the clock tree in `m2/`). Overflow is the global
router's and DRC the detailed router's marker count. Each run has a record in
`m1/` to `m7/` with the tool's lines, the diagnosis and the figures before and
after. The global-route figures of run m2-04 leave out the driver-link ports,
whose forwarded clock a session with both corners loaded times against the
wrong corner.

From run m2-05 on, a run that reached sign-off gives sign-off's figures: the
worst setup slack and its TNS at the slow corner in `func`, the worst hold
slack over all modes and corners, and the markers of the routing check and of
the kit's DRC deck.
