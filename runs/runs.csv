run,date,level,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,cell area um2,cells,commit or note
band-synth-depth2,2026-12-19,dpd_band,synthesis,0.16,,,,,219083,16852,bed70c8 RTL; synthesis estimate; clock gates forced (18)
band-synth-depth2-nogates,2026-12-19,dpd_band,synthesis,0.12,,,,,221123,17172,bed70c8 RTL; clock gating left to the automatic choice; it placed none
band-synth-depth3,2026-12-19,dpd_band,synthesis,0.07,,,,,296058,23021,bed70c8 RTL with MEMORY_DEPTH = 3 in a copy under build/; 4 SRAMs
band-place-depth2,2026-12-19,dpd_band,placement,0.594,0.000,-0.489,0.0993,not routed,256356,18797,bed70c8 RTL; slow corner ideal clocks; hold not repaired yet
top-synth,2026-12-19,thornback_dpd,synthesis,0.01,,,,,247764,16221,e18084d RTL; partitions as black boxes; 284916 um2 with scan flops
top-place,2026-12-19,thornback_dpd,placement,0.098,0.000,0.293,0.098,not routed,330910,20767,e18084d RTL; views of the first placed partition; slow corner ideal clocks; hold not repaired
top-place-newband,2026-12-19,thornback_dpd,placement,0.534,0.000,0.297,0.097,not routed,331368,20748,e18084d RTL; views of the partition placed again; slow corner ideal clocks; hold not repaired
top-place-pins,2026-12-19,thornback_dpd,placement,0.422,0.000,0.297,0.097,not routed,330556,20733,e18084d RTL; as top-place-newband with exceptions on clock pins; slow corner ideal clocks; hold not repaired
band-place-scan,2026-12-19,dpd_band,placement,0.547,0.000,-0.453,,not routed,257839,18964,55e9545 and working tree; chains stitched by location (738 and 738 flops) and port buffers; slow corner ideal clocks
band-clock,2026-12-19,dpd_band,clock tree,0.675,0.000,0.101,,not routed,263536,19533,tree of 354 buffers with each SRAM on its capture branch; slow and fast corners on estimated wires; hold repair 101 cells (64 sg13g2_buf_1 and 37 delay cells)
band-global-route,2026-12-19,dpd_band,global route,0.670,0.000,0.100,0,not routed,,,109 input diodes; 0.716 and hold -0.003 before repair on global routes; 62 more hold cells
band-route,2026-12-19,dpd_band,detailed route,0.627,0.000,0.047,0,0,265309,19900,extracted with nominal rules at both corners; 0 antenna violations; 33201 fill cells not counted
band-final,2026-12-19,dpd_band,final,0.478,0.000,0.030,0,0,265309,19900,closing stage found nothing to fix; capacitance x1.12 slow and x0.88 fast; 163 hold cells in all
top-route-strip54,2026-12-19,thornback_dpd,global route,,,,stopped (Metal2 176%),not routed,,,e18084d RTL; final partition views; west strip at 54% (169 um); GRT-0116
top-grt-strip38,2026-12-19,thornback_dpd,global route,,,,congestion left (Metal2 79%),not routed,,,trial; west strip at 38% (240 um); capacity cuts 0.5/0.4/0.1/0.1
top-grt-strip30,2026-12-19,thornback_dpd,global route,,,,0 (12147 tracks over cut capacity),not routed,,,trial; west strip at 30% (304 um); die 1500 x 3145 um
top-route-strip30,2026-12-19,thornback_dpd,final,0.221,0.000,0.087,0,0,,,first routed top; sign-off slack passed; electrical failed on reg_clk port fanout 10
top-final-trunks,2026-12-20,thornback_dpd,final,0.193,0.000,0.057,0 (14825 tracks over cut capacity),0,342466,21932,trunk nets held to Metal4-Metal5; shift reset removal repaired; whole sign-off FAIL on structure (fixed since) drc lvs levels record
checks-final,2026-12-20,both,own checks,0.204,0.000,0.030,,,,,e14721d; flat func setup slow and hold fast; insertion 2.380 ns and spread 0.397 ns slow; top trunks 4 findings
top-final-trunkrule,2026-12-20,thornback_dpd,final,0.088,0.000,0.065,0,0,,,e14721d; trunk rule on every net into a buffer gate or partition pin; sign-off slack and electrical passed
band-signoff,2026-12-20,dpd_band,sign-off,0.557,0.000,0.028,0,0,265309,19897,9206d25; SIGNOFF PASS with 29 checks on the GDS in use; 35.2 mW; IR drop 0.047%
top-signoff,2026-12-20,thornback_dpd,sign-off,0.088,0.000,0.065,0,0,341035,21762,9206d25; SIGNOFF PASS with 31 checks; 162.3 mW; IR drop 0.065%; 82361 cells in all levels
band-mutants,2026-12-20,dpd_band,mutants,,,,,,,,7d7b98e; with the partition's own bench: 29 of 30 and 20 of 20 caught; lines and branches 100%
top-trunk-eco,2026-12-20,thornback_dpd,final,0.291,0.000,0.058,0,0,,,working tree after 32638f6 with the first register port change; trunk reroute stage; clock trunks 0 findings; probe sign-off: crossings pass and one slew of 0.8109 ns
top-route-slewlimit,2026-12-20,thornback_dpd,global route,-0.613,-1.637,0.096,0,not routed,,,data nets held to 0.76 ns at global route; repair took setup from +0.600 to -0.613; reverted
top-eco-pins,2026-12-20,thornback_dpd,final,0.003,,0.056,0,0,,,reg_clk port wire narrowed 7.47 um in three reroute rounds; led to the clock pin stretches
top-pins-west,2026-12-20,thornback_dpd,clock tree,0.749,,0.101,,not routed,,,clock pins near the west corner; partition pins at 1.578 ns over the 1.5 ns plan budget; stopped
top-final-port,2026-12-20,thornback_dpd,final,0.046,0.000,0.056,0,0,354090,,d5f7c9a; 248 hold cells for the 0.2 ns port window; trunks 0 findings
top-signoff-port,2026-12-20,thornback_dpd,sign-off,0.393,0.000,0.067,0,0,354090,,d5f7c9a layout; SIGNOFF FAIL on crossings (chain 7 ended on a reset_sync first stage) clocks (typ slew 163.77 ps) levels record; 162.65 mW
checks-port,2026-12-20,both,own checks,0.334,0.000,0.030,,,,,d5f7c9a layout; flat setup slow and hold fast both modes; clk mean arrival 2.129 and 0.874 ns; trunks pass; scan shift and reset-x pass
band-signoff-rerun,2026-12-20,dpd_band,sign-off,0.557,0.000,0.028,0,0,265310,,bee48aa; same layout; 28 checks pass; record fails on power 35.942 mW (2.0% over 35.231)
top-final-pinbuffer,2026-12-20,thornback_dpd,final,0.284,0.000,0.059,0,0,,,b47cb30; trunks 1 finding (clk port wire 2.90 um); clk mean arrival 2.129 and 0.850 ns
top-probe-final,2026-12-20,thornback_dpd,sign-off,0.640,0.000,0.067,,,,,b47cb30 layout; --only crossings slack electrical clocks: all pass (clocks failed only on the pending rows then listed)
top-final-scan,2026-12-20,thornback_dpd,final,0.077,0.000,0.057,0,0,,,working tree after 3c39f7c (scan list only); reg_clk port wire narrowed 6.23 um after three reroute rounds
top-final-pinmove,2026-12-20,thornback_dpd,final,0.379,0.000,0.059,0,0,,,c4a4475; clock pins follow their buffers; trunks 101 nets and 0 findings with no reroute round
checks-pinmove,2026-12-20,both,own checks,0.478,0.000,0.030,,,,,c4a4475 layout; flat setup slow and hold fast both modes; clk mean arrival 2.115 and 0.847 ns; insertion 2.304 ns and spread 0.325 ns slow; scan shift 8 chains and reset-x pass; chains pass
band-signoff-record,2026-12-20,dpd_band,sign-off,0.557,0.000,0.028,0,0,265310,,c4a4475; --record wrote power 35.942 mW; FAIL only on the pending row for that figure
band-signoff-final,2026-12-20,dpd_band,sign-off,0.557,0.000,0.028,0,0,265310,,c4a4475; SIGNOFF PASS with 29 checks
extra-decks-final,2026-12-20,both,extra DRC decks,,,,,,,,top-final-pinmove GDS: stricter antenna deck 0 violations; density deck: global minimum missed on Activ and Metal1 to TopMetal2 at both levels (no metal fill)
top-signoff-final,2026-12-20,thornback_dpd,sign-off,0.662,0.000,0.068,0,0,350250,22100,c4a4475 layout top-final-pinmove; SIGNOFF PASS with 30 checks and --record; 165.5 mW; IR drop 0.055%; 82536 cells in all levels; mutants 29 of 30 (survivor 21 as before)
signoff-clean,2026-12-20,both,sign-off,0.662,0.000,0.068,0,0,350250,,a5b8630 from a clean checkout; make signoff in 31 min 50 s; SIGNOFF PASS dpd_band (28 checks; lock not applicable outside the project folder) and thornback_dpd (30 checks); own checks all pass; figures equal to band-signoff-final and top-signoff-final
band-release-probe,2026-12-20,dpd_band,sign-off,0.557,0.000,0.028,0,0,265310,,c4a4475 layout rebuilt unchanged; first --release run; SIGNOFF PASS with 30 checks; same figures as band-signoff-final
band-final-sram,2026-12-20,dpd_band,GDS and views,0.420,0.000,0.036,0,,,,5bc39a2; 0.08 ns hold uncertainty at the SRAM clock pins; flow's own extracted figures; worst hold into an SRAM 0.030 to 0.036 ns; 73 s from synthesis
top-final-sram,2026-12-20,thornback_dpd,GDS,0.101,,0.067,0,0,,,5bc39a2 partition views; flow's own figures (slow setup 0.101 and fast hold 0.067 ns); 111 trunk nets ruled and no finding; 9 min
checks-sram,2026-12-20,both,own checks,0.257,0.000,0.066,,,,,5bc39a2 layouts; every part passes; clk mean arrival 2.152 and 0.887 ns; insertion 2.380 ns and spread 0.392 ns; worst hold into an SRAM 0.066 ns fast
band-signoff-sram,2026-12-20,dpd_band,sign-off,0.521,0.000,0.037,0,0,265423,,5bc39a2 layout; --record with the extra DRC rules (906 s); SIGNOFF PASS with 29 checks
top-signoff-sram,2026-12-20,thornback_dpd,sign-off,0.324,0.000,0.075,0,0,352034,22449,5bc39a2 layout; --record; SIGNOFF PASS with 30 checks; 165.6 mW; IR drop 0.069% with the straps fed along their length; worst path estimator to chain 1 quantizer
release-candidate,2026-12-20,both,sign-off,0.324,0.000,0.037,0,0,,,0a6c652 fresh clone; make signoff with --release in 27 min 32 s; SIGNOFF PASS at both levels (lock not applicable outside the project folder); own checks all pass
band-signoff-candidate,2026-12-20,dpd_band,sign-off,0.521,0.000,0.037,0,0,265423,19897,0a6c652 fresh clone; --release; SIGNOFF PASS with 29 checks; figures equal to band-signoff-sram; extra DRC rules left out as at every release over 10000 cells
top-signoff-candidate,2026-12-20,thornback_dpd,sign-off,0.324,0.000,0.075,0,0,352034,22449,0a6c652 fresh clone; --release; SIGNOFF PASS with 30 checks; 165.6 mW; IR drop 0.069%; 82536 cells in all levels; DEF equal to top-signoff-sram's
checks-candidate,2026-12-20,both,own checks,0.257,0.000,0.066,,,,,0a6c652 fresh clone; end of make signoff; every part passes; figures equal to checks-sram
antenna-release,2026-12-20,thornback_dpd,extra DRC deck,,,,,0,,,5bc39a2 top GDS (DEF equal to the release build's); stricter antenna deck; no violation; 21.5 min
density-release,2026-12-20,both,extra DRC deck,,,,,,,,0a37f4d fresh clone; make density within make handoff; kit's density deck; every layer from Activ to TopMetal2 below its minimum (no metal fill); 3 and 17 min; figures equal to the 5bc39a2 GDS's
top-signoff-endfed,2026-12-20,thornback_dpd,sign-off,0.324,0.000,0.075,0,0,352034,22449,64ece83 config on the 5bc39a2 layout; TopMetal2 straps fed at both ends only (166 points); --record; SIGNOFF PASS with 30 checks; IR drop 0.283% (3.39 mV)
band-release-main,2026-12-20,dpd_band,sign-off,0.521,0.000,0.037,0,0,265423,19897,5bc39a2 layout in the project folder; --release; SIGNOFF PASS with 30 checks including lock
release-1.0,2026-12-20,both,sign-off,0.324,0.000,0.037,0,0,,,0a37f4d fresh clone; make signoff with --release in 27 min 11 s; SIGNOFF PASS at both levels (lock not applicable outside the project folder); own checks all pass; top DEF equal to the recorded runs'
band-signoff-release,2026-12-20,dpd_band,sign-off,0.521,0.000,0.037,0,0,265423,19897,0a37f4d fresh clone; --release; SIGNOFF PASS with 29 checks; extra DRC rules left out as at every release over 10000 cells; IR drop 0.045%
top-signoff-release,2026-12-20,thornback_dpd,sign-off,0.324,0.000,0.075,0,0,352034,22449,0a37f4d fresh clone; --release; SIGNOFF PASS with 30 checks; 165.6 mW; IR drop 0.283% fed at the strap ends; 82536 cells in all levels
checks-release,2026-12-20,both,own checks,0.257,0.000,0.066,,,,,0a37f4d fresh clone; end of make signoff; every part passes; clk mean arrival 2.152 and 0.887 ns; insertion 2.380 ns and spread 0.392 ns
top-release-main,2026-12-20,thornback_dpd,sign-off,0.324,0.000,0.075,0,0,352034,22449,0a37f4d config and layout in the project folder; --release; SIGNOFF PASS with 31 checks including lock; IR drop 0.283%
handoff-release,2026-12-20,both,hand-off views,1.924,0.000,0.141,,,,,0a37f4d fresh clone after release-1.0; make handoff in 24 min 36 s; typical flat setup and hold of the top; every read-back passes; model port timing within 0.010 ns of flat at every corner
ci-a1cdec0,2026-12-20,dpd_band,CI (make test),,,,,,,,a1cdec0 fresh clone with an empty HOME; .ci/run passed in 431 s beside the release run; placed-netlist and mutant equivalence and their bad-input tests included
ci-2ba66fa,2026-12-20,dpd_band,CI (make test),,,,,,,,2ba66fa fresh clone with an empty HOME; .ci/run passed in 365 s beside the top's extra-rule DRC run
top-drc-extra,2026-12-20,thornback_dpd,DRC with the extra rules,,,,,9216,,,5bc39a2 top GDS; signoff --only drc with a copy of the configuration without extra_rules = false; 115 min; only rule metal1_pin_Offgrid fails; all 9216 markers inside the twelve SRAM layouts of the kit (768 each); every other rule passes
antenna-band,2026-12-20,dpd_band,extra DRC deck,,,,,0,,,5bc39a2 partition GDS (DEF equal to the release build's); stricter antenna deck; no violation; 6 min
build-alt-band,2026-12-20,dpd_band,views,0.420,0.000,0.036,,,,,322ca1f make BUILD=/var/cache/thornback/build_alt final-band from an empty folder in 78 s; DEF and three timing views identical to build/
band-fill-working,2026-12-20,dpd_band,sign-off,0.521,0.000,0.037,,0,265423,,working tree after 322ca1f; release 1.0 layout with the first fill; SIGNOFF PASS with density and the extra DRC rules (770 s); same slack as unfilled
band-fill-first,2026-12-20,dpd_band,sign-off,0.521,0.000,0.037,,46,265423,,working tree after 322ca1f; first fill; DRC failed the extra rules' fill spacing (M1Fil.b to M5Fil.b; 46 markers); every other check passed
fill-extraction,2026-12-20,dpd_band,extraction,,,,,,,,working tree after 322ca1f; partition final database; router's extraction 111.87 pF unfilled; 119.60 pF with its fill model; 124.93 pF with the fill as VSS metal
top-fill-working,2026-12-20,thornback_dpd,sign-off,0.561,0.000,0.0045,0,0,351780,,working tree before b396207; every check passed but record; hold +0.0045 ns at fast on scan_in[1] where the router read +0.124 ns; 5.59 Mohm of wire resistance against the router's 1.54
lanes-check-test,2026-12-20,thornback_dpd,floorplan,,,,,,,,ef4b0c9 floorplan; 72 crossings in their lanes; all 72 found with the lanes moved 1 um
ci-ef4b0c9,2026-12-20,dpd_band,CI (make test),,,,,,,,ef4b0c9 fresh clone with an empty HOME; .ci/run passed in 398 s with the read-back mutant proofs
fill-1.1,2026-12-20,both,fill,0.356,,0.089,,,,,b396207 fill stages; router's extraction with grounded fill: dpd_band setup 0.445 to 0.356 ns; top 0.311 to 0.299 ns; hold rose at both
band-record-1.1,2026-12-20,dpd_band,sign-off,0.557,0.000,0.042,,0,265421,,b396207 layout; --record; SIGNOFF PASS with density and the extra DRC rules; 35.96 mW; IR 0.046% fed at the straps' vias; 25 min
top-record-1.1,2026-12-20,thornback_dpd,sign-off,0.642,0.000,0.065,0,0,357210,,b396207 layout; --record; SIGNOFF PASS with density (843 s); 165.6 mW; IR 0.309% end-fed; 82536 cells in all levels; 25 min
checks-1.1,2026-12-20,thornback_dpd,own checks,0.392,0.000,0.067,,,,,b396207 layout; make -k checks; clk mean 2.389 / 1.021 ns outside 2.13 / 0.87 +- 0.10 (clock-insertion fails); insertion 2.608 ns; spread 0.415 ns; trunks 95 and 96 nets; scan shift and reset X pass
top-drc-extra-1.1,2026-12-20,thornback_dpd,DRC with the extra rules,,,,,0,,,b396207 top GDS; signoff --only drc with extra_rules true in a copy of the configuration; partitions as black boxes; 1192 s
band-signoff-1.1,2026-12-20,dpd_band,sign-off,0.557,0.000,0.042,,0,265421,,2644266 fresh clone; --release; SIGNOFF PASS with 29 checks and density; 35.96 mW; IR 0.046% fed at the straps' vias
top-signoff-1.1,2026-12-20,thornback_dpd,sign-off,0.642,0.000,0.065,0,0,357210,,2644266 fresh clone; --release; SIGNOFF PASS with 30 checks and density; 165.6 mW; IR 0.309% end-fed; 82536 cells in all levels
release-1.1,2026-12-20,both,release,,,,,,,,2644266 fresh clone with an empty build; make -k signoff in 52 min 25 s; both levels SIGNOFF PASS under --release with density; own checks pass but clock-insertion (clk mean 2.389 / 1.021 ns against 2.13 / 0.87 +- 0.10)
ci-8a81f8c,2026-12-20,dpd_band,CI (make test),,,,,,,,8a81f8c fresh clone with an empty HOME; .ci/run passed in 395 s
handoff-1.1,2026-12-20,both,hand-off views,1.806,0.000,0.132,,,,,50b45d1 on the release-1.1 build; views written with the filled GDS; every read-back passes; model port timing within 0.019 ns of flat; fails only on the models' clk latency (2.385 / 1.021 ns against 2.13 / 0.87 +- 0.10); typical flat setup and hold of the top; TopMetal2 1 of 786 tracks free
antenna-1.1,2026-12-20,both,extra DRC deck,,,,,0,,,b396207 filled GDS of both levels (DEFs equal to the release build's); stricter antenna deck; no violation; top 20 min; partition 6 min
breakdown-1.1,2026-12-20,both,clock breakdown,,,,,,,,2644266 and 0a37f4d release builds; make clock-breakdown and clock-breakdown-cuts; mean clk 1.0 2.268 / 1.018 ns; 1.1 2.389 / 1.021 ns; 1.1 with 2-ohm cuts 2.274 / 0.901 ns
pending-release-1.1,2026-12-20,thornback_dpd,sign-off,0.642,0.000,0.065,0,0,357210,,50b45d1 release-1.1 build with the row thornback_dpd_clock_latency in signoff/pending; --release; SIGNOFF PASS with 30 checks; the row is not printed; 30 min
lef-synth-1.2,2026-12-20,dpd_band,synthesis,,,,,,,16852,partition synthesis reading the platform's LEF files; netlist equal byte for byte to the one from the kit's
clock-trial-a,2026-12-20,thornback_dpd,route,0.459,,0.062,,,,,top tree from buf_4 buf_8 buf_16; partition views of 1.1; mean clk 2.284 / 1.013 ns on the routed layout
clock-trial-b,2026-12-20,thornback_dpd,eco,0.407,,0.054,,,,,top tree from buf_8 and buf_16; mean clk 2.245 / 0.986 ns after the closing ECO
clock-trial-b2,2026-12-20,thornback_dpd,eco,0.418,,0.055,,,,,trial B with the pin chains aimed 0.3 ns ahead of the top's registers; mean clk 2.133 / 0.941 ns after the closing ECO
band-mutants-1.2,2026-12-20,dpd_band,sign-off mutants,,,,,,,,9e4c543; signoff --only mutants; 30 of 30 and 20 of 20 caught; mutant 24 (coef_read_6 never reset) caught by dpd_band_tb reset_assertion
fill-1.2,2026-12-20,thornback_dpd,fill,0.418,,0.077,,,,,0e6bb2a top fill stage; router's extraction; unfilled 0.418 / 0.077; fill model 0.363 / 0.091; grounded fill 0.299 / 0.090 (setup slow / hold fast)
checks-1.2,2026-12-20,both,own checks,0.392,0.000,0.068,,,,,0e6bb2a layout; make checks; every check passes; clk mean 2.135 / 0.941 ns; insertion 2.463 ns; spread 0.544 ns; flat hold func fast 0.094 ns shift fast 0.068 ns
breakdown-1.2,2026-12-20,both,clock breakdown,,,,,,,,0e6bb2a layout; make clock-breakdown-cuts; mean clk 2.135 / 0.941 ns; with 2-ohm cuts 2.032 / 0.816 ns; top registers 2.325 / 1.000 ns; partition registers 2.056 / 0.917 ns
top-record-1.2,2026-12-20,thornback_dpd,sign-off,0.685,0.000,0.066,0,0,356836,,de8c964 layout; --record; SIGNOFF PASS with 30 checks and density; 167.0 mW; IR 0.310% end-fed; renewed runs/signoff.csv
antenna-1.2,2026-12-20,thornback_dpd,extra DRC deck,,,,,0,,,0e6bb2a filled top GDS; stricter antenna deck; no violation; 19 min 23 s
band-signoff-1.2,2026-12-20,dpd_band,sign-off,0.557,0.000,0.042,0,0,265421,16678,2e5bcb4 fresh clone; --release; SIGNOFF PASS with 29 checks and density; 36.0 mW; IR 0.046% at the straps' vias; layout equal to release 1.1's
top-signoff-1.2,2026-12-20,thornback_dpd,sign-off,0.685,0.000,0.066,0,0,356836,,2e5bcb4 fresh clone; --release; SIGNOFF PASS with 30 checks and density; 167.0 mW; IR 0.310% end-fed; port skew 0.085 ns func slow; 82536 cells in all levels
release-1.2,2026-12-20,both,release,,,,,,,,2e5bcb4 fresh clone with an empty build; make -k signoff in 51 min 59 s; both levels SIGNOFF PASS under --release with density; every own check passes; clk mean 2.135 / 0.941 ns; final DEFs equal to the project build's
handoff-1.2,2026-12-20,both,hand-off views,1.819,0.000,0.133,,,,,2e5bcb4 release build; make handoff in 15 min 43 s; every read-back and handoff-check pass; models' clk latency 2.133 / 0.943 ns; model port timing within 0.019 ns of flat; typical flat setup and hold; density equal to sign-off's
ci-2e5bcb4,2026-12-20,both,CI (make test),,,,,,,,2e5bcb4 fresh clone with an empty HOME; .ci/run passed in 468 s
top-drc-extra-1.2,2026-12-20,thornback_dpd,extra DRC rules,,,,,0,,,0e6bb2a filled top (DEF equal to release 1.2); signoff --only drc with extra_rules = true outside sign-off; partitions as black boxes; PASS; 1138 s
strip-release-1.2,2026-12-20,thornback_dpd,strip breakdown,,,,,,,,2e5bcb4 routed DEF of release 1.2; scripts/strip_demand.py; busiest cut 1137 wires at y=2124 (quantizer 688); runs/release_1_3.rst
strip-base54,2026-12-20,thornback_dpd,global route trial,0.256,,,109524 tracks over adjusted capacity; 35903 edges short,,,,ed10eec scripts with the strip at 54%; Metal2 129.5% Metal4 79.1%; busiest cut 1009 wires (quantizer 618); wirelength 3.68 m
strip-attempt1,2026-12-20,thornback_dpd,global route trial,0.024,,,49849 over adjusted; 10179 edges short,,,,ed10eec plus the copies of the quantizers' shared gates (671); Metal2 95.7% Metal4 67.5%; busiest cut 808 (quantizer 396); 2.93 m
strip-attempt1tm,2026-12-20,thornback_dpd,global route trial,0.300,,,46818 over adjusted; 9598 edges short,,,,attempt 1 with TopMetal1 as a signal layer; TopMetal1 76% used
strip-attempt2,2026-12-20,thornback_dpd,global route trial,-0.419,,,69703 over adjusted; 18731 edges short,,,,attempt 1 plus a region slice per threshold joined by votes; busiest cut 859 (quantizer 403); 3.11 m
strip-attempt3,2026-12-20,thornback_dpd,global route trial,0.189,,,22698 over adjusted; 0 edges short,,,,attempt 2 with every gate that reads one threshold alone in its slice (4648 cells); Metal2 79.0% Metal4 62.7%; busiest cut 638 (quantizer 78); 2.45 m
strip-widths,2026-12-20,thornback_dpd,global route trials,,,,,,,,attempt 1 at 30/35/40/41/42/44/45%: free tracks on every crowded edge up to 40% (229.44 um); 41% left 48 edges short; attempt 3 at 56% clean and 58% 39 edges short
layout-54-first,2026-12-20,thornback_dpd,final,0.310,0.000,0.064,0,0,,,first layout of attempt 3 (58af4b8 floorplan before the review's fixes); clk mean 2.041 / 0.914 ns; spread 0.630 ns; 55 south pins under partition 0
layout-54-packed,2026-12-20,thornback_dpd,final,0.331,0.000,0.053,0,0,,,south pins packed under the strip; clk mean 2.258 / 1.005 ns (fails both corners); not taken
layout-54-aim40,2026-12-20,thornback_dpd,final,0.218,0.000,0.054,0,0,,,packed south pins with the chains aimed 0.40 ns ahead; clk mean 2.312 / 1.053 ns (fails); not taken
tree-1000,2026-12-20,thornback_dpd,final,0.354,0.000,0.082,0,0,,,clock tree with -distance_between_buffers 1000; partition pins within 0.04 ns; clk mean 2.404 / 1.111 ns (fails); not taken
fill-1.3,2026-12-20,thornback_dpd,fill,0.059,0.000,0.082,,,,,66d89bd; router's extraction: unfilled +0.115 ns; filled +0.080 ns; grounded +0.059 ns setup; fast hold +0.082 ns throughout
checks-1.3,2026-12-20,both,own checks,0.271,0.000,0.046,,,,,66d89bd final layouts; make checks passes; clk mean 2.102 / 0.950 ns; insertion 2.435 ns; spread 0.546 ns; SRAM hold into +0.109 ns; scan-shift and reset-x pass
top-record-1.3,2026-12-20,thornback_dpd,sign-off,0.384,0.000,0.073,0,0,359596,,66d89bd layout; --record; SIGNOFF PASS with 30 checks and density; 166.4 mW; IR 0.276% end-fed; die 4294757 um2; renewed runs/signoff.csv (e2e4a0f)
antenna-1.3,2026-12-20,thornback_dpd,extra DRC deck,,,,,0,,,66d89bd filled top GDS (final DEF equal to release 1.3's); stricter antenna deck; no violation; 20 min 8 s
top-drc-extra-1.3,2026-12-20,thornback_dpd,extra DRC rules,,,,,0,,,66d89bd filled top (final DEF equal to release 1.3's); signoff --only drc with extra_rules = true outside sign-off; partitions as black boxes; PASS; 1038 s
band-signoff-1.3,2026-12-20,dpd_band,sign-off,0.557,0.000,0.042,0,0,265421,16678,e2e4a0f fresh clone; --release; SIGNOFF PASS with 29 checks and density; 36.0 mW; IR 0.046% at the straps' vias; partition layout unchanged
top-signoff-1.3,2026-12-20,thornback_dpd,sign-off,0.384,0.000,0.073,0,0,359596,,e2e4a0f fresh clone; --release; SIGNOFF PASS with 30 checks and density; 166.4 mW; IR 0.276% end-fed; port skew 0.114 ns func slow; die 1365.60 x 3144.96 um; 82536 cells in all levels
release-1.3,2026-12-20,both,release,,,,,,,,e2e4a0f fresh clone with an empty build; make -k signoff in 56 min 17 s; both levels SIGNOFF PASS under --release with density; every own check passes; clk mean 2.102 / 0.950 ns; final top DEF equal to the project build's
ci-e2e4a0f,2026-12-20,both,CI (make test),,,,,,,,e2e4a0f fresh clone with an empty HOME; .ci/run passed in 458 s (7 min 38 s)
handoff-1.3,2026-12-20,both,hand-off views,1.433,0.000,0.101,,,,,e2e4a0f release build; make handoff; every read-back and handoff-check pass; models' clk latency 2.101 / 0.951 ns; model port timing within 0.021 ns of flat; typical flat setup +1.433 ns and hold +0.101 ns (shift)
eco-route-first,2026-12-21,thornback_dpd,metal-only route,,,,,3,,,working tree before 54d94d9: gate patch on the nearest spare clusters; scratch route of the 24 changed nets on Metal1 to Metal3; 3 violations at spare pins under other Metal2 (spare_0_nor2_1 A; spare_2_inv_2 Y; spare_3_inv_2 Y); the same 3 with -spread_off_track and with -or_seed 7
eco-signoff-first,2026-12-21,thornback_dpd,sign-off,0.381,0.000,0.073,0,0,359600,,working tree before 54d94d9: first routed change (spares with clear pins); working run; SIGNOFF FAIL: electrical (slew 0.871 ns at spare_1_a21oi_1 A1/A2 on a 200 um old next-state net); frozen (layers listed Metal1 to Metal3); goals (nets_rerouted 25 against 24; the fill counts as a net); record (no row yet)
eco-signoff-record,2026-12-21,thornback_dpd,sign-off,0.382,0.000,0.073,0,0,359600,,85822ca change with chain 1's a21oi in cluster 3; signoff --record; SIGNOFF PASS with 31 checks; 166.4 mW; frozen 0 cells added/removed/resized/moved; nets_rerouted 25 (24 nets and the fill)
flat-1.3-def,2026-12-21,thornback_dpd,flat checks,0.175,0.000,0.045,,,,,release 1.3's final DEF (equal to e2e4a0f's) read through the change's final stage with no net changed; flat setup func slow +0.175 ns; hold func fast +0.082 and shift fast +0.045 ns; clk mean 2.100 / 0.949 ns; equal to the change's flat figures
antenna-1.4,2026-12-21,thornback_dpd,extra DRC deck,,,,,0,,,85822ca filled GDS of the change (final DEF equal to release 1.4's); stricter antenna deck; no violation; 18 min 18 s
top-drc-extra-1.4,2026-12-21,thornback_dpd,extra DRC rules,,,,,0,,,85822ca filled change top (final DEF equal to release 1.4's); signoff --only drc with extra_rules = true outside sign-off; partitions as black boxes; PASS; 976 s
band-signoff-1.4,2026-12-21,dpd_band,sign-off,0.557,0.000,0.042,0,0,265421,,deb9993 fresh clone; --release; SIGNOFF PASS with 29 checks and density; 36.0 mW; the partition of release 1.3 rebuilt
top-signoff-1.4,2026-12-21,thornback_dpd,sign-off,0.382,0.000,0.073,0,0,359596,,deb9993 fresh clone; signoff/thornback_dpd_eco.toml --release; SIGNOFF PASS with 31 checks and density; frozen 0 cells added/removed/resized/moved and 25 nets rerouted (24 and the fill); 166.4 mW; IR 0.276% end-fed; 82473 cells in all levels
checks-1.4,2026-12-21,thornback_dpd,own checks,0.175,0.000,0.045,,,,,deb9993 fresh clone; make checks-eco on the change: clk mean 2.100 / 0.949 ns; insertion 2.431 ns; spread 0.544 ns; trunks 95 and 80 nets; SRAM hold into +0.109 ns; scan shift and reset X pass; cone proof EQUIVALENT and release 1.3's NOT-EQUIVALENT; masks Metal1 to Metal3 and Via1 Via2 only; Metal4 test fails as it must
release-1.4,2026-12-21,both,release,,,,,,,,deb9993 fresh clone with an empty build; make -k signoff in 52 min 59 s; dpd_band and the change SIGNOFF PASS under --release with density; every own check passes; release 1.3's final top DEF and the change's final DEF equal to the project build's
handoff-1.4,2026-12-21,both,hand-off views,1.433,0.000,0.101,,,,,deb9993 release build; make handoff of release 1.4's top in 12 min 22 s; every read-back and handoff-check pass; models' clk latency 2.099 / 0.950 ns; model port timing within 0.021 ns of flat; typical flat setup +1.433 ns and hold +0.101 ns (shift); abstract equal to release 1.3's but for Metal1 obstructions (9 blocks became 6)
ci-98a79c0,2026-12-21,both,CI (make test),,,,,,,,98a79c0 fresh clone with an empty HOME; .ci/run passed in 637 s (10 min 37 s); the patched bench's 12 runs; absent_index fails on release 1.3's RTL; the change's sign-off bench and mutants; mutant 22 proved on the patched loader
fold-1.5,2026-12-21,both,RTL fold,,,,,,,,79d920e make fold-diff: rtl/ against deb9993's rtl/ with eco/rtl.patch applied; 1 file differs (coefficient_loader.sv) in the identifier's four lines
ci-79d920e,2026-12-21,both,CI (make test),,,,,,,,79d920e fresh clone with an empty HOME; .ci/run passed in 601 s; absent_index caught all 10 faults; partition bench on the placed netlist passes
band-record-1.5,2026-12-21,dpd_band,sign-off,0.628,0.000,0.061,0,0,266426,,179b9cb partition (final database equal to release-1.5's); --record with the extra DRC rules; SIGNOFF PASS; 36.4 mW; IR 0.049%; clk arrival 0.937 / 0.404 ns
top-layout-1.5-a,2026-12-21,thornback_dpd,final,,,,,,,,79d920e top at 54% rounded the west strip up to 171.36 um: die 1.44 um wider and the east pins with it; clk mean 2.120 / 0.935 ns; discarded for the outline
top-layout-1.5-b,2026-12-21,thornback_dpd,global route,-1.564,-2.073,0.097,0,,,,179b9cb strip fixed at 169.92 um; the second extra repair round rerouted a data net round crowded gcells (5.1 ns slew); stopped at the setup limit; rounds 3 and 4 (tried) -1.396 ns
top-layout-1.5-c,2026-12-21,thornback_dpd,final,,,,,,,,fd1d2bc data-net rule for the repair rounds; a narrowed trunk blocked from its track; clknet_1_0__f_clk split; eco setup +0.358 hold +0.059 (router); clk mean 2.555 / 1.167 ns: clock-insertion fails at both corners
clock-1.5-2,2026-12-21,thornback_dpd,final,,,,,,,,fd1d2bc with buf_16 alone in the tree and the clk root in the first row over its pin; chains 0.20 ns ahead; clk mean 2.009 / 0.908 ns (slow 0.021 ns under its band)
clock-1.5-2b,2026-12-21,thornback_dpd,global route,-0.887,,0.099,0,,,,as clock-1.5-2 with the chains 0.35 ns ahead; a repair round rerouted a read-back net round crowded gcells; stopped at the setup limit
clock-1.5-3,2026-12-21,thornback_dpd,final,,,,,,,,as clock-1.5-2 with the chains 0.03 ns and 0.07 ns ahead (same chains: one more buffer at every partition); clk mean 2.234 / 1.042 ns; both corners miss
final-top-1.5,2026-12-21,thornback_dpd,final,,,,,,,,c0e4091 chains 0.16 ns ahead (one more buffer at one partition than clock-1.5-2); clk mean 2.089 / 0.962 ns; closing ECO setup +0.115 hold +0.062 (router); with fill +0.092 / grounded +0.059; 208 spares; strip 54.34%
antenna-1.5,2026-12-21,thornback_dpd,extra DRC deck,,,,,0,,,9737c19 release build; filled top GDS; stricter antenna deck; no violation; 17 min 51 s (an earlier run on the equal layout of c0e4091 also found none in 21 min 4 s)
antenna-band-1.5,2026-12-21,dpd_band,extra DRC deck,,,,,0,,,c9dbecb release build; filled partition GDS; stricter antenna deck; no violation; 6 min 34 s (an earlier run on the equal layout of c0e4091 also found none)
band-signoff-1.5,2026-12-21,dpd_band,sign-off,0.628,0.000,0.061,0,0,266426,,c9dbecb fresh clone (release-1.5); --release; SIGNOFF PASS with 29 checks and density; 36.4 mW; IR 0.049%; clk latency 0.937 ns and skew 0.050 ns
top-signoff-1.5,2026-12-21,thornback_dpd,sign-off,0.391,0.000,0.074,0,0,373462,,9737c19 fresh clone (release-1.5); --release; SIGNOFF PASS with 30 checks and density; 171.3 mW; IR 0.280% end-fed; 82514 cells in all levels; port registers within 0.052 ns of the clk mean
checks-1.5,2026-12-21,thornback_dpd,own checks,0.285,0.000,0.076,,,,,9737c19 release build; make checks: clk mean 2.089 / 0.962 ns; insertion 2.172 ns; spread 0.228 ns; trunks 72 and 91 nets; flat hold func +0.093 and shift +0.076 ns; SRAM hold into +0.115 ns; ports in_* +1.718 / +0.093 and out_* +1.558 / +0.219 ns; scan shift 8 chains; reset X; partition bench on the final netlist; chain order
checks-test-1.5,2026-12-21,both,own checks bad inputs,,,,,,,,9737c19 release build; make checks-test in 78 s; every check fails on its bad input; flat-timing-fill-test: FAIL parasitics extracted with 0 fill shapes (DEF 115460)
release-1.5,2026-12-21,both,release,,,,,,,,c9dbecb fresh clone with an empty build fast-forwarded to 9737c19 (bench only) 12 min in; make -k signoff in 53 min 43 s; both levels SIGNOFF PASS under --release with density; every own check passes
handoff-1.5,2026-12-21,both,hand-off views,2.185,0.000,0.152,,,,,9737c19 release build; make handoff in 15 min 50 s; handoff-check and abstract-compare pass (size class pins and order equal to release 1.3 at both levels); models port timing within 0.029 ns of flat; models clk latency 2.088 / 0.963 ns; typical flat setup +2.185 and hold +0.152 ns (shift)
breakdown-1.5,2026-12-21,thornback_dpd,clock breakdown,,,,,,,,9737c19 release build; make clock-breakdown: top own registers 2.096 / 0.973 ns and partition registers 2.086 / 0.957 ns (slow / fast); partitions 2.032 to 2.134 ns at the slow corner
ci-9737c19,2026-12-21,both,CI (make test),,,,,,,,9737c19 fresh clone with an empty HOME and a bare environment; .ci/run passed in 588 s; absent_index caught all 11 faults
top-drc-extra-1.5,2026-12-21,thornback_dpd,extra DRC rules,,,,,0,,,9737c19 release build; filled top; signoff --only drc with extra_rules = true in a copy of the configuration outside sign-off; partitions as black boxes; 862 rules; PASS; 1312 s
classes-1.5-at-6.666,2026-12-21,both,timing classes,-0.550,,,,,,,9737c19 release 1.5's final layouts timed with the 6.666 ns constraints (be05dc8); make timing-classes: 322 flat endpoints short in 8 classes (read-back -0.550; armed into the quantizer -0.510; reset release -0.370; gain times sample -0.290); partition alone 54 (-0.290); SRAM read path +0.278 ns; sign-off --only timing: dpd_band -0.206 ns (26 of 3291 endpoints) and top -0.443 ns (27 of 5536)
band-layout-2.0-a,2026-12-21,dpd_band,global route,-1.125,-2.25,0.055,,,,,be05dc8 at 6.666 ns; placed +0.308 ns; stopped at global route on scan_en to scan_out[1] (the flow's free scan_en on the functional port budgets)
band-layout-2.0-b,2026-12-21,dpd_band,final,0.056,0.000,0.044,,,,,5e31654 scan_out arc's setup left out of the flow; sign-off --only timing +0.056 / +0.044 ns; outline grew to 1143.84 x 767.34 um from the faster netlist and the top's floorplan refused it
band-layout-2.0-c,2026-12-21,dpd_band,final,0.084,0.000,0.043,,,,,fed3772 core fixed at release 1.5's; sign-off --only timing +0.084 / +0.043 ns; view's minimum period 6.752 ns
top-layout-2.0-a,2026-12-21,thornback_dpd,final,0.628,0.000,0.074,,,,,81be9ba on band-layout-2.0-c; placed -0.113 ns; sign-off --only timing: min_period -0.086 ns at the partitions; clk mean 2.026 / 0.912 ns (slow fails); flat setup -0.086 ns (multipliers); partition clk trunk narrowed 4.62 um at its pin
band-layout-2.0-d,2026-12-21,dpd_band,final,-0.024,-0.024,0.031,,,,,as band-layout-2.0-c with setup repaired to 0.15 ns; closing repair read its nominal extraction as met (0.130 ns) and changed no cell; stopped before the views
band-layout-2.0-e,2026-12-21,dpd_band,final,0.095,0.000,0.077,,,,,68f48d1 b7a8883 closing repair aims 0.2 ns; stopped before the views
band-layout-2.0-f,2026-12-21,dpd_band,final,0.113,0.000,0.076,,,,,3ec55cf pins from release 1.5's table; view's minimum period 6.622 ns; clk port wire still narrowed 4.62 um on Metal4
band-layout-2.0-g,2026-12-21,dpd_band,final,0.102,0.000,0.081,,,,,64fe132 root buffer at its pin's level; no narrowed trunk; view's minimum period 6.634 ns; placed +0.230 ns
top-layout-2.0-b,2026-12-21,thornback_dpd,final,0.120,0.000,0.058,,,,,6a4590b with partition chains 0.09 ns ahead (uncommitted then); placed -0.093 ns; chain 1 band 1 left 0.179 ns early with one buffer; clk mean 2.041 / 0.902 ns (0.011 ns inside at slow); flat setup +0.032 ns
final-top-2.0,2026-12-21,thornback_dpd,final,0.126,0.000,0.056,,,,,364141e closing stage added a buffer to chain 1 band 1 (0.035 ns from the aim); clk mean 2.066 / 0.913 ns
final-band-2.0,2026-12-21,dpd_band,final,0.203,0.000,0.081,,,,,ce678ca closing repair to 0.15 ns before the fill; router's extraction +0.203 unfilled / +0.163 filled / +0.124 grounded; view's minimum period 6.503 ns
band-record-2.0,2026-12-21,dpd_band,sign-off,0.242,0.000,0.084,0,0,266296,17006,ce678ca layout final-band-2.0; signoff run --record (extra DRC rules in; 862 rules): SIGNOFF PASS 29 checks; mutants 100% / 100%; 40.77 mW; IR 0.046%
top-layout-2.0-c,2026-12-21,thornback_dpd,global route,-1.480,,0.074,,,,,ce678ca on band-layout-2.0-h; first repair met setup (+0.102 ns) with six data nets over their slew; the extra round detoured a net (3.13 ns slew) and setup fell to -1.678 ns
top-layout-2.0-d,2026-12-21,thornback_dpd,final,0.096,0.000,0.062,,,,,d7b1988 extra rounds only while setup fails; closing stage mended the slews; top's own tree 2.178 / 1.011 ns; clk mean 2.151 / 0.976 ns (fast misses); flat setup +0.163 ns
top-layout-2.0-e,2026-12-21,thornback_dpd,final,0.120,0.000,0.061,,,,,5e53b1d closing stage aims for room at both corners from the partitions' mean latency (read 2.124 / 0.974 ns; 0.026 ns at best); dropped two chain buffers; clk mean 2.087 / 0.952 ns
final-top-2.0,2026-12-21,thornback_dpd,final,0.214,0.000,0.061,,,,,f7e80d2 repeater halfway up the root wire; closing stage read 2.186 / 0.971 ns (0.047 ns at best) and dropped three chain buffers; clk mean 2.113 / 0.933 ns; router's extraction +0.223 unfilled / +0.214 filled / +0.208 grounded; strip 54.70%; 200 spare gates
top-record-2.0-pin,2026-12-21,thornback_dpd,sign-off,0.359,0.000,0.068,0,0,360516,,364141e layout top-layout-2.0-b; signoff run --record with scan_en against the pin: 29 checks passed; lock failed (against set in an unlocked file); mutants 96.7% / 100%; 191.28 mW; IR 0.314%
top-record-2.0,2026-12-21,thornback_dpd,sign-off,0.492,0.000,0.070,,,362936,,f7e80d2 layout final-top-2.0; signoff run --record --only bench size placement macros structure routing timing power lock: every check run passed; 191.34 mW
release-2.0,2026-12-21,both,release,,,,,,,,a81fc0b fresh clone with an empty build; make -k signoff in 50 min 13 s; both levels SIGNOFF PASS under --release with density and the period goal (dpd_band 29 checks; thornback_dpd 30; lock not applicable outside the project's folder); every own check passes; final DEFs equal the working build's
band-signoff-2.0,2026-12-21,dpd_band,sign-off,0.242,0.000,0.084,0,0,266296,17006,a81fc0b release build; --release; SIGNOFF PASS; mutants 96.7% / 90% (the top's bench alone); 40.77 mW; IR 0.046%
top-signoff-2.0,2026-12-21,thornback_dpd,sign-off,0.492,0.000,0.070,0,0,362936,83644,a81fc0b release build; --release; SIGNOFF PASS; mutants 96.7% / 100%; 191.34 mW; IR 0.314%; port skew 0.080 ns
checks-2.0,2026-12-21,both,own checks,0.163,0.000,0.074,,,,,a81fc0b release build; make checks: clk mean 2.113 / 0.933 ns; insertion 2.276 ns; spread 0.339 ns; trunks 88 and 89 nets; flat hold func +0.090 / shift +0.074 / into the SRAMs +0.132 ns; ports in_* +1.124 / out_* +0.776 ns; scan_en top +2.858 / +0.080 ns
checks-test-2.0,2026-12-21,both,own checks' bad inputs,,,,,,,,a81fc0b release build; make checks-test passed in 73 s; every check failed on its bad input (scan_en budget of 39.9 ns: setup -23.130 ns)
antenna-band-2.0,2026-12-21,dpd_band,extra DRC deck,,,,,0,,,a81fc0b release build; filled partition GDS; stricter antenna deck; no violation; 7 min 3 s
antenna-2.0,2026-12-21,thornback_dpd,extra DRC deck,,,,,0,,,a81fc0b release build; filled top GDS; stricter antenna deck; no violation; 16 min 38 s
top-drc-extra-2.0,2026-12-21,thornback_dpd,extra DRC rules,,,,,0,,,a81fc0b release build; filled top; signoff --only drc with extra_rules = true in a copy of the configuration outside sign-off; partitions as black boxes; 862 rules; PASS; 1174 s
classes-2.0,2026-12-21,both,timing classes,,,,,,,,a81fc0b release build; make timing-classes: no setup endpoint short flat or in the partition alone; worst SRAM read path +0.226 ns (u_chain0_band1 SRAM 0 A_DOUT[41])
flat-133-2.0,2026-12-21,thornback_dpd,flat checks at 7.5 ns,0.997,0.000,0.325,,,,,a81fc0b release build; make flat-timing-133: PASS; ports in_* +1.958 / out_* +1.610 ns
breakdown-2.0,2026-12-21,thornback_dpd,clock breakdown,,,,,,,,a81fc0b release build; make clock-breakdown: cells 1.826 / 0.704 ns and wires 0.287 / 0.229 ns of the mean (slow / fast); ratio 0.442; top's own registers 2.188 / 0.969 ns; partitions' 2.080 / 0.917 ns
ci-5f3bfae,2026-12-21,both,CI (make test),,,,,,,,5f3bfae fresh clone with an empty HOME and a bare environment; .ci/run passed in 536 s
ci-a81fc0b,2026-12-21,both,CI (make test),,,,,,,,a81fc0b fresh clone with an empty HOME and a bare environment; .ci/run passed in 509 s
ci-28d840d,2026-12-21,both,CI (make test),,,,,,,,28d840d fresh clone; .ci/run failed at check-band: the floorplan check read the outline's utilization setting that the fixed core replaced; mended in 8fe2b5c
ci-8fe2b5c,2026-12-21,both,CI (make test),,,,,,,,8fe2b5c fresh clone with an empty HOME and a bare environment; .ci/run passed (time not taken)
handoff-2.0-a,2026-12-21,both,hand-off views,,,,,,,,a81fc0b release build; make handoff stopped in handoff-check after 186 s: its port constraints took the SDC's clock line without the block that sets clk_period; mended in 251e86b
handoff-2.0,2026-12-21,both,hand-off views,1.594,0.000,0.146,,,,,251e86b release build (a81fc0b and the hand-off check's fix); make handoff in 11 min 16 s; handoff-check and abstract-compare pass (size class pins and order equal to release 1.3 and 1.5 at both levels); models' port timing within 0.017 ns of flat; models' clk latency 2.111 / 0.934 ns; typical flat setup +1.594 ns and hold +0.146 ns (shift); density met at both levels
ci-866095f,2026-12-21,both,CI (make test),,,,,,,,866095f fresh clone with an empty HOME and a bare environment; .ci/run passed in 526 s
rebuild-aa69a8a,2026-12-21,both,release,,,,,,,,aa69a8a fresh clone with an empty build; make -k signoff in 23 min 49 s: both levels SIGNOFF PASS under --release; every own check passes; final DEFs equal the working build's; make handoff (with handoff-check-test) passed in 6 min 34 s; checks-test 32 s; superseded by release-2.0-b once the bench's periods changed
ci-aa69a8a,2026-12-21,both,CI (make test),,,,,,,,aa69a8a fresh clone with an empty HOME and a bare environment; .ci/run passed in 296 s; grade-period and its test included
release-2.0-b,2026-12-21,both,release,,,,,,,,b86098c fresh clone with an empty build; make signoff in 22 min 14 s; both levels SIGNOFF PASS under --release with density and the period goal (dpd_band 29 checks; thornback_dpd 30); every own check passes; final DEFs equal the working build's and rebuild-aa69a8a's; every sign-off and own-check figure equal to release-2.0's
band-signoff-2.0-b,2026-12-21,dpd_band,sign-off,0.242,0.000,0.084,0,0,266296,17006,b86098c release build; --release; SIGNOFF PASS; mutants 96.7% / 90%; 40.77 mW; IR 0.046%
top-signoff-2.0-b,2026-12-21,thornback_dpd,sign-off,0.492,0.000,0.070,0,0,362936,83644,b86098c release build; --release; SIGNOFF PASS; mutants 96.7% / 100%; 191.34 mW; IR 0.314%; port skew 0.080 ns
checks-2.0-b,2026-12-21,both,own checks,0.163,0.000,0.074,,,,,b86098c release build; make checks: setup limits 5% of 6.666 ns; clk mean 2.113 / 0.933 ns; insertion 2.276 ns; spread 0.339 ns; reg_clk 0.465-0.469 / 0.205-0.209 ns; trunks 88 and 89 nets; flat hold func +0.090 / shift +0.074 ns; into the SRAMs +0.102 ns beyond the 0.030 ns margin (+0.132 ns against 0.05 ns); ports in_* +1.124 / out_* +0.776 ns; scan_en top +2.858 / +0.080 ns; reset check at 6.666 ns
handoff-2.0-b,2026-12-21,both,hand-off views,1.594,0.000,0.146,,,,,b86098c release build; make handoff in 6 min 20 s; partition constraints resolved to u_accumulator.sum_i_14[19]$_DFF_PN0_/CLK; every SDC of both levels read alone at three corners; handoff-check handoff-check-test and abstract-compare pass (size class pins and order equal to release 1.3); models' port timing within 0.017 ns of flat; models' clk latency 2.111 / 0.934 ns; reg_ack 0.39-0.46 ns after the reg_clk pin (fast; flat); typical flat setup +1.594 ns and hold +0.146 ns (shift)
checks-test-2.0-b,2026-12-21,both,own checks' bad inputs,,,,,,,,b86098c release build; make checks-test passed in 30 s; every check failed on its bad input (limit of -0.375 ns; SRAM hold path 0.0153 ns under the 0.030 ns margin; reset check at 7.5 ns)
flat-133-2.0-b,2026-12-21,thornback_dpd,flat checks at 7.5 ns,0.997,0.000,0.325,,,,,b86098c release build; make flat-timing-133: PASS; ports in_* +1.958 / out_* +1.610 ns
bench-2.0-b,2026-12-21,both,bench,,,,,,,,b86098c release build; make bench: 48 top runs pass (12 in Verilator and in the simulator at 7.5 ns and at 6.666 ns)
register-port-probe-2.0,2026-12-21,thornback_dpd,probe simulation,,,,,,,,RTL of a81fc0b (unchanged since); a probe testbench outside the project over 150 phases of clk against reg_clk at 6.666 and 7.5 ns; register access at most 4 reg_clk edges after the reference edge (5 / 6 after first sight); coefficient read at most 11 / 12 after it (12 / 14 after first sight); failed acknowledge at the fifth edge after the core leaves reset; result on the 14th edge after the take (9th in the partition)
ci-5ef2502,2026-12-21,both,CI (make test),,,,,,,,5ef2502 fresh clone with an empty HOME and a bare environment; .ci/run passed in 274 s
bench-taps-15fb7f8,2026-12-22,thornback_dpd,bench fault test,,,,,,,,15fb7f8; make bench-taps-test: core_reset passes on the RTL at 7.5 and 6.666 ns in the simulator and fails on tests/cases/mutant_tap_x_q_reset.patch at both (first sample after the reset in all four partitions); the patched copy built once in Verilator outside make fails the same way at 6.666 ns
bench-15fb7f8,2026-12-22,both,bench,,,,,,,,15fb7f8 working build; make bench: 48 top runs pass (12 in Verilator and in the simulator at 7.5 ns and at 6.666 ns)
ci-15fb7f8,2026-12-22,both,CI (make test),,,,,,,,15fb7f8 fresh clone with an empty HOME and a bare environment; .ci/run passed in 562 s
signoff-15fb7f8,2026-12-22,both,sign-off (make signoff),0.242 / 0.492,,0.084 / 0.070,,0,,,15fb7f8 fresh clone and empty build; 47 min 11 s; SIGNOFF PASS under the release bars at both levels (29 and 30 checks); gatesim 18 / 24 items and bench pass with the new core_reset; every own check passes; DEFs byte-equal to release-2.0-b's; every line of both report excerpts equals release-2.0-b's but the check times
ci-ab5cdf3,2026-12-22,both,CI (make test),,,,,,,,ab5cdf3 fresh clone with an empty HOME and a bare environment; .ci/run passed in 661 s
band-timing-77a2783,2026-12-24,dpd_band,sign-off timing group,0.242,,0.084,,,,,77a2783 fresh clone; make final-band (DEF byte-equal to release 2.0's); signoff --only timing: 8 checks pass; sdc 22 of 22 items with -hold 0.08 alone on */A_CLK
band-timing-1167a50,2026-12-24,dpd_band,sign-off timing group,0.242,,0.084,,,,,1167a50 constraints (-setup 0.22 and -hold 0.08 on */A_CLK) in a working build; make final-band (DEF and views byte-equal to release 2.0's); signoff --only timing: 8 checks pass; sdc 22 of 22 items; figures equal band-timing-77a2783's
sram-setup-1167a50,2026-12-24,dpd_band,timing into the SRAMs by hand,2.090,,0.276,,,,,1167a50 final netlist and slow SPEF in the open timer; worst setup into an SRAM +2.090 ns with 0.22 ns of uncertainty; +2.310 ns with 77a2783's SDC (no uncertainty in the path); record runs/sram_setup_uncertainty.rst
signoff-1167a50,2026-12-24,both,sign-off (make signoff),0.242 / 0.492,,0.084 / 0.070,,0,,,1167a50 fresh clone and empty build; 23 min 33 s; SIGNOFF PASS under the release bars at both levels (29 and 30 checks); every own check passes; DEFs byte-equal to release-2.0-b's; every line of both report excerpts equals release-2.0-b's but the check times
handoff-1167a50,2026-12-24,both,hand-off (make handoff),,,,,,,,1167a50 on the build of signoff-1167a50; 431 s; handoff-check and handoff-check-test pass (every constraint file of both levels read on its own); abstract-compare passes; the partition's hand-off SDCs carry -setup 0.22 and -hold 0.08 on */A_CLK
ci-0bfe2dd,2026-12-24,both,CI (make test),,,,,,,,0bfe2dd fresh clone with an empty HOME and a bare environment; .ci/run passed in 329 s
