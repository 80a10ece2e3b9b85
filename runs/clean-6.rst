Closing rebuild and sign-off of release 1.4
===========================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of
commit ea9c41d, with an empty build folder, an empty home folder and the
locked files beside the clone. It rebuilt both levels of release 1.3 and
signed them off, checked the rebuilt top against the committed digest of
the 1.3 build, made the metal-only fix of release 1.4 from the top's spare
cells, signed off the fixed top and ran every own check on the fixed slice.
It took 53 minutes 59 seconds on the 15-core machine and exited 0.
``runs/signoff.csv`` took the rows of ``rop_slice-metal``, and
``doc/clock_latency.rst`` comes from this run::

    SIGNOFF PASS rop_blend: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    compare eco/rop_slice_1.3.digest.json: 0 differences not allowed, 0 allowed: PASS
    metal eco: 13 spares, 12 new nets, 9 taps, 34 cuts, window [126.1, 69.8, 154.3, 104.5] um
    PASS  frozen       19 of 19 items passed, 81 s
    PASS  equiv        6 of 6 items passed, 280 s
    PASS  gatesim      24 of 24 items passed, 319 s
    PASS  drc          3 of 3 items passed, 1072 s
    PASS  faults       3 of 3 items passed, 313 s
    figures: ... synth_cells=14485 ... wire_length_um=3.748e+05 power_mw=105.67 period_ns=1.25 setup_slack_ns=0.090155 hold_slack_ns=0.006821
    SIGNOFF PASS rop_slice-metal: 31 passed; not applicable: antenna, rebuilt, record
    own checks failed: none
    PASS  spare_nets     1280 inputs tied, 61 flop outputs on a scan path, 13 used by an ECO left out, other outputs open

The partition and the 1.3 top gave the figures of ``clean-5`` to the last
digit, and the digest comparison found the rebuilt top equal to the 1.3
build in every layer, placement, pin, spare and tapped net.

The fix
-------

The frozen check compares the fixed layout with the rebuilt 1.3 DEF::

    ports, pins, pin_order, outline, placement, clock_tree, base_layers   0 changes
    layer/V4, M5, V5, M6, V6, M7, V7, M8, V8, M9, V9, Pad                 0 changes
    cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 24 (at most 40)

Equivalence proved the fixed netlist equal to the synthesis of the patched
RTL, and the bench, with ``masked_clear`` and ``state_index``, passed on
that netlist from three random starts and all ones. The three faults
planted in the mapping (value bit 0 taken from bit 1, the reset term left
out, ``keep_disabled`` inverted at the clear term) each failed gate-level
simulation of the bench. A per-layer comparison of the new GDS with the
digest lists the changed masks as M1, M2, V1, V2, M3, V3 and M4.

============= ====== ================== ============== ==============================================
gate          cell   spare              place (um)     connections
============= ====== ================== ============== ==============================================
index_low     NAND2  spare_c31_nand_0   138.726 93.42  A=_00429_ B=_00430_ Y=eco_index_low_n
index_high    NAND2  spare_c31_nand_1   139.050 93.42  A=_00432_ B=net6219 Y=eco_index_high_n
index_match   NOR2   spare_c31_nor_0    139.374 93.42  A=eco_index_low_n B=eco_index_high_n
load          NOR2   spare_c31_nor_1    139.698 93.42  A=eco_index_match_n B=_00431_ Y=eco_load
index_match_n INV    spare_c31_inv_0    140.238 93.15  A=eco_index_match Y=eco_index_match_n
load_n        INV    spare_c31_inv_1    140.454 93.15  A=eco_load Y=eco_load_n
next          OAI22  spare_c31_oai      140.562 93.42  A1=eco_load A2=eco_keep_n B1=eco_load_n B2=_00365_
next_reset    NAND2  spare_c19_nand_0   138.726 78.30  A=net3029 B=eco_keep_next Y=eco_keep_d
keep          SDFHx1 spare_c19_flop     138.726 78.03  D=eco_keep_d QN=spare_c19_flop.scan_q
keep_n        INV    spare_c19_inv_0    140.238 78.03  A=spare_c19_flop.scan_q Y=eco_keep_n
clear_n       NAND2  spare_c19_nand_1   139.050 78.30  A=_06419_ B=eco_keep_n Y=eco_clear_n
clear         INV    spare_c19_inv_1    140.454 78.03  A=eco_clear_n Y=eco_clear_raw
clear_buffer  BUFx4f spare_c19_buf_0    140.670 78.03  A=eco_clear_raw Y=eco_clear
============= ====== ================== ============== ==============================================

