run,commit,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,area um2
place-01,e13b2cf,global placement and scan stitching,-1.023,-5.993,-0.467,,,602306
place-02,0e4ec1c,global placement and scan stitching,-1.023,-5.993,-0.467,,,602306
place-03,cea5806,global placement and scan stitching,-0.173,-0.323,-0.500,879 tracks on 383 edges,,602410
place-04,a34da69,global placement and scan stitching,1.410,0.000,-0.463,,,603678
route-01,b7b6a51,routed and finished,1.246,0.000,0.052,,49,
route-02,2600e08,GDS and whole sign-off,1.221,0.000,0.054,894 tracks on 375 edges,0,659569
signoff-01,d43920a,make signoff: GDS hand-off views and whole sign-off,1.221,0.000,0.054,,0,659569
route-03,f80bac6,GDS and sign-off slack and electrical,1.168,0.000,0.063,0 tracks,0,663516
release-1.0,342482d,make release: GDS hand-off views whole sign-off and release bars,0.872,0.000,0.064,0 tracks,1 (TM2.c density),667618
release-02,91f0d18,make release: GDS hand-off views whole sign-off density variant release bars and fill timing,0.512,0.000,0.026,0 tracks (layout as release-1.0),0,667618
release-03,330d3f4,make release: GDS hand-off views whole sign-off density variant release bars and fill timing,0.773,0.000,0.086,0 tracks,0,638469
release-04,36fcb55,make release: GDS hand-off views whole sign-off density variant release bars and fill timing,0.601,0.000,0.085,0 tracks,0,641842
release-05,5784ca2,make release: base and change to GDS hand-off views and both sign-offs; stopped at the change sign-off (nets_rerouted 10 of 9),0.536,0.000,0.095,0 tracks,0,657392
release-06,0c5793a,make release: base and change to GDS hand-off views both sign-offs density variants and GDS comparison; stopped at the own manufacturability check (trunk_layers 1.345 um),0.536,0.000,0.095,0 tracks,0,657392
release-07,5e176d4,make release: base and change to GDS hand-off views both sign-offs density variants GDS comparison own checks release bars and fill timing (release 1.2),0.536,0.000,0.095,0 tracks,0,657392
release-08,61aed61,make release: base to GDS hand-off views sign-off density variant own checks and release bars; stopped at the fill timing estimate (setup -0.291 ns with grounded fill),0.551,0.000,0.088,0 tracks,0,660344
release-09,5087fba,make release: base to GDS hand-off views sign-off density variant own checks release bars and fill timing (fill estimate +0.161 ns; placed cells 38099 over 38000),0.551,0.000,0.088,0 tracks,0,660407
release-10,de999c7,make release: base to GDS hand-off views sign-off density variant own checks release bars and fill timing (release 2.0),0.547,0.000,0.085,0 tracks,0,659066
release-11,b0af527,make release: one build at 8 ns to GDS; both sign-offs pass; own checks stopped in the clock report (a load cell's open output),0.122,0.000,0.093,0 tracks,0,699778
release-12,a1924e1,make release: the same layout; both sign-offs and the own checks pass; the hand-off stopped on the constraints' period guard,0.122,0.000,0.093,0 tracks,0,699778
release-13,8e2b42a,make release: one build at 8 ns to GDS hand-off views of both grades sign-off of both grades density variant own checks release bars and fill timing at both periods (release 3.0; placed cells 41949 over 40000),0.122,0.000,0.093,0 tracks,0,699778
release-14,941861f,make release: the presetn fix built to GDS; its 125 MHz sign-off ran out of memory beside release-15 and was stopped,,,,,,
release-15,5978cff,make release: the lock check failed on the run list; its 125 MHz sign-off ran out of memory beside release-14 and was stopped,,,,,,
release-16,0187fbd,make release: one build at 8 ns to GDS; both sign-offs pass; the hand-off stopped on its SDC check (21.4 ps against 15 ps),0.048,0.000,0.079,0 tracks,0,700360
release-17,d2edd47,make release: the same layout; both sign-offs and the density variant hand-off own checks and release bars pass; the fill estimate fails at 8 ns (-0.071 ns) and passes at 10 ns; placed cells 42751 over 40000,0.048,0.000,0.079,0 tracks,0,700360
release-18,e000f5b,make release: one build at 8 ns to GDS hand-off views of both grades sign-off of both grades density variant own checks release bars and fill timing at both periods (release 3.1; placed cells 40765 over 40000),0.174,0.000,0.089,0 tracks,0,683049
