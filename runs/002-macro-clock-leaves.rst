Run 002: register file clock pins on the register tree
=======================================================

The first clock tree took the 28 clock pins of the register files off the clock net before
``clock_tree_synthesis`` and joined each macro's pins to the net of the nearest leaf buffer after
it. The tree itself was good, but the macros were not:

.. code-block:: text

   [INFO CTS-0901]  Latency 245.2 - 264.5 ps, skew 19.3 ps, largest slew at a register 60.1 ps
   852.1  852.1   clock network delay (propagated)
   1258.7    0.0  852.1 ^ u_checkpoint_store.g_macro[11].u_regfile.u_macro/rclk (fakeregfile_32x46)
   -423.8   slack (VIOLATED)

Cause
-----

The register files' Liberty gives ``rclk`` and ``wclk`` 0.025 pF each, so one macro loads a net
with 50 fF, as much as a full leaf of 64 flops. Macros of one stack found the same nearest leaf,
and that leaf then drove several times its own load. The macro clock came 600 ps after the flops,
every macro read path missed setup and every macro write path missed hold.

Fix
---

Each macro now gets a leaf of its own: a buffer of the nearest ungated leaf buffer's master,
placed 2 um in front of the macro's pin edge and driven from that leaf buffer's input net, so that
it stands at the same level of the tree as the flops' leaves.

.. list-table::
   :header-rows: 1

   * - figure (SS setup, FF hold)
     - macros on leaf nets
     - a leaf buffer per macro
   * - macro clock arrival, SS
     - 852 ps
     - 340 ps
   * - setup WNS after the tree, before repair
     - -423.8 ps
     - +37.2 ps
   * - hold WNS after the tree, before repair
     - -500.7 ps
     - -33.5 ps
   * - after setup and hold repair
     - not run
     - +8.3 ps, +9.3 ps, 4,022 hold buffers

Open
----

The macros still reach their clock about 70 ps after the mean of the flops at SS (350 ps against
280 ps on global routes), because each macro buffer drives its 50 fF from one level above the
leaves. Sign-off does not hold macros to the port-register window, and the write paths gain the
70 ps, but the read paths lose it. A buffer one level higher in the tree would bring the macros
in line.

.. image:: 002-macro-clock-leaves.png
