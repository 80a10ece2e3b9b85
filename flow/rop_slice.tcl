# Slice top settings, by stage

# Views of hardened blocks inside this level (CORNER is replaced by the session's)
set block_lefs {build/rop_blend/rop_blend.lef}
set block_libs {build/rop_blend/rop_blend_CORNER.lib}

# Synthesis
set synth_blackboxes {rop_blend}
set synth_keep_modules {}
set synth_effort medium
