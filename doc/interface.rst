Interface
=========

This is what is seen at the ports and registers of ``tarnow_pse``. Function
and number formats are in :doc:`specification`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - ``clk_core``
     - in
     - 1
     -
     - north
     - core clock, 127.5 MHz
   * - ``clk_axi``
     - in
     - 1
     -
     - east
     - AXI4-Lite clock, ``clk_core`` divided by two, rising edges aligned
   * - ``clk_fab``
     - in
     - 1
     -
     - north
     - fabric clock, 100 MHz, asynchronous to both
   * - ``rst_core_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``rst_axi_n``
     - in
     - 1
     - async
     - east
     - AXI4-Lite reset, active low
   * - ``rst_fab_n``
     - in
     - 1
     - async
     - north
     - pass-through reset, active low
   * - ``smp_valid``
     - in
     - 1
     - ``clk_core``
     - north
     - sample beat valid (no ready)
   * - ``smp_sol``
     - in
     - 1
     - ``clk_core``
     - north
     - first beat of a surface line
   * - ``smp_data``
     - in
     - 96
     - ``clk_core``
     - north
     - eight 12-bit samples of one light, pixel ``8 (j mod 128) + t`` in bits ``[12t+11:12t]``
   * - ``na_valid``
     - out
     - 1
     - ``clk_core``
     - south
     - normal and albedo valid
   * - ``na_sol``
     - out
     - 1
     - ``clk_core``
     - south
     - pixel 0 of a line
   * - ``na_data``
     - out
     - 48
     - ``clk_core``
     - south
     - nx [11:0], ny [23:12], nz [35:24], albedo [47:36]
   * - ``ct_valid``
     - out
     - 1
     - ``clk_core``
     - south
     - curvature and texture valid
   * - ``ct_sol``
     - out
     - 1
     - ``clk_core``
     - south
     - column 0 of a line
   * - ``ct_data``
     - out
     - 32
     - ``clk_core``
     - south
     - curvature [15:0], texture [30:16], flag [31]
   * - ``s_axil_awaddr``
     - in
     - 16
     - ``clk_axi``
     - east
     - write address (bytes, bits [1:0] ignored)
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1, 1
     - ``clk_axi``
     - east
     - write address handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - ``clk_axi``
     - east
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``clk_axi``
     - east
     - byte strobes; a byte without its strobe is not written
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1, 1
     - ``clk_axi``
     - east
     - write data handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - ``clk_axi``
     - east
     - OKAY (0) or SLVERR (2)
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1, 1
     - ``clk_axi``
     - east
     - write response handshake
   * - ``s_axil_araddr``
     - in
     - 16
     - ``clk_axi``
     - east
     - read address
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1, 1
     - ``clk_axi``
     - east
     - read address handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - ``clk_axi``
     - east
     - read data, 0 with SLVERR
   * - ``s_axil_rresp``
     - out
     - 2
     - ``clk_axi``
     - east
     - OKAY (0) or SLVERR (2)
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1, 1
     - ``clk_axi``
     - east
     - read response handshake
   * - ``pt_in``
     - in
     - 144
     - ``clk_fab``
     - west
     - inspection-result bus in
   * - ``pt_out``
     - out
     - 144
     - ``clk_fab``
     - east
     - the same bus, two cycles later, ``pt_out[i]`` level with ``pt_in[i]``
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - scan mode, resets bypass their synchronizers
   * - ``test_se``
     - in
     - 1
     - static in each mode
     - south
     - scan enable, opens every clock gate
   * - ``test_si``, ``test_so``
     - in, out
     - 16, 16
     - per chain
     - south
     - scan chain ends; ``test_so`` is 0 until the chains are stitched
   * - ``test_mbist_en``
     - in
     - 1
     - async
     - south
     - starts memory BIST, synchronized into ``clk_core``
   * - ``test_mbist_done``, ``test_mbist_fail``
     - out
     - 1, 1
     - ``clk_core``
     - south
     - BIST finished, some macro failed

Port budgets and electrical environment
---------------------------------------

The budgets count from the mean arrival of each clock at the block's
registers. Every input is driven by an ``sg13g2_buf_4`` (the clocks by an
``sg13g2_buf_8``) and every output drives 20 fF, which covers the chip's
wire to its neighbour and one gate.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input delay (ns)
     - output delay (ns)
   * - samples
     - ``clk_core``
     - 3.5
     -
   * - normal and albedo, curvature and texture
     - ``clk_core``
     -
     - 3.1
   * - AXI4-Lite
     - ``clk_axi``
     - 7.8
     - 7.8
   * - pass-through
     - ``clk_fab``
     - 4.0
     - 4.5

