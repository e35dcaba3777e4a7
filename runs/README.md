# Runs

`runs.csv` lists every run that decided something, one row each, with the
stage it reached. Slack figures are from the flow's own report at that stage:
setup at the slow corner (1.08 V, 125 C) with 5% derates and the clock
uncertainty, hold at the fast corner (informative before the clock tree).
Utilization is the floorplan check's figure: placed standard-cell area over
the core L less the SRAMs, their halos and the notch. Overflow and DRC are
"not run" until global and detailed routing exist. Each run has a record in
`m1/` with the tool's lines, the diagnosis and the figures before and after.
