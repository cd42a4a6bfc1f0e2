..
   ----------------------------------------------------------------------------
   r17_scan_enable.rst  scan_en timed in the shift mode
   ----------------------------------------------------------------------------

r17 scan_en timed in the shift mode
===================================

1 Cause
-------

Up to r13 every sign-off mode held ``scan_en`` by case analysis: 0 in
``func`` and ``bist``, 1 in ``shift``. Its distribution from the port to the
SE pin of every scan flop and the TE pin of every clock gate was therefore
never timed, and neither were the functional paths at the test clock, which
the capture cycle between shifts uses.

2 Fix
-----

The ``shift`` constraints keep ``test_mode`` at 1 and leave ``scan_en``
free. Shift, the capture cycle and the enable's own tree are then timed at
the 40 ns test clock, setup at the slow corner and hold at the fast one. The
enable has an input delay against both clocks, so the copy that counts from
one clock is bounded into the other by ``set_max_delay -ignore_clock_latency``
with its hold checked against the other copy, as in the flow's constraints.
The flow already repaired hold on the enable's paths, since its own
constraints leave both test controls free.

3 Results
---------

``signoff run --only slack,constrained,exceptions,sdc`` on the r13 layout
with the new constraints passed every item. The shift mode's figures:

.. code-block:: text

   setup/shift/slow_1p08V_125C 24.701 ns, scan_en to u_regs.write_pin_q$_DFF_P_/SCE
   hold/shift/fast_1p32V_m40C  0.091756 ns, u_capture.bist_addr_q[6]$_DFF_PP0_/Q to
                               u_capture.gen_lane[0].u_buffer.u_macro/B_BIST_ADDR[6]
   output_setup/shift/slow_1p08V_125C 26.337 ns

No layout change was needed. The worst shift setup path is now the enable
itself, with its 10 ns input budget, and shift hold equals the worst hold of
the block. The final figures stand in runs/ r19.
