Placement and equivalence gates for CI
======================================

CI runs the partition through global placement and holds it to four rules:
every endpoint is constrained, every constraint matches an object, every macro
is legal (fixed, inside the core, on the grid, upright and apart from the
others) and every supply pin is on its net with each supply net in one piece.
``make ci-place`` does that with ``flow/check_place.tcl``, which also counts
the scan chains. ``make ci-equiv`` then proves the globally placed netlist,
scan chains and all, equal to the RTL with ``scan_en`` held low and the scan
outputs taken off both sides.

Run ``ci-gates-1`` at commit 2bda815, from a clean checkout on 8 threads:

============== ======== ===================================================
target         time     result
============== ======== ===================================================
ci-place       33 s     4 faults, all on the scan chains (``blend-place-1``)
ci-equiv       14 s     EQUIVALENT (exit 0)
============== ======== ===================================================

Both gates were seen to fail on bad input. For the placement check we moved
the second register file copy onto the first, took one cell's VDD pin off its
net and added a false path from a port that does not exist::

    FAULT constraint matches nothing: get_ports no_such_port
    FAULT macro u_regfile.u_copy_b.u_macro is not fixed (PLACED)
    FAULT macros u_regfile.u_copy_a.u_macro and u_regfile.u_copy_b.u_macro overlap
    FAULT 1 supply pins are on no net

With the clock-only stand-in SDC that the flow uses before a level has its
own, the same check found 660 unconstrained endpoints. For the equivalence
check we turned one AND2x2 of the netlist into an OR2x2::

    Verdict: NOT-EQUIVALENT (exit 1)

The supply check reads shapes at the floorplan's level, since the cells are not
legal yet after global placement. A cell that global placement leaves off the
rails is therefore not seen here, only at legal placement and in sign-off.
