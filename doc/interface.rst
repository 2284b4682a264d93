Warkworth-PZR interface
=======================

This document specifies what is seen at the ports and registers of ``pzr``, cycle by cycle where it matters. The
function behind them is in *Warkworth-PZR specification*. Every input is sampled into a register at the block's edge,
and every output is driven by a register. The ports are those of release 2.0, and releases 1.1 and 1.2 have the same.
The registers are those of release 2.0 with one more field, MARGIN bit 11 (``needs_core``), which release 2.1 adds,
and the three registers of the memory test at 0x28 to 0x30, which release 4.0 adds.

Ports
-----

=========================  =====  =====  ============  =====  =====================================================
Port                       Dir    Width  Clock         Edge   Use
=========================  =====  =====  ============  =====  =====================================================
``core_clk``               in     1                    south  core clock, 120.24 MHz
``core_rst_n``             in     1      core_clk      south  core reset, synchronous, active low
``axi_clk``                in     1                    south  AXI clock, 60.12 MHz, rising edges on every second
                                                              ``core_clk`` rising edge
``axi_rst_n``              in     1      axi_clk       south  AXI reset, synchronous, active low
``link0_data`` to          in     32     core_clk      west   strip words, links 0 to 3 for X and 4 to 7 for Y
``link7_data``
``link_start``             in     1      core_clk      west   high with word 0 of every crossing on all links
``trig_word``              out    48     core_clk      east   trigger word, 0 while ``trig_valid`` is low
``trig_valid``             out    1      core_clk      east   high for one cycle per valid crossing
``s_axi_awvalid``          in     1      axi_clk       south  write address valid
``s_axi_awready``          out    1      axi_clk       south  write address ready
``s_axi_awaddr``           in     8      axi_clk       south  byte address
``s_axi_wvalid``           in     1      axi_clk       south  write data valid
``s_axi_wready``           out    1      axi_clk       south  write data ready
``s_axi_wdata``            in     32     axi_clk       south  write data
``s_axi_wstrb``            in     4      axi_clk       south  byte strobes
``s_axi_bvalid``           out    1      axi_clk       south  write response valid
``s_axi_bready``           in     1      axi_clk       south  write response ready
``s_axi_bresp``            out    2      axi_clk       south  OKAY (0) or SLVERR (2)
``s_axi_arvalid``          in     1      axi_clk       south  read address valid
``s_axi_arready``          out    1      axi_clk       south  read address ready
``s_axi_araddr``           in     8      axi_clk       south  byte address
``s_axi_rvalid``           out    1      axi_clk       south  read data valid
``s_axi_rready``           in     1      axi_clk       south  read data ready
``s_axi_rdata``            out    32     axi_clk       south  read data
``s_axi_rresp``            out    2      axi_clk       south  OKAY (0) or SLVERR (2)
``scan_en``                in     1                    south  scan shift enable and clock-gate test enable
``scan_in``                in     8                    south  chain inputs; chains 0 to 6 on core_clk, 7 on axi_clk
``scan_out``               out    8                    south  chain outputs
=========================  =====  =====  ============  =====  =====================================================

The AXI4-Lite port has no protection signals. ``scan_en`` is low in functional operation.

Registers
---------

Addresses are byte addresses, decoded by bits 7:2. Bits 1:0 are ignored. Unlisted bits read 0 and ignore writes.

=======  ============  ======  =====  =======================================================  =========
Address  Name          Access  Bits   Field                                                    Reset
=======  ============  ======  =====  =======================================================  =========
0x00     CONTROL       W       0      COMMIT: write 1 to commit the staging registers          0
0x04     THRESHOLD     RW      7:0    X plane peak threshold                                   4
                               15:8   Y plane peak threshold                                   4
0x08     PEAK_CUT      RW      8:0    peak energy cut on the 3-strip energy                    12
0x0C     TOLERANCE     RW      8:0    largest mismatch of a core                               32
0x10     MARGIN        RW      10:0   ghost margin                                             16
                               11     ``needs_core``: the ghost flag is set only when the      0
                                      best assignment has a core
0x14     CORE_CUT      RW      9:0    core energy cut                                          40
0x18     DELAY         RW      6:0    delay code ``d``, an alignment delay of ``d+1``          0
                                      crossings
0x1C     STATUS        R/W1C   0      ``sync_error``: a ``link_start`` was out of phase or     0
                                      missing; write 1 to clear
                               1      ``synced``: a ``link_start`` was seen since core reset   0
                               2      ``filled``: the crossing read last was valid             0
                               3      ``commit_busy``: a commit waits for its response         0