The skew that the chip must hold between ``clk_axi`` and ``clk_core`` is
given in :doc:`integration`.

Sample stream
-------------

The stream has no backpressure. Line framing, the bank mapping and the
exact cycles from the last beat of a line to its outputs are given in
:doc:`specification`.

After ``rst_core_n`` rises, RUN is clear, so no beat is taken until a
write sets it. A beat can be taken at the third ``clk_core`` edge after the
handshake edge of the write that sets RUN, and not before.

Normal and albedo stream
------------------------

One beat per pixel, in pixel order, ``na_sol`` with pixel 0. There is no
backpressure. An invalid pixel leaves as all zeros.

Curvature and texture stream
----------------------------

One beat per pixel of line ``n-1``, 24 cycles after the beat of the same
column of line ``n`` on the ``na`` stream, ``ct_sol`` with column 0.

AXI4-Lite slave
---------------

The slave takes one transfer at a time. While it is idle, the core is out
of reset and no response is owed, it samples the valid inputs at each
``clk_axi`` edge:

- with ``s_axil_awvalid`` and ``s_axil_wvalid`` both high, it raises
  ``s_axil_awready`` and ``s_axil_wready`` for one cycle, and both
  handshakes happen at the next edge;
- otherwise, with ``s_axil_arvalid`` high, it raises ``s_axil_arready`` for
  one cycle.

A read and a write offered together are therefore answered write first,
and while a write's address or data is still missing, a read goes ahead.
The response (``s_axil_bvalid`` or
``s_axil_rvalid``) rises with the third ``clk_axi`` edge after the handshake
edge, for every address and every outcome, and falls at the edge at which
its ready is high. The slave samples the valids again from the edge after
that.

Counting from the handshake edge H, the core takes a transfer at the
``clk_core`` edge H+1. A write is performed at H+2, the edge at which a
table write also reaches the table macros, and a register read returns the
value from before H+2.

Resets and the AXI4-Lite port
-----------------------------

.. list-table::
   :header-rows: 1

   * - event
     - what the port does
   * - ``rst_axi_n`` low
     - Ready and valid outputs are 0 from the first ``clk_axi`` edge on. A
       transfer that the core has taken completes inside the core, and its
       response is not sent.
   * - ``rst_axi_n`` rises before ``clk_axi`` edge A1
     - Valids are first sampled at A3 (at A1 in scan mode, where the
       synchronizer is bypassed), so the first handshake is at A4 (A2).
   * - ``rst_core_n`` low
     - No ready rises. A handshake that was already offered goes through.
       Its response is SLVERR when ``rst_core_n`` falls before the
       ``clk_core`` edge H+5, and the core's own answer when it falls
       later. A register write has no effect, since the reset clears the
       register. A table write has landed in all three copies when the reset
       falls after H+2, and has not when it falls earlier, whatever the
       response.
   * - ``rst_core_n`` rises before ``clk_core`` edge C1
     - The core is ready from C3 (from C1 in scan mode, where the
       synchronizer is bypassed). Valids are first sampled at the first
       ``clk_axi`` edge after that, and the handshake is at the next one.
       In scan mode a core reset pulse must span a ``clk_core`` edge.

Register map
------------

Byte addresses. Every register is 32 bits, and unused bits read 0. In a
12-bit field ``s_axil_wstrb[0]`` writes bits [7:0] and ``s_axil_wstrb[1]``
bits [11:8], and in a table word each strobe writes its own byte. RUN is
written only with ``s_axil_wstrb[0]`` set, and a CTRL write without it
changes nothing and ends with OKAY.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - CTRL
     - rw
     - 0
     - [0] RUN
   * - 0x0004
     - STATUS
     - ro
     - 0x1
     - [0] DRAINED, [1] BIST_ACTIVE, [2] BIST_DONE, [3] BIST_FAIL, [5:4] LINE_COUNT,
       [6] LINE_ERROR
   * - 0x0008
     - SHADOW_LEVEL
     - rw, stopped
     - 0
     - [11:0]
   * - 0x000C
     - SAT_LEVEL
     - rw, stopped
     - 0xFFF
     - [11:0]
   * - 0x0010
     - T_SHADOW
     - rw, stopped
     - 0xFFF
     - [11:0]
   * - 0x0014
     - T_SPEC
     - rw, stopped
     - 0xFFF
     - [11:0]
   * - 0x0018
     - NZ_FLOOR
     - rw, stopped
     - 0
     - [11:0], two's complement
   * - 0x001C
     - LINE_ERRORS
     - ro
     - 0
     - [15:0] short lines, [31:16] extra beats, each saturating at 0xFFFF
   * - 0x0020
     - BIST_FAIL_MAP
     - ro
     - 0
     - [21:0], one bit a macro
   * - 0x0100 + 16 i + 4 c
     - LIGHT_i_c
     - rw, stopped
     - 0
     - [11:0], two's complement, light i (0 to 7), component c (0 to 2)
   * - 0x8000 + 0x2000 k + 32 row + 4 w
     - TABLE_k
     - rw, stopped
     - none
     - coefficients ``3w``, ``3w+1``, ``3w+2`` of the row in [9:0], [19:10], [29:20]

