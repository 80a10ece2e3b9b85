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