0x20     TRIG_COUNT    R       31:0   trigger words emitted since core reset, wrapping         0
0x24     LINK_MASK     RW      7:0    bit ``k`` set masks link ``k``                           0
0x28     BIST_CONTROL  W       0      START: write 1 to start a memory test run                0
0x2C     BIST_STATUS   R       0      ``busy``: a run is going                                 0
                               1      ``done``: a run finished since core reset or the last    0
                                      START taken
                               2      ``fail``: a bank failed in the last run                  0
                               15:8   bit ``8+k``: bank ``k`` failed in the last run           0
0x30     BIST_FAIL     R       8:0    address of the first failing read                        0
                               11:9   element of that read, 1 to 5                             0
                               12     background of that read                                  0
                               15:13  lowest failing bank at that read                         0
=======  ============  ======  =====  =======================================================  =========

A masked link is still captured and delayed, and the peak finder takes its strips as zero (*Warkworth-PZR
specification*, section *Link mask*). LINK_MASK is part of the register map of release 2.0. Release 1.0 had no
register at 0x24 and answered a read or write of it with SLVERR and read data 0. BIST_CONTROL, BIST_STATUS and
BIST_FAIL are new in release 4.0, and release 3.0 answered an access to 0x28 to 0x30 with SLVERR and read data 0.

``needs_core`` lies in byte 1 of MARGIN and is written with ``s_axi_wstrb[1]``, together with bits 10:8, so a write
with ``s_axi_wstrb[0]`` alone leaves it. Its effect on the flag is given in *Warkworth-PZR specification*, section
*Core requirement of the flag*. Release 2.0 had no bit 11 in MARGIN, and the bit read 0 and ignored writes.

Reads of the RW registers return the staging values, not the values in force. A configuration takes effect only
through a commit, or through the implied commit that follows a core reset. Byte strobes apply per byte, and COMMIT
needs ``s_axi_wstrb[0]``. A write to CONTROL without bit 0 is an ordinary write with OKAY and no effect.

Responses
~~~~~~~~~

==========================================================  ======  =========================================
Access                                                      Resp    Effect
==========================================================  ======  =========================================
read or write of 0x00 to 0x30                               OKAY    as the table above
read of CONTROL or BIST_CONTROL                             OKAY    read data 0
write to TRIG_COUNT, BIST_STATUS or BIST_FAIL               SLVERR  none
START while a run is busy or the core is in reset           SLVERR  none (`Memory test`_)
read or write of 0x34 to 0xFF                               SLVERR  none; read data 0
==========================================================  ======  =========================================

AXI4-Lite timing
----------------

The slave handles one write and one read at a time. Every ready and valid output is a register. The rules below are
given per ``axi_clk`` edge, where a handshake is a valid and a ready both high at that edge.

Write
   ``s_axi_awready`` is high when the slave holds no write address, no write response is pending or withheld and the
   port is out of reset. ``s_axi_wready`` follows the same rule with the write data. The address and the data may
   arrive in either order or together. At the first edge at which the slave already holds both, the write is
   performed and ``s_axi_bvalid`` rises. Both readies are low from the edge of their handshake until the edge after
   the response handshake.

Commit
   A write of COMMIT is performed like any write, but its response is withheld until the core has applied it
   (`Commits`_). Until then no write address or data is accepted. Reads go on.

Start
   A write of START is withheld in the same way until the core answers it (`Memory test`_).

Read
   ``s_axi_arready`` is high when no read response is pending and the port is out of reset. ``s_axi_rvalid`` rises at
   the edge after the address handshake, and ``s_axi_rdata`` holds the register value from before that handshake edge.

Read and write of one register at one edge
   A read whose address handshake falls on the edge at which a write to the same register is performed returns the
   old value. A read handshaken at any later edge returns the new value.

Commits
-------

A commit takes effect at the first boundary edge after the core sees the request, and applies to the crossing read at
the next boundary edge and to every later one. Its response is given at the first ``axi_clk`` edge after that crossing
has loaded the output registers, valid or not. With the core synchronized, ``s_axi_bvalid`` rises at most 22 core
cycles after the edge at which the commit write is performed. With the core in reset or not yet synchronized, it
rises at the next ``axi_clk`` edge, one cycle later than for an ordinary write, and the implied commit applies the
values.

=====================================================  ===========================================================
Case                                                   Outcome
=====================================================  ===========================================================
second commit while one waits                          not accepted until the first is answered; each crossing
                                                       sees one complete configuration
write of a field while a commit waits                  not accepted until the commit is answered
core reset while a commit waits                        the commit is answered; its values apply by the implied
                                                       commit at the first ``link_start``
AXI reset while a commit waits                         the request and the response are dropped; a marker already
                                                       in the core finishes unanswered, and a new commit waits for
                                                       it
