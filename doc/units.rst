Units
=====

The top ``tarnow_pse`` holds the units below and the 22 SRAM wrappers, and
wires them with plain assignments. Every unit of the core domain takes
``clk_core`` on its port ``clk``, the synchronized core reset ``rst_n`` (active low) and
``test_se``, which every clock gate passes to its cell. Edges in this page
count as in the pipeline table of :doc:`specification`.

SRAM wrappers
-------------

``pse_sram_512x64`` and ``pse_sram_256x64`` hold one macro each (instance
``u_mem``) and the pin-side register of its read data. A_DLY is tied high,
and A_BIST_CLK shares the clock net of A_CLK.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``clk``, ``test_se``
     - in
     - clock, scan enable
   * - ``men``, ``wen``, ``ren``, ``addr``, ``din``, ``bm``
     - in
     - functional port, straight to the macro pins
   * - ``bist_en``, ``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_addr``, ``bist_din``, ``bist_bm``
     - in
     - BIST port, straight to the macro's A_BIST pins
   * - ``q``
     - out
     - read data registered at the pins, loaded at the edge after a
       functional or BIST read, held otherwise

The 256x64 wrapper has 8-bit ``addr`` and ``bist_addr``. The register of
``q`` sits behind a ``pse_clock_gate`` whose enable is the read strobe of the
previous cycle, functional or BIST, so BIST compares in the same register as
the function.

Instances: ``u_sbank0`` to ``u_sbank7``, ``u_gbank0``, ``u_gbank1``,
``u_table0_0`` to ``u_table0_3``, ``u_table1_0`` to ``u_table1_3``,
``u_table2_0`` to ``u_table2_3``. Copy 2 sits in the generate block
``g_copy2``, which a refit count of 1 removes.

Small wrappers
--------------

``pse_clock_gate`` (``clk``, ``enable``, ``test_se``, ``gclk``) holds one
``sg13g2_slgcp_1``. ``pse_reset_sync`` (``clk``, ``rst_in_n``,
``test_mode``, ``rst_out_n``) is a two-flop synchronizer with asynchronous
assertion, bypassed while ``test_mode`` is high. ``pse_sync`` (``clk``,
``rst_n``, ``d``, ``q``) is a two-flop synchronizer for a level.

Sample path
-----------

``pse_sample_writer`` takes ``smp_valid``, ``smp_sol``, ``smp_data``,
``run`` and ``bist_active``. It registers the beat at the ports (edge E),
counts beats, and drives the functional write ports of the eight sample
banks from a second register stage (write at E + 2). It gives
``line_done`` (one cycle, at E + 2, with ``line_set``, the set just
filled), ``line_open``, and the short-line and extra-beat counts.

``pse_bank_reader`` starts on ``line_done``, reads word ``a`` of the four
banks of that set at E + 4 + 2a, and from their ``q`` restores the light
order into the sample register (edge 2 for the even pixel, 3 for the odd).
It gives ``pix_valid``, ``pix_sol`` and ``pix_samples[95:0]`` (light ``i``
in bits ``[12i+11:12i]``), the sample register's input
``pix_samples_next[95:0]``, and ``busy``. The functional ports of the sample
banks are muxed here: the reader takes the writer's enables and addresses
and drives the banks.

Pixel pipeline
--------------

