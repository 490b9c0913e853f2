run,date,commit,level,stage,wns_ns,tns_ns,worst_hold_ns,overflow,drc,cell_area_um2
p01,2026-12-24,eb1af7f+,channel_slice,5_detail_place,-1.830,-90.600,,,,
p02,2026-12-24,9c12b11,channel_slice,5_detail_place,0.660,0.000,,,,
p03,2026-12-24,9c12b11,aggregator,5_detail_place,2.370,0.000,,,,
s01,2026-12-24,9c12b11+,channel_slice,6_1_clock_tree,0.000,0.000,0.045,,,352400
s02,2026-12-24,9c12b11+,channel_slice,6_final,0.000,0.000,0.012,0,0,352636
t01,2026-12-24,35a88f2+,aggregator,6_2_global_route,0.000,0.000,0.052,0,,187636
s03,2026-12-24,35a88f2+,channel_slice,6_final,0.000,0.000,0.013,0,0,352685
s04,2026-12-24,b91f83a+,channel_slice,6_final,0.000,0.000,0.014,0,0,361037
t02,2026-12-24,b91f83a+,aggregator,6_3_detail_route,,,,0,0,192121
t03,2026-12-24,b91f83a+,aggregator,6_final,-0.987,-28.098,0.039,0,0,191753
t04,2026-12-24,b91f83a+,aggregator,6_final,0.000,0.000,0.039,0,0,219542
t05,2026-12-24,2d98283,aggregator,signoff,0.000,0.000,,0,,219542
s05,2026-12-24,19e4c6a,channel_slice,signoff,-0.081,-0.104,0.014,0,,361037
s06,2026-12-24,049f311,channel_slice,signoff,0.328,0.000,0.006,0,0,360926
s07,2026-12-24,31db295,channel_slice,signoff,0.328,0.000,0.006,0,0,360926
t06,2026-12-24,978818a+,aggregator,signoff --only,-0.013,-0.013,0.027,0,,223396
t07,2026-12-25,f3022d2,aggregator,signoff,0.457,0.000,0.027,0,0,223420
s08,2026-12-25,cb81a88,channel_slice,signoff,0.328,0.000,0.006,0,0,360926
t08,2026-12-25,cb81a88,aggregator,signoff,0.312,0.000,0.046,0,0,223449
s09,2026-12-25,4f2043e,channel_slice,signoff --release,0.328,0.000,0.006,0,0,360926
t09,2026-12-25,4f2043e,aggregator,signoff --release,0.312,0.000,0.046,0,0,223449
s10,2026-12-25,f3a52a4,channel_slice,signoff,0.314,0.000,0.009,0,0,360986
t10,2026-12-25,f3a52a4,aggregator,signoff,0.417,0.000,0.032,0,0,219722
s11,2026-12-25,8cc26f4,channel_slice,signoff --release,0.314,0.000,0.009,0,0,360986
t11,2026-12-25,8cc26f4,aggregator,signoff --release,0.417,0.000,0.032,0,0,219722
s13,2026-12-25,9789444,channel_slice,signoff,0.259,0.000,0.019,0,0,320784
t13,2026-12-25,9789444,aggregator,signoff (FAIL: electrical; flat skew and top clock slew failed),0.826,0.000,0.031,0,0,183182
s14,2026-12-25,3f7d532,channel_slice,signoff (FAIL: electrical),0.255,0.000,0.017,0,0,320690
s15,2026-12-25,cc3c09f,channel_slice,signoff (FAIL: electrical),0.263,0.000,0.016,0,0,320730
s16,2026-12-25,7b22782,channel_slice,signoff,0.268,0.000,0.016,0,0,320844
s17,2026-12-25,e797cac,channel_slice,signoff,0.268,0.000,0.016,0,0,320844
t17,2026-12-25,e797cac,aggregator,signoff,0.823,0.000,0.019,0,0,185535
s18,2026-12-25,fbb3b91,channel_slice,signoff --release,0.268,0.000,0.016,0,0,320844
t18,2026-12-25,fbb3b91,aggregator,signoff --release,0.823,0.000,0.019,0,0,185535
s19,2026-12-26,0694baa,channel_slice,signoff --record,0.268,0.000,0.016,0,0,320844
t19,2026-12-26,0694baa,aggregator,signoff --record (project checks FAIL: flat hold -0.009 at ring ports; strict antenna 201.4),0.285,0.000,0.023,0,0,185820
s20,2026-12-26,ef1c610,channel_slice,signoff --record,0.268,0.000,0.016,0,0,320844
t20,2026-12-26,ef1c610,aggregator,signoff --record,0.309,0.000,0.015,0,0,185640
s21,2026-12-26,446b4e0,channel_slice,signoff --release,0.268,0.000,0.016,0,0,320844
t21,2026-12-26,446b4e0,aggregator,signoff --release,0.309,0.000,0.015,0,0,185640
s22,2026-12-26,446b4e0,channel_slice,signoff --record (empty build folder),0.268,0.000,0.016,0,0,320844
t22,2026-12-26,446b4e0,aggregator,signoff --record (empty build folder),0.309,0.000,0.015,0,0,185640
s23,2026-12-26,446b4e0,channel_slice,signoff --release (empty build folder),0.268,0.000,0.016,0,0,320844
t23,2026-12-26,446b4e0,aggregator,signoff --release (empty build folder),0.309,0.000,0.015,0,0,185640
e01,2026-12-26,92a8062,aggregator_eco,signoff (FAIL: electrical slew on a patch net; frozen; lvs of a restreamed slice GDS; stopped in drc),,,,0,,
e02,2026-12-26,41a286f,aggregator_eco,signoff (FAIL: record only; no recorded figures yet),0.529,0.000,0.011,0,0,186753
s24,2026-12-26,c32945e,channel_slice,signoff --record (empty build folder),0.268,0.000,0.016,0,0,320844
e03,2026-12-26,c32945e,aggregator_eco,signoff --record (empty build folder),0.507,0.000,0.027,0,0,186870
t24,2026-12-26,c32945e,aggregator,signoff of the rebuilt release 1.1 top (FAIL: drc and lvs without a GDS; record against t20),0.529,0.000,0.025,0,,185860
s25,2026-12-26,c32945e,channel_slice,signoff --release (empty build folder),0.268,0.000,0.016,0,0,320844
e04,2026-12-26,c32945e,aggregator_eco,signoff --release (empty build folder),0.507,0.000,0.027,0,0,186870
s26,2026-12-26,2c9d0fd,channel_slice,signoff (FAIL: hold at a bank data input by 0.001 ns; record against release 1.2),0.258,0.000,-0.001,0,0,328744
t25,2026-12-26,2c9d0fd,aggregator,signoff (FAIL: parasitics of a spare tie net that extracted open; levels; record; flat skew 1.188 ns),1.357,0.000,0.035,0,0,188416
s27,2026-12-26,2c9d0fd+,channel_slice,signoff --only slack with a 0.08 ns hold margin (FAIL: setup at scan_in[0] by 0.052 ns),-0.052,,0.042,,,
s28,2026-12-26,9f740b3,channel_slice,signoff --record (empty build folder; build stopped at the top's global route),0.256,0.000,0.011,0,0,328842
t26,2026-12-26,9f740b3,aggregator,global route stage only (FAIL: GRT-0183 heap underflow on _2093_),,,,,,
s29,2026-12-26,0b97b4f,channel_slice,signoff --record (empty build folder; SIGNOFF PASS; databases equal to s28's by hash),0.256,0.000,0.011,0,0,328842
t27,2026-12-26,0b97b4f,aggregator,signoff --record (FAIL: electrical capacitance at place1382 302.5 fF; every project check passed),0.931,0.000,0.022,0,0,192905
s30,2026-12-26,673a9cd,channel_slice,signoff --record (empty build folder; SIGNOFF PASS; databases equal to s28's by hash),0.256,0.000,0.011,0,0,328842
t28,2026-12-26,673a9cd,aggregator,signoff --record (FAIL: electrical slew 2.586 ns at wire5501/A from _4411_),0.389,0.000,0.017,0,0,191954
s31,2026-12-26,8d33682,channel_slice,signoff --record (empty build folder),0.256,0.000,0.011,0,0,328842
t29,2026-12-26,8d33682,aggregator,signoff --record (empty build folder),0.392,0.000,0.020,0,0,191969
s32,2026-12-26,8d33682,channel_slice,signoff --release (empty build folder),0.256,0.000,0.011,0,0,328842
t30,2026-12-26,8d33682,aggregator,signoff --release (empty build folder),0.392,0.000,0.020,0,0,191969
s33,2026-12-26,5334189,channel_slice,signoff --record (empty build folder; two builds equal at every item),0.256,0.000,0.011,0,0,328842
t31,2026-12-26,5334189,aggregator,signoff --record (empty build folder; two builds equal at every item),0.392,0.000,0.020,0,0,191969
s34,2026-12-26,5334189,channel_slice,signoff --release (empty build folder),0.256,0.000,0.011,0,0,328842
t32,2026-12-26,5334189,aggregator,signoff --release (empty build folder),0.392,0.000,0.020,0,0,191969
e05,2026-12-26,64024be,aggregator_eco,signoff (development in a copy of release 1.3's build folder; FAIL: frozen on Metal5 and Via4; lvs of a restreamed slice GDS; stopped in drc),,,,0,,
e06,2026-12-26,cca10aa,aggregator_eco,signoff (development; FAIL: electrical slew on _3212_; lvs of a restreamed slice GDS; stopped in drc),,,,0,,
e07,2026-12-26,6d5f138,aggregator_eco,signoff (development; every check passed but lvs of a restreamed slice GDS; stopped in drc),,,,0,,191969
s35,2026-12-26,8971ca7,channel_slice,signoff --record (empty build folder; first release build),0.256,0.000,0.011,0,0,328842
e08,2026-12-26,8971ca7,aggregator_eco,signoff --record (FAIL: make signoff built no patched sources or ECO synthesis; stopped),,,,0,,
s36,2026-12-26,5671bb2,channel_slice,signoff --record (empty build folder),0.256,0.000,0.011,0,0,328842
e09,2026-12-26,5671bb2,aggregator_eco,signoff --record (empty build folder; FAIL: goals cells_removed 2 and nets_rerouted 153 of 151),0.387,0.000,0.025,0,0,191969
s37,2026-12-26,363d2ed,channel_slice,signoff --record (build folder begun empty on 5671bb2; only the ECO's stages rebuilt),0.256,0.000,0.011,0,0,328842
e10,2026-12-26,363d2ed,aggregator_eco,signoff --record (build folder begun empty on 5671bb2; only the ECO's stages rebuilt),0.376,0.000,0.025,0,0,191969
s38,2026-12-26,363d2ed,channel_slice,signoff --release (same build folder),0.256,0.000,0.011,0,0,328842
e11,2026-12-26,363d2ed,aggregator_eco,signoff --release (same build folder),0.376,0.000,0.025,0,0,191969
s39,2026-12-26,363d2ed,channel_slice,signoff --record (second build; empty build folder),0.256,0.000,0.011,0,0,328842
e12,2026-12-26,363d2ed,aggregator_eco,signoff --record (second build; empty build folder; ECO databases equal e10's),0.376,0.000,0.025,0,0,191969
s40,2026-12-27,1710308,channel_slice,signoff (empty build folder; structure failed on a stale scan_mode allowance),0.166,0.000,0.013,0,0,329451
t33,2026-12-27,1710308,aggregator,signoff (empty build folder; levels and record failed; strict antenna 201.3 at sample_data[3]_reg/SCD),0.720,0.000,0.026,0,0,190142
s41,2026-12-27,e543b88,channel_slice,signoff --record (build folder begun empty on 1710308),0.166,0.000,0.013,0,0,329451
t34,2026-12-27,e543b88,aggregator,signoff --record (build folder begun empty on 1710308; top rebuilt from 6_3_2_antennas),0.719,0.000,0.027,0,0,190169
s42,2026-12-27,e543b88,channel_slice,signoff --release (same build folder),0.166,0.000,0.013,0,0,329451
t35,2026-12-27,e543b88,aggregator,signoff --release (same build folder),0.719,0.000,0.027,0,0,190169
s43,2026-12-27,e543b88,channel_slice,signoff (second build; empty build folder begun on b5e9660; every stage result equal to the release build's),0.166,0.000,0.013,0,0,329451
t36,2026-12-27,e543b88,aggregator,signoff (second build; empty build folder begun on b5e9660; every stage result equal to the release build's),0.719,0.000,0.027,0,0,190169