commit with the links silent after a core reset        answered at once, applied at the first ``link_start``
=====================================================  ===========================================================

Memory test
-----------

The memory test (*Warkworth-PZR specification*, section *Memory test*) is started by a write of START and read
through BIST_STATUS and BIST_FAIL.

START
   A write of START (BIST_CONTROL bit 0 with ``s_axi_wstrb[0]``) is performed like any write, but its response is
   withheld until the core has answered it, and until then no write address or data is accepted. The core answers at
   the first core edge after the write is performed, so ``s_axi_bvalid`` rises at the next ``axi_clk`` edge, one cycle
   later than for an ordinary write. The answer is OKAY when the core takes the START there: the edge is ``S``, the
   last result clears and the run starts. It is SLVERR, with no effect, when a run is busy at that edge or the core is
   in reset there, which includes a START performed at the ``axi_clk`` edge at which ``core_rst_n`` is sampled low. A
   write to BIST_CONTROL without bit 0 or without ``s_axi_wstrb[0]`` is an ordinary write with OKAY and no effect.

   The core sees a START only while it is armed. A write address handshake arms it, and every ``axi_clk`` edge at
   which the registered core reset is active disarms it. A START whose address handshake came before a core reset
   or during it, and which the core has not yet answered, is therefore answered SLVERR by the AXI registers at the
   next ``axi_clk`` edge, with no run. A START whose address handshake comes at the first ``axi_clk`` edge after the
   reset, or later, is taken as usual. This keeps a core reset released before the first AXI reset from taking a
   request out of the AXI registers' unreset state.

Status
   BIST_STATUS and BIST_FAIL are core registers, read like TRIG_COUNT with their values after the core edge before the
   read's address handshake. ``busy`` reads 1 from ``S`` until the done edge ``S + 10,256``, where ``done`` rises.
   A bank's fail bit and ``fail`` set three edges after the failing read, and BIST_FAIL holds the first failing read
   from then on. All of them clear at the next START taken and at a core reset.

==================================================  =========================================================
Case                                                Outcome
==================================================  =========================================================
START while a run is busy                           SLVERR; the run goes on and its result is kept
START during a core reset, or performed at the      SLVERR; no run
``axi_clk`` edge that samples ``core_rst_n`` low
START whose address handshake came before or        SLVERR from the AXI registers; no run
during a core reset, not yet answered by the core
core reset at or after ``S``                        the run stops and its result clears; ``done`` stays 0
AXI reset while START waits for its response        the response is dropped; a run taken goes on
AXI reset during a run                              the run goes on; its result is readable after the reset
START, or a status read, in the first cycle after   handled normally once the port is ready
either reset
START that the core answers at the done edge        SLVERR, since the run is busy up to that edge
START after the done edge                           a new run; the result of the last one clears at ``S``
==================================================  =========================================================

The procedure is to write START and wait for its response, then, if it is OKAY, poll ``BIST_STATUS.done`` with a
time limit of at least 10,256 core cycles (85.3 us at 120.24 MHz), and read the fail bits and BIST_FAIL. A core reset
during the run leaves ``done`` at 0, which the time limit catches.

Links and framing
-----------------

==============================================  =================================================================
Case                                            Outcome
==============================================  =================================================================
first ``link_start`` after core reset           synchronizes; the next edge is a boundary edge; the fill starts
``link_start`` early or late (out of phase)     realigns at once; ``sync_error`` sets; crossings in the pipeline
                                                leave with ``trig_valid`` low; the next ``d+1`` crossings too
``link_start`` missing                          ``sync_error`` sets; the phase runs on; no crossing is lost
``link_start`` doubled                          the second one is out of phase and realigns
delay code change                               crossings read before it stay valid; the next ``d+1`` do not
==============================================  =================================================================

Resets
------

================================================  ================================================================
Case                                              Outcome
================================================  ================================================================
``core_rst_n`` sampled low at edge ``k``          core logic reset from ``k+1``; ``trig_valid`` low after ``k+1``
``core_rst_n`` sampled high again at edge ``m``   core logic runs from ``m+1``; a ``link_start`` sampled at ``m`` or
                                                  later synchronizes
``axi_rst_n`` sampled low at ``axi_clk`` edge     every AXI ready output low after that edge; AXI logic reset,
``k``                                             and every valid output low, from ``k+1``
``axi_rst_n`` sampled high again at edge ``m``    readies rise after edge ``m+1``; the first handshake can fall on
                                                  edge ``m+2``
access in the first cycle after either reset      held by the master until ready, then handled normally
================================================  ================================================================

An AXI reset does not touch the core, and a core reset does not touch the AXI registers. No port accepts a transfer
while the logic behind it is in reset: the links are ignored, and the AXI readies are low.
