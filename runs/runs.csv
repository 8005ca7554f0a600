run,commit,stage,wns_ns,tns_ns,hold_ns,overflow_tracks,drc,utilization_pct,note
fp-r1,pre-59ddb84,global route,,,,15595,,,"channel density limits read as blockages by the detailed placer, GRT-0232"
fp-r2,pre-59ddb84,global route,,,,3961,,,"channel limits removed after global placement"
fp-r3,pre-59ddb84,global route,,,,57,,,"column gap widened from 40 to 100 um"
grt-1,0687c23,global route,0.80,0.00,0.10,382,,51.5,"first run on the committed RTL; clk slack after the tree at slow, hold at fast"
