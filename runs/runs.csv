run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,commit
blend-synth-1,rop_blend,synth,,,,,,4639.4,24602,none
slice-synth-1,rop_slice,synth,,,,,,5339.6,14110,none
slice-place-1,rop_slice,place,0.117,0,,,,6622,,none
slice-place-2,rop_slice,place,0.085,0,,,,6498,,none
slice-place-3,rop_slice,place,0.117,0,,,,6458,,none
slice-place-3b,rop_slice,place,0.074,0,,0,,6467,20404,947212f
slice-place-4,rop_slice,place,0.032,0,,0,,6516,,947212f
slice-ir-1,rop_slice,floorplan,,,,,,,,none
slice-ir-2,rop_slice,floorplan,,,,,,,,none
slice-ir-3,rop_slice,floorplan,,,,,,,,none
slice-ir-4,rop_slice,floorplan,,,,,,,,2bda815
blend-synth-2,rop_blend,synth,,,,,,4675.5,24857,2bda815
blend-place-1,rop_blend,place,0.0496,0,,0,,5242,26766,2bda815
slice-synth-2,rop_slice,synth,,,,,,5352.8,14090,2bda815
slice-place-5,rop_slice,place,0.1056,0,,0,,6465,20548,2bda815
ci-gates-1,rop_blend,global_place,,,,,,,,2bda815
blend-route-1,rop_blend,finish,0.0409,0,0.0102,0,0,5483,,none
blend-route-2,rop_blend,route,0.0398,0,0.0090,0,3,,,none
blend-route-3,rop_blend,route,,,,0,19,,,none
blend-route-3b,rop_blend,route,0.0190,0,0.0090,0,3,,,none
blend-route-4,rop_blend,finish,0.0166,0,0.0098,0,0,,,none
blend-final-1,rop_blend,finish,0.0205,0,0.0089,0,0,,,none
blend-signoff-1,rop_blend,signoff,0.0274,0,0.0087,,0,,,none
blend-final-2,rop_blend,finish,0.0293,0,0.0117,0,0,5285,27710,6711414
slice-cts-1,rop_slice,cts,0.0684,0,,,,45769,,none
slice-cts-2,rop_slice,cts,0.0724,0,,,,45753,,none
slice-cts-3,rop_slice,cts,0.0771,0,,,,45699,,none
slice-cts-4,rop_slice,cts,0.0935,0,,,,45727,,none
slice-final-1,rop_slice,finish,0.0998,0,0.0061,0,0,46404,28491,6711414
blend-signoff-2,rop_blend,signoff,0.0372,0,0.0107,,0,5285,27710,6711414
blend-final-3,rop_blend,finish,0.0295,0,0.0100,0,0,5273,,none
blend-signoff-3,rop_blend,signoff,0.0393,0,0.0099,,0,5273,,none
blend-final-4,rop_blend,finish,0.0320,0,0.0103,0,0,5283,,dc12e75
slice-final-2,rop_slice,finish,0.0580,0,0.0090,0,0,46398,,none
slice-cts-5,rop_slice,finish,0.0736,0,0.0057,0,0,46409,,none
slice-cts-6,rop_slice,finish,0.0316,0,0.0088,0,0,46394,,none
slice-final-3,rop_slice,finish,0.1100,0,0.0084,0,0,46438,,dc12e75
blend-signoff-4,rop_blend,signoff,0.0442,0,0.0093,,0,5283,,dc12e75
slice-signoff-1,rop_slice,signoff,0.1226,0,0.0082,,0,46438,,dc12e75
slice-signoff-2,rop_slice,signoff,,,,,,46438,,5cc7e02
blend-synth-3,rop_blend,synth,,,,,,4607.2,24525,dc12e75
slice-signoff-3,rop_slice,signoff,0.1226,0,0.0082,,0,46438,,392e703
blend-synth-4,rop_blend,synth,,,,,,4608.7,24506,bc4b62e
blend-final-5,rop_blend,finish,0.0207,0,0.0086,0,0,5305,27962,bc4b62e
slice-final-4,rop_slice,finish,0.0817,0,0.0095,0,0,46371,29337,bc4b62e
blend-signoff-5,rop_blend,signoff,0.0183,0,0.0078,,0,5305,27962,bc4b62e
slice-signoff-4,rop_slice,signoff,0.1030,0,0.0082,,0,46371,29337,bc4b62e
slice-final-3b,rop_slice,finish,0.0682,0,0.0113,0,0,46420,,none
slice-final-3c,rop_slice,finish,0.0653,0,0.0064,0,0,46404,,none
slice-final-3d,rop_slice,finish,0.0601,0,0.0117,0,0,46431,,none
slice-ir-5,rop_slice,floorplan,,,,,,,,none
slice-ir-6,rop_slice,floorplan,,,,,,,,none
slice-ir-7,rop_slice,floorplan,,,,,,,,none
slice-ir-8,rop_slice,floorplan,,,,,,,,none
slice-ir-9,rop_slice,floorplan,,,,,,,,none
slice-ir-10,rop_slice,floorplan,,,,,,,,none
slice-irfinal-1,rop_slice,finish,,,,,,,,none
slice-irfinal-2,rop_slice,finish,,,,,,,,bc4b62e
signoff-bench-2,both,bench,,,,,,,,a16d2b3
ci-dry-2,both,ci,,,,,,,,332ccf9
blend-drc-2,rop_blend,signoff,,,,,0,,,2230154
slice-drc-2,rop_slice,signoff,,,,,0,,,2230154
slice-pwr-1,rop_slice,signoff,,,,,,,,f836153
signoff-bench-3,both,bench,,,,,,,,9708296
bench-mutants-3,both,bench,,,,,,,,9708296
formal-survivors-3,rop_slice,bench,,,,,,,,9708296
handoff-1,rop_slice,handoff,,,,,,,,3d09f62
slice-clock-1,rop_slice,finish,,,,,0,,,facb7bc
slice-ir-11a,rop_slice,route,,,,,745,,,fa5db5e
slice-ir-11,rop_slice,finish,,,,,0,,,fa5db5e
slice-final-5,rop_slice,finish,0.0966,0,0.0066,,0,45532,19161,2fc3750
slice-final-6,rop_slice,finish,0.0799,0,0.0097,,0,45567,,08035a6
slice-quick-6,rop_slice,signoff,0.1151,0,0.0094,,,,,08035a6
slice-final-7,rop_slice,finish,0.0877,0,0.0074,,0,45558,,4064a5a
slice-quick-7,rop_slice,signoff,0.1393,0,0.0012,,,,,4064a5a
clean-2a,both,signoff,0.1141,0,0.0012,,0,45558,,e83320f
slice-ir-12,rop_slice,finish,,,,,0,45570,,e83320f
slice-final-8,rop_slice,finish,0.0755,0,0.0121,,0,45709,21581,c708be4
slice-quick-8,rop_slice,signoff,0.0657,0,0.0148,,,,,c708be4
slice-cells-1,rop_slice,route,0.0261,0,0.0053,0,,46371,29337,none
slice-cells-2,rop_slice,route,0.0181,0,0.0120,0,,45583,19918,none
slice-cells-2b,rop_slice,route,0.0181,0,0.0120,0,,45583,19918,none
slice-cells-2c,rop_slice,place,0.1016,0,,0,,45388,17728,none
slice-cells-2d,rop_slice,route,0.0156,0,0.0120,0,,45578,19909,none
slice-cells-3,rop_slice,route,0.0184,0,0.0053,0,,45522,18997,none
slice-cells-3b,rop_slice,route,0.0167,0,0.0053,0,,45510,18912,none
slice-cells-4,rop_slice,finish,0.0573,0,0.0072,0,0,45522,18997,2fc3750
slice-cells-4s,rop_slice,signoff,0.1038,0,0.0064,,,45522,18997,2fc3750
slice-cells-5,rop_slice,finish,0.1010,0,0.0061,0,0,45543,19301,none
slice-cells-5s,rop_slice,signoff,0.1141,0,0.0058,,0,45543,19301,none
slice-cells-6,rop_slice,finish,0.0970,0,0.0061,0,0,45544,19305,none
slice-cells-6s,rop_slice,signoff,0.1067,0,0.0058,,0,45544,19305,none
blend-cells-1,rop_blend,place,0.0469,0,,0,,5144,26260,none
blend-cells-2,rop_blend,route,0.0135,0,0.0100,0,,5273,27578,none
blend-cells-3,rop_blend,finish,0.0211,0,0.0085,0,0,5305,27963,none
clean-2,both,signoff,,,,,,,,7b87c97
blend-signoff-6,rop_blend,signoff,0.0183,0,0.0078,,0,5305,27962,7b87c97
slice-signoff-5,rop_slice,signoff,0.0657,0,0.0148,0,0,45709,21581,7b87c97
handoff-2,rop_slice,handoff,,,,,,,,7b87c97
blend-drc-3,rop_blend,signoff,,,,,0,,,7b87c97
slice-drc-3,rop_slice,signoff,,,,,0,,,7b87c97
ci-dry-3,both,ci,,,,,,,,1c4949a
blend-release-1,rop_blend,signoff,0.0183,0,0.0078,,0,5305,27962,7b87c97
slice-release-1,rop_slice,signoff,0.0657,0,0.0148,,0,45709,21581,7b87c97
slice-drc-2b,rop_slice,signoff,,,,,0,,,7b87c97
blend-release-2,rop_blend,signoff,0.0183,0,0.0078,,0,5305,27962,7b87c97
slice-release-2,rop_slice,signoff,0.0657,0,0.0148,,0,45709,21581,7b87c97
power-n3-1.0-blend,rop_blend,signoff,,,,,,,,7b87c97
power-n3-1.0-slice,rop_slice,signoff,,,,,,,,7b87c97
slice-hold-1,rop_slice,finish,0.0849,0,0.0052,,0,45600,20028,7c8f92c
slice-hold-1s,rop_slice,signoff,0.1149,0,0.0064,,,45600,20028,7c8f92c
blend-hold-1s,rop_blend,signoff,0.0183,0,0.0078,,,5305,27962,7c8f92c
blend-scan-1,rop_blend,finish,0.0159,0,0.0080,,0,5312,,none
blend-scan-2,rop_blend,finish,0.0219,0,0.0073,,0,5324,,none
slice-scan-1a,rop_slice,place,,,,,,,,none
blend-scan-3,rop_blend,finish,0.0196,0,0.0101,,0,5302,27796,7c8f92c
slice-scan-1,rop_slice,finish,0.0996,0,0.0150,,0,45693,21048,7c8f92c
blend-scan-3s,rop_blend,signoff,0.0197,0,0.0100,,,5302,27796,7c8f92c
slice-scan-1s,rop_slice,signoff,0.1213,0,0.0138,,,45693,21048,7c8f92c
blend-scan-4,rop_blend,finish,0.0307,0,0.0090,,0,5324,28017,c84445e
slice-scan-2,rop_slice,finish,0.1020,0,0.0084,,0,45585,19514,c84445e
blend-scan-4s,rop_blend,signoff,,,,,,5324,28017,c84445e
slice-scan-2s,rop_slice,signoff,,,,,,45585,19514,c84445e
blend-gates-0,rop_blend,finish,,,,,0,,,none
blend-gates-1,rop_blend,signoff,0.0281,0,0.0028,,0,5301,,4fee24d
slice-gates-1,rop_slice,signoff,0.0918,0,0.0117,,,45710,21167,none
slice-gates-3,rop_slice,finish,,,,,0,,,none
clean-3,both,signoff,,,,,,,,c84445e
power-n3-1.1-blend,rop_blend,signoff,,,,,,,,c84445e
power-n3-1.1-slice,rop_slice,signoff,,,,,,,,c84445e
handoff-3,rop_slice,handoff,,,,,,,,c84445e
blend-release-3,rop_blend,signoff,0.0351,0,0.0081,,0,5324,28017,c84445e
slice-release-3,rop_slice,signoff,0.1189,0,0.0067,,0,45585,19514,c84445e
blend-drc-4,rop_blend,signoff,,,,,0,,,c84445e
blend-drc-5,rop_blend,signoff,,,,,0,,,c84445e
slice-drc-4,rop_slice,signoff,,,,,0,,,c84445e
slice-drc-5,rop_slice,signoff,,,,,0,,,c84445e
ci-dry-5,both,ci,,,,,,,,231f273
clean-3r,both,signoff,,,,,,,,231f273
base-1.1,both,signoff,0.1189,0,0.0067,,0,,,6c39f66
eco-0,rop_slice,eco,,,,,331,,,none
eco-1,rop_slice,eco,0.1005,0,0.0082,,0,,23451,none
eco-2,rop_slice,eco,0.1018,0,0.0084,,0,,23470,e2325a7
eco-signoff-1,rop_slice,signoff,0.1174,0,0.0067,,0,,,e2325a7
sdc-1.0,rop_slice,handoff,,,,,,,,7b87c97
sdc-1.1,rop_slice,handoff,,,,,,,,6c39f66
clean-4,both,signoff,0.1174,0,0.0067,0,0,,,4c50bbc
handoff-4,rop_slice,handoff,,,,,,,,4c50bbc
blend-release-4,rop_blend,signoff,0.0351,0,0.0081,,0,,,4c50bbc
eco-release-1,rop_slice,signoff,0.1174,0,0.0067,,0,,,4c50bbc
ci-dry-6,both,ci,,,,,,,,86477a9
signoff-trial-13,both,signoff,0.0243,0,0.0068,0,0,,,cc08556
verif13-1,both,bench,,,,,,,,798e9ee
clean-5,both,signoff,0.0243,0,0.0068,0,0,,,174759c
handoff-5,rop_slice,handoff,,,,,,,,c83a597
blend-drc-6,rop_blend,signoff,,,,,0,,,c83a597
blend-drc-7,rop_blend,signoff,,,,,0,,,c83a597
slice-drc-6,rop_slice,signoff,,,,,0,,,c83a597
slice-drc-7,rop_slice,signoff,,,,,0,,,c83a597
ci-dry-7,both,ci,,,,,,,,f350540
blend-release-5,rop_blend,signoff,0.0243,0,0.0093,,0,,,c83a597
slice-release-5,rop_slice,signoff,0.1052,0,0.0068,,0,,,c83a597
handoff-6,rop_slice,handoff,,,,,,,,f3508f0
ci-dry-8,both,ci,,,,,,,,9b652b8
index-1,both,bench,,,,,,,,ef97a05
setup13-1,rop_blend,analysis,0.0243,,,,,,,174759c
mutants-2,rop_slice,mutants,,,,,,,,ef97a05
mutants-3,rop_slice,mutants,,,,,,,,446f1f0
coupling-1,both,flat,-0.0129,,-0.0163,,,,,ef97a05
metal-1,rop_slice,eco,0.0747,,0.0066,,,,,ee78dad
metal-signoff-1,rop_slice,signoff,0.0902,0,0.0068,,0,,,d7a0ad5
ci-dry-9,both,ci,,,,,,,,ea9c41d
clean-6,both,signoff,0.0243,0,0.0068,0,0,,,ea9c41d
metal-drc-2,rop_slice,signoff,,,,,0,,,ea9c41d
metal-drc-3,rop_slice,signoff,,,,,0,,,ea9c41d
handoff-7,rop_slice,handoff,,,,,,,,ea9c41d
coupling-2,both,flat,-0.0129,,-0.0163,,,,,ea9c41d
blend-release-6,rop_blend,signoff,0.0243,0,0.0093,,0,,,ea9c41d
metal-release-1,rop_slice,signoff,0.0902,0,0.0068,,0,,,ea9c41d
ci-dry-10,both,ci,,,,,,,,31ade5c
ci-dry-11,both,ci,,,,,,,,57929b0
slice-seed2-1,rop_slice,mutants,,,,,,,,d4c9336
blend-seed2-1,rop_blend,mutants,,,,,,,,d4c9336
slice-default-1,rop_slice,mutants,,,,,,,,d4c9336
blend-default-1,rop_blend,mutants,,,,,,,,d4c9336
slice-function-1,rop_slice,bench,,,,,,,,d4c9336
blend-function-1,rop_blend,bench,,,,,,,,d4c9336
ci-dry-12,both,ci,,,,,,,,12be387
r14-rebuild-1,both,signoff,,,,,,,,ea9c41d
r14-rebuild-2,both,signoff,,,,,,,,6d19b0d
ci-dry-13,both,ci,,,,,,,,7cb2e1e
v2-signoff-0,both,signoff,0.0006,,0.0063,,,,,3d060cf
lever1-base,rop_blend,route,0.0015,,,,,,,5023fa4
lever1-margin,rop_blend,route,0.0016,,,,,,,5023fa4
lever1-sizedown,rop_blend,route,0.0022,,,,,,,5023fa4
lever1-novt,rop_blend,route,0.0005,,,,,,,5023fa4
blend-trial-1,rop_blend,signoff,0.0066,,0.0075,,0,4191.8,25141,ae7db9f
slice-trial-1,rop_slice,signoff,0.0155,,0.0057,,0,3276.3,14197,ae7db9f
coupling-3,both,flat,-0.0101,,-0.0021,,,,,ae7db9f
coupling-v2-0,both,flat,-0.0550,,-0.0056,,,,,3d060cf
clean-7,both,signoff,0.0029,,0.0074,,0,,,764f65e
blend-clean-7,rop_blend,signoff,0.0066,0,0.0075,,0,4191.8,25141,764f65e
slice-clean-7,rop_slice,signoff,0.0029,0,0.0083,,0,3342.7,14197,764f65e
coupling-4,both,flat,-0.0226,,0.0038,,,,,764f65e
ci-dry-14,both,ci,,,,,,,,764f65e
rebuild20-1,rop_slice,finish,,,,,,,,e6df934
blend-drc-8,rop_blend,signoff,,,,,0,,,764f65e
blend-drc-9,rop_blend,signoff,,,,,0,,,764f65e
blend-drc-10,rop_blend,signoff,,,,,0,,,764f65e
blend-drc-11,rop_blend,signoff,,,,,0,,,764f65e
blend-drc-12,rop_blend,signoff,,,,,0,,,764f65e
slice-drc-8,rop_slice,signoff,,,,,0,,,764f65e
slice-drc-9,rop_slice,signoff,,,,,0,,,764f65e
slice-drc-10,rop_slice,signoff,,,,,0,,,764f65e
slice-drc-11,rop_slice,signoff,,,,,0,,,764f65e
slice-drc-12,rop_slice,signoff,,,,,0,,,764f65e
handoff-8,rop_slice,handoff,,,,,,,,764f65e
blend-release-7,rop_blend,signoff,0.0066,0,0.0075,,0,,,bb6dc24
slice-release-7,rop_slice,signoff,0.0029,0,0.0083,,0,,,bb6dc24
trim-1,rop_slice,finish,0.0197,0,0.0084,,0,,,095de30
clean-8,both,signoff,0.0066,,0.0074,,0,,,095de30
blend-clean-8,rop_blend,signoff,0.0066,0,0.0075,,0,4191.8,25141,095de30
slice-clean-8,rop_slice,signoff,0.0144,0,0.0083,,0,3341.4,14197,095de30
coupling-5,both,flat,-0.0226,,0.0038,,,,,095de30
rebuild20-2,rop_slice,digest,,,,,,,,143639a
handoff-9,rop_slice,handoff,,,,,,,,095de30
ci-dry-15,both,ci,,,,,,,,143639a
blend-drc-13,rop_blend,signoff,,,,,0,,,095de30
blend-drc-14,rop_blend,signoff,,,,,0,,,095de30
blend-drc-15,rop_blend,signoff,,,,,0,,,095de30
blend-drc-16,rop_blend,signoff,,,,,0,,,095de30
blend-drc-17,rop_blend,signoff,,,,,0,,,095de30
slice-drc-13,rop_slice,signoff,,,,,0,,,095de30
slice-drc-14,rop_slice,signoff,,,,,0,,,095de30
slice-drc-15,rop_slice,signoff,,,,,0,,,095de30
slice-drc-16,rop_slice,signoff,,,,,0,,,095de30
slice-drc-17,rop_slice,signoff,,,,,0,,,095de30
blend-release-8,rop_blend,signoff,0.0066,0,0.0075,,0,,,143639a
slice-release-8,rop_slice,signoff,0.0144,0,0.0083,,0,,,143639a
blend-seed2-2,rop_blend,mutants,,,,,,,,666bc16
slice-seed2-2,rop_slice,mutants,,,,,,,,666bc16
pair-none-1,rop_blend,mutants,,,,,,,,58e6699
pair-14-1,rop_blend,mutants,,,,,,,,58e6699
pair-92-1,rop_blend,mutants,,,,,,,,58e6699
pair-23-1,rop_blend,mutants,,,,,,,,58e6699
pair-27-1,rop_blend,mutants,,,,,,,,58e6699
mutequiv-box-23,rop_blend,mutants,,,,,,,,666bc16
mutequiv-none-1,rop_blend,mutants,,,,,,,,c06e901
mutequiv-23-1,rop_blend,mutants,,,,,,,,c06e901
mutequiv-14-1,rop_blend,mutants,,,,,,,,c06e901
mutequiv-92-1,rop_blend,mutants,,,,,,,,c06e901
trace-finish-7,rop_slice,finish,0.0082,0,0.0084,,0,3342.7,,666bc16
trace-digest-7,rop_slice,digest,,,,,,,,666bc16
trace-blend-par,rop_blend,signoff,,,,,,,,666bc16
trace-slice-par-7,rop_slice,signoff,,,,,,,,666bc16
trace-slice-par-8,rop_slice,signoff,,,,,,,,666bc16
trace-coupling-7,both,flat,-0.0226,,0.0038,,,,,666bc16
trace-coupling-8,both,flat,-0.0226,,0.0038,,,,,666bc16
trace-paths-7,both,flat,,,,,,,,666bc16
trace-paths-8,both,flat,,,,,,,,666bc16
trace-coupling-8-ref7,both,flat,-0.0226,,,,,,,666bc16
trace-coupling-7-ref8,both,flat,-0.0226,,,,,,,666bc16
rebuild20-3,both,digest,,,,,,,,666bc16
rebuild21-1,both,digest,,,,,,,,432af7a
ci-dry-16,both,ci,,,,,,,,432af7a
blend-compact-trial-1,rop_blend_compact,final,0.0071,0,0.0059,0,0,5513,30159,432af7a
slice-compact-trial-1,rop_slice_compact,final,0.0097,0,0.0071,0,0,40027,22724,432af7a
blend-compact-1,rop_blend_compact,signoff,0.0299,0,0.0081,,0,,,432af7a
slice-compact-1,rop_slice_compact,signoff,0.0092,0,0.0072,,0,,,432af7a
own21-1,both,own-checks,0.0154,0,0.0072,,,,,432af7a
handoff21-1,rop_slice_compact,handoff,,,,,,,,432af7a
blend-compact-drc-1,rop_blend_compact,signoff,,,,,0,,,432af7a
blend-compact-drc-2,rop_blend_compact,signoff,,,,,0,,,432af7a
blend-compact-drc-3,rop_blend_compact,signoff,,,,,0,,,432af7a
blend-compact-drc-4,rop_blend_compact,signoff,,,,,0,,,432af7a
blend-compact-drc-5,rop_blend_compact,signoff,,,,,0,,,432af7a
clean-9,both outlines,signoff,0.0092,0,0.0072,,0,,,5377ca7
slice-compact-drc-1,rop_slice_compact,signoff,,,,,0,,,432af7a
slice-compact-drc-2,rop_slice_compact,signoff,,,,,0,,,432af7a
slice-compact-drc-3,rop_slice_compact,signoff,,,,,0,,,432af7a
slice-compact-drc-4,rop_slice_compact,signoff,,,,,0,,,432af7a
slice-compact-drc-5,rop_slice_compact,signoff,,,,,0,,,432af7a
rebuild21-2,rop_slice_compact,digest,,,,,,,,5f81aac
bench1,rop_slice,bench,,,,,,,,3554013
bench-old-reset-1,rop_slice,bench,,,,,,,,8671c63
bench-same-position-1,rop_slice,bench,,,,,,,,b83fa06
bench2,rop_slice,mutants,,,,,,,,b83fa06
mutants6,rop_slice,mutants,,,,,,,,b83fa06
ports22-1,rop_slice,final,,,,,,,,3554013
ports22-1,rop_slice_compact,final,,,,,,,,3554013
ports22-2,rop_slice,final,,,,,,,,d334cbb
ports22-2,rop_slice_compact,final,,,,,,,,d334cbb
ports22-3,rop_slice,final,,,,,,,,ec40c9f
ports22-3,rop_slice_compact,final,,,,,,,,ec40c9f
clean-10,all,signoff,,,,,,,,b83fa06
clean-11,all,signoff,,,,,,,,ec40c9f
rebuild22-1,rop_slice,digest,,,,,,,,ec40c9f
rebuild22-1,rop_slice_compact,digest,,,,,,,,ec40c9f
ci-dry-17,all,ci,,,,,,,,ec40c9f
