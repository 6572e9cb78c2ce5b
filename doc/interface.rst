Face detection engine: interface
================================

This is what the SoC sees of ``fde``: its ports, the two streams, the register
port and its registers, and the outcome wherever two requests can meet on one
address or resource. The function behind it is in the specification
(doc/plan.rst).

Ports
-----

=================  ===  =====  =========  =============================================
port               dir  width  clock      meaning
=================  ===  =====  =========  =============================================
clk                in   1                 core clock, 83.3 MHz
rst_n              in   1      async      core reset, active low
pix_valid          in   1      clk        a pixel-stream beat is offered
pix_ready          out  1      clk        the engine takes the beat
pix_data           in   32     clk        header or four pixels
pix_first          in   1      clk        the beat is a tile header
pix_last           in   1      clk        the beat is the tile's last pixel beat
det_valid          out  1      clk        a detection is offered
det_ready          in   1      clk        the CPU subsystem takes it
det_data           out  48     clk        the detection
reg_clk            in   1                 register-port clock, 25 MHz
reg_rst_n          in   1      async      register-domain reset, active low
reg_req            in   1      reg_clk    request level
reg_write          in   1      reg_clk    1 for a write, 0 for a read
reg_addr           in   12     reg_clk    word address
reg_wdata          in   32     reg_clk    write data
reg_ack            out  1      reg_clk    acknowledge level
reg_rdata          out  32     reg_clk    read data, valid while reg_ack is high
test_mode          in   1      static     1 in test: gates open, reset synchronizers bypassed
scan_en            in   1      static     1 while shifting
scan_in[6:0]       in   7      clk        inputs of scan chains 0 to 6
scan_in[7]         in   1      reg_clk    input of scan chain 7
scan_out[6:0]      out  7      clk        outputs of scan chains 0 to 6
scan_out[7]        out  1      reg_clk    output of scan chain 7
=================  ===  =====  =========  =============================================

The pixel stream's pins are on the north edge, all others on the south edge.
Port budgets count from the mean clock arrival at the block's registers:

=====================================  ==========  ===========  =========
ports                                  direction   func         shift
=====================================  ==========  ===========  =========
pix_valid, pix_data, pix_first,        in          4.8 ns       4.8 ns
pix_last, det_ready
pix_ready, det_valid, det_data         out         5.4 ns       5.4 ns
reg_req, reg_write, reg_addr,          in          20 ns        20 ns
reg_wdata
reg_ack, reg_rdata                     out         20 ns        20 ns
scan_in                                in          4.8 ns       10 ns
scan_out                               out         5.4 ns       10 ns
=====================================  ==========  ===========  =========

Bits 0 to 6 of the scan ports count from ``clk``, bit 7 from ``reg_clk``.

Every input is driven by a sky130_fd_sc_hd__buf_4 and every output drives
20 fF.

Pixel stream
------------

A beat is transferred on a rising edge of ``clk`` with ``pix_valid`` and
``pix_ready`` both high. ``pix_valid`` and the data must not change while a
beat waits. A tile is one header beat with ``pix_first`` high, then ``16 R``
pixel beats, the last with ``pix_last`` high.

========  ======  ==================================================
bits      field   meaning
========  ======  ==================================================
3:0       scale   pyramid level, copied into the detections
14:4      origin  column of the tile's column 0 in its level
21:15     width   valid columns ``W``, 20 to 64
31:22     rows    tile rows ``R``, 20 to 1023
========  ======  ==================================================

A pixel beat carries columns ``4k`` to ``4k + 3`` of one row, with column
``4k`` in bits 7:0 and column ``4k + 3`` in bits 31:24. Beat ``k`` of a row
(0 to 15) carries columns ``4k`` to ``4k + 3``, and rows come in order.

The engine counts the beats from the header's row count. A ``pix_last`` on
any other beat, a missing ``pix_last``, or ``pix_first`` on a pixel beat sets
``STATUS.FRAMING``, and the count still decides where the tile ends. Beats
between tiles without ``pix_first`` are accepted and dropped, and set
``STATUS.FRAMING``.

``pix_ready`` is low during a core reset, while the band is full, and from
the tile's last pixel beat until its last window row has retired and its
detections are in the FIFO. It is high at all other times, apart from 4
cycles after the last beat of a tile whose evaluation has ended or never
started, while the generator's pipeline empties (2 cycles after a header
with a row count of 0).

Detection stream
----------------

A detection is transferred on a rising edge of ``clk`` with ``det_valid`` and
``det_ready`` both high. Once ``det_valid`` is high it stays high, with the
same data, until the detection is taken.

========  ======  ======================================================
bits      field   meaning
========  ======  ======================================================
10:0      column  ``origin + x0``, modulo 2048
20:11     row     ``y0``
24:21     scale   from the tile header
26:25     pose    0 upright, 1 rolled +45 degrees, 2 rolled -45 degrees
47:27     score   the branch's last stage score, signed
========  ======  ======================================================

Register port
-------------

The port is a four-phase handshake on ``reg_clk``:

#. The CPU raises ``reg_req`` with ``reg_write``, ``reg_addr`` and, for a
   write, ``reg_wdata``, and holds them until ``reg_ack`` is high.
#. The engine performs the access and raises ``reg_ack``, with ``reg_rdata``
   valid for a read.
#. The CPU drops ``reg_req``.
#. The engine drops ``reg_ack``. The CPU raises the next request only after
   that.

``reg_ack`` rises within 8 ``reg_clk`` cycles of the first edge that samples
``reg_req`` high, and within 11 when synchronizers resolve late, at the
periods of 12 ns (``clk``) and 40 ns (``reg_clk``) and with no reset in
between. After a core reset it rises within 7 ``reg_clk`` cycles of the end
of the core's 16-cycle hold-off.

Registers
---------

Addresses are word addresses. Unmapped addresses read 0 and ignore writes.
Bits not listed read 0.

=============  ===============  ====  ===================================================
address        name             kind  content
=============  ===============  ====  ===================================================
0x000          ID               RO    0x0FDE0001
0x001          CONTROL          RW    bit 0 ENABLE, bit 1 LOADED; cleared by core reset
0x002          STATUS           RO    bit 0 RUNNING, bit 1 STOPPED, bit 2 REFUSED,
                                      bit 3 FRAMING, bits 12:8 FIFO level (0 to 16)
0x003          REG_STATUS       RO    bit 0 CORE_RESET; answered by the register domain
0x004          BUSY_CYCLES      RO    cycles counted for the throughput figure
0x005          EVALUATIONS      RO    classifier evaluations of groups
0x006          DETECTIONS       RO    detections emitted
0x010 - 0x013  SEQUENCE[q]      RW*   bits 4:0 first stage, bits 13:8 stage count
0x020 - 0x03F  STAGE_A[s]       RW*   bits 8:0 first classifier, bits 24:16 count - 1
0x040 - 0x05F  STAGE_B[s]       RW*   bits 20:0 stage threshold, signed
0x400 - 0x7FF  CLASSIFIER       RW*   word ``i``: 0x400 + 2i bits 31:0, 0x401 + 2i bits 63:32
=============  ===============  ====  ===================================================

RW* registers are the cascade. They are written only while
``STATUS.STOPPED`` is set.

=========  =======================================================================
STATUS     meaning
=========  =======================================================================
RUNNING    set when a tile with windows is taken with ``ENABLE`` and ``LOADED`` set
           and a stage in the sequence table; cleared when its last group has
           finished and its detections are in the FIFO, or when the sequencer stops
STOPPED    ``ENABLE`` and ``LOADED`` are not both set, and the sequencer is idle
REFUSED    a cascade write was refused since ``CONTROL`` was last written
FRAMING    the pixel stream broke its framing since ``CONTROL`` was last written
=========  =======================================================================

A write to ``CONTROL`` clears ``REFUSED`` and ``FRAMING``. The three counters
are 32 bits, wrap, and are cleared by a core reset only.

Where requests meet
-------------------

========================================  =====================================================
case                                      outcome
========================================  =====================================================
cascade write while a tile is evaluated   refused: acknowledged, not written, ``REFUSED`` set
classifier read while not stopped         returns 0
stage or sequence table read              always returns the table's contents
``ENABLE`` cleared during a tile          the group in progress finishes and emits its
                                          detections, no further group starts, the rest of
                                          the tile is accepted and dropped, ``STOPPED``
                                          follows
``ENABLE`` set during a tile              takes effect at the next tile header
header while the last tile is evaluated   ``pix_ready`` stays low until its last window row
                                          has retired and its detections are in the FIFO
pixel beat with the band full             ``pix_ready`` low until a window row retires
detection FIFO full                       the sequencer waits; nothing is dropped
``det_ready`` low for long                lanes, band and finally ``pix_ready`` stall
core reset, access finished by the core   may be acknowledged, with the data read before
                                          the reset
core reset, access not yet started        performed after the reset, and acknowledged
core reset, access acknowledged with      performed again if ``reg_req`` is still high when
``reg_req`` still high                    the hold-off ends
core reset, access in flight              never performed twice while its read data is
                                          being sampled (16-cycle hold-off after reset)
register reset, access seen by the core   the core completes it; its acknowledge is dropped
register reset, ``reg_req`` still high    taken as a new request after the reset; a write
                                          may be performed twice, which is harmless
``REG_STATUS`` during a core reset        answered, ``CORE_RESET`` = 1
``REG_STATUS`` right after a register     ``CORE_RESET`` reads 1 for two ``reg_clk`` cycles,
reset                                     while its synchronizer refills
other registers during a core reset       acknowledged after the core leaves reset
write and read of one band word           cannot happen: the generator stays behind the
                                          oldest row in use, and a feature with a cell width
                                          or height of 0 reads no corner
generator and lanes on a bank's port 0    generator first, then variance reads, then lanes
sequencer and CPU on classifier port 0    cannot meet: the CPU reaches it only when stopped
========================================  =====================================================
