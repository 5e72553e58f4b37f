.. ==========================================================================
.. interface.rst  Limestone-DSE ports, registers and transfer rules
.. ==========================================================================

=====================================
Limestone-DSE interface specification
=====================================

1. Ports
========

All data ports are sampled and driven on the rising edge of their clock. The
AXI4-Stream and AXI4-Lite handshakes follow the AXI4 protocol: a transfer
takes place on an edge where valid and ready are both high, and a source holds
its payload while valid is high and ready is low.

1.1 Clocks and resets
---------------------

============= === ===== ====================================================
Port          Dir Width Description
============= === ===== ====================================================
``clk``       in  1     core clock, 133 MHz
``rst_n``     in  1     core reset, active low
``clk_cfg``   in  1     configuration clock, 66.5 MHz, rising edges on every
                        second rising edge of ``clk``
``rst_cfg_n`` in  1     configuration reset, active low
============= === ===== ====================================================

1.2 Pattern stream (AXI4-Stream slave, ``clk``)
-----------------------------------------------

============== === ===== ===================================================
Port           Dir Width Description
============== === ===== ===================================================
``pat_tdata``  in  64    16 pattern pixels, column ``16b+i`` in bits
                         ``4i+3:4i``
``pat_tvalid`` in  1     beat valid
``pat_tlast``  in  1     last beat of a pattern row
``pat_tuser``  in  1     first beat of a frame's pattern
``pat_tready`` out 1     beat accepted; low while idle or in reset
============== === ===== ===================================================

1.3 Pixel stream (AXI4-Stream master, ``clk``)
----------------------------------------------

============== === ===== ===================================================
Port           Dir Width Description
============== === ===== ===================================================
``pix_tdata``  out 32    8 pixels, column ``8w+i`` in bits ``4i+3:4i``
``pix_tvalid`` out 1     beat valid; low in reset
``pix_tlast``  out 1     last beat (word 255) of a row
``pix_tuser``  out 1     first beat of a frame (row 0, word 0)
``pix_tready`` in  1     beat accepted
============== === ===== ===================================================

A frame is ``FRAME_ROWS`` rows of 256 beats, in row order and in ascending word
order. ``pix_tvalid`` may fall between beats.

1.4 Through bus (``clk``)
-------------------------

============ === ===== ====================================================
Port         Dir Width Description
============ === ===== ====================================================
``xbus_i``   in  128   exposure bus from the engine to the west
``xbus_o``   out 128   ``xbus_i`` of exactly two ``clk`` cycles earlier
============ === ===== ====================================================

1.5 Configuration (AXI4-Lite slave, ``clk_cfg``)
------------------------------------------------

============================ === ===== ======================================
Port                         Dir Width Description
============================ === ===== ======================================
``cfg_awvalid``              in  1     write address valid
``cfg_awready``              out 1     write address ready
``cfg_awaddr``               in  12    write byte address
``cfg_awprot``               in  3     ignored
``cfg_wvalid``               in  1     write data valid
``cfg_wready``               out 1     write data ready
``cfg_wdata``                in  32    write data
``cfg_wstrb``                in  4     byte strobes
``cfg_bvalid``               out 1     write response valid
``cfg_bready``               in  1     write response ready
``cfg_bresp``                out 2     OKAY (00) or SLVERR (10)
``cfg_arvalid``              in  1     read address valid
``cfg_arready``              out 1     read address ready
``cfg_araddr``               in  12    read byte address
``cfg_arprot``               in  3     ignored
``cfg_rvalid``               out 1     read data valid
``cfg_rready``               in  1     read data ready
``cfg_rdata``                out 32    read data
``cfg_rresp``                out 2     OKAY (00) or SLVERR (10)
``cfg_irq``                  out 1     interrupt, active high, level
============================ === ===== ======================================

1.6 Test
--------

============== === ===== ===================================================
Port           Dir Width Description
============== === ===== ===================================================
``test_mode``  in  1     selects the scan clocks, bypasses the reset
                         synchronizers, holds macros disabled
