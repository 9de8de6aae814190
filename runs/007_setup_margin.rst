Setup margin and the SRAM branch roots
======================================

Two changes after :doc:`006_first_routed_gds`, both from the clock tree
stage on: setup is repaired with a margin of 0.1 ns after the tree and at
global route, and each SRAM branch starts with an ``sg13g2_buf_4`` on the
trunk, with a second one on the gradient-bank branch
(:doc:`004_macro_clock_branch`).

The SRAM clock now lands inside the window of design review R11 on the
routed block, read with sign-off's extraction in one-corner sessions:

.. list-table::
   :header-rows: 1

   * - corner
     - flops (min, mean, max)
     - SRAMs
     - lead of the SRAMs
     - worst SRAM input hold
   * - slow, before
     - 1.952, 2.050, 2.173
     - 0.936 to 1.130
     - 0.920 to 1.114
     - 0.378 (``A_DIN``)
   * - slow, after
     - 1.925, 2.019, 2.157
     - 1.152 to 1.245
     - 0.773 to 0.866
     - 0.306 (``A_DIN``)
   * - fast, before
     - 0.815, 0.862, 0.915
     - 0.476 to 0.568
     - 0.294 to 0.386
     - 0.094 (``A_DIN``)
   * - fast, after
     - 0.804, 0.843, 0.920
     - 0.552 to 0.605
     - 0.237 to 0.290
     - 0.036 (``A_DIN``)

The flow's own report, extracted, then met setup by 0.17 ns with no hold
violation, and the router closed with 0 violations. Sign-off did not agree:

.. code-block:: text

   FAIL  electrical   22 of 28 items passed, 342 s
         fail slew/func/slow_1p08V_125C: 2 pins over; worst u_table1_0.u_mem/A_BIST_ADDR[6]
           0.6245 ns (at most 0.5952), u_table1_1.u_mem/A_BIST_ADDR[6] 0.6245 ns (at most 0.5952)
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_sbank2.q[16]$_DFF_P_/Q
           311.9 fF (at most 300)
   FAIL  slack        61 of 63 items passed, 342 s
         fail setup/func/slow_1p08V_125C: -0.47654 ns (at least 0),
           u_mbist.expect2$_DFF_PP0_/Q_N to u_mbist.mismatch_held[11]$_DFF_PP0_/D;
           5 of 20730 endpoints miss, by 1.147 ns in all
   figures: period_ns=7.843 setup_slack_ns=-0.47654 hold_slack_ns=0.044848

The failing path goes through a chain of ``sg13g2_buf_1`` and
``sg13g2_inv_1`` repair cells on the BIST expect bit, which reaches 595
loads across the block, and ends in a gate that drives a long wire:

.. code-block:: text

     6  112.7867    0.7144    0.7337    5.7188 ^ rebuffer41708/X (sg13g2_buf_1)
     1  124.7164    1.7059    1.7050    7.4238 v _146272_/Y (sg13g2_nand3_1)

The failures of this run and of the one before lie on different nets, and
each is a small driver on a long routed wire. A margin on the estimate
before routing moves the failures rather than removing them, so the next
run repairs the routed design itself (:doc:`008_route_repair`).