``rw, stopped`` means that a write is performed, and a table read
answered, only while RUN is clear, DRAINED is set and BIST is not active at
the edge at which the core takes the transfer. Otherwise the transfer ends
with SLVERR and changes nothing, and a read returns 0. Registers other than
tables read back at any time. A write to any table copy's window writes
that row and word of all three copies, and a read returns the named copy.
Coefficient ``j`` of a row is ``P[j/8][j mod 8]``.

Writes to STATUS, LINE_ERRORS or BIST_FAIL_MAP, transfers to unmapped
addresses (among them 0x0024 to 0x00FC, the fourth word of each light,
0x0180 to 0x7FFC and 0xE000 to 0xFFFC), and a CTRL write that the core
takes while BIST is active or at the edge at which BIST becomes active, end
with SLVERR and no effect. With a refit count of 1 the window of copy 2 is
unmapped and fail-map bits 18 to 21 read 0. A write that sets RUN from 0
clears the line count. The counters and the fail map are cleared only by
the core reset, and the fail map also when BIST starts.

The fail-map bits are: 0 to 7 the sample banks ``u_sbank0`` to ``u_sbank7``,
8 and 9 the gradient banks, 10 to 13 table copy 0, 14 to 17 copy 1, 18 to
21 copy 2.

LINE_ERROR is set by every short line and every extra beat, the events
that LINE_ERRORS counts, whether or not the count has saturated. It rises
at the same edge as the count and stays set until the core reset or the
next CTRL write that sets RUN from 0, which clears it at the edge at which
RUN rises. Firmware that starts a run with such a write can therefore read
STATUS after the run to learn whether that run met a bad line, without
reading LINE_ERRORS before and after.

DRAINED is set when RUN is clear, no beat is left in the sample writer, no
line is being read, and no pixel is in the fit, normalisation or surface
pipelines. A line whose curvature is still owed does not count, since that
curvature never leaves after a stop. At a BIST entry, a STATUS read whose
handshake is at T1 returns DRAINED and BIST_ACTIVE set.

Where requests meet
-------------------

