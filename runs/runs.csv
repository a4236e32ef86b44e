run,date,level,stage,WAYS,cells,area_um2,WNS_ps,TNS_ps,hold_ps,overflow,drc,note
synth-01,2026-12-23,merge_core,synthesis,16,57795,9291,0,,,,,first synthesis; slack by the synthesis estimate (met with 0 ps); cells include the 16 banks and area leaves them out; proved equal to the RTL
synth-02,2026-12-23,merge_core,synthesis,12,48034,7892,0,,,,,trial with a copy of the package; met with 1 ps by the estimate
synth-03,2026-12-23,merge_core,synthesis,8,37592,6251,0,,,,,trial with a copy of the package; met with 2 ps by the estimate
synth-04,2026-12-23,neuse_mrg,synthesis,16,18555,2950,0,,,,,cores as black boxes; top's own logic 18545 cells; met with 23 ps by the estimate
synth-05,2026-12-23,neuse_mrg,synthesis,16,18865,2963,0,,,,,cores by their slow timing view from the first placement; met with 8 ps by the estimate; proved equal to the RTL
cts-01,2026-12-23,neuse_mrg,cts,16,,116619,-46,-423,-153,,,partition views from placement put 1.86 pF on each core's clk pin; latency 938-983 ps and 1816 ps slew at 4 leaves; hold repair stopped at its buffer cap
cts-02,2026-12-23,merge_core,cts,16,86963,17405,-1,,0,,,banks hung bare one level above a leaf slowed the registers below them to 20-70 ps over the mean; port registers up to +80 ps from the mean; 14901 hold buffers
cts-03,2026-12-23,merge_core,cts,16,86963,17405,0,0,0,,,setup +2.2 ps and hold +10.0 ps; banks 29-63 ps before their nearest register; port registers within +18.5 ps of the mean latency of 320 ps; 10069 hold buffers
cts-04,2026-12-23,neuse_mrg,cts,16,48965,116774,-0.2,-0.2,0,,,views from the clocked partition; mean latency 603 ps at SS; port registers within 11.6 ps of the mean; 10397 hold buffers
groute-01,2026-12-23,neuse_mrg,groute,16,57355,117556,0,0,0,129,,129 tracks over the adjusted capacity on 123 gcells (M4 1 M6 39 M7 89) and none over the tracks; setup +4.4 ps and hold +10.1 ps on global routes
droute-01,2026-12-23,neuse_mrg,droute,16,,117556,,,,,0,routed with 0 violations; fillers failed in the SLVT rows (DPL-0050) since only LVT fillers were named
droute-02,2026-12-23,neuse_mrg,droute,16,57355,117556,-0.3,-0.3,0,,0,extracted; 0 router violations and 0 wiring faults; setup -0.28 ps at SS and hold +8.4 ps at FF; no GDS since the partition has none
groute-02,2026-12-23,merge_core,groute,16,90317,17703,-42,-141,0,2849,,stopped: 2849 tracks over the adjusted capacity on 1917 gcell edges (M2 1043 M3 232 M4 1374 M5 200); 841 of 1285 crowded gcells lie in the band
band-00,2026-12-23,merge_core,place,16,58000,13711,-69.0,-1444.7,,4015,,central tree and assembler muxes; overflow is gcell edges short of free tracks in a global route at 25% adjustment (36895 tracks over)
band-01,2026-12-23,merge_core,place,16,64915,14356,-45.7,-145.3,,0,,distributed tree; winner-field bus; parser fill state from the tier write bus; 5798 tracks over the adjusted capacity
band-02,2026-12-23,merge_core,place,16,64471,14325,-30.9,-593.4,-10.0,0,,lowest nodes keep their leaf choice; 2414 tracks over the adjusted capacity (970 in the band); none at 0% adjustment
band-03,2026-12-23,merge_core,place,16,64471,14325,-83.7,-2298.9,,68,,north pins held to 0.35 to 0.65 of the edge; reverted
band-04,2026-12-23,merge_core,place,16,65388,14413,-31.2,-304.0,,23,,assembler keeps its own fill state; worse at three seeds; reverted
route-00,2026-12-23,merge_core,droute,16,90317,17703,,,,2849,2266,detailed route of the band-02 layout on the kit's bank abstract; 1324 of 2224 markers involve a supply net at the bank pin edges; 42 wiring faults
band-05,2026-12-23,merge_core,groute,16,,,-125.0,,,15818,,output pins at 0.35-0.50 and fill pins at 0.50-0.65 of the north edge with routability-driven placement; placed WNS -9.8; reverted
band-06,2026-12-23,merge_core,groute,16,,,-135.5,,,5350,,routability-driven placement alone; placed WNS -51.1; reverted
route-01,2026-12-23,merge_core,droute,16,,17673,-39.8,-353.7,0.0,3542,0,bank abstract with supply stripes clear of the pins; 1216 gcells over the adjusted capacity in the band and none over the real tracks; placed WNS -3.6
route-02,2026-12-23,merge_core,final,16,85654,17682,0.0,0.0,0.0,3542,0,first final partition; repair on extracted wires took setup from -39.8 to 0.0; sign-off FAIL on electrical:port_buffers (184 ports with no buffer) and record
route-03,2026-12-23,merge_core,final,16,,17677,-4.4,-4.4,0.0,3739,0,every port buffered and the outline frozen; 1202 band gcells over the adjusted capacity; one bank read enable at -4.4 ps by the flow's extraction
top-route-01,2026-12-23,neuse_mrg,final,16,,,0.0,0.0,0.0,,0,top on partition views written without wire delay; flat timing then gave setup -226.3 ps and hold -76.1 ps at SS
top-route-02,2026-12-23,neuse_mrg,final,16,,121746,0.0,0.0,0.0,249,0,top on views timed on extracted wires; own timing meets; flat timing setup -56.7 ps at SS and hold -17.9 ps at FF (listed)
reorder-01,2026-12-24,merge_core,groute,16,,16769,-221.3,,,2099,,chains reordered after the tree by nearest leaf: 1861 hold buffers but the band overflow and setup at global route worse; dropped (runs/hold-buffers.rst)
reorder-02,2026-12-24,merge_core,groute,16,,16732,-233.2,,,1895,,leaves by median place in the stitched order: 1767 hold buffers; dropped
reorder-03,2026-12-24,merge_core,groute,16,,16975,-106.6,,,1393,,regrouped in windows of 32 flops: 4330 hold buffers; dropped
reorder-04,2026-12-24,merge_core,droute,16,,17441,-222.0,,,1568,0,next of 64 flops by distance plus a leaf penalty: 4700 hold buffers, links as short as stitched, setup -222 ps after detailed routing; dropped
route-04,2026-12-24,merge_core,final,16,84821,17630,0.0,0.0,0.0,1285,0,20 ps input minimum; hold margin 5 ps; banks three levels up the tree; fill_ready budget 266/560 ps; 8871 hold buffers; flow's extraction meets setup and hold
top-route-04,2026-12-24,neuse_mrg,final,16,49535,122278,0.0,0.0,0.0,309,0,chains through the cores first; partitions balanced by their mean register latency (-8.6 to -22.7 ps at SS on extracted wires); M5 straps at 2.7 um; flat timing passes func at every corner, shift hold -8.87 ps at TT on scan_out ports (listed)
band-07,2026-12-24,merge_core,groute,16,88775,17934,-185.2,-58492.5,-47.7,11470,,parser pairs with their lowest tree node fenced beside their banks; landing storage in the middle of the north tier; tree levels 1 to 3 in the middle of the band; HPWL 712599 um against 560061; a rerun without the landing region gave 11488; setting left off
route-05,2026-12-24,merge_core,final,16,,,0.0,0.0,0.0,1285,0,route-04 with ten detoured clock nets routed again under a length bound in the repair stage; sign-off clock slew 60.96 ps at TT on 2 pins of a wide leaf in u_fill.g_slot[15]
top-route-05,2026-12-24,neuse_mrg,repair,16,,,,,,,,scan outputs timed in the repairs; stopped in the repair stage once the partition was rebuilt again
route-06,2026-12-24,merge_core,final,16,84836,17629,0.0,0.0,0.0,1285,0,route-05 with every clock leaf whose registers read over 60 ps at SS split in two (one leaf of 21 sinks); no register clock pin over 60 ps at SS
top-route-06,2026-12-24,neuse_mrg,final,16,43845,121803,0.0,0.0,0.0,283,0,scan outputs timed in the repairs; partitions -5.7 to +3.7 ps at SS from the top's mean on extracted wires; flat timing passes both modes at every corner
eco-06,2026-12-24,merge_core,eco,16,,,0.0,0.0,0.0,,0,internal-key ECO on route-06: 179 gates and 6 flops (two registered user-lane clears); 203 added and 72 moved against 400; proved equal to the patched RTL; shift simulation passes
top-close-06,2026-12-24,neuse_mrg,close,16,,,1.73,0.0,9.96,,0,top-route-06 timed on the open router's extraction (-2.59 ps; sign-off -2.48) and repaired: 200 buffers and 19 resized for 14 endpoints; figures on the open router's extraction
eco-top-06,2026-12-24,neuse_mrg,eco close,16,,,5.44,0.0,9.96,,0,top-close-06 with the ECO partition's views (-3.54 ps at a fill entry's clock gate from u_core2/fill_ready); 2 cells resized; figures on the open router's extraction
synth-06,2026-12-26,merge_core,synthesis,16,64315,9894,-45.9,,,,,fill unit drops every beat of a way after its error beat; missed by 46 ps by the estimate of the layout; the routed netlist proved equal to the RTL
route-07,2026-12-26,merge_core,final,16,83127,17477,0.0,0.0,0.0,1503,0,synth-06 with soft keep-outs at each bank's pin corner at the band (4 um into the channel, 3 um into the band); without them the first detailed route left 43 violations (band 2952); setup +7.3 ps and hold +5.7 ps on the router's extraction
synth-07,2026-12-26,neuse_mrg,synthesis,16,18855,,0,,,,,rst_n gates ARVALID and TVALID; cores by route-07's slow timing view; met with 1 ps by the estimate
top-route-07,2026-12-26,neuse_mrg,final,16,45046,121865,0.0,0.0,0.0,213,0,on route-07's views; setup +6.4 ps and hold +10.2 ps on the router's extraction after the repair stage
top-close-07,2026-12-26,neuse_mrg,close,16,,,3.91,0.0,9.64,,0,top-route-07 timed on the open router's extraction (-5.93 ps) and repaired: 6 cells resized
eco-07,2026-12-26,merge_core,eco,16,,,0.0,0.0,0.0,,0,internal-key ECO on route-07: 284 gates and 6 flops; 303 added and 86 moved against 400; proved equal to the patched RTL; shift simulation passes
eco-top-07,2026-12-26,neuse_mrg,eco close,16,,,4.37,0.0,9.66,,0,top-close-07 with the ECO partition's views (+4.07 ps at u_core2/fill_data[122]); 27 buffers and 40 cells resized
top-close-08,2026-12-26,neuse_mrg,close,16,,,4.71,0.0,9.64,,0,top-close-07's closing stage with the scan-enable slew step: rebuffer446 (BUFx2 driving 48 SE pins of u_output at 357 ps at SS in sign-off) sized to BUFx4; no pin over its slew limit with scan_en free
eco-top-08,2026-12-26,neuse_mrg,eco close,16,,,11.24,0.0,9.55,,0,top-close-08 with the ECO partition's views (+4.87 ps before); 88 cells new or changed and 155 nets routed again
