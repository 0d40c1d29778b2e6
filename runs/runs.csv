run,level,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC count,area um2,cells
slice-synth-1,dcn_slice,synthesis,,,,,,3270,25101
slice-synth-2,dcn_slice,synthesis,,,,,,3240,24925
slice-place-1,dcn_slice,5_place,-8.6,-93.5,-10.6,,,3556.5,25426
slice-place-2,dcn_slice,5_place,5.4,0.0,-9.5,,,3513.0,25268
slice-place-3,dcn_slice,5_place,7.0,0.0,-9.5,,,3540.5,25521
slice-place-4,dcn_slice,5_place,35.8,0.0,-9.5,,,3557.9,25625
slice-place-5,dcn_slice,5_place,41.9,0.0,-9.5,,,3524.6,25594
top-synth-1,nickeline_dcn,synthesis,,,,,,5180,39855
top-place-1,nickeline_dcn,5_1_global_place,-2293.8,-3494557.0,-9.2,,,5737.3,40740
top-place-2,nickeline_dcn,5_place (check failed),,,,,,,
top-place-3,nickeline_dcn,5_place,-56.2,-887.3,-9.4,,,5785.1,41549
top-place-4,nickeline_dcn,5_place,-540.0,-419235.8,-9.4,,,6052.7,42971
top-place-5,nickeline_dcn,5_place,-31.5,-170.5,-9.2,,,5736.2,41166
top-place-6,nickeline_dcn,5_place,-3.6,-9.7,-9.4,,,5720.1,40923
slice-route-1,dcn_slice,6_final (GDS),-37.6,-610.4,-5.4,0,0,3818.5,28487
slice-signoff-1,dcn_slice,sign-off (FAIL),-37.6,-610.4,-5.4,0,0,3818.5,28487
top-route-1,nickeline_dcn,6_2_global_route (20 um spine),,,,1503,,,
top-route-1b,nickeline_dcn,6_2_global_route (30 um spine),-6.6,-8.0,-28.3,0,,5704.9,41246
slice-signoff-2,dcn_slice,sign-off (OPEN),-37.6,-610.4,-5.4,0,0,3818.5,28487
top-route-2,nickeline_dcn,6_final (GDS),-12.8,-21.8,-45.9,0,0,5744.6,41619
top-signoff-2,nickeline_dcn,sign-off (FAIL),-12.8,-21.8,-45.9,0,0,5744.6,41619
top-route-3a,nickeline_dcn,6_1_cts (stock ABC script),-64.3,-661.5,5.1,,,5798.7,42127
slice-route-2,dcn_slice,6_final (GDS),5.5,0.0,5.5,0,0,3851.1,28595
slice-signoff-3,dcn_slice,sign-off (PASS),5.5,0.0,5.5,0,0,3851.1,28595
top-route-3,nickeline_dcn,6_final (GDS),5.1,0.0,3.7,0,0,6021.6,44389
top-signoff-3,nickeline_dcn,sign-off (FAIL),5.1,0.0,-55.2,0,0,6021.6,44389
eco-slice-1,dcn_slice,ECO round 1 detailed route (stopped),-17.8,-135.3,5.0,0,5,,
top-route-4,nickeline_dcn,6_final (GDS),5.0,0.0,2.9,0,0,6062.9,44708
top-signoff-4,nickeline_dcn,sign-off (FAIL: 7 slew pins),5.0,0.0,2.9,0,0,6062.9,44708
eco-slice-2,dcn_slice,ECO round 2 routed (timing missed),-83.8,-4421.4,-10.5,0,0,,
eco-slice-3,dcn_slice,ECO round 1 routed (clock rerouted; stopped),-100.7,-7036.2,-54.2,0,0,,
eco-slice-4,dcn_slice,ECO round 1 router stopped (DRT-0206 on kept clock wires),,,,0,,,
top-route-5,nickeline_dcn,6_final (GDS; 1 short left by the router),5.1,0.0,3.4,0,1,,
eco-slice-5,dcn_slice,ECO round 1 routed; round 2 stopped (EST-0104),-98.1,-4658.6,-10.5,0,0,,
top-signoff-5,nickeline_dcn,sign-off (FAIL: 1 short),5.1,0.0,3.4,0,1,6071.5,44775
slice-route-3,dcn_slice,6_final (GDS; rebuilt from an empty build folder),5.5,0.0,5.5,0,0,3851.1,28595
slice-signoff-4,dcn_slice,sign-off (PASS),5.5,0.0,5.5,0,0,3851.1,28595
top-route-6,nickeline_dcn,6_final (GDS; west pins spread),5.1,0.0,3.1,0,0,6075.7,44709
top-signoff-6,nickeline_dcn,sign-off (FAIL: stale pending rows only),5.1,0.0,3.1,0,0,6075.7,44709
top-signoff-7,nickeline_dcn,sign-off (PASS),5.1,0.0,3.1,0,0,6075.7,44709
eco-slice-6,dcn_slice,ECO round 2 routed; round 3 stopped (GRT-0116),-81.1,-712.4,5.1,0,0,,
eco-top-1,nickeline_dcn,ECO round 1 routed,-31.5,-1651.0,8.6,0,0,,
eco-top-1b,nickeline_dcn,ECO round 2 routed (run again),-27.9,-217.6,6.4,0,0,,
eco-slice-7,dcn_slice,ECO round 1 routed with 2 markers; stopped in round 2,-64.1,-4157.4,-9.0,0,2,,
eco-slice-7t,dcn_slice,ECO trial round 3 on eco-slice-6 routed,-21.0,-232.9,5.0,0,0,,
eco-top-2,nickeline_dcn,ECO trial round 3 routed,-22.1,-66.6,7.9,0,0,,
eco-top-2b,nickeline_dcn,ECO trial round 4 routed (pin owners compared),10.2,0.0,6.2,0,0,,
slice-route-4,dcn_slice,6_final (rebuilt from an empty build folder on a new machine),5.5,0.0,5.5,0,0,,
top-route-7,nickeline_dcn,6_final (GDS; rebuilt from an empty build folder on a new machine),5.1,0.0,3.1,0,0,,
eco-slice-8,dcn_slice,ECO round 3 routed; stopped in round 4,-20.6,-64.4,5.1,0,0,,
eco-slice-9,dcn_slice,ECO round 3 routed; sign-off FAIL (routing marker; frozen file missing),11.8,0.0,5.9,0,1,4019.6,
eco-slice-9t,dcn_slice,trial reroute of the marker net on round 3 stopped after 6 passes,,,,0,191,,
eco-slice-10,dcn_slice,ECO round 3 routed; sign-off PASS,7.3,0.0,4.2,0,0,4019.3,30591
eco-top-3,nickeline_dcn,ECO round 3 routed; sign-off PASS (first start stopped with DRT-0218),4.9,0.0,3.4,0,0,6279.7,46568
slice-route-5,dcn_slice,6_final (rebuilt from an empty build folder on a new machine),5.5,0.0,5.5,0,0,,
slice-signoff-5,dcn_slice,sign-off (PASS; bench in the patched top),5.5,0.0,5.5,0,0,3851.1,28595
top-route-8,nickeline_dcn,6_final (GDS; rebuilt from an empty build folder on a new machine),5.1,0.0,3.1,0,0,,
slice-route-6,dcn_slice,6_final (GDS; rebuilt from an empty build folder on a new machine),5.5,0.0,5.5,0,0,,
top-route-9,nickeline_dcn,6_final (GDS; rebuilt from an empty build folder on a new machine),5.1,0.0,3.1,0,0,,
top-signoff-8,nickeline_dcn,sign-off (FAIL: levels and record with no slice sign-off in the build folder; gate-level runs of the frozen RTL since listed as pending),5.1,0.0,3.1,0,0,6075.7,
eco-slice-11,dcn_slice,ECO round 3 routed (eco-slice-10 repeated on slice-route-6); sign-off PASS,7.3,0.0,4.2,0,0,4019.3,
eco-top-4,nickeline_dcn,ECO round 3 routed with the RTL change; sign-off PASS (first stopped on the slice's obstructions),8.5,0.0,3.6,0,0,6282.2,46585
