Warkworth-PZR interface
=======================

This document specifies what is seen at the ports and registers of ``pzr``, cycle by cycle where it matters. The
function behind them is in *Warkworth-PZR specification*. Every input is sampled into a register at the block's edge,
and every output is driven by a register. The ports are those of release 2.0, and releases 1.1 and 1.2 have the same.
The registers are those of release 2.0 with one more field, MARGIN bit 11 (``needs_core``), which release 2.1 adds,
the three registers of the memory test at 0x28 to 0x30, which release 4.0 adds, and the three registers of the link
spy at 0x34 to 0x3C, which release 6.0 adds.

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
                                      missing. A write of 1 clears it at the core edge after
                                      the write is performed, unless an error sets it there
                               1      ``synced``: a ``link_start`` was seen since core reset   0
                               2      ``filled``: word 0 of the crossing read last was read    0
                                      with the fill complete and the banks driven by the
                                      function (loaded at the edge after that read, as 0 when
                                      a realignment falls on that edge)
                               3      ``commit_busy``: a commit waits for its response, set    0
                                      at the edge that performs the commit write and clear
                                      from the edge that loads its response or by an AXI
                                      reset
0x20     TRIG_COUNT    R       31:0   trigger words emitted since core reset, each counted     0
                                      from the edge that loads it, wrapping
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
0x34     SPY_CONTROL   R/W     0      write: FREEZE, 1 requests a freeze of the banks and 0    0
                                      its release; read: ``frozen``, a freeze is in force
                               5:4    read: number in its crossing of the last word written    0
                                      before the freeze (0 to 2), 3 when not synchronized; 0
                                      while not frozen
                               16:8   read: bank address of that word (the write pointer); 0   0
                                      while not frozen
0x38     SPY_ADDRESS   RW      8:0    word to read                                             0
                               14:12  bank to read                                             0
0x3C     SPY_DATA      R       31:0   the word at SPY_ADDRESS, read while frozen               0
=======  ============  ======  =====  =======================================================  =========

A masked link is still captured and delayed, and the peak finder takes its strips as zero (*Warkworth-PZR
specification*, section *Link mask*). LINK_MASK is part of the register map of release 2.0. Release 1.0 had no
register at 0x24 and answered a read or write of it with SLVERR and read data 0. BIST_CONTROL, BIST_STATUS and
BIST_FAIL are new in release 4.0, and release 3.0 answered an access to 0x28 to 0x30 with SLVERR and read data 0.
SPY_CONTROL, SPY_ADDRESS and SPY_DATA are new in release 6.0, and release 5.0 answered an access to 0x34 to 0x3C with
SLVERR and read data 0.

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
read or write of 0x00 to 0x3C                               OKAY    as the table above
read of CONTROL or BIST_CONTROL                             OKAY    read data 0
write to TRIG_COUNT, BIST_STATUS, BIST_FAIL or SPY_DATA     SLVERR  none
START while a run is busy, while frozen or the core is in   SLVERR  none (`Memory test`_)
reset
write of SPY_CONTROL without ``s_axi_wstrb[0]``             SLVERR  none
write of SPY_CONTROL during a core reset; a freeze while    SLVERR  none (`Link spy`_)
a run is busy
read of SPY_DATA while not frozen                           SLVERR  read data 0; no bank is read
read or write of 0x40 to 0xFF                               SLVERR  none; read data 0
==========================================================  ======  =========================================

AXI4-Lite timing
----------------

The slave handles one write and one read at a time. Every ready and valid output is a register. The rules below are
given per ``axi_clk`` edge, where a handshake is a valid and a ready both high at that edge. An output rises at the
edge that loads it high, and the master sees it from the next edge.

Write
   ``s_axi_awready`` is high when the slave holds no write address, no write response is pending or withheld and the
   port is out of reset. ``s_axi_wready`` follows the same rule with the write data. The address and the data may
   arrive in either order or together. At the first edge at which the slave already holds both, the write is
   performed and ``s_axi_bvalid`` rises. Each ready falls at the edge of its handshake, and both rise again at the
   edge of the response handshake.

