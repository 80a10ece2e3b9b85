The top's hold margin
=====================

Release 1.0 repairs hold at the top to 20 ps, twice the partition's 10 ps,
because at 10 ps the input ports came out of extraction at +1.2 ps in
sign-off and -1.0 ps in flat timing, at ``rst_n`` (``clean-2a``). The 20 ps
applied to every end of the top and cost 2,698 hold buffers, 6.72% of its
cell area (``clean-2``). We found why the input ports lose more than the rest
and gave them alone the extra margin. Every other end of the top is now
repaired to 10 ps, as in the partition.

``slice-hold-1`` is ``make LEVEL=rop_slice THREADS=4 finish`` in a working
tree of release 1.0 (7c8f92c) with the flow change that landed as 8efa45b,
at 4 threads, which rebuilt the
partition first since its stage stamps had changed. The partition came out
byte for byte as in ``clean-2`` (netlist, DEF, SPEF, LEF and the three
Liberty views), and the top's placement too, so the two runs differ from the
clock tree on.

Cause
-----

Every input and output budget of the top counts from the register whose
clock arrival is nearest the mean over all registers, which the SDC names as
``-reference_pin`` when it is read after the tree is built. The routing and
final stages read the SDC when they load the database, before any wire is
estimated, and the tree stage reads it right after building the tree, before
the SRAMs are hung on it. The flow therefore chose that register from cell
delays alone, and nothing ties it to the mean once wires count. Loaded that
way, the tree-stage database of ``clean-2`` gives
``u_color_queue.g_slot[41].slot_pos[0]``, which lands before the mean at FF
by 7.0 ps on the placement estimate, 13.1 ps on global routes and 6.8 ps
after extraction. Sign-off chooses its register on the extracted tree. The
flow's final report of ``clean-2`` has ``rsv_ready`` at +12.1 ps, while the
same extraction with the register chosen on it reads +20.0 ps, and sign-off
+20.1 ps.

Choosing the register again on the estimate is not enough by itself. The
paths from ``rst_n`` and ``rsv_ready`` still lose about 9 ps between the
estimate on global routes and extraction. The worst end of the top, a
flop-to-flop path whose common clock path cancels, went from +9.9 to
+5.2 ps. The table gives the worst hold at FF of each input group of
``slice-hold-1``, in a session that loaded its routed database, routed it
globally again as the routing stage does and estimated from those routes,
and then read the flow's extraction.

============== =================== =================== ============ ========
group          global routes,      global routes,      extraction,  sign-off
               register from load  register chosen     chosen again
                                   again
============== =================== =================== ============ ========
``rsv_ready``  +23.9               +33.7               +24.8        +26.8
``rst_n``      +14.6               +24.4               +15.2        +14.0
``frag_data``  +7.8                +17.6               +32.2        +30.3
``frag_valid`` +48.7               +58.5               +44.0        +43.0
``kill_valid`` +31.2               +41.0               +38.4        +35.0
``kill_tag``   +12.7               +22.5               +33.4        +30.3
``kill_mask``  +10.8               +20.6               +31.8        +28.5
``scan_in``    +20.3               +30.1               +34.0        +31.7
every end      +7.8                +9.9                +5.2         +6.4
============== =================== =================== ============ ========

All figures are in ps against the SDC's own budgets. The register chosen at
load sat 9.8 ps early on the global routes, so every input read 9.8 ps worse
with it.

Fix
---

Before each hold repair, after the tree and on the global routes,
``flow/hold_reference.tcl`` reads the SDC again, so that the reference
register is chosen from the estimated tree, and then sets every input's
``-min`` delay ``input_hold_extra`` (10 ps) below its budget against that
register. ``hold_margin`` is 10 ps, so the input ports are repaired to 20 ps
and everything else to 10 ps. The committed SDC, which sign-off and flat
timing read, is unchanged. The flow's own ``cts.hold.rpt`` and
``route.hold.rpt`` show the inputs against the lowered delays, 10 ps below
their slack against the SDC.

Hold repair after the tree now pads only the ends under the margin, as
repair on the global routes already did. The tree stage sources the repair
settings ahead of its hold repair, and ``hold_repair_missed_only`` moves to
the top's clock-tree settings. The partition sets neither
``input_hold_extra`` nor ``hold_repair_missed_only``, so its stages run as
before.

