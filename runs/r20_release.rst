..
   ----------------------------------------------------------------------------
   r20_release.rst  Release 1.0 sign-off from a clean checkout
   ----------------------------------------------------------------------------

r20 Release 1.0 sign-off from a clean checkout
==============================================

1 Run
-----

``make -j3 signoff RELEASE=--release`` ran on a clean clone of commit
61d6268 with an empty home folder, 8 threads a tool and the three per-corner
IR runs side by side. It synthesized and built the layout from the
repository, wrote the GDS, the views and the grid report, ran ``signoff run
--release`` and then every own check with its failing inputs. It took
27 minutes 57 seconds. The final DEF had the same checksum as that of run r19
in the working tree, and the built views equalled the committed ones.

2 Verdict
---------

The verdict and its figures, from the run's log:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  slack        63 of 63 items passed, 121 s
   PASS  clocks       24 of 24 items passed, 212 s
   PASS  mutants      2 of 2 items passed, 483 s
           note: survivor 107 (control): rtl/peq_mbist.sv:177: 'running && (element
           == LAST_ELEMENT)' stuck at 0, in the logic of u_mbist.bist_port_b
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed, 783 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        3 of 3 items passed
   PASS  record       17 of 17 items passed
   figures: bench_cycles_per_symbol=24 bench_post_cycles=466 synth_cells=33976
     die_area_um2=6.1246e+06 cell_area_um2=8.5535e+05 wire_length_um=3.5575e+06
     power_mw=43.865 period_ns=8.138 setup_slack_ns=0.55622 hold_slack_ns=0.096838
   SIGNOFF PASS douala_peq: 30 passed; not applicable: lock, frozen, levels, faults

Every other check passed. The own checks passed too: scan shift on all 8
chains, TopMetal2 spacing, IR and EM at every corner, the clock report in
every mode and corner, utilization of the L, the four-state reset check and
the views' completeness, and each failing-input test behaved (the clock
report's 5 of 5 cases among them).

3 Not covered
-------------

- The lock check had nothing to compare in the clone's folder. Run alone on a
  clone of the same commit beside the locked limits, it passed 2 of 2.
- At a release sign-off runs the DRC without the kit's extra rules. Run r19
  ran them on the same layout and passed.
- Density and metal fill, the SRAMs' insides in DRC and LVS, and the
  survivor above, which an extra bench catches outside a release, as the
  README lists.