Commit
   A write of COMMIT is performed like any write, but its response is withheld until the core has applied it
   (`Commits`_). Until then no write address or data is accepted. Reads go on.

Start and spy requests
   A write of START, and a write of SPY_CONTROL with ``s_axi_wstrb[0]``, is withheld in the same way until the core
   answers it (`Memory test`_, `Link spy`_).

Read
   ``s_axi_arready`` is high when no read response is pending and the port is out of reset. ``s_axi_rvalid`` rises at
   the edge of the address handshake, and ``s_axi_rdata`` holds the register value from before that edge. A read of
   SPY_DATA handshaken at ``A`` while a freeze is in force takes one ``axi_clk`` edge more: ``s_axi_rvalid`` rises at
   the next ``axi_clk`` edge (``A + 2`` in core edges), and ``s_axi_rdata`` holds the bank word at SPY_ADDRESS as
   SPY_ADDRESS stood before ``A`` (`Link spy`_). Such a read is in flight from ``A`` to ``A + 2``. A read of SPY_DATA
   handshaken while no freeze is in force is answered as any other read, with SLVERR and read data 0.

Write of SPY_ADDRESS and read of SPY_DATA at one edge
   A write of SPY_ADDRESS is not performed at an edge at which a read of SPY_DATA is handshaken while a freeze is in
   force. It is performed at the next ``axi_clk`` edge, so the read returns the word at the old address and a read handshaken after that returns
   the word at the new one. A write of SPY_ADDRESS performed at an earlier edge applies to the read.

Read and write of one register at one edge
   A read whose address handshake falls on the edge at which a write to the same register is performed returns the
   old value. A read handshaken at any later edge returns the new value.

Commits
-------

A commit takes effect at the first boundary edge at or after the core edge that follows the ``axi_clk`` edge
performing the write, and applies to the crossing read at the next boundary edge and to every later one. Its response
is given at the first ``axi_clk`` edge after that crossing has loaded the output registers, valid or not. With the
core synchronized, ``s_axi_bvalid`` rises at most 22 core cycles after the edge at which the commit write is
performed, or 24 when a realignment cuts the read of the marked crossing and moves the marker to a later one. While
``link_start`` keeps realigning, the response waits.

A commit that the core sees in reset, or after it up to and including the boundary edge that the first ``link_start``
makes (the edge after the one that samples it), is answered at once: ``s_axi_bvalid`` rises at the next ``axi_clk``
edge, one cycle later than for an ordinary write, and the implied commit applies the values.

=====================================================  ===========================================================
Case                                                   Outcome
=====================================================  ===========================================================
second commit while one waits                          not accepted until the first is answered; each crossing
                                                       sees one complete configuration
write of a field while a commit waits                  not accepted until the commit is answered
core reset while a commit waits                        answered at the first edge of the reset (``k + 1``, with
                                                       ``core_rst_n`` sampled low at ``k``), so ``s_axi_bvalid``
                                                       rises at the next ``axi_clk`` edge; its values apply by the
                                                       implied commit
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
   withheld until the core has answered it, and until then no write address or data is accepted. The core answers at the
   first core edge after the write is performed, so ``s_axi_bvalid`` rises at the next ``axi_clk`` edge, one cycle later
   than for an ordinary write. The answer is OKAY when the core takes the START there: the edge is ``S``, the last
   result clears and the run starts. It is SLVERR, with no effect, when a run is busy at that edge, a freeze is in force
   there (`Link spy`_) or the core is in reset there, which includes a START performed at the ``axi_clk`` edge at which
   ``core_rst_n`` is sampled low. A write to BIST_CONTROL without bit 0 or without ``s_axi_wstrb[0]`` is an ordinary
   write with OKAY and no effect.

   The core sees a START only while it is armed. The AXI registers take the registered core reset and a copy of it one
   core edge later. With ``core_rst_n`` sampled low at core edges ``k`` to ``b`` (``b = k`` for a reset of one cycle),
   the core logic is in reset at ``k + 1`` to ``b + 1``. Every ``axi_clk`` edge from ``k + 1`` to ``b + 2`` clears the
   arming held from before, and there is always at least one, so a reset of a single core cycle disarms at either phase
   of ``axi_clk``. A write address handshake arms START at any ``axi_clk`` edge at which the registered core reset is
   not active, which includes an edge at ``b + 2``, where only the later copy is active. After the reset the first edge
   that can arm it is thus the first ``axi_clk`` edge at or after ``b + 2``, the first ``axi_clk`` edge after the reset.
   A START whose address handshake came before a core reset or during it, and which the core has not yet answered, is
   therefore answered SLVERR by the AXI registers, with no run, at the ``axi_clk`` edge after the one by which it is
   both performed and disarmed. A START whose address handshake comes at the first ``axi_clk`` edge after the reset, or
   later, is taken as usual. This keeps a core reset released before the first AXI reset from taking a request out of
   the AXI registers' unreset state.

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
START while a freeze is in force                    SLVERR; no run, the freeze stays
START after the done edge                           a new run; the result of the last one clears at ``S``
==================================================  =========================================================