``scan_en``    in  1     shift enable
``scan_in``    in  16    chain inputs
``scan_out``   out 16    chain outputs, low unless ``test_mode``
``clk_scan0``  in  1     scan clock of group 0 (to ``clk_scan3``)
============== === ===== ===================================================

``test_mode`` and ``scan_en`` are held low in functional operation. A shift
leaves scan data in every register, the die table's ``VALID`` bits included.
After ``test_mode`` falls, both resets are held as at power-up and all 16
table entries are written again.

2. Registers
============

The registers are 32 bits wide at word addresses. The two address bits below
the word are ignored. A write uses ``cfg_wstrb`` byte by byte. Bits not
listed read as 0 and ignore writes. A read of CTRL returns 0, and a write to
STATUS or BIST_RESULT is ignored, both with OKAY. An access to an address
that is not listed returns SLVERR, reads 0 and writes nothing.

2.1 Map
-------

====== ============== ====== ==============================================
Offset Name           Access Reset
====== ============== ====== ==============================================
0x000  CTRL           W      0
0x004  STATUS         R      see fields
0x008  IRQ_STATUS     R/W1C  0
0x00C  IRQ_ENABLE     R/W    0
0x010  FRAME_ROWS     R/W    0
0x014  PAT_BEATS      R/W    0x7F
0x018  BIST_RESULT    R      0, cleared by ``rst_n`` alone
0x100  DIE_TABLE      R/W    none; entry ``i`` at ``0x100 + 16i``
====== ============== ====== ==============================================

2.2 Fields
----------

========================= ====== =========================================
Field                     Bits   Description
========================= ====== =========================================
CTRL.START                0      1 starts a frame if STATUS.READY is 1 and
                                 FRAME_ROWS is not 0; otherwise ignored
CTRL.BIST_START           1      1 starts a BIST run if STATUS.READY is 1;
                                 otherwise ignored
STATUS.BUSY               0      a frame is running
STATUS.BIST_BUSY          1      a BIST run is in progress
STATUS.READY              2      the core is out of reset, its output
                                 buffers are clear, and neither a frame nor
                                 a BIST run is in progress
IRQ_STATUS.FRAME_DONE     0      the last beat of a frame was accepted
IRQ_STATUS.BIST_DONE      1      a BIST run ended
IRQ_STATUS.PAT_ERR        2      a pattern stream framing error (section 3.3)
IRQ_STATUS.TABLE_ERR      3      a die-table write was refused
IRQ_ENABLE                3:0    enables for the IRQ_STATUS bits
FRAME_ROWS                15:0   output rows in a frame
PAT_BEATS                 6:0    beats per pattern row, less one
BIST_RESULT.FAIL          13:0   fail bit per macro (plan, section 9)
BIST_RESULT.VALID         16     a BIST run has completed since the last
                                 core reset
========================= ====== =========================================

``cfg_irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set. A
write of 1 to CTRL.START and CTRL.BIST_START together starts the frame only,
and nothing when FRAME_ROWS is 0.

STATUS.BUSY reads 1 from the ``clk_cfg`` edge after the one that accepts the
START write. A STATUS read accepted on the START's own edge returns the status
before it, with BUSY at 0 and READY at 1.

Events of the core reach the registers with the latencies below. ``T`` is the
``clk`` edge of the event, and a bit is set on a ``clk_cfg`` edge, where
``cfg_irq`` rises with it when the bit is enabled.

========================== ============================ ========================
Event at ``clk`` edge T    IRQ_STATUS bit               STATUS
========================== ============================ ========================
Last pixel beat of a       FRAME_DONE on the first      BUSY 0 and READY 1 from
frame taken                ``clk_cfg`` edge from T+2    edge T+2
Beat with a framing error  PAT_ERR on the first         unchanged
taken                      ``clk_cfg`` edge from T+1
BIST run ends, with a      BIST_DONE on the first       BIST_BUSY 0 from the
two-cycle done pulse from  ``clk_cfg`` edge from T+1    ``clk_cfg`` edge after
edge T                                                  the one that sets
                                                        BIST_DONE, READY 1 from
                                                        edge T+260
