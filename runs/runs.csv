run,emitters,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,core_box_um,cell_area_mm2,utilization_pct,record
m1-01,2048,detailed placement,-0.240,-0.240,-0.218,not run,not run,2408.64 x 3144.96,not recorded,not recorded,runs/m1/m1-01.rst
m1-02,1536,detailed placement,0.070,0.000,-0.264,not run,not run,2408.64 x 3144.96,1.026,42.1,runs/m1/m1-02.rst
m1-03,1536,detailed placement,0.119,0.000,-0.236,not run,not run,2296.32 x 3144.96,1.026,47.3,runs/m1/m1-03.rst
m1-04,1536,global route (trial; not converged),0.119,0.000,-0.236,36.9% of tiles (placer estimate),not run,2296.32 x 3144.96,1.026,47.3,runs/m1/m1-04.rst
m1-05,1536,bench mutants,,,,,,,,,runs/m1/m1-05.rst
m1-06,1536,detailed placement (global route outside the flow: converged),0.111,0.000,-0.191,0 (derived adjustments),not run,2296.32 x 3144.96,1.025,47.2,runs/m1/m1-06.rst
m2-01,1536,clock tree (placement estimate),-1.760,-53.140,see record,not run,not run,2296.32 x 3144.96,not recorded,not recorded,runs/m2/m2-01.rst
m2-02,1536,global route (not converged),-0.320,-5.380,see record,16600 (3 iterations),not run,2296.32 x 3144.96,not recorded,not recorded,runs/m2/m2-02.rst
m2-03,1536,power grid (supply pads joined),,,,,,2296.32 x 3144.96,,,runs/m2/m2-03.rst
m2-04,1536,detailed route (4 iterations; database lost),-0.030,-0.030,0.030,0,360 router markers,2296.32 x 3144.96,1.194,55.02,runs/m2/m2-04.rst
m2-05,1536,full sign-off run (m2-04 routes; DRC 2 h 9 min),-3.986,-42.990,-0.596,0,327 router markers; 211 sign-off DRC markers,2296.32 x 3144.96,1.194,55.02,runs/m2/m2-05.rst
m2-06,1536,global route (trials on the 52% outline),0.060,0.000,-0.050,0,not run,2350.08 x 3144.96,1.187,51.69,runs/m2/m2-06.rst
m2-07,1536,sign-off of every check but drc and the RTL-only ones,-3.581,-27.280,-0.235,0,0 router markers; kit DRC not run,2350.08 x 3144.96,1.188,51.71,runs/m2/m2-07.rst
m3-01,1536,sign-off of every check but drc (--record); kit deck run to the end in an earlier full run without a report,0.206,0.000,-0.111,0,0 router markers; kit deck none outside black boxes,2350.08 x 3144.96,1.206,52.50,runs/m3/m3-01.rst
m3-02,1536,global route (stopped in detailed routing for run m3-03),0.060,0.000,0.030,0,not run,2350.08 x 3144.96,1.185,51.58,runs/m3/m3-02.rst
m3-03,1536,sign-off of every check but the RTL-only ones (drc in a run of its own),0.074,0.000,0.075,0,0 router markers; kit deck none outside black boxes,2350.08 x 3144.96,1.191,51.85,runs/m3/m3-03.rst
m3-04,1536,make signoff from a clean checkout (every check; --record),0.132,0.000,0.063,0,0 router markers; kit deck none outside black boxes,2350.08 x 3144.96,1.191,51.85,runs/m3/m3-04.rst
m4-01,1536,release run (--release) on the build of run m3-04; hand-off views,0.132,0.000,0.063,0,0 router markers; kit deck main rules none outside black boxes,2350.08 x 3144.96,1.191,51.85,runs/m4/m4-01.rst
m4-02,1536,function checks (bench; coverage; mutants; gatesim) with the test_mode bench steps on the build of run m3-04,not run,not run,not run,not run,not run,2350.08 x 3144.96,1.191,51.85,runs/m4/m4-02.rst
m5-01,1536,function checks of the release 1.1 patched copy (bench; coverage; mutants; reset-at-count sweep),not run,not run,not run,not run,not run,2350.08 x 3144.96,not run,not run,runs/m5/m5-01.rst
m5-02,1536,first ECO stage of release 1.1 on the database of run m3-04; sign-off probe and own checks of its routed result,-1.810,-26.500,met (not recorded),not run,0 router markers; kit deck not finished,2350.08 x 3144.96,1.211,52.71,runs/m5/m5-02.rst
m5-03,1536,release run (--release) of the third ECO version in the development build; own checks,0.130,0.000,0.074,not run,0 router markers; kit deck main rules none outside black boxes,2350.08 x 3144.96,1.213,52.78,runs/m5/m5-03.rst
m5-04,1536,make signoff-crc from a clean clone (every stage of releases 1.0 and 1.1; --record),0.130,0.000,0.074,not run,0 router markers; kit deck none outside black boxes,2350.08 x 3144.96,1.213,52.78,runs/m5/m5-04.rst
m5-05,1536,make signoff of release 1.0 at commit 312c7e8 (sign-off stage and own checks; flow stages equal to a clean rebuild),0.132,0.000,0.063,not run,0 router markers; kit deck none outside black boxes,2350.08 x 3144.96,1.191,51.85,runs/m5/m5-05.rst
m5-06,1536,ECO routing stage versions that hold release 1.0's wiring (development; routing stage only; stopped before a clean route),not run,not run,not run,not run,"3,012 (A), 2,576 (B), 892 (C), 10 (D) router markers when stopped",2350.08 x 3144.96,not run,not run,runs/m5/m5-06.rst
m5-07,1536,make signoff-crc at commit 9041df1 with the routing that holds release 1.0's wiring (clean clone of run m5-04; stopped in the routing stage),not run,not run,not run,not run,"1 router marker left after five held passes (FLW 127)",2350.08 x 3144.96,not run,not run,runs/m5/m5-07.rst
m5-08,1536,make signoff-crc at commit a1453b0 with the held routing as default (clean clone; stopped in the routing stage's repair round),not run,not run,not run,not run,"0 router markers in a fresh session on the state after repair pass 4; 183 stale markers in the stage's own session",2350.08 x 3144.96,not run,not run,runs/m5/m5-08.rst
m5-09,1536,make signoff-crc at commit a77867a (clean clone; ECO stages to the GDS; sign-off stopped after its electrical check failed),not run,not run,not run,not run,"0 router markers (whole-die check in its own session)",2350.08 x 3144.96,not run,not run,runs/m5/m5-09.rst
m5-10,1536,make signoff-crc with the held routing (clean clone; record of release 1.1; --record),0.131,0.000,0.066,not run,0 router markers; kit deck none outside black boxes,2350.08 x 3144.96,1.213,52.79,runs/m5/m5-10.rst
m5-11,1536,make signoff-crc with the crc_grid stage (clean clone; record of release 1.1; --record; ECO folder emptied; sign-off run in a second make after an out-of-memory kill),0.131,0.000,0.066,not run,0 router markers; kit deck none outside black boxes,2350.08 x 3144.96,1.213,52.79,runs/m5/m5-11.rst
m5-12,1536,make signoff-crc from an empty build folder (clean clone; every stage of releases 1.0 and 1.1; record of release 1.1; --record),0.131,0.000,0.066,not run,0 router markers; kit deck none outside black boxes,2350.08 x 3144.96,1.213,52.79,runs/m5/m5-12.rst
m5-13,1536,release run (--release) on the build of run m5-11 with its record rows; hand-off views; new-logic timing,0.131,0.000,0.066,not run,0 router markers; kit deck none outside black boxes,2350.08 x 3144.96,1.213,52.79,runs/m5/m5-13.rst
m6-01,1536,routing check of release 1.1 with signoff 1.6d and the stricter antenna deck on the GDS of run m5-12,not run,not run,not run,not run,stricter antenna deck: 2 gates at ratio 200.0,2350.08 x 3144.96,1.213,52.79,runs/m6/m6-01.rst
m6-02,1536,release 1.2 stage on a copy of run m5-12's build (development; sign-off in parts; logs lost),0.13,not recorded,0.07,not run,0 router markers; kit deck not run,2350.08 x 3144.96,1.213,52.79,runs/m6/m6-02.rst
m6-03,1536,"bench, mutants and coverage of release 1.2's patched copy (no layout)",not run,not run,not run,not run,not run,not run,not run,not run,runs/m6/m6-03.rst
m6-04,1536,"make eco-final counters-final from a clean clone (releases 1.0 to 1.2, no sign-off)",not run,not run,not run,not run,0 router markers (stage checkers),2350.08 x 3144.96,1.213,52.79,runs/m6/m6-04.rst
m6-05,1536,"port timing of releases 1.0 to 1.2 and sign-off in parts of release 1.2, corrected SPI constraints",-2.474,-10.900,-0.128,not run,not run,2350.08 x 3144.96,1.213,52.79,runs/m6/m6-05.rst
m6-06,1536,"release 1.3 stage on run m6-04's release 1.2 database; SPI paths repaired",0.588,0.000,0.109,not run,0 router markers (stage checker),2350.08 x 3144.96,1.213,52.79,runs/m6/m6-06.rst
m6-07,1536,"make signoff-spi of release 1.3 (run m6-06), twice; the second with --record: SIGNOFF OPEN, the tool: row alone",0.129,0.000,0.092,not run,0 router markers; kit deck 863 rules none outside black boxes,2350.08 x 3144.96,1.213,52.79,runs/m6/m6-07.rst
m7-01,1536,"make of release 1.0 from a clean clone of 01ad83c (no sign-off); DEF and netlist equal to run m6-04's",not run,not run,not run,not run,0 router markers (flow's checker),2350.08 x 3144.96,1.191,51.85,runs/m7/m7-01.rst
m7-02,1536,"signoff --only slack --record on release 1.0 (run m7-01), sign-off constraints",-2.519,-11.170,-0.118,not run,not run,2350.08 x 3144.96,1.191,51.85,runs/m7/m7-02.rst
m7-03,1536,"make signoff of release 1.0 (run m7-01) at c50ca0e, sign-off constraints: SIGNOFF OPEN, the tool: row and two SPI slack rows",-2.519,-11.170,-0.118,not run,0 routing violations; kit deck 863 rules none outside black boxes,2350.08 x 3144.96,1.191,51.85,runs/m7/m7-03.rst
