Coupling delay bound on the 1.3 layouts
=======================================

Coupling delay had not been analysed before this run. We took a bound on
flat timing of the slice (the top and the four partition copies): every
coupling capacitance counted twice for setup at SS and not at all for hold
at FF, beside the nominal figures with each coupling counted once. It is a
bound for the hand-off, not a sign-off gate.

``checks/coupling.tcl`` ran at 4 threads through the make rule
``report-coupling`` on the release 1.3 layouts in the build folder, in
functional and shift mode, and wrote ``build/checks/coupling/``. The four sessions took 63 s. Each reads
the flat design as ``make check-flat`` does, with sign-off's netlists and
parasitics of both levels, and reads every SPEF again with
``read_spef -coupling_reduction_factor``. The nominal figures equal the
flat figures of ``clean-5`` (+24.1 ps setup at SS, +6.8 ps hold at FF).

What the parasitics hold
------------------------

Both extractions keep coupling as two-node ``*CAP`` entries. Each coupling
capacitor is listed under both of its nets, so the entries are twice the
extractor's count (484,238 at the top and 479,794 in the partition in
sign-off's extraction log). The share is the coupling part of all net
capacitance, counted per net. Sign-off writes the same file for SS, TT and
FF, because ASAP7 has one set of RC rules.

=============================== ========== ============== ============= =======
parasitics                      entries    coupling (fF)  ground (fF)   share
=============================== ========== ============== ============= =======
sign-off, top                   968,476    40,877.1       27,853.3      59.5%
sign-off, partition             959,588    16,085.3       15,017.1      51.7%
flow's final.spef, top          834,412    29,889.5       44,085.3      40.4%
flow's final.spef, partition    348,122    7,496.3        26,686.2      21.9%
=============================== ========== ============== ============= =======

The two extractions agree on total capacitance within 10% but split it very
differently between ground and coupling. The bound below rests on
sign-off's split, which is the larger.

The script confirms that the factor was taken on the top net with the most
coupling (``net109``): its wire capacitance went from 31.81 fF nominal to
60.17 fF at factor 2 and 3.45 fF at factor 0, which is its ground part plus
the factor times its coupling part.

Results
-------

"Late 2 and early 0" reads the files at factor 2 for late paths and 0 for
early ones in the same session. The capture clock of a setup check (the
launch clock of a hold check) then gets none of the coupling back where
the tree branches, so this column is the stricter bound. The plain factor
changes both clock edges alike.

============================ ========= ============================ ============================
slack (ps), coupling-1       nominal   factor 2 (SS) or 0 (FF)      late 2 and early 0
============================ ========= ============================ ============================
setup, func, SS              +24.1     -12.9 (68 endpoints)         -74.7 (584 endpoints)
hold, func, FF               +6.8      -16.3 (40 endpoints)         -63.0 (2,087 endpoints)
setup, shift, SS             +4411.3   +4257.5                      +4213.9
hold, shift, FF              +6.8      -16.3 (40 endpoints)         -63.0 (2,087 endpoints)
============================ ========= ============================ ============================

The worst setup paths at factor 2 run from ``u_state.ctrl[9]`` to
``stage0_a[49]`` and ``stage0_a[63]``, and from ``u_thread.first_valid`` to
``stage0_a[47]``, in every partition copy. They go from +39.6 to -12.9 ps,
+41.2 to -11.3 ps and +42.6 to -11.6 ps. On the worst of them the data path
grows by 56.3 ps over its 26 cells (1114.3 to 1170.6 ps), and the launch and
capture clocks both grow by about 43 ps, which nearly cancels::

    nominal   39.6 ps   launch clock 453.9 ps, arrival 1568.2 ps, capture clock 399.9 ps
    factor 2 -12.9 ps   launch clock 496.7 ps, arrival 1667.3 ps, capture clock 443.3 ps

The nominal worst endpoint (``g_lane[0].u_fma.stage2_magnitude[27]``) only
goes from +24.1 to +8.7 ps.

Every one of the ten worst hold paths at factor 0 is a fragment input,
from ``frag_data`` to ``u_ingress.port_data``, in both modes. The worst
goes from +27.5 to -16.3 ps. Its data path falls from 78.7 to 39.2 ps,
because the net behind the input buffer drops from 16.2 to 5.4 fF, while the
reference register of the input delay and the capture register move
together (early 231.6 to 207.5 ps, late 272.8 to 249.0 ps). The nominal worst
hold endpoint, a scan input in ``u_kill_table``, goes from +6.8 to +5.1 ps.

What the 40 ps covers
---------------------

On the ten worst setup paths at the bound, the coupling takes 52.5 to
54.2 ps, which is 131 to 136% of the 40 ps setup uncertainty. The worst slack
of the design moves by 37.0 ps (93%), and the nominal worst path by 15.4 ps
(39%). So the uncertainty covers coupling on the nominally critical paths,
but not the full bound on the paths where wires are long and crowded.
On the hold side the fragment inputs shift by 30.0 to 60.0 ps, against 8 ps
of hold uncertainty.

Read from the flow's own ``final.spef`` of both levels instead (the same
script with ``FLAT_TOP_SPEF`` and ``FLAT_BLOCK_SPEF`` pointed at them), the
nominal figures are +16.4 ps setup and +6.6 ps hold, and the bounds +8.7 ps
and -7.2 ps (late 2 and early 0: -12.9 and -36.9 ps). The smaller coupling
share gives a shift of 7.6 ps on the worst setup path.

Left out and not run
--------------------

Coupling between a partition's wires (M1 to M5) and the top's wires over
it (M6 and M7) is in neither level's parasitics, because each level is
extracted without the other's wiring. The top's wires over a partition
also see no M5 below them, so their ground capacitance is low as well. We
did not measure how much wiring this concerns. Coupling under 0.1 fF is
grounded by sign-off's extractor and counts once whatever the factor.

The factors assume that every neighbour switches against the victim (setup)
or with it (hold), at the same moment. No timing windows or logical
correlation narrow this, so the bound is pessimistic. No noise or glitch
analysis was run, and neither hold at SS nor setup at FF.

The layouts are those of 1.3. The 1.4 layouts differ by a few top nets,
and the run on them is below.

Bad input
---------

The check fails when a level's parasitics hold no coupling capacitance,
because the bound would then equal the nominal figure. It was seen to fail
on the two-level stand-in of the own checks' self-test, whose parasitics
have none. Each of the four runs ended on a ``FAIL`` line naming the
stand-in's top SPEF as holding no coupling capacitance, and the rule exited
with an error. It also failed on the real partition SPEF with its 959,588 coupling entries
removed (func, SS).

Release 1.4
-----------

``make report-coupling`` ran again on the fixed slice of ``clean-6``, with
``rop_slice-metal``'s netlist and parasitics (``coupling-2``)::

    COUPLING BOUND func SS setup: nominal 24.1 ps, factor 2 -12.9 ps, late 2 and early 0 -72.8 ps
    COUPLING BOUND func FF hold: nominal 6.8 ps, factor 0 -16.3 ps, late 2 and early 0 -63.0 ps

The functional figures equal those of 1.3, because the worst paths at both
corners lie inside the partitions (``u_state.ctrl[9]`` to ``stage0_a[49]``
in every copy) or at the fragment port, and the fix touches neither. The
mask paths through the fix are not among the ten worst at factor 2.
