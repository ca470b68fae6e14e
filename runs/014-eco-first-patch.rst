Run 014: first ECO of release 1.1, cones copied down to equal nets
==================================================================

The first whole run of the ECO stages (``make eco-final``) on release 1.0's routed database, rebuilt at commit
9d356fe's RTL and flow in the working build folder, with the ECO scripts as they stood in the working tree before
commit 4d060c9. The patch copied the changed and new registers' fan-in cones from the patched synthesis and stopped
at every net proved equal to an existing one (simulation and SAT).

The stages ran through in about 5 minutes at ``THREADS=8``, with no router or antenna violation, and timing held::

   cells added 559
   cells removed 288
   nets routed again 1371
   router violations 0
   eco_route func_slow  setup     24.7 tns        0.0 hold    16.4 hold_tns      0.0
   eco_route func_fast  setup    267.6 tns        0.0 hold     8.9 hold_tns      0.0

The patch was too large. Of its 495 copied cells, about 325 rebuilt the configuration read path's OR trees, which the
new synthesis had structured differently, so few of their nets equalled old ones and the old trees were swept (288
gates). With the repair buffers the ECO added 650 cells, against the goal of at most 500 (twice the estimate of 250).
Sign-off's frozen check, run alone before the exceptions were written, failed as expected on the removed gates and
the new flops::

   FAIL  frozen       4 of 6 items passed, 244 s
         fail placement: 288 changes: _053996_ (removed), _055380_ (removed), _059567_ (removed), ...
         fail clock_tree: 64 changes: u_cap_controller.bound_last_q[0][0]$_SDFFE_PP0P_ (added), ...

Fix. The patch now rectifies: where a changed net is an existing net plus a small term, it builds only the term from
cheap new nets (the address decode and the new counters) and combines it with the existing net, each case proved by
SAT before use (run 015).

.. image:: 014-eco-first-patch.png

The layout after the ECO, with the 650 new cells in green, south-east of the middle beside the configuration logic.
Not run on this layout: the rest of sign-off.
