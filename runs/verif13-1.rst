Write disable in the source RTL: function checks and mask faults
================================================================

Release 1.3 takes the channel write disable of release 1.2 into the source.
The top's six-flop copy of ``CTRL.format`` and ``CTRL.write_disable`` and the
mask decode are in ``rop_write_mask``, the tile banks use the wrapper
``rop_sram_2p_128x64_mask``, and ``rop_tile_buffer`` and ``rop_slice`` carry
the mask to all eight banks. We ran the sign-off command's function checks at
both levels and planted 25 faults in the mask logic (``verif13-1``). The RTL,
testbench and vectors are those of commit 798e9ee and did not change up to
cc08556. No design file was changed for this run.

Sign-off function checks
------------------------

Both levels pass every check that was run. The partition's figures are those
of ``signoff-bench-3``. At the top, coverage grows with the new RTL and the
mutant score is the same.

========= ============== ============ ================ =============== =============== ======
level     bench          lines        branches         mutants, all    mutants,        time
                                                                       control
========= ============== ============ ================ =============== =============== ======
rop_blend 12 of 12 pass  100 %, 500   100 %, 232       100 %, 30 of 30 100 %, 20 of 20 83 s
rop_slice 12 of 12 pass  100 %, 877   100 %, 358       90 %, 27 of 30  100 %, 20 of 20 283 s
========= ============== ============ ================ =============== =============== ======

The commands, from the project root::

    signoff run signoff/rop_blend.toml --only lock,design,bench,coverage,mutants -j 4 --out build/verif13/rop_blend -v
    signoff run signoff/rop_slice.toml --only lock,design,bench,coverage,mutants -j 4 --out build/verif13/rop_slice -v

The top's report::

    pass all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
    pass control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
    note: survivor 5 (all): rtl/top/rop_dispatch.sv:356: 'head_ptr != next_ptr' stuck at 1 in 'ahead_busy | (head_ptr != next_ptr)', in the logic of u_dispatch.queue_read_enable
    note: survivor 6 (all): rtl/blend/blend_fma.sv:226: u_blend_se.g_lane[3].u_fma.normalized[3] stuck at 0 in '|normalized[24:0]', in the logic of u_blend_se.g_lane[3].u_fma.sticky
    note: survivor 20 (all): rtl/common/rop_sram_1p_256x64.sv:22: u_blend_ne.u_port.disp_data_q[51] stuck at 0 at pin wd_in of u_blend_ne.u_ucode.u_sram.u_macro
    SIGNOFF PARTIAL rop_slice (not signed off): 5 passed; not run: gatesim, size, equiv, ...

The three survivors are the queue read enable, FMA sticky bit 3 and
microcode write data bit 51, the same three as in ``signoff-bench-3``, whose
section Survivors gives the reason why no port sees each. None of them is in
the mask logic. The draw put two mutants into the new
files, and the bench caught both: number 12 (``u_bank_1_high.rd_addr[1]``
stuck at 0 in ``rop_sram_2p_128x64_mask``, caught by hazards) and number 25
(``u_write_mask.write_disable[3]`` stuck at 0, caught by write_disable).

