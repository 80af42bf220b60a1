==========================================
Whole sign-off run on the RTL fixes
==========================================

.. image:: layout.png

The layout that the flow at 3078b6e builds from the RTL of 12a8f60 (link_ready
low until the core takes START, START and COMMIT acknowledged once they take
effect, fill target limit 64), with the testbench of 8f97ef7 (twelve runs),
judged by the whole sign-off run at 126347b.

Sign-off lines::

    PASS  bench        17 of 17 items passed, 166 s
    PASS  slack        36 of 36 items passed, 262 s
    PASS  mutants      2 of 2 items passed, 644 s
            note: survivor 11 (all): rtl/sync_2ff.sv:13: u_regs.u_sync_start_ack.sync_q1 stuck at 0
            note: survivor 16 (all): rtl/ssm_demux.sv:222: bit 9 of a constant inverted in 'queue_flat[2*head +: 2]', ...
            note: survivor 90 (control): rtl/ssm_demux.sv:60: u_demux.report_last_q is never reset
    PASS  ir           2 of 2 items passed, 751 s
    PASS  lvs          10 of 10 items passed, 881 s
    PASS  drc          3 of 3 items passed, 2796 s
    figures: ... bench_picture_cycles_per_block=4.234 ... synth_cells=32157 ...
             power_mw=34.808 ... setup_slack_ns=1.1081 hold_slack_ns=0.069465 ...
    SIGNOFF PASS vdcm_edec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run passed, but its new mutant survivor showed a fault. With the
synchronized start acknowledge stuck at 0 every test still passed, because a
START write was acknowledged on BUSY as well as on the core's acknowledge.
BUSY can cross a clk_cfg cycle ahead of the acknowledge, and in that cycle the
write was already acknowledged while start_req was still high. A core reset
shorter than that cycle could then let the core take the acknowledged command
a second time. f790620 acknowledges a write that raised start_req only on the
core's acknowledge, which lowers start_req at the same edge, and a new run of
the testbench pulses short core and link resets after an acknowledged START.
The layout of f790620 is judged in
`signoff-2026-12-20e <../signoff-2026-12-20e/record.rst>`_.

Own checks on this layout: trunk wires below Metal4 0, padding 0, reserved
tracks 0, floorplan and scan targets 0 faults, scan shift through all eight
chains of the final netlist passed, four-state check passed, lane test passed
at 96, 128 and 160 bits.