Every row names the testbench runs (``+test=NAME``) that show it. BIST
entry is at edge T0 and BIST exit at edge X0 as defined in
:doc:`specification`, and H is the handshake edge of the transfer in
question.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
     - runs
   * - table write, table read, or a write of a level, threshold, nz floor
       or light vector, while RUN is set or the engine is not drained
     - SLVERR at the usual response edge, no change, streams unaffected
     - ``config_stream``
   * - table reads of the fit pipeline and table access over AXI4-Lite
     - never meet, because AXI4-Lite reaches the tables only while the
       engine is stopped and drained
     - ``config_stream``
   * - a table read back, then RUN set
     - the read-back leaves its row at the pins of the copy read, and the
       write that sets RUN makes copy 0 read again for the first pixel, so
       the stream is that of an engine that reads every table for every
       pixel
     - ``config_stream``, ``mbist``
   * - table write through one window
     - all three copies take the same row and word at the same edge
     - ``tables``
   * - write and read offered at the same ``clk_axi`` edge, to one register
       or one table word
     - write first, and the read returns the written value. The read is
       sampled at the edge after the write's response handshake.
     - ``tables``, ``axi_races``
   * - write address without its data, or data without their address, and
       a read
     - read first, answered with the old value. The write is sampled from
       the edge after the read's response handshake, once both its valids
       are high.
     - ``axi_races``
   * - writes to one register or table word back to back, with byte strobes
     - performed in order, and a byte without its strobe keeps the value of
       the write before
     - ``tables``
   * - CTRL written with RUN set while RUN is set
     - no change, the line count is not cleared, streams go on
     - ``restart``
   * - CTRL cleared and set again back to back while lines stream
     - The open line is abandoned and counted as short. Beats between the
       two writes are ignored, and beats after the second without
       ``smp_sol`` count as extra. The second write clears the line count.
       A line whose pixel 0 reached the surface unit before the clear
       finishes as it began, and one whose pixel 0 arrives after it is the
       first line after the start.
     - ``restart``
   * - RUN cleared in mid-line, or within two edges of a line's last beat
     - the open line is abandoned, complete lines leave whole, and DRAINED
       follows their last output
     - ``lines``, ``first_lines``, ``config_stream``
   * - a beat at the edge before RUN takes effect
     - ignored and not counted
     - every run that streams lines
   * - a beat with ``smp_sol`` while a line is open
     - the open line is abandoned, the new one starts
     - ``lines``
   * - ``rst_core_n`` with a read owed
     - SLVERR and 0, or the core's answer when the reset falls after H+5
     - ``resets``
   * - ``rst_core_n`` with a write owed, to a register or a table word
     - as given in the reset table above, for resets falling between H and
       H+6
     - ``axi_races``
   * - ``rst_core_n`` after the readies rise and before the handshake
     - the handshake goes through, SLVERR, and a table write does not land
     - ``resets``
   * - ``rst_axi_n`` alone during a write, at every phase of ``clk_core``
     - the write is lost before the core takes it, or lands whole after.
       A write answered OKAY has landed.
     - ``axi_reset``
   * - ``rst_axi_n`` alone after a read's handshake
     - no response, nothing changes, and the first access after the
       release is answered
     - ``resets``
   * - ``rst_fab_n`` alone while the pass-through bus runs
     - ``pt_out`` is 0 from the reset, and the bus runs again from F3 after
       the release
     - ``resets``
   * - ``rst_core_n`` alone in mid-line
     - valid and sol outputs clear, tables and banks keep their contents,
       and the first line after the restart sends no curvature
     - ``resets``, ``first_lines``
   * - BIST entry while lines stream
     - RUN clears, the open line is abandoned, a line completing at entry is
       not read out, and pixels in flight are dropped
     - ``mbist``
   * - BIST entry and a CTRL write
     - taken before T0, the write is performed and RUN is then cleared by
       BIST; taken at T0 or later, SLVERR
     - ``mbist``
   * - BIST entry and another configuration transfer (table write, table
       read, light vector, level)
     - taken before T0, performed or answered; taken at T0, either, and the
       response says which; taken from T1 on, SLVERR and no change
     - ``axi_races``, ``mbist``
   * - configuration during BIST, before and after ``test_mbist_done``
     - SLVERR and no change; registers other than tables read back
     - ``mbist``
   * - BIST exit and a table write
     - refused while BIST is active at the edge that takes it, up to
       X0 + 2, and performed from X0 + 3. The response says which.
     - ``axi_races`` shows both outcomes, but not the edge between them
   * - beats during BIST and at its exit
     - ignored
     - ``mbist``
   * - BIST and functional access to one macro
     - no access in the cycle before or after a change of ``A_BIST_EN``,
       which an assertion in each SRAM wrapper checks in every run
     - ``mbist``, ``axi_races``
   * - sample-bank reads of line n and writes of line n+2
     - never at one bank in one cycle, which an assertion in the bank
       reader checks in every run
     - ``workload``
   * - a short line or an extra beat, and the CTRL write that sets RUN
       from 0, at one ``clk_core`` edge
     - never meet. An error needs a beat taken while RUN was set, or an
       open line, and both end within two edges of RUN clearing, while
       the write that sets RUN again comes several edges later because
       each AXI4-Lite transfer takes several ``clk_core`` cycles. Were they
       to meet, LINE_ERROR would be set, so that it shows every error that
       LINE_ERRORS counts.
     - ``restart`` sets RUN again as soon as AXI4-Lite allows after the
       abandoned line. An assertion in the register block checks in every
       run that the two never meet.
   * - STATUS read taken at the edge at which LINE_ERROR rises
     - The read returns the value after edge H+1, the edge at which the
       core takes it, so it returns LINE_ERROR set, and a LINE_ERRORS read
       taken there returns the count with the error.
     - ``lines``
   * - read of STATUS or LINE_ERRORS while the value changes
     - The read returns the value after edge H+1, the edge at which the
       core takes it.
     - ``mbist`` checks one such edge, a STATUS read whose handshake is at
       T1 of a BIST entry, which must see DRAINED and BIST_ACTIVE set. No
       run checks LINE_ERRORS there.
   * - ``rst_core_n`` during BIST
     - BIST ends at once, without the idle cycles. No access is made in
       the cycle before or after the macros see ``A_BIST_EN`` change, and
       the macro contents are undefined.
     - ``mbist``, a core reset a third of a cycle after the first march
       access, the middle one and the last two, each followed by a table
       write read back from all three copies and, at the end, a whole BIST
       that passes
   * - ``rst_core_n`` and ``rst_axi_n`` together in mid-transfer
     - each acts as it does alone, and no response is sent
     - not simulated