A second draw at the top, for review, put five mutants into
``rop_write_mask``, the wrapper and the tile buffer. Four were caught (the
index compare of the copy's load stuck at 0 by write_disable), and the fifth
(bit 1 of the format copy's reset value inverted) was proved equivalent, which agrees with
the listed fault ``copy_format_reset_lost`` below. That draw also scores 27
of 30 and 20 of 20, and its three survivors are all in partition copies::

    signoff run signoff/rop_slice.toml --only design,bench,mutants --seed 2 -j 4 --out build/verif13/rop_slice_seed2

    note: survivor 2 (all): rtl/blend/blend_fma.sv:220: bit 1 of the value after 'leading = 6'(36 - i);' inverted ..., in the logic of u_blend_sw.g_lane[2].u_fma.leading
    note: survivor 27 (all): rtl/blend/blend_thread.sv:417: u_blend_nw.u_thread.flight_write[0] stuck at 1 as the condition of 'writing_next[flight_thread[s]] = 1'b1;'
    note: survivor 31 (all): rtl/blend/blend_thread.sv:488: 'tile_load_thread == 4'(i)' stuck at 1 in 'tile_load & tile_load_single & (tile_load_thread == 4'(i))'

Mask faults
-----------

``tests/faults/mask_faults.py`` copies ``rtl/`` into
``build/verif13/faults/NAME``, plants one fault in the copy, builds the
testbench with the Verilator command and file order of
``tests/run_bench.sh``, and runs ``+test=write_disable``. It also runs the
unit bench ``tests/unit/top/rop_write_mask_tb.sv`` on the copy's
``rop_write_mask``. The unchanged RTL is built and run first and must pass
both. A fault listed as unobservable carries its reason in the script and is
judged on the testbench alone, since the reason is about the ports. The
script exits 1 when an unlisted fault survives, when a listed fault is caught
after all, or when a copy does not build, and 2 when the unchanged RTL fails.

======================================= ============ ============== ============ ==============
fault                                   part         write_disable  unit bench   verdict
======================================= ============ ============== ============ ==============
``decode_fp16_bit20_high``              decode       fails          fails        caught
``decode_unorm8_bit3_low``              decode       fails          fails        caught
``decode_unorm10_alpha_from_blue``      decode       fails          fails        caught
``decode_unorm10_upper_half_low``       decode       fails          fails        caught
``swap_fp16_green_blue``                decode       fails          fails        caught
``swap_unorm8_red_alpha``               decode       fails          fails        caught
``case_unorm8_dropped``                 decode       fails          fails        caught
``case_unorm10_dropped``                decode       fails          fails        caught
``clear_gating_removed``                clear        fails          fails        caught
``clear_gating_late``                   clear        fails          fails        caught
``copy_loads_any_index``                copy load    fails          fails        caught
``copy_index_two_bits``                 copy load    passes         fails        caught (unit)
``copy_disable_reset_lost``             copy reset   fails          fails        caught
``copy_format_reset_lost``              copy reset   passes         passes       listed
``copy_late_13_reset``                  copy timing  passes         fails        listed
``copy_late_14_reset``                  copy timing  fails          fails        caught
``copy_late_13_no_reset``               copy timing  fails          fails        caught
``copy_early_at_arrival``               copy timing  fails          passes       caught
``hookup_format_bits``                  slice        fails          passes       caught
``hookup_disable_bits``                 slice        fails          passes       caught
``wrapper_mask_tied_high``              wrapper      fails          passes       caught
``wrapper_mask_bit47_inverted``         wrapper      fails          passes       caught
``wrapper_mask_on_data``                wrapper      fails          passes       caught
``tiles_bank_2_high_unmasked``          tile buffer  fails          passes       caught
``tiles_mask_port_32_bits``             tile buffer  fails          passes       caught
======================================= ============ ============== ============ ==============

The unit bench drives ``rop_write_mask`` alone, so it passes on every fault
outside that module, as expected. The two listed faults cannot be seen at the
ports. With the format's reset lost, reset still clears the field, which
makes the mask all ones whatever the format holds, and every CTRL word loads
both. A copy loaded 13 edges late with its delay line reset is the known case
from release 1.2: a later quad issues at least five edges after the apply and
writes nine edges after that, so the first write under the new word comes 14
edges after the apply. At 14 edges late, or at 13 with the delay line left
out of reset, the write_disable run fails. The unit bench checks the mask at
every edge, so it fails the 13-edge copy as well.

One fault survived the testbench. ``copy_index_two_bits`` compares only bits
1:0 of the state index, so a state word to index 4, 8 or 12, which the
interface says is ignored (*Maroua-ROP interface*, section Blend state),
loads the top's copy while the partitions ignore it. That changes the stored
words at the ports. No vector folder sends a state word to any index from 4
to 14 (write_disable sends other indexes 1, 2, 3 and 15 only), and the locked
testbench cannot change. The unit bench sends a CTRL word for every format
and field, each followed by a word to every other index with another format
and field, and fails on it::

    unit: BENCH FAIL 21000: format 0 field 0000 clear 0: mask ffffffff00000000, expected ffffffffffffffff

The unit bench drives its inputs at the falling edge. Our first version drove
them with nonblocking assignments just after the rising edge, and a clear
gating one cycle late passed it. With the inputs moved to the falling edge
the unit bench fails that fault too.

The campaign was run three times, with these commands::

    python3 tests/faults/mask_faults.py -j 4
    python3 tests/faults/mask_faults.py -j 4 --bench-only --out build/verif13/faults_bench_only
    python3 tests/faults/mask_faults.py -j 4 --control

=========== ==== =================================================
run         exit result
=========== ==== =================================================
campaign    0    25 faults, none survives unlisted, 7 min 13 s
bench only  1    ``copy_index_two_bits`` survives, 5 min 31 s
control     1    the unchanged copy survives, 47 s
=========== ==== =================================================

The unit bench alone is built and run with::

    verilator --binary --timing -Wno-fatal --top-module rop_write_mask_tb --Mdir build/verif13/unit/obj \
      -o rop_write_mask_tb rtl/top/rop_pkg.sv rtl/top/rop_write_mask.sv tests/unit/top/rop_write_mask_tb.sv
    build/verif13/unit/obj/rop_write_mask_tb

On the source RTL it makes 5,135 checks with no error and ends with
``BENCH PASS``.

Not run and found
-----------------

The three partition survivors of the second draw were not examined, so we
cannot say yet whether any of them shows at a port. Gate simulation and
every layout, timing and power check were left out, because this run covers
only the function checks. The campaign uses Verilator, like
``tests/run_bench.sh`` and sign-off's own bench, and no four-state
simulation of the mask logic was run. Neither the unit bench nor the
campaign is called from ``make`` or CI yet.

``designs/rop_blend.json`` still gives the partition's bench the runs of
release 1.1, with ``+test=random +seed=4`` in place of ``+test=write_disable``,
and its file list does not name ``rop_write_mask.sv`` or
``rop_sram_2p_128x64_mask.sv``. The simulator finds both through the include
path ``rtl/top``, so the partition's bench builds and passes, but it does not
run write_disable. The slice's unit bench list
``tests/unit/top/rop_slice_unit.f`` does not name the two files either, and the build of that bench now stops
with ``Cannot find file containing module: 'rop_sram_2p_128x64_mask'``.