``pse_pixel_pipe`` (parameter ``REFITS``, 1 or 2) holds ``pse_fit`` (one
for each table copy), ``pse_refit_select`` (one for each pass),
``pse_normalize``, the sample and mask delay lines, the read skip of copy 0
and the ``na`` output register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``pix_valid``, ``pix_sol``, ``pix_samples[95:0]``
     - in
     - pixels from the sample register
   * - ``pix_samples_next[95:0]``
     - in
     - the sample register's input, for copy 0's read decision
   * - ``flush``
     - in
     - clears every valid bit (BIST entry)
   * - ``run``, ``run_start``
     - in
     - RUN, and the write that sets it from 0 to 1
   * - ``shadow_level``, ``sat_level``, ``t_shadow``, ``t_spec``
     - in
     - 12 bits each
   * - ``light[287:0]``
     - in
     - component ``c`` of light ``i`` in bits ``[12(3i+c)+11 : 12(3i+c)]``
   * - ``tab_ren[2:0]``, ``tab_addr[23:0]``
     - out
     - read strobe and row of copy ``k`` (``tab_addr[8k+7:8k]``), driven
       straight from the mask logic so that the macro captures them at
       edges 3, 10 and 17. The strobe of copy 0 is low for a pixel whose
       row is already at the copy's pins
   * - ``tab_q[719:0]``
     - in
     - the ``q`` of the four wrappers of copy ``k``, wrapper ``m`` in bits
       ``[240k + 60m + 59 : 240k + 60m]``, coefficient ``j`` of the row in
       bits ``[10j+9:10j]`` of the 240
   * - ``na_valid``, ``na_sol``, ``na_data[47:0]``
     - out
     - the output register, loaded at edge 33
   * - ``na_flag``
     - out
     - pixel invalid or ``s = 0``, loaded with ``na_data``
   * - ``busy``
     - out
     - a valid pixel is in the pipeline

``pse_read_skip`` keeps the row that a copy read last and a valid bit
beside it. Its ``repeated`` output compares ``next_addr`` with the row held
once this edge's read (``read``, ``read_addr``) is made, and copy 0
registers it at edge 2 as the next pixel's decision. ``clear``
(``run_start``) and the core reset clear the valid bit (``holding``). Two
assertions check that it is clear after a reset and at the edge after RUN
rises.

Surface unit
------------

``pse_surface`` takes the ``na`` output register (``na_valid``, ``na_sol``,
``na_data``, ``na_flag``), ``nz_floor``, ``line_clear`` (one cycle: RUN set
from 0, or the end of BIST) and ``flush``. It drives the functional ports of
``u_gbank0`` and ``u_gbank1`` (``gbank0_men`` or ``gbank1_men``, ``_wen``, ``_ren``,
``_addr[8:0]``, ``_din[63:0]``, ``_bm[63:0]``, each from a flop) and reads
their ``q`` (``gbank0_q[63:0]``, ``gbank1_q[63:0]``). Both banks read word ``w`` at the edge
``t + 8``, where ``t`` loads the ``na`` register with pixel ``2w``, and the
bank of line ``n-2`` is written at ``t + 9``. It gives ``ct_valid``,
``ct_sol``, ``ct_data[31:0]`` from its output register, loaded 24 edges after
the ``na`` beat of the same column of the next line, with ``busy`` and
``line_count[1:0]``.

Configuration
-------------

``pse_axil_slave`` runs on ``clk_axi`` with its own synchronized reset. It
hands a request (``req``, ``req_write``, ``req_addr[15:2]``,
``req_wdata[31:0]``, ``req_wstrb[3:0]``) to the core and takes back
``done``, ``resp_err``, ``resp_rdata[31:0]``, ``link_up`` and
``link_ready``, and gives the core ``axi_toggle``, which toggles at every
``clk_axi`` edge. Each ready port is the slave's offer register ANDed with
``link_ready``. ``req`` and the response registers are reset synchronously,
the address and data registers not at all.

``pse_regs`` runs on ``clk_core``. It captures a request in one cycle,
performs it, and raises ``done`` at the third edge after the capture. It
holds CTRL, the levels, thresholds, light vectors and counters, and drives
the configuration port of the tables (``cfg_tab_*``, with
``cfg_tab_select`` naming the macro of a row, and ``tab_q`` for read-back), which the top muxes
onto the wrappers' functional ports while the engine is stopped and
drained.

Memory BIST
-----------

``pse_mbist`` takes the synchronized ``test_mbist_en``, drives the BIST
ports of all 22 wrappers (``bist_men_small`` for the 256x64 ones, off while
address bit 8 is set), compares their ``q`` (``mem_q[1407:0]`` in fail-map
order) one cycle after each read,
and gives ``bist_active`` (functional accesses stopped), ``bist_flush``
(one cycle at entry), ``bist_end`` (one cycle at exit), ``fail_map[21:0]``,
``test_mbist_done`` and ``test_mbist_fail``.

Pass-through
------------

``pse_passthrough`` holds the two ``clk_fab`` register stages of the
144-bit bus, with its own synchronized reset.