In ``clean-2`` the tree stage found 1,645 ends under the margin and inserted
2,006 hold buffers. In ``slice-hold-1`` it found 409 and inserted 633, after
the reference line of the new script::

    hold reference: u_kill_table.g_entry[8].entry_kill$_SDFF_PP0_/CLK, 336 inputs held 10 ps longer

Repair on the global routes then inserted 479 hold buffers, against 690 in
``clean-2``. By net group the top's hold buffers went from 1,962 to 580 on
scan nets, from 481 to 345 on the fragment input and from 147 to 100 on the
kill and retire ports. The ``done_*`` group kept its 79.

Results
-------

Sign-off ran ``--only slack,clocks`` on the top and ``--only slack`` on the
partition (``slice-hold-1s``, ``blend-hold-1s``), each in a folder of its
own, and ``make check-flat``, ``check-budgets``, ``check-clocks`` and
``check-hold`` ran on their layouts and parasitics::

    PASS  slack        36 of 36 items passed, 380 s
    PASS  clocks       10 of 10 items passed, 713 s
    figures: period_ns=1.25 setup_slack_ns=0.1149 hold_slack_ns=0.006446
    worst hold slack 6.5 ps, total negative 0.0 ps, 0 endpoints violated

=================================== ======================= =======================
figure                              ``clean-2``             ``slice-hold-1``
=================================== ======================= =======================
top hold buffers                    2,698                   1,116
hold buffers, share of top area     6.72% (211.7 um2)       2.99% (91.0 um2)
hold buffers, share of slice area   3.16%                   2.55%
top placed cells                    21,581                  20,028
slice placed cells                  133,429                 131,876
top cell area                       3,148.5 um2             3,039.6 um2
sign-off hold at FF, worst          +14.8 ps                +6.4 ps
sign-off hold at FF, input ports    +20.1 ps (rsv_ready)    +14.0 ps (rst_n)
flat hold at FF, worst              +7.8 ps                 +6.5 ps
flat hold at FF, input ports        +18.2 ps (rsv_ready)    +12.2 ps (rst_n)
sign-off setup at SS                +65.7 ps (kill_mask)    +114.9 ps (kill_mask)
flat setup at SS                    +33.3 ps                +33.3 ps
flow's extracted setup, hold        +75.5 ps, +12.1 ps      +84.9 ps, +5.2 ps
partition budgets, least margin     28.3 ps FF, 62.3 ps SS  26.9 ps FF, 66.4 ps SS
insertion at SS, skew at SS         483.2 ps, 57.7 ps       487.0 ps, 59.8 ps
=================================== ======================= =======================

Shift mode reads the same hold as functional mode in both the flat check and
sign-off. The worst hold of the top is now a scan path inside the ingress,
``u_ingress.port_data[184]`` to ``u_color_queue.g_slot[7].slot_pos[3]/SI``,
+6.4 ps in sign-off, which was at +10.1 ps after the tree and lost the rest to
extraction. The worst flat hold inside a partition is unchanged at +7.8 ps.
The worst setup path of the top runs from a ``kill_mask`` port in both runs.
It gained 49 ps because it passes five hold buffers where it passed seven. The partition's sign-off figures are those of ``clean-2``
(+18.3 ps setup, +7.8 ps hold). The input-port figures of ``clean-2`` in
flat timing come from the same kind of session on its sign-off outputs.

Not run
-------

Of sign-off's checks only slack and clocks ran on the new top, and
electrical in a run of its own, which passed::

    PASS  electrical   13 of 13 items passed, 358 s

The bench, gate-level simulation, equivalence, structure, placement,
routing, DRC, LVS, drop, power and the other checks of sign-off wait for the
release's rebuild from a clean checkout, as do ``check-scan``,
``check-four-state``, ``check-vt`` and the congestion and floorplan checks.
The flow's final stage still reads the SDC once at load and takes the
reference register chosen there, so its report and the decision to repair
on extracted wires can be off at the input ports by the amounts above. It
did not repair here, since its extraction read +5.2 ps.