The procedure is to write START and wait for its response, then, if it is OKAY, poll ``BIST_STATUS.done`` with a
time limit of at least 10,256 core cycles (85.3 us at 120.24 MHz), and read the fail bits and BIST_FAIL. A core reset
during the run leaves ``done`` at 0, which the time limit catches.

Link spy
--------

The link spy (*Warkworth-PZR specification*, section *Link spy*) freezes the eight banks so that any word of any bank
can be read over AXI. Each bank holds the last 512 words of its link, about 170 crossings, which is what the alignment
of the delay code ``d`` needs. While no freeze is in force the block behaves as release 5.0, cycle for cycle.

Requests
   A write of SPY_CONTROL with ``s_axi_wstrb[0]`` is a request: a freeze when bit 0 is 1, a release when it is 0. It is
   performed like any write, and its response is withheld until the core answers it, with no write address or data
   accepted until then. The core sees the request at the core edge after the write is performed, and answers it there,
   except that a release waits while a read of SPY_DATA is in flight (at most two core edges). ``s_axi_bvalid`` rises at
   the ``axi_clk`` edge after the answer, so one ``axi_clk`` edge later than for an ordinary write, or two when a
   release waited. The request shares START's arming (`Memory test`_): a request whose address handshake came before or
   during a core reset, and which the core has not yet answered, is answered SLVERR by the AXI registers as START is,
   with no effect, and one whose address handshake comes at the first ``axi_clk`` edge after the reset, or later, is
   seen by the core as usual.

   ========================================================  =====================================================
   Request, at the core edge that answers it                 Outcome
   ========================================================  =====================================================
   freeze, not frozen, no run busy, core out of reset        OKAY; the edge is ``f`` and the freeze starts
   freeze while frozen                                       OKAY at once; no change
   freeze while a memory test run is busy                    SLVERR; no freeze, the run goes on
   release while frozen, core out of reset                   OKAY; the edge is ``u`` and the freeze ends
   release while not frozen                                  OKAY at once; no change
   any write of SPY_CONTROL while the core is in reset       SLVERR; no effect
   write of SPY_CONTROL without ``s_axi_wstrb[0]``           SLVERR, answered as an ordinary write; no effect
   ========================================================  =====================================================

Freeze and release
   With the freeze taken at core edge ``f``, ``frozen`` reads 1 from ``f + 1``, port A of every bank writes nothing
   from ``F0 = f + 2``, and from then on port B reads the bank that SPY_ADDRESS names, at the word it names, at every
   core edge. With the release taken at ``u``, ``frozen`` reads 0 from ``u + 1`` and the function drives the banks
   again from ``U0 = u + 2``. SPY_CONTROL bits 16:8 give the bank address that port A wrote at ``f + 1``, the last
   word written before ``F0``, and bits 5:4 that word's number in its crossing. With ``p`` and ``n`` the two fields,
   word ``w`` of crossing ``j`` lies at the address ``p - n + w - 3j`` (modulo 512), where crossing 0 is the one
   that the last word belongs to, which holds words 0 to ``n`` only, and crossings 1, 2 and so on are the complete
   ones before it, back to the oldest word kept. When no ``link_start`` has been sampled since the core reset
   up to the word written at ``f + 1``, the word number reads 3. Both fields read 0 while ``frozen`` reads 0.

