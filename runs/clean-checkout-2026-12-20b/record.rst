==========================================
make signoff from a fresh clone at 4e77656
==========================================

.. image:: layout.png

A fresh clone of 4e77656, with build/ a link to an empty folder, ran
`make signoff`: the layout rebuilt from synthesis to GDS, the hand-off views,
the routed layout's checks, the whole sign-off run and the project's scripts on
the final netlist. It took 57 minutes and ended with rc 0.

Lines from the run::

    clock_trunks: 0 trunk wires off Metal4 and Metal5
    padding: 13634 padded cells of 19 masters checked, 0 unplaced cells, 0 violations
    reserved_tracks: 722 reserved tracks, 36128 Metal5 shapes, 0 on or beside a reserved track
    floorplan: 0 faults
    clock_skew: clk_core 3775 sinks, skew 0.274 ns, insertion 1.146 to 1.420 ns, ok
    PASS  drc          3 of 3 items passed, 3068 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vdcm_edec: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SCAN SHIFT PASS
    XCHECK PASS
    lane W=160 mode=1: PASS

Every figure of the sign-off run equals the one recorded by the signed-off run
at 437b297 (setup 1.2583 ns, hold 0.062795 ns, power 35.341 mW, 31,524 cells
after synthesis), so the flow repeats exactly from the committed files. The
lock check was not applicable in the clone, which has no locked limits beside
it; it passes in the project's own tree.
