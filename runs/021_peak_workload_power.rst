Peak workload power, drop and current density
=============================================

The workload run already printed how many valid pixels rejected in both
passes, but over the whole run and not over the peak window that the
sign-off command's power check reads, and nothing showed that ``pt_in``
changed on every fabric cycle. The run now prints both over the window
and fails when either falls short (7a76e4a). It passed in the simulator and
in the sign-off command's bench check (``signoff run signoff/tarnow_pse.toml
--only bench``, 15 of 15 items):

.. code-block:: text

   workload: 4492 of 5120 pixels of the peak window (87.7%, 5120 valid) reject in both refit passes
   workload: pt_in unchanged in 0 of 4865 fabric cycles of the peak window, 144 of 144 bits changed, 71.8 bits a cycle

The scene and stimulus already did both, so they stay as they were. With
``pt_in`` driven on every other fabric edge only, the same run failed
(``pt_in held over 2432 of 4865 fabric cycles``), and that output is kept
as ``tests/cases/workload_pt_held.log``.

The activity comes from the bench on the routed netlist at gate level, on
the saved copy of the signed-off layout. The simulator writes net activity
only, and the timer's SAIF reader takes pins only, so a first try annotated
627 pins, all of them ports, and gave 19.9 mW at the typical corner.
``scripts/saif_pins.py`` now writes each net's activity onto its cell pins,
and every one of the 152,201 nets is annotated:

.. code-block:: text

   152201 of 152201 nets of the netlist's 145773 cells annotated (100.00%), 503397 pins written
   Total                1.8221e-01 6.2749e-02 3.2023e-05 2.4499e-01 100.0%

The first grid analysis (afaea1f) gave every instance 1.25 times its power
with ``set_pdnsim_inst_power`` and read 17.20 mV on VDD (1.43%) and 16.53 mV on
VSS, and the current density check on its currents failed on Metal1 and
Metal5 of both rails, up to 172.0% on a VSS rail. A run with every
instance's power set to zero still solved to 7.64 mV on VDD, so the set
power had been added to the timer's own, and the grid had carried 2.25
times the workload. The grid is now solved at the workload's own power and
its drops and currents are scaled by 1.25 afterwards (651e7e6). ``make
power-reports`` at 651e7e6 then gave:

.. code-block:: text

   PASS: VDD: worst drop 9.56 mV, 0.796% of 1.2 V against 1.5%
   PASS: VSS: worst drop 9.19 mV, 0.766% of 1.2 V against 1.5%
   PASS: VSS Metal1: worst 95.6% of the limit, 0.252 mA in 0.44 um at (2072.99, 1198.26)-(2073.22, 1198.26)
   22 passed, 0 failed

The same check on the sign-off run's own grid currents of this layout read
93.8% on that VSS segment and 69.0% on the worst VDD one, against 95.6%
and 69.2% here, so the two analyses agree to within 2%.

.. list-table::
   :header-rows: 1

   * - figure at 1.25 times peak
     - power set per instance
     - solved and scaled
   * - grid current (times the workload)
     - 2.25
     - 1.25
   * - drop, VDD and VSS (typical)
     - 17.20 mV, 16.53 mV
     - 9.56 mV, 9.19 mV
   * - worst Metal1, VDD and VSS (typical)
     - 124.6%, 172.0%
     - 69.2%, 95.6%
   * - worst Metal5, VDD and VSS (typical)
     - 120.3%, 119.5%
     - 66.8%, 66.4%
   * - worst Metal1 on VSS (fast)
     - 186.1%
     - 103.4%

At the fast corner's currents the VSS rail beside the trunk at
x = 2076.24 um reads 103.4% on four segments, and ``make power-em
POWER_IR_CORNER=fast`` fails there. The typical corner is the one judged,
as the limit is derated for 125 C and the fast corner is at -40 C, but that
rail has no margin left. The grid is unchanged in this run.

Not checked: the sign-off command's own drop figure, which stays the
signed-off one; the SRAM currents inside the macros, which enter the grid
at the abstracts' supply pins; dynamic drop. The reports ran on the saved
layout only, not on a fresh build.