SPY_DATA
   A read of SPY_DATA handshaken at ``axi_clk`` edge ``A`` while ``frozen`` reads 1 there, as the AXI registers see a
   core register (its value after the core edge before theirs), is in flight until the next ``axi_clk`` edge, ``A + 2``
   in core edges, where it is answered and ``s_axi_rvalid`` rises. Port B reads the word at core edge ``A`` from the
   address that SPY_ADDRESS held before ``A``, and the read registers take it at ``A + 1``. The answer is OKAY with that
   word when ``frozen`` still reads 1 at ``A + 2``, and SLVERR with read data 0 otherwise. A read handshaken while
   ``frozen`` reads 0 is answered as any other read, at once, with SLVERR and read data 0. A read handshaken at or after
   the ``axi_clk`` edge at which the freeze's response is seen is thus OKAY, and a release is not taken while a read is
   in flight, so an OKAY read always carries the word it addressed. A word not written since power-up reads unknown.
   Latency from the handshake to ``s_axi_rvalid`` seen high: two ``axi_clk`` periods, 33.27 ns at 60.12 MHz and 30.24 ns
   at 66.13 MHz.

Procedure
   Write SPY_CONTROL with FREEZE 1 and wait for the response. If it is OKAY, read SPY_CONTROL for the pointer and word
   number, then for each word write SPY_ADDRESS and read SPY_DATA. Write SPY_CONTROL with FREEZE 0 and wait for the
   response. From the response on, the trigger words of ``d + 1`` crossings and a little more are invalid, as after a
   memory test run (*Warkworth-PZR specification*, section *Function during and after a freeze*).

==================================================  =========================================================
Case                                                Outcome
==================================================  =========================================================
read of SPY_DATA while not frozen                   SLVERR, read data 0, answered as any other read; no bank is
                                                    read
read of SPY_DATA handshaken at the ``axi_clk``      SLVERR, since ``frozen`` does not read 1 there yet
edge at which the freeze's response is loaded
write of SPY_ADDRESS at the edge of a SPY_DATA      the write is performed at the next edge; the read returns the
read's handshake while frozen                       word at the old address
release performed at the edge of a SPY_DATA read's  the release waits for the read; the read is OKAY with its word;
handshake, or one edge after it                     the release is taken at ``A + 3``
release performed one ``axi_clk`` edge before a     the release is taken at ``A - 1``; the read is SLVERR, since
SPY_DATA read's handshake at ``A``                  ``frozen`` reads 0 at ``A + 2``
START while frozen                                  SLVERR; no run
freeze while a run is busy                          SLVERR; the run goes on
freeze while not synchronized                       OKAY; the word number reads 3
core reset while frozen                             the freeze ends; the core behaves as after any core reset
core reset while a request waits for its answer     SLVERR
SPY_DATA read in flight at a core reset             SLVERR, read data 0, since ``frozen`` reads 0 at its answer
AXI reset while frozen                              the freeze stays in force; SPY_ADDRESS returns to 0
AXI reset while a request waits for its response,   the response, or the read, is dropped; a request that the
or a SPY_DATA read is in flight                     core has answered keeps its effect
SPY_CONTROL write, or SPY_DATA read, in the first   handled normally once the port is ready; a request needs an
cycle after either reset                            address handshake after the core reset
==================================================  =========================================================

The slave takes one write at a time and withholds a request's response, so a START cannot meet a waiting freeze, nor
a commit a waiting release, and no rule is given for them.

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
``axi_rst_n`` sampled low at ``axi_clk`` edge     every AXI ready and valid output low after that edge, so a
``k``                                             response not taken at that edge is dropped; AXI logic reset
                                                  from ``k+1``
``axi_rst_n`` sampled high again at edge ``m``    readies rise at edge ``m+1``; the first handshake can fall on
                                                  edge ``m+2``
access in the first cycle after either reset      held by the master until ready, then handled normally
================================================  ================================================================

An AXI reset does not touch the core, and a core reset touches the AXI registers only by disarming START and SPY_CONTROL
requests (`Memory test`_). No port accepts a transfer while the logic behind it is in reset: the links are ignored, and
the AXI readies are low.
