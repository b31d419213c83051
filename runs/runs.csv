run,date,commit,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,area um2,note
first-route,2026-12-25,before e7b5df9,final,0.445,0.000,0.086,2214,404,1449045,first route to GDS; router markers all in the sliver between the spine height tiles; global route over its adjusted capacity at the spine
spine-spacing,2026-12-25,e7b5df9,final,0.637,0.000,0.046,197,0,1448773,lower spine macros one track pitch down; adjustments 0.5 and 0.3 on Metal2 and Metal3; pix_clk skew 0.820 ns at slow fails
sram-leaf-move,2026-12-25,before 89d3538,final,0.631,0.000,0.072,36,0,1447759,SRAM pins moved straight onto upper tree nets with the driver sized up; Metal2 0.4 and Metal3 0.2; skew 0.583 ns
adjust-metal2,2026-12-25,before 89d3538,final,0.688,0.000,0.071,11,0,1447561,SRAM advance target 0.25 ns; Metal2 0.3; skew 0.493 ns at slow
spine-density,2026-12-25,before 89d3538,final,0.620,0.000,0.067,4,0,1451005,spine channel held to half density; clocks not checked
spine-reach,2026-12-25,before 89d3538,final,0.607,0.000,0.027,4,0,1449321,half-density area widened 40 um past the spine macros; hotspot only moved; skew 0.608 ns at slow fails; widening taken back
sram-own-buffer,2026-12-25,before 89d3538,final,0.543,0.000,0.070,4,0,1448838,each SRAM on its own clock buffer; tree bound 0.08 ns; skew 0.691 ns at slow fails
tree-even,2026-12-25,before 89d3538,final,0.499,0.000,0.041,5,0,1447405,tree evened by skew after building; bound still 0.08 ns; skew 0.570 ns
tree-bound,2026-12-25,89d3538,final,0.277,0.000,0.074,1,0,1448151,tree bound 0.15 ns and evened by skew; skew 0.583 ns; the layout of the first full sign-off run
well-spacing,2026-12-25,before 79e9960,final,0.445,0.000,0.018,6,0,1446463,macros 3.78 um apart in the spine and 3.84 um side by side for the well rules; skew 0.480 ns but one height tile 28 ps behind its registers fails the clock check
sram-nearest-net,2026-12-25,79e9960,final,0.317,0.000,0.040,12,0,1449590,each SRAM buffer fed from the nearest pix_clk net with room in its arrival window; skew 0.546 ns; the layout of the second full sign-off run
setup-margin,2026-12-25,2968ce0,final,0.818,0.000,0.061,7,0,1455018,setup repaired toward 0.6 and 0.5 ns for sign-off's larger RC; kept delay cells on scan_in for shift hold; sign-off slack 30 of 30 at 0.766 ns setup and 0.052 ns hold
signoff-final,2026-12-25,2968ce0,final,0.818,0.000,0.061,7,0,1455018,whole sign-off on setup-margin after the shift reset crossing entry was dropped: SIGNOFF PASS (setup slack 0.766 ns and hold 0.052 ns at sign-off; DRC and LVS pass)
placed-ci,2026-12-25,f5cc919,detail,0.000,0.000,,,,1427280,make ci on a clean clone: placed slow-corner timing with ideal clocks met (within the stage's 5% target of -0.36 ns); equivalence; early sign-off and floorplan targets pass
trial1,2026-12-25,before 614a155,groute,0.577,0.000,0.100,18,,1470506,tree builder given only the band taps and the gated nets: 1.64 ns of pix_clk skew on estimated wires; metrology region in the channel with no density limit
trial2,2026-12-25,before 614a155,groute,0.514,0.000,0.052,37,,1458114,height tiles in line with the line buffers' pin edges; overflow at the channel's mouths grew
trial4,2026-12-25,before 614a155,final,0.729,0.000,0.015,2,0,1467556,tree builder from the pin through the kept trunk (skew 0.42 ns extracted); channel mouths at 50% density
trial6,2026-12-25,before 614a155,final,0.755,0.000,0.022,1,0,1464522,channel above and below the metrology region and its mouths at 40%; skew 0.43 ns but a line buffer's clock 19 ps late at the fast corner
trial8,2026-12-25,before 614a155,final,0.848,0.000,0.031,1,0,1466235,SRAM padding stops at a fast-corner lead; skew 0.533 ns at slow
trial9,2026-12-25,before 614a155,final,0.547,0.000,0.029,1,0,1476176,SRAM padding also stops at a skew cap; skew 0.439 ns; a line buffer 18 ps late at fast
trial11,2026-12-25,before 614a155,final,0.518,0.000,0.039,1,0,1471284,repeaters every 300 um on the SRAM branches; skew 0.455 ns slow and 0.189 ns fast; every SRAM ahead
t13,2026-12-25,before 614a155,groute,0.495,0.000,0.083,3,,1460590,aligned height tiles with the density limits
trial10,2026-12-25,before 614a155,final,0.501,0.000,0.051,1,0,1453570,setup margins 0.15 and 0.05 ns: -1.35 ns on the global routes that repair could not recover
m6,2026-12-25,f5c4096 with margins 0.6 and 0.5,final,0.798,0.000,0.036,5,0,1462590,old setup margins on the closure flow: 7539 um2 and 0.77 mW more than 0.3 and 0.1
ex,2026-12-25,f5c4096 with an exclusive region,final,0.483,0.000,0.046,10,0,1452246,metrology region exclusive
second-placement,2026-12-25,f5c4096 with placement seed 2,final,0.413,0.000,0.042,2,0,1452632,second placement: pix_clk skew 0.618 ns at slow (fails 0.5 and 0.6) and 0.208 ns at fast
closure-base,2026-12-25,f5c4096,final,0.694,0.000,0.042,1,0,1455051,the base of revision B: skew 0.466 ns slow and 0.172 ns fast; overflow 1 track in HT3's step
closure-1,2026-12-25,f5c4096,signoff,0.713,0.000,0.067,1,0,1455051,whole sign-off of closure-base in the working tree: SIGNOFF PASS
eco-closure,2026-12-25,9a1b452,final,0.692,0.000,0.041,,0,1455073,revision B by make eco on closure-base: 35 pins south; 35 port buffers moved and 3 removed (38 of 37177 cells; 0.10%); metrology setup 4.388 ns from the south
clean-checkout,2026-12-25,64ba777,signoff,0.713,0.000,0.067,1,0,1455051,make signoff on a fresh clone: revision A SIGNOFF PASS and its own scripts pass; revision B in runs/signoff-clean.rst
release-a,2026-12-25,64ba777,signoff,0.713,0.000,0.067,1,0,1455051,signoff run --release of fdc: SIGNOFF PASS (31 passed)
release-b,2026-12-25,64ba777,signoff,0.711,0.000,0.067,,0,1455073,signoff run --release of fdc_eco: SIGNOFF PASS (32 passed)
ceiling-a,2026-12-25,after 44d4df6,signoff,0.651,0.000,0.068,,0,1459953,release 1.1 of revision A by functional ECO: 379 of 37177 cells (1.02%); pix_clk skew 0.485/0.172 ns; sign-off passes but equiv (15 registers of lane 2's first product undecided) and record (no row yet)
ceiling-b,2026-12-25,after 44d4df6,signoff,0.618,0.000,0.067,,0,1459890,release 1.1 of revision B by functional ECO: 375 of 37174 cells (1.01%); pix_clk skew 0.485/0.173 ns; sign-off passes but equiv and record as for A
release-clone-a,2026-12-25,5e540d7,signoff,0.713,0.000,0.067,1,0,1455051,make -j4 signoff with --release on a fresh clone: fdc SIGNOFF PASS (30 passed); release 1.1 not built in that clone
release-clone-b,2026-12-25,5e540d7,signoff,0.711,0.000,0.067,,0,1455073,same clone: fdc_eco SIGNOFF PASS (31 passed)
release-1.1-clone,2026-12-25,3123958,signoff,0.651,0.000,0.067,,0,1459953,make -j4 signoff on a fresh clone: fdc PASS (30) and fdc_eco PASS (31) also with --release; fdc_1_1 and fdc_eco_1_1 OPEN (equiv) with 30 passed; every own script passes; 70 minutes
grade-t1,2026-12-25,after 3123958,final,0.024,0.000,0.014,2,0,1437997,160 MHz grade: release 1.1's RTL at 6.25 ns with release 1.0's settings and revision B's pins; sign-off slack +0.032/+0.029; line-buffer reads worst (SRAM 0.058 ns ahead of its capture registers)
grade-t2,2026-12-25,after 3123958,final,-0.124,-1.526,-0.003,,0,1467648,spares and clock gates copied per band; west line buffers' slot registers arrived before their SRAM
grade-t3,2026-12-25,after 3123958,final,-0.004,-0.004,0.034,,0,1466932,capture registers padded to a 0.2 ns lead by mean arrivals; 0.033 ns left after the derates
grade-t4,2026-12-25,after 3123958,final,0.193,0.000,0.022,,0,1478918,lead by derated arrivals; skew 0.604 ns fails (second placement 0.601 ns)
grade-t5,2026-12-25,after 3123958,final,0.147,0.000,0.025,,0,,SRAM branch repeaters every 300 um; skew 0.565 ns
grade-t6,2026-12-25,after 3123958,final,0.067,0.000,0.020,,0,,"lead 0.15 ns; skew 0.512 ns, second placement 0.595 ns"
grade-t7,2026-12-25,after 3123958,final,0.217,0.000,0.019,,0,,"slot registers in front of their SRAM's read pins, lead 0.1 ns; skew 0.512/0.514 ns on both placements, second placement hold -0.018 ns"
grade-t8,2026-12-25,53cb5ba,final,0.235,0.000,0.054,2,0,1474474,hold margin 0.15 ns; sign-off stopped on spare tie nets named as their cells
grade-t9,2026-12-25,after 53cb5ba,final,0.309,0.000,0.078,1,0,,channel mouths at 30%; sign-off electrical fails on met_tvalid without its port buffer
grade-t10,2026-12-25,after 53cb5ba,final,0.291,0.000,0.055,1,0,,"port buffers dont_touch from placement on; skew 0.560 ns, second placement -0.236 ns"
grade-final,2026-12-25,5f1ad16,final,0.304,0.000,0.063,1,0,1474567,"port buffers held in repair only; skew 0.503/0.204 ns, spread 0.236 ns; second placement 0.223/0.030 ns, skew 0.496 ns, spread 0.184 ns"
release-fdc_160,2026-12-25,37b63a7,signoff,0.330,0.000,0.099,1,0,,signoff run --release of fdc_160 in the project's folder: SIGNOFF PASS (32 passed)
release-1.2-clone,2026-12-26,37b63a7,signoff,0.330,0.000,0.099,1,0,,"make -j4 signoff on a fresh clone: fdc_160 PASS (31), fdc PASS, fdc_eco PASS, fdc_1_1 and fdc_eco_1_1 OPEN (equiv); every own script passes; make exit 0 in 114 minutes"
blank-t1,2026-12-26,6e8ac9b,eco,0.304,0.000,0.063,,0,1474567,metal-only edit with joined two-input spares (six in one cluster); route closed but the router moved a clock net wire and a data net segment
blank-t2,2026-12-26,after 6e8ac9b,eco,0.304,0.000,0.063,,0,1474567,other nets held dont touch during the route; the same two nets moved
blank-t3,2026-12-26,after 6e8ac9b,eco,0.304,0.000,0.063,,1,1474567,every other wire fixed during the route; 1 Metal1 spacing marker between two joined spares
blank-final,2026-12-26,c04fc3a,signoff,0.330,0.000,0.099,,0,1474567,spare inverters only with every other wire fixed; exactly the 52 edited nets changed; SIGNOFF PASS (31 passed) with --record
release-fdc_160_1_3,2026-12-26,27bb049,signoff,0.330,0.000,0.099,,0,,signoff run --release of fdc_160_1_3 in the project's folder: SIGNOFF PASS (32 passed)
release-1.3-clone,2026-12-26,27bb049,signoff,0.330,0.000,0.099,,0,,make -j4 signoff on a fresh clone: all six configurations SIGNOFF PASS (fdc_1_1 and fdc_eco_1_1 against the equivalence reference); every own script passes; make exit 0 in 116 minutes
fdc14-t1,2026-12-26,before 1b53e33,eco,,,,,3,,release 1.4 revision A: resized cells at the nearest place over fill and the touched nets routed anew; 3 Metal2 shorts with fixed wires across the moved cells' pins; the stage failed
fdc14-t2,2026-12-26,before 1b53e33,eco,0.564,0.000,0.041,,0,1459868,revision B: places under no other net's wire and the touched nets routed anew; route clean but long nets beside the pix_clk trunk (+41 fF coupling on one leaf net); flow's setup at slow 0.637 to 0.564 ns
fdc14-t3,2026-12-26,before 1b53e33,eco,0.564,0.000,0.041,,0,1459868,revision B: the same with every clock net at 2 and 3 times the spacing during the route; no change
fdc14-final-a,2026-12-26,1b53e33,signoff,0.646,0.000,0.067,,0,1459932,revision A: touched nets keep their wires; 5 removed 3 resized; frozen 0 changes; SIGNOFF PASS (31 passed) with --record
fdc14-final-b,2026-12-26,1b53e33,signoff,0.612,0.000,0.067,,0,1459868,revision B: the same edit; frozen 0 changes; SIGNOFF PASS (31 passed) with --record
release-fdc_1_4,2026-12-26,6be4b47,signoff,0.646,0.000,0.067,,0,,signoff run --release of fdc_1_4 in the project's folder: SIGNOFF PASS (32 passed)
release-fdc_eco_1_4,2026-12-26,6be4b47,signoff,0.612,0.000,0.067,,0,,signoff run --release of fdc_eco_1_4 in the project's folder: SIGNOFF PASS (32 passed)
release-1.4-clone,2026-12-26,6be4b47,signoff,0.646,0.000,0.067,,0,,make -j4 signoff on a fresh clone: all eight configurations SIGNOFF PASS; every own script passes but release 1.4's floorplan chain_balance (listed); make exit 2 in 173 minutes
fdc15-t1,2026-12-26,before bf03201,eco,0.667,0.000,0.042,,0,1459932,release 1.5 revision A and B: 25 moves with links of at most 100 um and no clock guard; route clean; pix_clk skew 0.485 to 0.492 ns (A) and 0.484 to 0.491 (B) from a bridge past the latest sink's leaf (+4.9 fF); flow's timing
fdc15-final-a,2026-12-26,bf03201,signoff,0.646,0.000,0.066,,0,1459932,revision A: 31 moves with the guard of the latest pix_clk leaves; pixel chains 507 or 508; 0 cells changed; frozen 0 changes; 93 nets; SIGNOFF PASS (31 passed) with --record
fdc15-final-b,2026-12-26,bf03201,signoff,0.613,0.000,0.067,,0,1459868,revision B: the same moves; pixel chains 507 or 508; 0 cells changed; frozen 0 changes; 93 nets; SIGNOFF PASS (31 passed) with --record
release-fdc_1_5,2026-12-26,0befaf3,signoff,0.646,0.000,0.066,,0,,signoff run --release of fdc_1_5 in the project's folder: SIGNOFF PASS (32 passed)
release-fdc_eco_1_5,2026-12-26,0befaf3,signoff,0.613,0.000,0.067,,0,,signoff run --release of fdc_eco_1_5 in the project's folder: SIGNOFF PASS (32 passed)
release-1.5-clone,2026-12-26,0befaf3,signoff,,,,,,,make -j4 signoff on a fresh clone beside the release runs and a landing check: fdc fdc_eco fdc_1_1 fdc_eco_1_1 SIGNOFF PASS; fdc_160 and fdc_160_1_3 FAIL on a routing check time-out (the check alone passes); not finished at landing
release-1.5-clone2,2026-12-26,0befaf3,signoff,0.646,0.000,0.066,,0,,make -j4 signoff on a fresh clone of 0befaf3 with an empty build folder: SIGNOFF PASS for all eight configurations in scope (fdc_1_5 and fdc_eco_1_5 31 passed each; fdc_eco_1_5 +0.613/+0.067); every own script passes; make exit 0 in 197 min; DEFs byte for byte the project's
fdc15-hold-case,2026-12-26,5160e92,route,,,,,0,,"re-stitch stage with a hold target of 0.15 ns on revision A's start: 8 delay cells over fill, their links' hold +0.357 to +0.393 ns at fast (all new links +0.151 at worst), 101 nets changed; with a buffer and 0.17 ns the stage fails on 2 links as it must"
fdc15-scripts-head,2026-12-26,a98a9d3,scripts,,,,,,,"make fdc15-scripts in the project's folder with the delay-cell step and its two cases: make exit 0 in 13 min (both revisions' scripts, the failing cases and release 1.4's reference proof)"
eco-budgets-fails,2026-12-27,7bf7cde,signoff,0.711,0.000,0.067,,,,signoff run --only timing of fdc_eco with a copy of revision B's func constraints at revision A's 2.9/2.9/7.2 ns: FAIL on sdc input_delay/func and output_delay/func; with revision A's limits included the same copy passes sdc (21 of 21)
eco-budgets-signoff,2026-12-27,7bf7cde,signoff,0.613,0.000,0.067,,0,,whole sign-off of fdc_eco fdc_eco_1_1 fdc_eco_1_4 fdc_eco_1_5 under revision B's limits on layouts rebuilt from committed files: SIGNOFF PASS 32 passed each; figures equal the record; port setup slack at slow (1.5) pixel in +1.626 out +1.135 metrology in +3.989 met_tready +4.861 ns
release-fdc_eco_1_5-limits,2026-12-27,a4b1a3a,signoff,0.613,0.000,0.067,,0,,signoff run --release of fdc_eco_1_5 under revision B's limits in the project's folder: SIGNOFF PASS (32 passed; sdc 21 of 21; record 17 of 17)
head-clone-0119a30,2026-12-27,0119a30,signoff,0.646,0.000,0.066,,0,,"make -j4 signoff on a fresh clone of 0119a30 with an empty build folder: SIGNOFF PASS for all eight configurations in scope (revision B's under revision B's limits), own scripts make exit 0, make exit 0 in 122 min; DEFs byte for byte the project's"