Die-table write refused    TABLE_ERR on the edge that   unchanged
                           refuses it
========================== ============================ ========================

READY waits after a BIST run for the clear of the output buffers (plan,
section 5.4). A STATUS read accepted on the edge that sets BIST_DONE still
returns BIST_BUSY at 1.

2.3 Die table
-------------

Entry ``i`` occupies four words at ``0x100 + 16i``. The fields are defined in
the plan, section 2.2.

====== ======= ==========================================================
Word   Bits    Field
====== ======= ==========================================================
+0x0   7:0     ``X0``
+0x0   15:8    ``WM1``
+0x0   31:16   ``Y0``
+0x4   11:0    ``HM1``
+0x4   17:12   ``SX``
+0x4   21:18   ``SY``
+0x4   31      ``VALID``
+0x8   11:0    ``SH``
+0x8   27:16   ``SV``
+0xC   5:0     ``OL``
+0xC   13:8    ``OR``
+0xC   21:16   ``OT``
+0xC   29:24   ``OB``
====== ======= ==========================================================

The die table has no reset. A write while a frame or a BIST run is in
progress, counted from the CTRL write that started it, returns SLVERR,
changes nothing and sets IRQ_STATUS.TABLE_ERR. Reads are always allowed.

3. Where requests meet
======================

3.1 AXI4-Lite
-------------

The write and read channels are independent. A write is accepted when both
its address and its data have arrived, and ``cfg_awready`` and ``cfg_wready``
rise together for that cycle. The ready signals rise on the ``clk_cfg`` edge
that first sees the valid signals high with no response of that channel
outstanding, so a transfer is accepted on the next edge. The response
(``cfg_bvalid``, or ``cfg_rvalid`` with the data) rises on the edge that
accepts the transfer and can be taken on the edge after it. One write and one
read are outstanding at most.
When a read and a write to the same register are accepted on the same edge,
the read returns the value from before the write. A W1C write to IRQ_STATUS
on the same edge as a new event leaves the new event's bit set. Registers are
32 bits wide and word-addressed: address bits 1 and 0 and the ``cfg_awprot``
and ``cfg_arprot`` inputs are not read.

3.2 Die table and engine
------------------------

The engine reads the die table throughout a frame, and the table refuses
writes while the frame runs (section 2.3), so the engine always sees the table
as it was at START.

3.3 Pattern stream and cache
----------------------------

The pattern rows, their order and their framing are defined in the plan,
section 4. When ingest and the pass-one reader want one cache macro in the
same cycle, the reader is served and the beat waits with ``pat_tready`` low.

3.4 Merge
---------

Consecutive writes of the merge to one output word combine as if each had been
written and read back before the next: the word ends with the larger level of
each pixel.

4. Resets at the ports
======================

A reset pin reaches its domain through two flip-flops (plan, section 8.1),
so the domain's registers reset on the third rising edge of its clock at
which the pin is low. ``pat_tready`` and ``pix_tvalid`` keep their values up
to the third rising ``clk`` edge at which ``rst_n`` is low, and a transfer
offered on one of those three edges completes. The engine takes a pattern
beat of the first two edges and discards one of the third with the stopped
frame (plan, section 8.2). Both ports are low from the third edge until two
``clk`` cycles after release, and after that while the engine is idle. A
beat offered in the first cycle after release waits and is taken later.

In the same way ``cfg_awready``, ``cfg_wready``, ``cfg_arready``,
``cfg_bvalid``, ``cfg_rvalid`` and ``cfg_irq`` keep their values up to the
third rising ``clk_cfg`` edge at which ``rst_cfg_n`` is low, and are low from
that edge until two ``clk_cfg`` cycles after release. An access offered in
the first cycle after release waits and is taken later. A master drops its
valid signals in reset, so an address that meets a high ready only as
``rst_cfg_n`` asserts is not taken, and no response rises while ``rst_cfg_n``
is asserted.

``xbus_o`` follows ``xbus_i`` by two cycles through either reset.
