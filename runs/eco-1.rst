The channel write disable as an ECO on the routed top
=====================================================

Release 1.2 adds ``CTRL[18:15]`` as a functional ECO on the routed top of
release 1.1 (specification, section Release 1.2 ECO). The trials below ran
in the working tree on the 1.1 layouts that ``make signoff THREADS=8``
rebuilt on this machine from commit 6c39f66 (``base-1.1``). That rebuild gave
SIGNOFF PASS for ``rop_blend`` and ``rop_slice`` with every own check
passing, and the top's DEF, the start of every trial, is the one that
``clean-3`` signed off. Each ECO stage ran at 8 threads and takes about half
a minute.

How the ECO is found
--------------------

``flow/eco_logic.py`` compares the synthesized patched RTL with the 1.1
synthesis. The six registers of ``u_write_mask`` are the only registers the
base lacks. Walking back from their data pins and from the 512 mask pins to
existing registers gives 72 cells to copy, 29 of them copies of logic that
the base already has (the apply condition of a state word)::

    eco logic: 72 cells (6 registers, 66 combinational, 29 of them copies of shared logic), 512 rewired pins, 31 boundary nets

The boundary nets are the QN outputs of ``port_data[8:9]``, ``[15:18]``,
``[64:67]`` and ``[286:287]``, ``port_valid``, ``next_ptr``, ``retire_ptr``,
the resolve's ``mode`` and ``read_pending``, and ``rst_q2``.

Trials
------

``eco-0``. The first route ended with 331 violations, shorts between the
new mask nets and the macros' M4 supply straps along ``u_bank_2_low``'s pin
edge among them. The routing stage had set M5 strips along the SRAMs' pin
edges and taken them out again after routing, so the 1.1 database has none
and the router dropped onto the mask pins from M5 inside the macros (review
row D14). With the strips back for the ECO's route, the route closed with 0
violations. Sign-off on that layout then failed two checks::

    FAIL  grid         6 of 7 items passed
            fail pins: 266334 supply pins are on no net of their kind
    FAIL  parasitics   0 of 3 items passed
            fail SS: 17 of 20554 loaded nets have no or partial parasitics (unrouted or open?)

Every net of the start was still dont_touch when the router and the supply
connection ran, so the touched clock leaves and scan nets kept no wires and
the new cells and the fill were not tied to VDD and VSS. The new registers
had also been created with bare brackets in their names, where the database
escapes those of the start (row D15).

``eco-1``. With the start freed after repair and the names escaped, the
same sign-off checks passed on the new layout, along with frozen, slack,
electrical, equiv, routing and lvs. The ECO added 110 cells. A timing
report on the mask pins then read 356.4 ps of slew at SS on
``u_bank_2_low``'s ``wmask_in[20]``, where the SRAM view's limit is 227 ps.
The views give that limit only as the library's default, which the timer
does not apply to macro pins, so neither repair nor sign-off's electrical
check saw it (row D16). The same report with a design-wide 227 ps limit
also lists the 1.1 data pins of the tile banks, up to 308.8 ps
(``u_bank_2_low`` ``wdata_in[7]``), which no part of the 1.1 flow checked.

``eco-2``. The ECO stage now gives the design the 227 ps limit for its
repair and fails when a mask pin exceeds it. The start's nets are dont_touch
in repair, so only the new nets are buffered.

Results
-------

============================== ============= ============= =============
figure                         eco-1         eco-2         clean-4
============================== ============= ============= =============
cells added                    110           129           see clean-4
fan-out buffers                38            57
cells moved, removed           0, 0          0, 0
nets rerouted (stage's count)  658           677
worst mask-pin slew at SS      356.4 ps      146.4 ps
worst mask net load            137.4 fF      82.3 fF
mask-pin setup, hold           +238.1, +65.0 +212.5, +40.6
router violations              0             0
spine placed utilization       37.36 to      37.36 to
                               37.62%        37.67%
============================== ============= ============= =============

The stage counts as rerouted the nets whose wires it destroyed: the new
nets, the 512 tie nets that lost their pin, the clock leaves and the scan
nets. Sign-off's ``nets_rerouted`` compares the routed nets of both DEFs
and counts 979 in ``eco-1``. The 512 tie cells stay in place with nothing to
drive, since the ECO removes no cell.

The whole sign-off of ``rop_slice-eco`` on ``eco-2`` (``eco-signoff-1``)
passed every check but ``record``, which had no row for the new
configuration yet. Its figures: setup +117.4 ps at SS, hold +6.7 ps at FF,
power 104.66 mW on the workload, cells added 129, moved 0 and removed 0.
The mutants check passed with the three survivors of 1.1 (FMA sticky bit,
microcode data bit 51, the queue read enable) and none in the new logic.

Not checked
-----------

The mask pins' slew, load, setup and hold are the ECO stage's own figures
on its own extraction. The 1.1 data pins over 227 ps are listed and left as
they are, because the 1.1 layout is frozen.