The tapped nets are the inverted outputs of ``u_ingress.port_data[64]`` to
``[67]`` (``_00429_`` to ``_00432_``, the state index) and of
``port_data[0]`` (``_00365_``, the value bit), ``state_apply``
(``net6219``), the buffered inverse of reset (``net3029``),
``clear_valid`` (``_06419_``) and the spare flop's ``QN``. The pins
``_16699_/A``, ``_16709_/A1``, ``_16709_/B1``, ``_16712_/C``,
``_16715_/B``, ``_16716_/C``, ``_16717_/A1``, ``_16717_/B1``,
``_16718_/A`` and ``_16719_/A`` moved from ``clear_valid`` to
``eco_clear``, and ``_16705_/A1`` and ``_16705_/B1`` from its inverse
(``net3060``) to ``eco_clear_n``. Every tap lands on M2 or M3, and every
cut and pruned branch lies on M1 to M4 with V1 to V3 (the stage's
``layers.rpt``). Each stage routed clean, the tap on ``clear_valid`` from
its second anchor.

Before and after
----------------

Release 1.3 is ``clean-5``. Sign-off figures of the top in the 1.4 column
are those of ``rop_slice-metal``.

=============================================== ======================= =======================
figure                                          1.3 (``clean-5``)       1.4 (``clean-6``)
=============================================== ======================= =======================
partition setup at SS / hold at FF              +24.3 / +9.3 ps         +24.3 / +9.3 ps
top setup at SS / hold at FF                    +105.2 / +6.8 ps        +90.2 / +6.8 ps
flat slice setup at SS / hold at FF             +24.1 / +6.8 ps         +24.1 / +6.8 ps
mask paths, setup at SS (flow's extraction)     +160.6 ps               +74.7 ps
new paths, hold at FF (flow's extraction)                               +20.8 ps
power, slice on the workload at TT              105.67 mW               105.67 mW
top wire length                                 374,685 um              374,798 um
cells placed at the top, spares in use          20,269, 0 of 744        20,269, 13 of 744
worst SRAM input slew at SS                     134.9 ps                134.9 ps (tile-bank mask pins 95.5 ps)
insertion delay SS / FF                         497.6 / 279.5 ps        497.6 / 279.5 ps
skew SS / FF                                    65.2 / 43.2 ps          65.2 / 43.2 ps
SLVT, hold buffers (slice)                      6.9%, 2.33%             6.9%, 2.33%
drop, top's worst rail                          0.95%                   0.95%
mutants at the top, all and control             27/30, 20/20            27/30, 20/20 (patched copy)
=============================================== ======================= =======================

The fix's own path is the top's worst on the flow's extraction: from
``u_resolve.read_pending`` through ``clear_valid``'s OR2x6, the new NAND2,
INV and BUFx4f, the cone ``_16719_`` and six repair buffers to
``wmask_in[48]`` of bank 2. Sign-off's top setup of +90.2 ps is that
path's.

Later runs on these layouts
---------------------------

In the same clone, after the closing run, one at a time:

* DRC draws with seeds 2 and 3 on the fixed top passed (``metal-drc-2``,
  ``metal-drc-3``, 111 windows each).
* ``make handoff HANDOFF_RUN=handoff-7`` from the fixed top, and ``make
  handoff-check``, which passed with every port within 4.2 ps of flat
  timing and all 624 GDS labels on their LEF pins. The ECO layout's
  abstract holds the statements of the 1.3 build's, which ships.
* The coupling bound on the fixed slice (``coupling-2``): -12.9 ps setup at
  SS and -16.3 ps hold at FF, equal to 1.3's, because the worst paths lie in
  the partitions.
* ``signoff run ... --release``: ``SIGNOFF PASS rop_blend: 29 passed``
  (``blend-release-6``) and ``SIGNOFF PASS rop_slice-metal: 32 passed``, the
  record of this run among them (``metal-release-1``).

What was not checked
--------------------

Sign-off's DRC samples windows, and no draw was aimed at the fix's
window. The router's own check counts 16 dead ends on the stub that the
inverse of ``clear_valid`` keeps from V4 up, and 9 points where a tap meets
its net's old wire. Crosstalk is not timed (see ``runs/coupling-1.rst``).
